// Decision-directed Costas loop for QPSK with a PI filter that steers the carrier NCO.
module carrier_loop (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               clear,
    input  wire               hold,
    input  wire               in_valid,
    input  wire signed [12:0] in_i,
    input  wire signed [12:0] in_q,
    input  wire [3:0]         kp_shift,
    input  wire [3:0]         ki_shift,
    output reg                adjust_valid,
    output reg  signed [22:0] adjust
);

    // PHASE DETECTOR
    // error = sign(I) * Q - sign(Q) * I, which is 2A sin(phase) near lock.
    // Its magnitude never exceeds 4096.
    reg  signed [13:0] phase_error;
    wire signed [13:0] term_q = in_i[12] ? -14'(in_q) : 14'(in_q);
    wire signed [13:0] term_i = in_q[12] ? -14'(in_i) : 14'(in_i);
    wire               detect = in_valid & ~hold;
    reg                error_valid;
    reg                term_valid;
    reg                filter_valid;
    wire               loop_clk;

    clock_gate u_gate_loop (
        .clk         (clk),
        .enable      (clear | hold | in_valid | error_valid | term_valid | filter_valid),
        .test_enable (test_mode),
        .gated_clk   (loop_clk)
    );

    always @(posedge loop_clk) begin
        if (detect) begin
            phase_error <= term_q - term_i;
        end
    end

    // PIPELINE CONTROL
    // A clear zeroes the filter but lets a correction in flight complete, so
    // that every detector output reaches the NCO. While held, the adjust is
    // reloaded every cycle with the integrator alone.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid  <= 1'b0;
            term_valid   <= 1'b0;
            filter_valid <= 1'b0;
            adjust_valid <= 1'b0;
        end else begin
            error_valid  <= detect;
            term_valid   <= error_valid;
            filter_valid <= term_valid;
            adjust_valid <= filter_valid | hold;
        end
    end

    // LOOP FILTER
    // The adjust is a phase step per sample in units of 2^5, with 2^32 to a
    // turn. The error is scaled by 2^15 ahead of the gain shifts, which keeps
    // the presets within the shift range.
    reg  signed [22:0] proportional_term;
    reg  signed [22:0] integral_term;
    reg  signed [22:0] proportional;
    reg  signed [22:0] integrator;
    wire signed [28:0] scaled_error = {phase_error, 15'd0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [28:0] proportional_shifted = scaled_error >>> kp_shift;
    wire signed [28:0] integral_shifted = scaled_error >>> ki_shift;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge loop_clk) begin
        if (error_valid) begin
            proportional_term <= proportional_shifted[22:0];
            integral_term     <= integral_shifted[22:0];
        end
    end

    always @(posedge loop_clk) begin
        if (clear) begin
            proportional <= 23'sd0;
            integrator   <= 23'sd0;
        end else if (hold) begin
            proportional <= 23'sd0;
        end else if (term_valid) begin
            proportional <= proportional_term;
            integrator   <= integrator + integral_term;
        end
    end

    always @(posedge loop_clk) begin
        if (clear) begin
            adjust <= 23'sd0;
        end else if (filter_valid | hold) begin
            adjust <= proportional + integrator;
        end
    end

endmodule
