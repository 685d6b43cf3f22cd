// Root-raised-cosine matched filter, 31 taps at 2 samples per symbol, two shared multipliers per rail.
module rrc_filter (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               clear,
    input  wire               in_valid,
    input  wire signed [11:0] in_i,
    input  wire signed [11:0] in_q,
    output reg                out_valid,
    output reg  signed [11:0] out_i,
    output reg  signed [11:0] out_q
);

    // DELAY LINE
    // Registers behind a fine-grain gate keep their own enables, so the gates
    // save power but take no part in the function.
    reg signed [11:0] taps_i [0:30];     // tap 0 is the newest sample
    reg signed [11:0] taps_q [0:30];
    wire              taps_clk;
    integer n;

    clock_gate u_gate_taps (
        .clk         (clk),
        .enable      (clear | in_valid),
        .test_enable (test_mode),
        .gated_clk   (taps_clk)
    );

    always @(posedge taps_clk) begin
        if (clear) begin
            for (n = 0; n < 31; n = n + 1) begin
                taps_i[n] <= 12'sd0;
                taps_q[n] <= 12'sd0;
            end
        end else if (in_valid) begin
            taps_i[0] <= in_i;
            taps_q[0] <= in_q;
            for (n = 1; n < 31; n = n + 1) begin
                taps_i[n] <= taps_i[n-1];
                taps_q[n] <= taps_q[n-1];
            end
        end
    end

    // READ SEQUENCE
    // Pair k of multiplier A takes taps k and 30-k. Multiplier B takes taps
    // 8+k and 22-k, and the centre tap alone in its last step. All reads end
    // within eight cycles, before the next sample can shift the line.
    reg       read_busy;
    reg [2:0] read_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy <= 1'b0;
            read_step <= 3'd0;
        end else if (clear) begin
            read_busy <= 1'b0;
            read_step <= 3'd0;
        end else if (in_valid) begin
            read_busy <= 1'b1;
            read_step <= 3'd0;
        end else if (read_busy) begin
            read_busy <= (read_step != 3'd7);
            read_step <= read_step + 3'd1;
        end
    end

    // Each read selects one of eight taps, so the selection is written per
    // step rather than as an index into the whole line.
    reg signed [11:0] near_a_i;
    reg signed [11:0] near_a_q;
    reg signed [11:0] far_a_i;
    reg signed [11:0] far_a_q;
    reg signed [11:0] near_b_i;
    reg signed [11:0] near_b_q;
    reg signed [11:0] far_b_i;
    reg signed [11:0] far_b_q;
    wire              centre = (read_step == 3'd7);
    integer k;

    always @(*) begin
        near_a_i = 12'sd0;
        near_a_q = 12'sd0;
        far_a_i  = 12'sd0;
        far_a_q  = 12'sd0;
        near_b_i = 12'sd0;
        near_b_q = 12'sd0;
        far_b_i  = 12'sd0;
        far_b_q  = 12'sd0;
        for (k = 0; k < 8; k = k + 1) begin
            if (read_step == k[2:0]) begin
                near_a_i = taps_i[k];
                near_a_q = taps_q[k];
                far_a_i  = taps_i[30-k];
                far_a_q  = taps_q[30-k];
                near_b_i = taps_i[8+k];
                near_b_q = taps_q[8+k];
                far_b_i  = taps_i[22-k];
                far_b_q  = taps_q[22-k];
            end
        end
    end

    // COEFFICIENTS
    // The table is read after the pre-adder register, from the step that it holds.
    reg       [2:0] pair_step;
    reg signed [3:0] coefficient_a;
    reg signed [9:0] coefficient_b;

    always @(*) begin
        case (pair_step)
            3'd0: coefficient_a = -4'sd2;
            3'd1: coefficient_a = 4'sd0;
            3'd2: coefficient_a = 4'sd2;
            3'd3: coefficient_a = -4'sd3;
            3'd4: coefficient_a = 4'sd1;
            3'd5: coefficient_a = 4'sd3;
            3'd6: coefficient_a = -4'sd5;
            default: coefficient_a = 4'sd1;
        endcase
    end

    always @(*) begin
        case (pair_step)
            3'd0: coefficient_b = 10'sd4;
            3'd1: coefficient_b = -10'sd12;
            3'd2: coefficient_b = 10'sd12;
            3'd3: coefficient_b = 10'sd27;
            3'd4: coefficient_b = -10'sd63;
            3'd5: coefficient_b = -10'sd39;
            3'd6: coefficient_b = 10'sd283;
            default: coefficient_b = 10'sd511;
        endcase
    end

    // PRE-ADDERS
    reg signed [12:0] pair_a_i;
    reg signed [12:0] pair_a_q;
    reg signed [12:0] pair_b_i;
    reg signed [12:0] pair_b_q;
    reg               pair_valid;
    reg               product_valid;
    wire              pair_first = (pair_step == 3'd0);
    wire              pair_last  = (pair_step == 3'd7);
    wire              mac_clk;

    clock_gate u_gate_mac (
        .clk         (clk),
        .enable      (read_busy | pair_valid | product_valid),
        .test_enable (test_mode),
        .gated_clk   (mac_clk)
    );

    always @(posedge mac_clk) begin
        if (read_busy) begin
            pair_a_i      <= near_a_i + far_a_i;
            pair_a_q      <= near_a_q + far_a_q;
            pair_b_i      <= centre ? 13'(near_b_i) : near_b_i + far_b_i;
            pair_b_q      <= centre ? 13'(near_b_q) : near_b_q + far_b_q;
            pair_step     <= read_step;
        end
    end

    // PRODUCTS
    reg signed [16:0] product_a_i;
    reg signed [16:0] product_a_q;
    reg signed [21:0] product_b_i;
    reg signed [21:0] product_b_q;
    reg               product_first;
    reg               product_last;

    always @(posedge mac_clk) begin
        if (pair_valid) begin
            product_a_i   <= pair_a_i * coefficient_a;
            product_a_q   <= pair_a_q * coefficient_a;
            product_b_i   <= pair_b_i * coefficient_b;
            product_b_q   <= pair_b_q * coefficient_b;
            product_first <= pair_first;
            product_last  <= pair_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid    <= 1'b0;
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else if (clear) begin
            pair_valid    <= 1'b0;
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            pair_valid    <= read_busy;
            product_valid <= pair_valid;
            out_valid     <= product_valid & product_last;
        end
    end

    // ACCUMULATOR
    // The sum of absolute taps is 1425, so a 1447 input peak stays below 2^21.
    reg  signed [21:0] accumulator_i;
    reg  signed [21:0] accumulator_q;
    wire signed [21:0] base_i = product_first ? 22'sd0 : accumulator_i;
    wire signed [21:0] base_q = product_first ? 22'sd0 : accumulator_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [21:0] total_i = base_i + 22'(product_a_i) + product_b_i;
    wire signed [21:0] total_q = base_q + 22'(product_a_q) + product_b_q;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge mac_clk) begin
        if (product_valid) begin
            accumulator_i <= total_i;
            accumulator_q <= total_q;
        end
    end

    wire output_clk;

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (product_valid & product_last),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (product_valid & product_last) begin
            out_i <= total_i[21:10];
            out_q <= total_q[21:10];
        end
    end

endmodule
