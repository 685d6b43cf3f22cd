// Symbol timing recovery with a cubic Farrow interpolator, Gardner detector and PI loop.
module timing_recovery (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               clear,
    input  wire               hold,
    input  wire               in_valid,
    input  wire signed [11:0] in_i,
    input  wire signed [11:0] in_q,
    input  wire [31:0]        timing_step,
    input  wire [3:0]         kp_shift,
    input  wire [3:0]         ki_shift,
    output reg                out_valid,
    output wire [1:0]         out_delayed,     // out_valid one and two cycles later
    output reg  signed [12:0] out_i,
    output reg  signed [12:0] out_q
);

    // SAMPLE WINDOW
    // Entry 0 is the oldest sample. Interpolants fall between entries 1 and 2,
    // so each one is computed a sample after the timing NCO has placed it.
    reg signed [11:0] window_i [0:3];
    reg signed [11:0] window_q [0:3];
    wire              window_clk;
    integer n;

    clock_gate u_gate_window (
        .clk         (clk),
        .enable      (clear | in_valid),
        .test_enable (test_mode),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (clear) begin
            for (n = 0; n < 4; n = n + 1) begin
                window_i[n] <= 12'sd0;
                window_q[n] <= 12'sd0;
            end
        end else if (in_valid) begin
            window_i[3] <= in_i;
            window_q[3] <= in_q;
            for (n = 0; n < 3; n = n + 1) begin
                window_i[n] <= window_i[n+1];
                window_q[n] <= window_q[n+1];
            end
        end
    end

    // STEP CONTROL
    reg [8:0] step;                      // step 0 loads coefficients, steps 1 to 8 run Horner

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 9'd0;
        end else if (clear) begin
            step <= 9'd0;
        end else begin
            step <= {step[7:0], in_valid};
        end
    end

    // TIMING NCO
    // One symbol is 2^32. Each crossing of a half-symbol boundary places an
    // interpolant. With a step just above 2^31 two crossings can fall in one
    // sample interval, the first of them marginally before entry 1.
    reg  [31:0] phase;
    reg  [31:0] nco_step;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] phase_sum = {2'b00, phase[30:0]} + {1'b0, nco_step};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  crossings = phase_sum[32:31];
    wire [15:0] overshoot = phase_sum[30:15];

    always @(posedge window_clk) begin
        if (clear) begin
            phase <= 32'd0;
        end else if (in_valid) begin
            phase <= phase + nco_step;
        end
    end

    // Placement found at this sample, used at the next one. mu is taken as
    // 1 - (overshoot + 1) / 2^16, which needs no subtractor and moves the
    // interpolant by at most 2^-16 of a sample.
    reg  [1:0]         pending_count;
    reg                pending_first_strobe;
    reg  [15:0]        pending_mu;           // last crossing, Q16
    reg  signed [17:0] pending_mu_sixth;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= 2'd0;
        end else if (clear) begin
            pending_count <= 2'd0;
        end else if (in_valid) begin
            pending_count <= crossings;
        end
    end

    always @(posedge window_clk) begin
        if (in_valid) begin
            pending_first_strobe <= phase[31];
            pending_mu           <= ~overshoot;
        end
    end

    // Placement in use for the current window. Interpolant A is the first
    // crossing and B the second, which exists only when two crossings fell
    // in one interval. A then sits one sample before B.
    reg  [1:0]         active_count;
    reg                active_first_strobe;
    reg  [15:0]        mu_fraction;
    reg  signed [17:0] mu_sixth_b;
    wire               active_double = active_count[1];
    wire signed [17:0] mu_b       = {2'b00, mu_fraction};
    wire signed [17:0] mu_a       = {{2{active_double}}, mu_fraction};
    wire signed [17:0] mu_sixth_a = active_double ? mu_sixth_b - 18'sd10923 : mu_sixth_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_count <= 2'd0;
        end else if (clear) begin
            active_count <= 2'd0;
        end else if (in_valid) begin
            active_count <= pending_count;
        end
    end

    always @(posedge window_clk) begin
        if (in_valid) begin
            active_first_strobe <= pending_first_strobe;
            mu_fraction         <= pending_mu;
            mu_sixth_b          <= pending_mu_sixth;
        end
    end

    // FARROW COEFFICIENTS
    // Lagrange cubic through entries 0 to 3 at t = -1, 0, 1, 2:
    // y(t) = x0 + t * (c1 + t * (3 * c2 + t * c3)) / 6.
    wire signed [15:0] x0_i = 16'(window_i[0]);
    wire signed [15:0] x1_i = 16'(window_i[1]);
    wire signed [15:0] x2_i = 16'(window_i[2]);
    wire signed [15:0] x3_i = 16'(window_i[3]);
    wire signed [15:0] x0_q = 16'(window_q[0]);
    wire signed [15:0] x1_q = 16'(window_q[1]);
    wire signed [15:0] x2_q = 16'(window_q[2]);
    wire signed [15:0] x3_q = 16'(window_q[3]);
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [15:0] c3_i = (x3_i - x0_i) + 16'sd3 * (x1_i - x2_i);
    wire signed [15:0] c3_q = (x3_q - x0_q) + 16'sd3 * (x1_q - x2_q);
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [15:0] c2_i = 16'sd3 * (x0_i + x2_i - 16'sd2 * x1_i);
    wire signed [15:0] c2_q = 16'sd3 * (x0_q + x2_q - 16'sd2 * x1_q);
    wire signed [15:0] c1_i = 16'sd6 * x2_i - 16'sd2 * x0_i - 16'sd3 * x1_i - x3_i;
    wire signed [15:0] c1_q = 16'sd6 * x2_q - 16'sd2 * x0_q - 16'sd3 * x1_q - x3_q;

    reg signed [14:0] coefficient3_i;      // below 2^14 for filter outputs of 2015 at most
    reg signed [14:0] coefficient3_q;
    reg signed [15:0] coefficient2_i;
    reg signed [15:0] coefficient2_q;
    reg signed [15:0] coefficient1_i;
    reg signed [15:0] coefficient1_q;
    reg signed [11:0] coefficient0_i;
    reg signed [11:0] coefficient0_q;
    wire              coefficient_clk;

    clock_gate u_gate_coefficients (
        .clk         (clk),
        .enable      (step[0]),
        .test_enable (test_mode),
        .gated_clk   (coefficient_clk)
    );

    always @(posedge coefficient_clk) begin
        if (step[0]) begin
            coefficient3_i <= c3_i[14:0];
            coefficient3_q <= c3_q[14:0];
            coefficient2_i <= c2_i;
            coefficient2_q <= c2_q;
            coefficient1_i <= c1_i;
            coefficient1_q <= c1_q;
            coefficient0_i <= window_i[1];
            coefficient0_q <= window_q[1];
        end
    end

    // HORNER EVALUATION
    // One multiplier per rail serves A and B on alternate steps, and its
    // operand registers also hold the running Horner sums. Step 1 spends a
    // free multiply on mu / 6 for the next sample.
    reg  signed [17:0] operand_mu;
    reg  signed [17:0] operand_i;
    reg  signed [17:0] operand_q;
    reg  signed [17:0] product_i;
    reg  signed [17:0] product_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] full_product_i = operand_mu * operand_i;
    wire signed [35:0] full_product_q = operand_mu * operand_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               horner_clk;

    clock_gate u_gate_horner (
        .clk         (clk),
        .enable      (|step[7:0]),
        .test_enable (test_mode),
        .gated_clk   (horner_clk)
    );

    always @(posedge horner_clk) begin
        if (|step[7:1]) begin
            product_i <= full_product_i[33:16];
            product_q <= full_product_q[33:16];
        end
        if (step[2]) begin
            pending_mu_sixth <= product_i;
        end
    end

    wire signed [17:0] addend_i = step[3] | step[4] ? 18'(coefficient2_i) :
                                  step[5] | step[6] ? 18'(coefficient1_i) :
                                                      18'(coefficient0_i);
    wire signed [17:0] addend_q = step[3] | step[4] ? 18'(coefficient2_q) :
                                  step[5] | step[6] ? 18'(coefficient1_q) :
                                                      18'(coefficient0_q);
    wire signed [17:0] horner_sum_i = addend_i + product_i;
    wire signed [17:0] horner_sum_q = addend_q + product_q;

    always @(posedge horner_clk) begin
        if (|step[6:0]) begin
            operand_mu <= step[0]           ? {2'b00, pending_mu} :
                          step[1] | step[3] ? mu_a :
                          step[2] | step[4] ? mu_b :
                          step[5]           ? mu_sixth_a :
                                              mu_sixth_b;
            operand_i  <= step[0]           ? 18'sd10923 :
                          step[1] | step[2] ? 18'(coefficient3_i) :
                                              horner_sum_i;
            operand_q  <= step[0]           ? 18'sd10923 :
                          step[1] | step[2] ? 18'(coefficient3_q) :
                                              horner_sum_q;
        end
    end

    // INTERPOLANTS
    // B completes one step after A, when a new sample may already have
    // replaced the placement, so its flags are kept from step 7.
    reg                interpolant_valid;
    reg                interpolant_strobe;
    reg  signed [12:0] interpolant_i;
    reg  signed [12:0] interpolant_q;
    reg                second_pending;
    reg                second_strobe;
    wire               emit_a = step[7] & (active_count != 2'd0);
    wire               emit_b = step[8] & second_pending;
    wire               interpolant_clk;

    clock_gate u_gate_interpolant (
        .clk         (clk),
        .enable      (step[7] | emit_b),
        .test_enable (test_mode),
        .gated_clk   (interpolant_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            interpolant_valid <= 1'b0;
            second_pending    <= 1'b0;
        end else if (clear) begin
            interpolant_valid <= 1'b0;
            second_pending    <= 1'b0;
        end else begin
            interpolant_valid <= emit_a | emit_b;
            second_pending    <= step[7] & active_double;
        end
    end

    always @(posedge interpolant_clk) begin
        if (step[7]) begin
            second_strobe <= ~active_first_strobe;
        end
        if (emit_a | emit_b) begin
            interpolant_strobe <= step[8] ? second_strobe : active_first_strobe;
            interpolant_i      <= horner_sum_i[12:0];
            interpolant_q      <= horner_sum_q[12:0];
        end
    end

    // GARDNER DETECTOR
    // error = mid * (previous - current), summed over both rails.
    reg  signed [12:0] middle_i;
    reg  signed [12:0] middle_q;
    reg  signed [12:0] previous_i;
    reg  signed [12:0] previous_q;
    wire               symbol = interpolant_valid & interpolant_strobe;
    wire               history_clk;

    clock_gate u_gate_history (
        .clk         (clk),
        .enable      (clear | interpolant_valid),
        .test_enable (test_mode),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        if (clear) begin
            middle_i   <= 13'sd0;
            middle_q   <= 13'sd0;
            previous_i <= 13'sd0;
            previous_q <= 13'sd0;
        end else if (interpolant_valid) begin
            if (interpolant_strobe) begin
                previous_i <= interpolant_i;
                previous_q <= interpolant_q;
            end else begin
                middle_i <= interpolant_i;
                middle_q <= interpolant_q;
            end
        end
    end

    always @(posedge history_clk) begin
        if (symbol) begin
            out_i <= interpolant_i;
            out_q <= interpolant_q;
        end
    end

    // One multiplier serves both rails on consecutive cycles. The Q operands
    // wait in a second register pair and move up after the I product. The
    // symbol output strobe doubles as the first detector step.
    reg  [1:0]         detector_step;

    assign out_delayed = detector_step;

    reg  signed [12:0] detector_middle;
    reg  signed [12:0] detector_middle_q;
    reg  signed [13:0] detector_difference;
    reg  signed [13:0] detector_difference_q;
    reg  signed [26:0] detector_product;
    reg  signed [26:0] detector_product_i;
    reg  signed [27:0] timing_error;
    wire               detector_clk;

    clock_gate u_gate_detector (
        .clk         (clk),
        .enable      (symbol | out_valid | detector_step[0] | detector_step[1]),
        .test_enable (test_mode),
        .gated_clk   (detector_clk)
    );

    always @(posedge detector_clk) begin
        if (symbol) begin
            detector_middle       <= middle_i;
            detector_middle_q     <= middle_q;
            detector_difference   <= previous_i - interpolant_i;
            detector_difference_q <= previous_q - interpolant_q;
        end else if (out_valid) begin
            detector_middle     <= detector_middle_q;
            detector_difference <= detector_difference_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid     <= 1'b0;
            detector_step <= 2'd0;
        end else if (clear) begin
            out_valid     <= 1'b0;
            detector_step <= 2'd0;
        end else begin
            out_valid     <= symbol;
            detector_step <= {detector_step[0], out_valid};
        end
    end

    always @(posedge detector_clk) begin
        if (out_valid | detector_step[0]) begin
            detector_product <= detector_middle * detector_difference;
        end
        if (detector_step[0]) begin
            detector_product_i <= detector_product;
        end
        if (detector_step[1]) begin
            timing_error <= 28'(detector_product_i) + 28'(detector_product);
        end
    end

    // LOOP FILTER
    // The error is scaled by 2^12 ahead of the gain shifts, so that the
    // proportional and integral presets fall within the shift range. A hold
    // keeps the integrator and drops the proportional term, so that the NCO
    // runs on at the estimated rate.
    reg                 error_valid;
    reg                 term_valid;
    reg  signed [31:0]  proportional_term;
    reg  signed [31:0]  integral_term;
    reg  signed [31:0]  proportional;
    reg  signed [31:0]  integrator;
    wire signed [39:0]  scaled_error = {timing_error, 12'd0};
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [39:0]  proportional_shifted = scaled_error >>> kp_shift;
    wire signed [39:0]  integral_shifted = scaled_error >>> ki_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                loop_clk;

    clock_gate u_gate_loop (
        .clk         (clk),
        .enable      (clear | hold | error_valid | term_valid),
        .test_enable (test_mode),
        .gated_clk   (loop_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            term_valid  <= 1'b0;
        end else if (clear) begin
            error_valid <= 1'b0;
            term_valid  <= 1'b0;
        end else begin
            error_valid <= detector_step[1];
            term_valid  <= error_valid;
        end
    end

    always @(posedge loop_clk) begin
        if (error_valid) begin
            proportional_term <= proportional_shifted[31:0];
            integral_term     <= integral_shifted[31:0];
        end
    end

    always @(posedge loop_clk) begin
        if (clear) begin
            proportional <= 32'sd0;
            integrator   <= 32'sd0;
        end else if (hold) begin
            proportional <= 32'sd0;
        end else if (term_valid) begin
            proportional <= proportional_term;
            integrator   <= integrator + integral_term;
        end
    end

    // A late sampling point gives a negative error, so the correction is
    // subtracted to advance the NCO.
    always @(posedge clk) begin
        nco_step <= timing_step - proportional - integrator;
    end

endmodule
