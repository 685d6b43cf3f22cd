// Soft-decision deinterleaver over two bank pairs, written per frame and read per channel.
module deinterleaver (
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

    // SELF-TEST OF THE BANKS
    input  wire [3:0]   bist_enable,
    input  wire [3:0]   bist_memory_enable,
    input  wire [3:0]   bist_write,
    input  wire [7:0]   bist_address,
    input  wire [3:0]   bist_data_even,
    input  wire [3:0]   bist_data_odd,
    input  wire [3:0]   bist_mask_even,
    input  wire [3:0]   bist_mask_odd,
    output wire [127:0] bist_read_data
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
    // Symbol n goes to word n/4, byte n%4 of bank (pair base + n/1024).
    reg        write_valid;
    reg [1:0]  write_bank;
    reg [7:0]  write_address;
    reg [3:0]  write_lane;
    reg [7:0]  write_data;
    wire       write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= fs_sym_valid & filling;
    end

    clock_gate u_gate_write (
        .clk         (clk),
        .enable      (fs_sym_valid),
        .test_enable (test_mode),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (fs_sym_valid) begin
            write_bank    <= {last_fill, fs_sym_index[10]};
            write_address <= fs_sym_index[9:2];
            write_lane    <= 4'b0001 << fs_sym_index[1:0];
            write_data    <= fs_sym_data;
        end
    end

    // DECODER READS
    // Channel c, symbol k is data symbol 16k + c. The request is registered before the
    // banks, and the word is captured before the byte select, so read_valid follows
    // read_request by four cycles.
    reg        bank_read;
    reg [1:0]  read_bank;
    reg [7:0]  read_address;
    reg        returning;
    reg [1:0]  return_bank;
    reg [1:0]  return_lane;
    reg        captured;
    reg [1:0]  captured_bank;
    reg [1:0]  captured_lane;
    reg [127:0] capture;                    // one 32-bit word a bank, written under its own gate
    wire [31:0] bank_rdata [0:3];
    wire [3:0] write_here;
    wire [3:0] read_here;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read  <= 1'b0;
            returning  <= 1'b0;
            captured   <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            bank_read  <= read_request;
            returning  <= bank_read;
            captured   <= returning;
            read_valid <= captured;
        end
    end

    wire request_clk;
    wire read_data_clk;

    clock_gate u_gate_request (
        .clk         (clk),
        .enable      (read_request),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (read_request) begin
            read_bank    <= {head, read_index[6]};
            read_address <= {read_index[5:0], read_channel[3:2]};
            return_lane  <= read_channel[1:0];
        end
    end

    always @(posedge clk) begin
        if (bank_read)
            return_bank <= read_bank;
        if (returning) begin
            captured_bank <= return_bank;
            captured_lane <= return_lane;
        end
    end

    clock_gate u_gate_read_data (
        .clk         (clk),
        .enable      (captured),
        .test_enable (test_mode),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (captured)
            read_data <= capture[32*captured_bank + 8*captured_lane +: 8];
    end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            assign write_here[b] = write_valid & (write_bank == b);
            assign read_here[b]  = bank_read & (read_bank == b);

            assign bist_read_data[32*b +: 32] = bank_rdata[b];

            wire capture_load = returning & (return_bank == b);
            wire capture_clk;

            clock_gate u_gate_capture (
                .clk         (clk),
                .enable      (capture_load),
                .test_enable (test_mode),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                if (capture_load)
                    capture[32*b +: 32] <= bank_rdata[b];
            end
        end
    endgenerate

    sram_1p_256x32 bank0 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_here[0] | read_here[0]),
        .write              (write_here[0]),
        .addr               (write_here[0] ? write_address : read_address),
        .wdata              ({4{write_data}}),
        .wmask              ({{8{write_lane[3]}}, {8{write_lane[2]}}, {8{write_lane[1]}}, {8{write_lane[0]}}}),
        .rdata              (bank_rdata[0]),
        .bist_enable        (bist_enable[0]),
        .bist_memory_enable (bist_memory_enable[0]),
        .bist_write         (bist_write[0]),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even[0]),
        .bist_data_odd      (bist_data_odd[0]),
        .bist_mask_even     (bist_mask_even[0]),
        .bist_mask_odd      (bist_mask_odd[0])
    );

    sram_1p_256x32 bank1 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_here[1] | read_here[1]),
        .write              (write_here[1]),
        .addr               (write_here[1] ? write_address : read_address),
        .wdata              ({4{write_data}}),
        .wmask              ({{8{write_lane[3]}}, {8{write_lane[2]}}, {8{write_lane[1]}}, {8{write_lane[0]}}}),
        .rdata              (bank_rdata[1]),
        .bist_enable        (bist_enable[1]),
        .bist_memory_enable (bist_memory_enable[1]),
        .bist_write         (bist_write[1]),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even[1]),
        .bist_data_odd      (bist_data_odd[1]),
        .bist_mask_even     (bist_mask_even[1]),
        .bist_mask_odd      (bist_mask_odd[1])
    );

    sram_1p_256x32 bank2 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_here[2] | read_here[2]),
        .write              (write_here[2]),
        .addr               (write_here[2] ? write_address : read_address),
        .wdata              ({4{write_data}}),
        .wmask              ({{8{write_lane[3]}}, {8{write_lane[2]}}, {8{write_lane[1]}}, {8{write_lane[0]}}}),
        .rdata              (bank_rdata[2]),
        .bist_enable        (bist_enable[2]),
        .bist_memory_enable (bist_memory_enable[2]),
        .bist_write         (bist_write[2]),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even[2]),
        .bist_data_odd      (bist_data_odd[2]),
        .bist_mask_even     (bist_mask_even[2]),
        .bist_mask_odd      (bist_mask_odd[2])
    );

    sram_1p_256x32 bank3 (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_here[3] | read_here[3]),
        .write              (write_here[3]),
        .addr               (write_here[3] ? write_address : read_address),
        .wdata              ({4{write_data}}),
        .wmask              ({{8{write_lane[3]}}, {8{write_lane[2]}}, {8{write_lane[1]}}, {8{write_lane[0]}}}),
        .rdata              (bank_rdata[3]),
        .bist_enable        (bist_enable[3]),
        .bist_memory_enable (bist_memory_enable[3]),
        .bist_write         (bist_write[3]),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even[3]),
        .bist_data_odd      (bist_data_odd[3]),
        .bist_mask_even     (bist_mask_even[3]),
        .bist_mask_odd      (bist_mask_odd[3])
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
