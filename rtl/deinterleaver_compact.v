// Soft-decision deinterleaver in one 1024-word SRAM, written per frame and read per channel.
module deinterleaver_compact (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // FRAME INPUT
    input  wire        fs_frame_start,
    input  wire [71:0] fs_descriptor,
    input  wire        fs_sym_valid,
    input  wire [10:0] fs_sym_index,
    input  wire [7:0]  fs_sym_data,
    input  wire        fs_frame_end,
    input  wire        fs_frame_abort,

    // DECODER SIDE
    output wire        frame_ready,
    output wire [71:0] frame_descriptor,
    input  wire        frame_done,
    input  wire        read_request,
    input  wire [3:0]  read_channel,
    input  wire [6:0]  read_index,
    output reg         read_valid,
    output reg  [7:0]  read_data,

    // MARGIN AND STATUS
    output reg         margin_valid,
    output reg  [20:0] margin_cycles,     // signed
    output reg         ev_frame_dropped,
    output wire        pairs_free,

    // SELF-TEST OF THE MEMORY
    input  wire         bist_enable,
    input  wire         bist_memory_enable,
    input  wire         bist_write,
    input  wire [9:0]   bist_address,
    input  wire         bist_data_even,
    input  wire         bist_data_odd,
    input  wire         bist_mask_even,
    input  wire         bist_mask_odd,
    input  wire         bist_capture,         // a self-test read is at the memory outputs
    output wire [31:0]  bist_read_data
);

    localparam FREE    = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL    = 2'd2;

    localparam AGE_MAX = 20'hFFFFF;

    // PAIR STATE
    reg [1:0]  pair_state [0:1];
    reg [143:0] descriptor;                 // one 72-bit word a pair, written under its own gate
    reg        last_fill;                 // pair that took the latest frame
    reg        head;                      // oldest full pair, read by the decoder
    reg        loss_pending;              // loss not yet written into a descriptor

    wire prefer      = ~last_fill;
    wire prefer_free = (pair_state[prefer] == FREE);
    wire other_free  = (pair_state[last_fill] == FREE);
    wire take        = fs_frame_start & (prefer_free | other_free);
    wire take_pair   = prefer_free ? prefer : last_fill;
    wire drop        = fs_frame_start & ~prefer_free & ~other_free;
    wire filling     = (pair_state[last_fill] == FILLING);
    wire fill_end    = fs_frame_end & filling;
    wire fill_abort  = fs_frame_abort & filling;

    assign frame_ready      = (pair_state[head] == FULL);
    assign pairs_free       = (pair_state[0] == FREE) & (pair_state[1] == FREE);
    assign frame_descriptor = descriptor[72*head +: 72];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : pair
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pair_state[p] <= FREE;
                else if (take & (take_pair == p))
                    pair_state[p] <= FILLING;
                else if (fill_end & (last_fill == p))
                    pair_state[p] <= FULL;
                else if (fill_abort & (last_fill == p))
                    pair_state[p] <= FREE;
                else if (frame_done & (head == p))
                    pair_state[p] <= FREE;
            end

            wire descriptor_load = take & (take_pair == p);
            wire descriptor_clk;

            clock_gate u_gate_descriptor (
                .clk         (clk),
                .enable      (descriptor_load),
                .test_enable (test_mode),
                .gated_clk   (descriptor_clk)
            );

            always @(posedge descriptor_clk) begin
                if (descriptor_load)
                    descriptor[72*p +: 72] <= {fs_descriptor[71] | loss_pending, fs_descriptor[70:0]};
            end
        end
    endgenerate

    // Dropped and aborted frames are recorded as a loss in the next frame stored.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_fill        <= 1'b1;
            head             <= 1'b0;
            loss_pending     <= 1'b0;
            ev_frame_dropped <= 1'b0;
        end else begin
            ev_frame_dropped <= drop;
            if (take)
                last_fill <= take_pair;
            if (frame_done)
                head <= ~head;
            else if (fill_end & (pair_state[head] != FULL))
                head <= last_fill;
            if (drop | fill_abort)
                loss_pending <= 1'b1;
            else if (take)
                loss_pending <= 1'b0;
        end
    end

    // SYMBOL WRITES
    // Symbol n goes to byte n%4 of word n/4 in bank (pair base + n/1024), at address
    // {bank, word}. The first three bytes of a word are held, and the fourth writes the
    // whole word. A decoder read takes the port first, and the write waits for a free
    // cycle. Reads come at most four in a row and symbols at least eight cycles apart,
    // so the held bytes are never overwritten before their word is written.
    reg         write_pending;
    reg  [9:0]  write_address;
    reg  [23:0] held;
    reg  [7:0]  write_data;
    wire        write_issue;
    wire        last_lane = (fs_sym_index[1:0] == 2'd3);
    wire        hold_clk;
    wire        write_clk;

    clock_gate u_gate_hold (
        .clk         (clk),
        .enable      (fs_sym_valid & ~last_lane),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (fs_sym_valid & (fs_sym_index[1:0] == 2'd0))
            held[7:0] <= fs_sym_data;
        if (fs_sym_valid & (fs_sym_index[1:0] == 2'd1))
            held[15:8] <= fs_sym_data;
        if (fs_sym_valid & (fs_sym_index[1:0] == 2'd2))
            held[23:16] <= fs_sym_data;
    end

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (fs_sym_valid & last_lane),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (fs_sym_valid & last_lane) begin
            write_address <= {last_fill, fs_sym_index[10:2]};
            write_data    <= fs_sym_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_pending <= 1'b0;
        else if (fs_sym_valid & last_lane & filling)
            write_pending <= 1'b1;
        else if (write_issue)
            write_pending <= 1'b0;
    end

    // DECODER READS
    // Channel c, symbol k is data symbol 16k + c. The request is registered before the
    // memory, and the word is captured at the memory outputs before the byte select, so
    // read_valid follows read_request by four cycles.
    reg         memory_read;
    reg  [9:0]  read_address;
    reg         returning;
    reg  [1:0]  return_lane;
    reg         captured;
    reg  [1:0]  captured_lane;
    reg  [31:0] capture;
    wire [31:0] memory_rdata;

    assign write_issue = write_pending & ~memory_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_read <= 1'b0;
            returning   <= 1'b0;
            captured    <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            memory_read <= read_request;
            returning   <= memory_read;
            captured    <= returning;
            read_valid  <= captured;
        end
    end

    wire request_clk;
    wire capture_clk;
    wire read_data_clk;

    clock_gate u_gate_request (
        .clk         (clk),
        .enable      (read_request),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (read_request) begin
            read_address <= {head, read_index[6], read_index[5:0], read_channel[3:2]};
            return_lane  <= read_channel[1:0];
        end
    end

    always @(posedge clk) begin
        if (returning)
            captured_lane <= return_lane;
    end

    // Every read, functional or self-test, is captured straight from the memory outputs,
    // since the access takes most of the cycle. The gate alone loads the register, so that
    // synthesis puts no hold multiplexer between A_DOUT and the flops.
    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (returning | bist_capture),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk)
        capture <= memory_rdata;

    assign bist_read_data = capture;

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (captured),
        .test_enable (test_mode),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (captured)
            read_data <= capture[8*captured_lane +: 8];
    end

    // MEMORY
    sram_1p_1024x32 store (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_issue | memory_read),
        .write              (write_issue),
        .addr               (write_issue ? write_address : read_address),
        .wdata              ({write_data, held}),
        .wmask              ({32{1'b1}}),
        .rdata              (memory_rdata),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even),
        .bist_data_odd      (bist_data_odd),
        .bist_mask_even     (bist_mask_even),
        .bist_mask_odd      (bist_mask_odd)
    );

    // PORT SHARING
    // A word waits at most for the reads that meet it, and must be written before the next
    // symbol arrives, which would overwrite its held bytes. A new word may never find the
    // last one still waiting.
    write_before_next_symbol : assert property (
        @(posedge clk) disable iff (!rst_n)
        fs_sym_valid |-> ~write_pending
    );

    write_buffer_free : assert property (
        @(posedge clk) disable iff (!rst_n)
        (fs_sym_valid & last_lane & filling) |-> ~write_pending
    );

    // DECODE MARGIN
    // A pair freed by the decoder ages until the next unique word claims it. A unique
    // word that finds no free pair starts a late count, closed as a negative margin
    // when the decoder frees the next pair.
    reg [39:0] age;                         // one 20-bit count a pair, counted under its own gate
    reg [1:0]  aging;
    reg [19:0] late;
    reg        late_running;

    generate
        for (p = 0; p < 2; p = p + 1) begin : margin
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    aging[p] <= 1'b0;
                else if (frame_done & (head == p))
                    aging[p] <= ~late_running;
                else if (take & (take_pair == p))
                    aging[p] <= 1'b0;
            end

            wire age_clear = frame_done & (head == p);
            wire age_clk;

            clock_gate u_gate_age (
                .clk         (clk),
                .enable      (age_clear | aging[p]),
                .test_enable (test_mode),
                .gated_clk   (age_clk)
            );

            always @(posedge age_clk) begin
                if (age_clear)
                    age[20*p +: 20] <= 20'd0;
                else if (aging[p] & (age[20*p +: 20] != AGE_MAX))
                    age[20*p +: 20] <= age[20*p +: 20] + 20'd1;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_running <= 1'b0;
            margin_valid <= 1'b0;
        end else begin
            margin_valid <= (take & aging[take_pair]) | (frame_done & late_running);
            if (frame_done)
                late_running <= 1'b0;
            else if (drop)
                late_running <= 1'b1;
        end
    end

    wire margin_load = (frame_done & late_running) | take;
    wire margin_clk;
    wire late_clk;

    clock_gate u_gate_margin (
        .clk         (clk),
        .enable      (margin_load),
        .test_enable (test_mode),
        .gated_clk   (margin_clk)
    );

    always @(posedge margin_clk) begin
        if (frame_done & late_running)
            margin_cycles <= -{1'b0, late};
        else if (take)
            margin_cycles <= {1'b0, age[20*take_pair +: 20]};
    end

    clock_gate u_gate_late (
        .clk         (clk),
        .enable      (drop | late_running),
        .test_enable (test_mode),
        .gated_clk   (late_clk)
    );

    always @(posedge late_clk) begin
        if (drop & ~late_running)
            late <= 20'd0;
        else if (late_running & (late != AGE_MAX))
            late <= late + 20'd1;
    end

endmodule
