// Four-bit soft decisions scaled by a running amplitude estimate.
module soft_quantizer (
    input  wire               clk,
    input  wire               test_mode,
    input  wire               clear,
    input  wire               in_valid,
    input  wire [1:0]         in_delayed,      // in_valid one and two cycles later
    input  wire signed [12:0] in_i,
    input  wire signed [12:0] in_q,
    output wire               out_valid,
    output reg  [3:0]         out_i,
    output reg  [3:0]         out_q
);

    // MAGNITUDES
    // The strobes of the two stages are those of the detector in the timing recovery.
    wire       magnitude_valid = in_delayed[0];
    reg [12:0] magnitude_i;
    reg [12:0] magnitude_q;
    reg        negative_i;
    reg        negative_q;
    wire       amplitude_clk;

    assign out_valid = in_delayed[1];

    clock_gate u_gate_amplitude (
        .clk         (clk),
        .enable      (clear | in_valid | magnitude_valid | out_valid),
        .test_enable (test_mode),
        .gated_clk   (amplitude_clk)
    );

    always @(posedge amplitude_clk) begin
        if (in_valid) begin
            magnitude_i <= in_i[12] ? 13'(-in_i) : 13'(in_i);
            magnitude_q <= in_q[12] ? 13'(-in_q) : 13'(in_q);
            negative_i  <= in_i[12];
            negative_q  <= in_q[12];
        end
    end

    // AMPLITUDE ESTIMATE
    // The average is 64 times the mean of |I| and |Q|, over about 32 symbols.
    reg [13:0] magnitude_sum;
    reg [18:0] average;

    always @(posedge amplitude_clk) begin
        if (magnitude_valid) begin
            magnitude_sum <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
        end
    end

    always @(posedge amplitude_clk) begin
        if (clear) begin
            average <= 19'd0;
        end else if (out_valid) begin
            average <= average - {5'd0, average[18:5]} + {5'd0, magnitude_sum};
        end
    end

    // THRESHOLDS
    // One soft step is a quarter of the amplitude, so the soft value saturates
    // at twice the amplitude (a scale of 1.875 on 7.5 - 7.5 x / A). Step m
    // lies at m * average / 256. Multiples 1, 2 and 4 are shifts of the
    // average and 6 is a shift of 3, so only 3, 5 and 7 are registered.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] times_3 = 20'(average) * 20'd3;
    wire [20:0] times_5 = 21'(average) * 21'd5;
    wire [20:0] times_7 = 21'(average) * 21'd7;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [12:0] triple;
    reg  [12:0] quintuple;
    reg  [12:0] septuple;

    always @(posedge clk) begin
        triple    <= times_3[19:7];
        quintuple <= times_5[20:8];
        septuple  <= times_7[20:8];
    end

    wire [12:0] threshold [1:7];

    assign threshold[1] = {2'd0, average[18:8]};
    assign threshold[2] = {1'd0, average[18:7]};
    assign threshold[3] = {1'd0, triple[12:1]};
    assign threshold[4] = average[18:6];
    assign threshold[5] = quintuple;
    assign threshold[6] = triple;
    assign threshold[7] = septuple;

    // LEVELS
    reg [2:0] level_i;
    reg [2:0] level_q;
    integer k;

    always @(*) begin
        level_i = 3'd0;
        level_q = 3'd0;
        for (k = 1; k < 8; k = k + 1) begin
            level_i = level_i + {2'd0, magnitude_i > threshold[k]};
            level_q = level_q + {2'd0, magnitude_q > threshold[k]};
        end
    end

    always @(posedge amplitude_clk) begin
        if (magnitude_valid) begin
            out_i <= {negative_i, negative_i ? level_i : ~level_i};
            out_q <= {negative_q, negative_q ? level_q : ~level_q};
        end
    end

endmodule
