// Decoded byte buffer from the core clock to the output stream port.
module output_buffer (
    // WRITE SIDE (core_clk)
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ob_write,
    input  wire [12:0] ob_wdata,
    input  wire        ob_commit,
    output wire [9:0]  ob_room,
    output wire        ob_flush,
    output wire        ob_busy,
    output wire        ob_empty,
    output wire        ev_output_flushed,

    // TEST
    input  wire        test_mode,
    input  wire        test_hold,
    input  wire        bist_enable,
    input  wire        bist_memory_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_address,
    input  wire        bist_data_even,
    input  wire        bist_data_odd,
    input  wire        bist_mask_even,
    input  wire        bist_mask_odd,
    output wire [31:0] bist_read_data,
    input  wire        port_b_bist_enable,
    input  wire        port_b_bist_memory_enable,
    output wire [31:0] port_b_read_data,

    // READ SIDE (out_clk)
    input  wire        out_clk,
    input  wire        out_rst_n,
    input  wire        out_hold,
    output wire        out_idle,
    output wire        out_fetched,
    input  wire        out_ready,
    output wire [7:0]  out_data,
    output wire        out_sop,
    output wire [3:0]  out_channel,
    output wire        out_valid
);

    localparam [9:0] CAPACITY = 10'd512;

    // The link states follow the same rules as in the sample FIFO: (0,0) after a reset,
    // (1,0) flushed and waiting, (1,1) running. Pointers are cleared only on entering (1,0).

    reg        core_ready;
    reg        core_run;
    reg  [9:0] commit_gray;
    reg        out_link_ready;
    reg        out_run;
    reg        core_lost;
    reg  [9:0] read_gray;

    // WRITE SIDE LINK
    reg        out_ready_seen;
    wire       out_ready_sync;
    wire       out_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_out_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (out_link_ready),
        .q     (out_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_out_run_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (out_run),
        .q     (out_run_sync)
    );

    // The read side raises core_lost when a running core drops out and holds it until the link
    // runs again, so it stays low at power-up. Its rising edge flushes without OUTPUT_FLUSHED.
    reg        core_lost_seen;
    wire       core_lost_sync;

    sync_cell u_core_lost_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (core_lost),
        .q     (core_lost_sync)
    );

    wire core_enter_ready = ~core_ready & ~out_run_sync;
    wire core_enter_run   = core_ready & ~core_run & out_ready_sync & out_ready_seen;
    wire core_leave_run   = core_run & ~out_ready_sync;
    wire core_clear       = core_enter_ready | core_leave_run;
    wire core_was_reset   = core_lost_sync & ~core_lost_seen;

    // A memory test holds the write side as after a core reset, so the link restarts and the
    // buffer is flushed when the test ends. The flush marks a gap on every channel.
    reg  flush_reg;
    reg  out_reset_reg;                     // flush caused by an output reset

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready     <= 1'b0;
            core_run       <= 1'b0;
            out_ready_seen <= 1'b0;
            core_lost_seen <= 1'b0;
            flush_reg      <= 1'b0;
            out_reset_reg  <= 1'b0;
        end else begin
            core_ready     <= (core_ready | core_enter_ready) & ~test_hold;
            core_run       <= (core_run | core_enter_run) & ~core_leave_run & ~test_hold;
            out_ready_seen <= out_ready_sync;
            core_lost_seen <= core_lost_sync;
            flush_reg      <= core_leave_run | core_was_reset | test_hold;
            out_reset_reg  <= core_leave_run;
        end
    end

    // WRITE POINTERS
    reg  [9:0] write_bin;                   // next entry, including the packet in progress
    reg  [9:0] commit_bin;                  // end of the packet being committed
    reg  [9:0] read_bin_core;
    reg  [9:0] room_reg;
    wire [9:0] read_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_read_gray_sync
            sync_cell u_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    wire [9:0] read_bin_sync;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_read_gray_decode
            assign read_bin_sync[bit_index] = ^read_gray_sync[9:bit_index];
        end
    endgenerate

    wire       accept     = core_run & ob_write;
    wire [9:0] write_next = write_bin + {9'd0, accept};
    wire [9:0] occupancy  = write_next - read_bin_core;

    always @(posedge core_clk) begin
        if (core_clear)
            write_bin <= 10'd0;
        else
            write_bin <= write_next;
    end

    wire commit_clk;

    always @(posedge core_clk) begin
        read_bin_core <= read_bin_sync;
    end

    clock_gate u_gate_commit (
        .clk         (core_clk),
        .enable      (ob_commit),
        .test_enable (test_mode),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (ob_commit)
            commit_bin <= write_next;
    end

    // SRAM WRITE AND COMMIT
    // Writes and the commit are registered once, so the Gray pointer moves in the same cycle
    // as the last entry of the packet reaches the SRAM and never ahead of it.
    reg        ram_write_enable;
    reg  [8:0] ram_write_addr;
    reg [12:0] ram_write_data;
    reg        commit_pending;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ram_write_enable <= 1'b0;
            commit_pending   <= 1'b0;
            room_reg         <= 10'd0;
        end else begin
            ram_write_enable <= accept;
            commit_pending   <= core_run & ob_commit;
            room_reg         <= core_run ? CAPACITY - occupancy : 10'd0;
        end
    end

    always @(posedge core_clk) begin
        ram_write_addr <= write_bin[8:0];
        ram_write_data <= ob_wdata;
    end

    always @(posedge core_clk) begin
        if (core_clear)
            commit_gray <= 10'd0;
        else if (commit_pending & core_run)
            commit_gray <= commit_bin ^ (commit_bin >> 1);
    end

    // The room also counts a write made in this cycle, so a packet may open right after one.
    assign ob_room           = room_reg - {9'd0, accept};
    assign ob_flush          = flush_reg;
    assign ev_output_flushed = out_reset_reg;
    assign ob_busy           = ob_commit | ram_write_enable | commit_pending;
    assign ob_empty          = ~core_run | (room_reg == CAPACITY);

    // OVERFLOW CHECK
    write_within_room : assert property (
        @(posedge core_clk)
        accept |-> (room_reg != 10'd0)
    );

    // BUFFER MEMORY
    wire        read_enable;
    reg  [9:0]  read_bin;
    wire [31:0] ram_read_data;

    sram_2p_512x32 ram (
        .test_mode                 (test_mode),
        .write_clk                 (core_clk),
        .write_enable              (ram_write_enable),
        .write_addr                (ram_write_addr),
        .write_data                ({19'd0, ram_write_data}),
        .read_clk                  (out_clk),
        .read_enable               (read_enable),
        .read_addr                 (read_bin[8:0]),
        .read_data                 (ram_read_data),
        .bist_enable               (bist_enable),
        .bist_memory_enable        (bist_memory_enable),
        .bist_write                (bist_write),
        .bist_addr                 (bist_address),
        .bist_data_even            (bist_data_even),
        .bist_data_odd             (bist_data_odd),
        .bist_mask_even            (bist_mask_even),
        .bist_mask_odd             (bist_mask_odd),
        .bist_read_data            (bist_read_data),
        .port_b_bist_enable        (port_b_bist_enable),
        .port_b_bist_memory_enable (port_b_bist_memory_enable)
    );

    assign port_b_read_data = ram_read_data;

    // READ SIDE LINK
    reg        core_ready_seen;
    wire       core_ready_sync;
    wire       core_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_core_ready_sync (
        .clk   (out_clk),
        .rst_n (out_rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_core_run_sync (
        .clk   (out_clk),
        .rst_n (out_rst_n),
        .d     (core_run),
        .q     (core_run_sync)
    );

    reg  valid_reg;
    // A byte already on the port stays there until it is taken, also across a link restart.
    wire out_enter_ready = ~out_link_ready & ~core_run_sync;
    wire out_enter_run   = out_link_ready & ~out_run & core_ready_sync & core_ready_seen;
    wire out_leave_run   = out_run & ~core_ready_sync;
    wire out_clear       = out_enter_ready | out_leave_run;

    always @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            out_link_ready  <= 1'b0;
            out_run         <= 1'b0;
            core_ready_seen <= 1'b0;
            core_lost       <= 1'b0;
        end else begin
            out_link_ready  <= out_link_ready | out_enter_ready;
            out_run         <= (out_run | out_enter_run) & ~out_leave_run;
            core_ready_seen <= core_ready_sync;
            core_lost       <= (core_lost | out_leave_run) & ~out_enter_run;
        end
    end

    // READ POINTER AND READ-AHEAD
    // The SRAM output holds a fetched entry until the output register can take it.
    reg         fetched;
    reg  [7:0]  data_reg;
    reg         sop_reg;
    reg  [3:0]  channel_reg;
    wire [9:0]  commit_gray_sync;

    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_commit_gray_sync
            sync_cell u_sync (
                .clk   (out_clk),
                .rst_n (out_rst_n),
                .d     (commit_gray[bit_index]),
                .q     (commit_gray_sync[bit_index])
            );
        end
    endgenerate

    wire       present   = out_run & core_ready_sync & ~out_hold;
    wire       load      = present & fetched & (~valid_reg | out_ready);
    assign     read_enable = present & (read_gray != commit_gray_sync) & (~fetched | load);
    wire [9:0] read_next = read_bin + 10'd1;

    always @(posedge out_clk) begin
        if (out_clear) begin
            read_bin  <= 10'd0;
            read_gray <= 10'd0;
        end else if (read_enable) begin
            read_bin  <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

    always @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            fetched   <= 1'b0;
            valid_reg <= 1'b0;
            sop_reg   <= 1'b0;
        end else begin
            fetched   <= ~out_clear & (read_enable | (fetched & ~load));
            valid_reg <= load | (valid_reg & ~out_ready);
            if (load)
                sop_reg <= ram_read_data[8];
        end
    end

    // The byte gate opens on a registered superset of load, which keeps out_ready off its enable.
    wire byte_clk;

    clock_gate u_gate_byte (
        .clk         (out_clk),
        .enable      (present & fetched),
        .test_enable (test_mode),
        .gated_clk   (byte_clk)
    );

    always @(posedge byte_clk) begin
        if (load) begin
            data_reg    <= ram_read_data[7:0];
            channel_reg <= ram_read_data[12:9];
        end
    end

    assign out_idle    = ~valid_reg;
    assign out_fetched = fetched;
    assign out_valid   = valid_reg;
    assign out_data    = data_reg;
    assign out_sop     = sop_reg;
    assign out_channel = channel_reg;

endmodule
