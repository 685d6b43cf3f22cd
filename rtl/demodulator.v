// QPSK demodulator front end from FIFO samples to framed soft decisions.
module demodulator (
    input  wire        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,               // also sampled by the latency assertion
    /* verilator lint_on SYNCASYNCNET */
    input  wire        test_mode,

    // SAMPLE INPUT
    input  wire        pop_valid,
    input  wire [9:0]  pop_i,
    input  wire [9:0]  pop_q,

    // CONTROL
    input  wire        input_gap,
    input  wire        front_hold,
    input  wire        front_clear,
    input  wire        stop_pending,

    // CONFIGURATION
    input  wire        cfg_valid,
    input  wire [63:0] cfg_channel,
    input  wire [31:0] cfg_carrier_freq,
    input  wire [31:0] cfg_timing_step,
    input  wire [15:0] cfg_loop_gains,
    input  wire [6:0]  cfg_uw_threshold,

    // FRAME OUTPUT
    output wire        fs_frame_start,
    output wire [71:0] fs_descriptor,
    output wire        fs_sym_valid,
    output wire [10:0] fs_sym_index,
    output wire [7:0]  fs_sym_data,
    output wire        fs_frame_end,
    output wire        fs_frame_abort,

    // STATUS
    output wire        st_frame_lock,
    output wire [6:0]  st_seq,
    output wire [31:0] st_frame_count,
    output wire        ev_uw_lost
);

    // CLEAR
    // The chain is held clear until the configuration shadow has been loaded.
    // The clear is registered once here because it reaches most of the flops.
    reg clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear <= 1'b1;
        end else begin
            clear <= front_clear | ~cfg_valid;
        end
    end

    // CARRIER NCO AND DEROTATOR
    wire               carrier_adjust_valid;
    wire signed [22:0] carrier_adjust;
    wire               derotated_valid;
    wire signed [11:0] derotated_i;
    wire signed [11:0] derotated_q;

    nco_derotator u_derotator (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (test_mode),
        .clear                (clear),
        .in_valid             (pop_valid),
        .in_i                 (pop_i),
        .in_q                 (pop_q),
        .carrier_freq         (cfg_carrier_freq),
        .carrier_adjust       (carrier_adjust),
        .carrier_adjust_valid (carrier_adjust_valid),
        .out_valid            (derotated_valid),
        .out_i                (derotated_i),
        .out_q                (derotated_q)
    );

    // MATCHED FILTER
    wire               filtered_valid;
    wire signed [11:0] filtered_i;
    wire signed [11:0] filtered_q;

    rrc_filter u_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .clear     (clear),
        .in_valid  (derotated_valid),
        .in_i      (derotated_i),
        .in_q      (derotated_q),
        .out_valid (filtered_valid),
        .out_i     (filtered_i),
        .out_q     (filtered_q)
    );

    // TIMING RECOVERY
    wire               symbol_valid;
    wire signed [12:0] symbol_i;
    wire        [1:0]  symbol_delayed;
    wire signed [12:0] symbol_q;

    timing_recovery u_timing (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .clear       (clear),
        .hold        (front_hold),
        .in_valid    (filtered_valid),
        .in_i        (filtered_i),
        .in_q        (filtered_q),
        .timing_step (cfg_timing_step),
        .kp_shift    (cfg_loop_gains[11:8]),
        .ki_shift    (cfg_loop_gains[15:12]),
        .out_valid   (symbol_valid),
        .out_delayed (symbol_delayed),
        .out_i       (symbol_i),
        .out_q       (symbol_q)
    );

    // CARRIER LOOP
    carrier_loop u_carrier (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .clear        (clear),
        .hold         (front_hold),
        .in_valid     (symbol_valid),
        .in_i         (symbol_i),
        .in_q         (symbol_q),
        .kp_shift     (cfg_loop_gains[3:0]),
        .ki_shift     (cfg_loop_gains[7:4]),
        .adjust_valid (carrier_adjust_valid),
        .adjust       (carrier_adjust)
    );

    // CORRECTION LATENCY
    // A phase detector output must reach the derotator's frequency register
    // within eight cycles, inside one sample period. A reset in between
    // excuses it.
    wire carrier_detect      = symbol_valid & ~front_hold;
    wire correction_or_reset = carrier_adjust_valid | ~rst_n;

    property carrier_correction_latency;
        @(posedge clk) disable iff (!rst_n)
        $past(carrier_detect, 7) |-> correction_or_reset
                                  || $past(correction_or_reset, 1)
                                  || $past(correction_or_reset, 2)
                                  || $past(correction_or_reset, 3)
                                  || $past(correction_or_reset, 4)
                                  || $past(correction_or_reset, 5)
                                  || $past(correction_or_reset, 6);
    endproperty

    assert property (carrier_correction_latency);

    // SOFT DECISIONS
    wire       soft_valid;
    wire [3:0] soft_i;
    wire [3:0] soft_q;

    soft_quantizer u_quantizer (
        .clk        (clk),
        .test_mode  (test_mode),
        .clear      (clear),
        .in_valid   (symbol_valid),
        .in_delayed (symbol_delayed),
        .in_i       (symbol_i),
        .in_q       (symbol_q),
        .out_valid  (soft_valid),
        .out_i      (soft_i),
        .out_q      (soft_q)
    );

    // FRAME SYNCHRONIZER
    frame_sync u_frame_sync (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .clear          (clear),
        .input_gap      (input_gap),
        .stop_pending   (stop_pending),
        .in_valid       (soft_valid),
        .in_i           (soft_i),
        .in_q           (soft_q),
        .channel_config (cfg_channel),
        .uw_threshold   (cfg_uw_threshold),
        .frame_start    (fs_frame_start),
        .descriptor     (fs_descriptor),
        .sym_valid      (fs_sym_valid),
        .sym_index      (fs_sym_index),
        .sym_data       (fs_sym_data),
        .frame_end      (fs_frame_end),
        .frame_abort    (fs_frame_abort),
        .frame_lock     (st_frame_lock),
        .frame_count    (st_frame_count),
        .uw_lost        (ev_uw_lost)
    );

    assign st_seq = fs_descriptor[70:64];

endmodule
