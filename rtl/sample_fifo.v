// Sixteen-entry asynchronous sample FIFO from the sample clock into the core clock.
module sample_fifo (
    // WRITE SIDE (sample_clk)
    input  wire       sample_clk,
    input  wire       sample_rst_n,
    input  wire       capture_valid,
    input  wire [9:0] capture_i,
    input  wire [9:0] capture_q,

    // TEST
    input  wire       test_mode,

    // READ SIDE (core_clk)
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       hold,
    input  wire       flush,
    output wire       pop_valid,
    output wire [9:0] pop_i,
    output wire [9:0] pop_q,
    output wire       pop_discontinuity,
    output wire       ev_fifo_overrun
);

    localparam [2:0] POP_SPACING = 3'd7;    // idle cycles after a pop

    // Each side has a link state (ready, run) that the other side synchronizes:
    // (0,0) after its own reset, (1,0) flushed and waiting, (1,1) running.
    // A side clears its pointers only on entering (1,0), while the other side is not running,
    // so a pointer is never seen to jump by a side that uses it. A side starts running only
    // after seeing its partner ready in two successive cycles, by which time the cleared
    // pointer has passed the synchronizer as well.

    reg  [20:0] storage [0:15];             // {discontinuity, q, i}
    reg         write_ready;
    reg         write_run;
    reg  [4:0]  write_gray;
    reg         read_ready;
    reg         read_run;
    reg  [4:0]  read_gray;

    // WRITE SIDE LINK
    reg        read_ready_seen;
    wire       read_ready_sync;
    wire       read_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_read_ready_sync (
        .clk   (sample_clk),
        .rst_n (sample_rst_n),
        .d     (read_ready),
        .q     (read_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_read_run_sync (
        .clk   (sample_clk),
        .rst_n (sample_rst_n),
        .d     (read_run),
        .q     (read_run_sync)
    );

    wire write_enter_ready = ~write_ready & ~read_run_sync;
    wire write_enter_run   = write_ready & ~write_run & read_ready_sync & read_ready_seen;
    wire write_leave_run   = write_run & ~read_ready_sync;
    wire write_clear       = write_enter_ready | write_leave_run;

    always @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            write_ready     <= 1'b0;
            write_run       <= 1'b0;
            read_ready_seen <= 1'b0;
        end else begin
            write_ready     <= write_ready | write_enter_ready;
            write_run       <= (write_run | write_enter_run) & ~write_leave_run;
            read_ready_seen <= read_ready_sync;
        end
    end

    // WRITE POINTER AND STORE
    reg  [4:0] write_bin;
    reg        write_gap;                   // samples lost since the last store
    wire [4:0] read_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_read_gray_sync
            sync_cell u_sync (
                .clk   (sample_clk),
                .rst_n (sample_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_sync[bit_index])
            );
        end
    endgenerate

    wire       full       = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    wire       store      = write_run & capture_valid & ~full;
    wire       drop       = write_run & capture_valid & full;
    wire [4:0] write_next = write_bin + 5'd1;

    always @(posedge sample_clk) begin
        if (write_clear) begin
            write_bin  <= 5'd0;
            write_gray <= 5'd0;
            write_gap  <= 1'b1;
        end else begin
            if (store) begin
                write_bin  <= write_next;
                write_gray <= write_next ^ (write_next >> 1);
            end
            write_gap <= (write_gap & ~store) | drop;
        end
    end

    // ENTRY STORE
    // One gate serves all sixteen entries, so that the store stays a single array written
    // from one process.
    wire storage_clk;

    clock_gate u_gate_storage (
        .clk         (sample_clk),
        .enable      (store),
        .test_enable (test_mode),
        .gated_clk   (storage_clk)
    );

    always @(posedge storage_clk) begin
        if (store)
            storage[write_bin[3:0]] <= {write_gap, capture_q, capture_i};
    end

    // READ SIDE LINK
    reg        write_ready_seen;
    wire       write_ready_sync;
    wire       write_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_write_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_ready),
        .q     (write_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_write_run_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_run),
        .q     (write_run_sync)
    );

    wire read_enter_ready = ~read_ready & ~write_run_sync;
    wire read_enter_run   = read_ready & ~read_run & write_ready_sync & write_ready_seen;
    wire read_leave_run   = read_run & ~write_ready_sync;
    wire read_clear       = read_enter_ready | read_leave_run;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_ready       <= 1'b0;
            read_run         <= 1'b0;
            write_ready_seen <= 1'b0;
        end else begin
            read_ready       <= read_ready | read_enter_ready;
            read_run         <= (read_run | read_enter_run) & ~read_leave_run;
            write_ready_seen <= write_ready_sync;
        end
    end

    // READ POINTER AND POP PACING
    reg  [4:0] read_bin;
    reg        restart_entry;               // next entry read is the first after a restart
    reg  [2:0] pop_wait;
    wire [4:0] write_gray_sync;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_write_gray_sync
            sync_cell u_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_sync[bit_index])
            );
        end
    endgenerate

    wire        empty     = (read_gray == write_gray_sync);
    wire        take      = read_run & ~empty & (flush | (~hold & (pop_wait == 3'd0)));
    wire        pop       = take & ~flush;
    wire [20:0] entry     = storage[read_bin[3:0]];
    wire [4:0]  read_next = read_bin + 5'd1;

    always @(posedge core_clk) begin
        if (read_clear) begin
            read_bin      <= 5'd0;
            read_gray     <= 5'd0;
            restart_entry <= 1'b1;
        end else if (take) begin
            read_bin      <= read_next;
            read_gray     <= read_next ^ (read_next >> 1);
            restart_entry <= 1'b0;
        end
    end

    // POP OUTPUT
    reg       pop_valid_reg;
    reg       overrun_reg;
    reg [9:0] pop_i_reg;
    reg [9:0] pop_q_reg;
    reg       pop_gap_reg;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pop_wait      <= 3'd0;
            pop_valid_reg <= 1'b0;
            overrun_reg   <= 1'b0;
        end else begin
            if (pop)
                pop_wait <= POP_SPACING;
            else if (pop_wait != 3'd0)
                pop_wait <= pop_wait - 3'd1;
            pop_valid_reg <= pop;
            overrun_reg   <= take & entry[20] & ~restart_entry;
        end
    end

    wire pop_clk;

    clock_gate u_gate_pop (
        .clk         (core_clk),
        .enable      (pop),
        .test_enable (test_mode),
        .gated_clk   (pop_clk)
    );

    always @(posedge pop_clk) begin
        if (pop) begin
            pop_i_reg   <= entry[9:0];
            pop_q_reg   <= entry[19:10];
            pop_gap_reg <= entry[20];
        end
    end

    assign pop_valid         = pop_valid_reg;
    assign pop_i             = pop_i_reg;
    assign pop_q             = pop_q_reg;
    assign pop_discontinuity = pop_gap_reg;
    assign ev_fifo_overrun   = overrun_reg;

endmodule
