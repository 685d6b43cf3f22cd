// K=7 Viterbi decoder for punctured rates 1/2 to 7/8, with its survivors in one 512-word SRAM.
module viterbi_decoder_compact #(
    parameter ACS_UNITS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // DEINTERLEAVER SIDE
    input  wire        frame_ready,
    input  wire [71:0] frame_descriptor,
    output wire        frame_done,
    output wire        read_request,
    output wire [3:0]  read_channel,
    output wire [6:0]  read_index,
    input  wire        read_valid,
    input  wire [7:0]  read_data,
    input  wire        margin_valid,
    input  wire [20:0] margin_cycles,     // signed

    // PACKETIZER SIDE
    output wire        frame_begin,
    output wire        frame_parity,
    input  wire        block_ready,
    output wire        block_start,
    output wire [3:0]  block_channel,
    output wire [2:0]  block_rate,
    output wire [6:0]  block_seq,
    output wire        block_loss,
    output wire        block_first,
    output wire        block_last,
    output wire        block_parity,
    output wire        decoded_valid,
    output wire        decoded_bit,
    output wire        decoded_last,

    // STATUS
    output wire [31:0] st_decode_margin,

    // SELF-TEST OF THE SURVIVOR MEMORY
    output wire         survivors_free,
    input  wire         bist_enable,
    input  wire         bist_memory_enable,
    input  wire         bist_write,
    input  wire [8:0]   bist_address,
    input  wire         bist_data_even,
    input  wire         bist_data_odd,
    input  wire         bist_mask_even,
    input  wire         bist_mask_odd,
    input  wire         bist_capture,         // a self-test read is at the memory outputs
    output wire [63:0]  bist_read_data
);

    localparam GROUPS = 64 / ACS_UNITS;

    wire                 symbols_start;
    wire [3:0]           symbols_channel;
    wire [2:0]           symbols_rate;
    wire                 step_valid;
    wire [3:0]           step_x;
    wire [3:0]           step_y;
    wire                 step_keep_x;
    wire                 step_keep_y;
    wire                 step_ready;
    wire                 consume;
    wire                 metrics_valid;
    wire [19:0]          branch_metrics;
    wire                 acs_init;
    wire                 acs_enable;
    wire [GROUPS-1:0]    acs_group;
    wire [ACS_UNITS-1:0] decisions;
    wire [1:0]           survivor_write;
    wire [7:0]           survivor_address;
    wire [GROUPS-1:0]    survivor_group;
    wire                 traceback_start;
    wire                 traceback_bank;
    wire [7:0]           traceback_last_step;
    wire                 survivor_read;
    wire [8:0]           traceback_address;
    wire [63:0]          survivor_data;

    // CONTROL
    viterbi_control #(
        .ACS_UNITS (ACS_UNITS)
    ) u_control (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .frame_ready         (frame_ready),
        .frame_descriptor    (frame_descriptor),
        .frame_done          (frame_done),
        .symbols_start       (symbols_start),
        .symbols_channel     (symbols_channel),
        .symbols_rate        (symbols_rate),
        .metrics_valid       (metrics_valid),
        .consume             (consume),
        .acs_init            (acs_init),
        .acs_enable          (acs_enable),
        .acs_group           (acs_group),
        .survivor_write      (survivor_write),
        .survivor_address    (survivor_address),
        .survivor_group      (survivor_group),
        .traceback_start     (traceback_start),
        .traceback_bank      (traceback_bank),
        .traceback_last_step (traceback_last_step),
        .decoded_last        (decoded_last),
        .frame_begin         (frame_begin),
        .frame_parity        (frame_parity),
        .block_ready         (block_ready),
        .block_start         (block_start),
        .block_channel       (block_channel),
        .block_rate          (block_rate),
        .block_seq           (block_seq),
        .block_loss          (block_loss),
        .block_first         (block_first),
        .block_last          (block_last),
        .block_parity        (block_parity),
        .survivors_free      (survivors_free)
    );

    // SYMBOLS TO BRANCH METRICS
    depuncturer u_depuncturer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .start        (symbols_start),
        .channel      (symbols_channel),
        .rate         (symbols_rate),
        .read_request (read_request),
        .read_channel (read_channel),
        .read_index   (read_index),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .step_valid   (step_valid),
        .step_x       (step_x),
        .step_y       (step_y),
        .step_keep_x  (step_keep_x),
        .step_keep_y  (step_keep_y),
        .step_ready   (step_ready)
    );

    branch_metric u_branch_metric (
        .clk            (clk),
        .rst_n          (rst_n),
        .step_valid     (step_valid),
        .step_x         (step_x),
        .step_y         (step_y),
        .step_keep_x    (step_keep_x),
        .step_keep_y    (step_keep_y),
        .step_ready     (step_ready),
        .consume        (consume),
        .metrics_valid  (metrics_valid),
        .branch_metrics (branch_metrics)
    );

    // ADD-COMPARE-SELECT
    acs_array #(
        .ACS_UNITS (ACS_UNITS)
    ) u_acs (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .init           (acs_init),
        .enable         (acs_enable),
        .group          (acs_group),
        .branch_metrics (branch_metrics),
        .decisions      (decisions)
    );

    // SURVIVOR WORD
    // A masked write costs a bank as much as a whole one, so the decisions of every group
    // but the last are held and the last group's write takes the whole word.
    wire                 group_write = survivor_write[0] | survivor_write[1];
    wire [1:0]           word_write  = survivor_write & {2{survivor_group[GROUPS-1]}};
    wire [31:0]          word_lower;
    wire [31:0]          word_upper;

    genvar g;
    generate
        for (g = 0; g < GROUPS - 1; g = g + 1) begin : hold
            reg  [ACS_UNITS-1:0] held;
            wire                 held_open = group_write & survivor_group[g];
            wire                 held_clk;

            clock_gate u_gate_held (
                .clk         (clk),
                .enable      (held_open),
                .test_enable (test_mode),
                .gated_clk   (held_clk)
            );

            always @(posedge held_clk)
                held <= decisions;

            assign word_lower[g*ACS_UNITS/2 +: ACS_UNITS/2] = held[ACS_UNITS/2-1:0];
            assign word_upper[g*ACS_UNITS/2 +: ACS_UNITS/2] = held[ACS_UNITS-1:ACS_UNITS/2];
        end
    endgenerate

    assign word_lower[31 -: ACS_UNITS/2] = decisions[ACS_UNITS/2-1:0];
    assign word_upper[31 -: ACS_UNITS/2] = decisions[ACS_UNITS-1:ACS_UNITS/2];

    // SURVIVOR MEMORY
    // Each half of the memory holds one block, at address {bank, step}. The ACS array's
    // word write takes the port in the last group's cycle of a step, and the traceback
    // reads the other half in each of the other cycles.
    wire       write_cycle   = |word_write;
    wire [8:0] write_address = {survivor_write[1], survivor_address};

    read_and_write_apart : assert property (
        @(posedge clk) disable iff (!rst_n)
        ~(write_cycle & survivor_read)
    );

    half_written_or_read : assert property (
        @(posedge clk) disable iff (!rst_n)
        ~(survivor_read & |(survivor_write & {traceback_address[8], ~traceback_address[8]}))
    );

    sram_1p_512x64 survivors (
        .clk                (clk),
        .test_mode          (test_mode),
        .enable             (write_cycle | survivor_read),
        .write              (write_cycle),
        .addr               (write_cycle ? write_address : traceback_address),
        .wdata              ({word_upper, word_lower}),
        .wmask              ({64{1'b1}}),
        .rdata              (survivor_data),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_addr          (bist_address),
        .bist_data_even     (bist_data_even),
        .bist_data_odd      (bist_data_odd),
        .bist_mask_even     (bist_mask_even),
        .bist_mask_odd      (bist_mask_odd)
    );

`ifndef SYNTHESIS
    // WORDS OF THE MASKED WRITES
    // The holding flops have no counterpart in release 1.3, which wrote each group's decisions into the
    // group's lanes with a masked write. A model of the memory takes those writes, and every whole word
    // written must equal what they leave at its address, this cycle's group included.
    localparam LANES = ACS_UNITS / 2;

    reg  [63:0]       survivor_model [0:511];
    wire [31:0]       model_lanes;
    wire [63:0]       model_mask = {model_lanes, model_lanes};
    wire [63:0]       model_data = {{GROUPS{decisions[ACS_UNITS-1:LANES]}}, {GROUPS{decisions[LANES-1:0]}}};
    wire [63:0]       model_word = survivor_model[write_address] & ~model_mask | model_data & model_mask;
    wire [63:0]       written_word = {word_upper, word_lower};
    wire [GROUPS-1:0] groups_differing;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : model_group
            assign model_lanes[g*LANES +: LANES] = {LANES{survivor_group[g]}};

            assign groups_differing[g] = {written_word[32 + g*LANES +: LANES], written_word[g*LANES +: LANES]}
                                         !== {model_word[32 + g*LANES +: LANES], model_word[g*LANES +: LANES]};
        end
    endgenerate

    always @(posedge clk) begin
        if (group_write)
            survivor_model[write_address] <= model_word;
    end

    assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                     write_cycle |-> written_word === model_word)
        else $error("%m.survivors[%h] is written as %h, its 1.3 word %h (groups %b differ), at %0.3f ns",
                    $sampled(write_address), $sampled(written_word), $sampled(model_word),
                    $sampled(groups_differing), $realtime);
`endif

    // TRACEBACK
    traceback_compact u_traceback (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (traceback_start),
        .bank             (traceback_bank),
        .last_step        (traceback_last_step),
        .write_cycle      (write_cycle),
        .survivor_read    (survivor_read),
        .survivor_address (traceback_address),
        .survivor_data    (survivor_data),
        .test_capture     (bist_capture),
        .capture          (bist_read_data),
        .decoded_valid    (decoded_valid),
        .decoded_bit      (decoded_bit),
        .decoded_last     (decoded_last)
    );

    // DECODE MARGIN
    // The least margin is kept as 21 bits plus a flag, and reads as the largest
    // positive value until the first measurement.
    reg        margin_seen;
    reg [20:0] margin_least;
    wire       margin_clk;

    // The gate also opens during reset, so that a two-state simulator loads the reset value even
    // when the reset is low from time zero and never falls.

    clock_gate u_gate_margin (
        .clk         (clk),
        .enable      (margin_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (margin_clk)
    );

    always @(posedge margin_clk or negedge rst_n) begin
        if (!rst_n) begin
            margin_seen  <= 1'b0;
            margin_least <= 21'd0;
        end else if (margin_valid & (~margin_seen | ($signed(margin_cycles) < $signed(margin_least)))) begin
            margin_seen  <= 1'b1;
            margin_least <= margin_cycles;
        end
    end

    assign st_decode_margin = margin_seen ? {{11{margin_least[20]}}, margin_least} : 32'h7FFFFFFF;

endmodule
