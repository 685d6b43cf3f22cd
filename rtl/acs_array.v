// Time-shared ACS array with the 64 path metrics and their exchange.
module acs_array #(
    parameter ACS_UNITS = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,            // shadow comparisons alone
    input  wire                    test_mode,
    input  wire                    init,             // load the block's start metrics
    input  wire                    enable,           // compute one group of states
    input  wire [64/ACS_UNITS-1:0] group,            // one-hot
    input  wire [19:0]             branch_metrics,   // {bm11, bm10, bm01, bm00}, index 2X+Y
    output reg  [ACS_UNITS-1:0]    decisions         // {states 32+j, states j} of the group
);

    localparam GROUPS = 64 / ACS_UNITS;
    localparam HALF   = ACS_UNITS / 2;               // butterflies per group
    localparam ROW    = ACS_UNITS * 10;
    localparam STAGE  = HALF * 10;
    localparam STAGES = GROUPS / 2;

    // Code 2X+Y of the branch from predecessor 2j into state j (input bit 0).
    function [1:0] branch_code;
        input integer butterfly;
        integer register;
        begin
            register    = 2 * butterfly;
            branch_code = {^(register & 'o171), ^(register & 'o133)};
        end
    endfunction

    wire [639:0]            metrics;                 // state s at [10s +: 10] at the start of a step
    reg  [STAGES*STAGE-1:0] delayed;                 // upper results waiting for their slots
    reg  [ROW-1:0]          read_row;
    wire [STAGE-1:0]        new_lower;
    wire [STAGE-1:0]        new_upper;
    wire [HALF-1:0]         decision_lower;
    wire [HALF-1:0]         decision_upper;

    integer g;
    integer i;

    // METRIC EXCHANGE
    // Group g reads states g*ACS_UNITS and up, which hold the predecessors of its butterflies.
    always @(*) begin
        read_row = {ROW{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1)
            read_row = read_row | ({ROW{group[g]}} & metrics[g*ROW +: ROW]);
    end

    // BUTTERFLIES
    genvar b;
    generate
        for (b = 0; b < HALF; b = b + 1) begin : butterfly
            reg  [1:0] code;
            wire [1:0] code_other = ~code;
            wire [4:0] branch_same;
            wire [4:0] branch_other;

            always @(*) begin
                code = 2'd0;
                for (g = 0; g < GROUPS; g = g + 1)
                    code = code | ({2{group[g]}} & branch_code(g * HALF + b));
            end

            assign branch_same  = branch_metrics[5*code +: 5];
            assign branch_other = branch_metrics[5*code_other +: 5];

            acs_unit lower (
                .metric0  (read_row[20*b +: 10]),
                .metric1  (read_row[20*b+10 +: 10]),
                .branch0  (branch_same),
                .branch1  (branch_other),
                .metric   (new_lower[10*b +: 10]),
                .decision (decision_lower[b])
            );

            acs_unit upper (
                .metric0  (read_row[20*b +: 10]),
                .metric1  (read_row[20*b+10 +: 10]),
                .branch0  (branch_other),
                .branch1  (branch_same),
                .metric   (new_upper[10*b +: 10]),
                .decision (decision_upper[b])
            );
        end
    endgenerate

    // GROUP CLOCKS
    // A group's gate opens in its own cycle and at the block start, when every slot takes
    // its start metric.
    wire [GROUPS-1:0] group_open;
    wire [GROUPS-1:0] group_clk;

    genvar c;
    generate
        for (c = 0; c < GROUPS; c = c + 1) begin : group_gate
            assign group_open[c] = init | enable & group[c];

            clock_gate u_gate_group (
                .clk         (clk),
                .enable      (group_open[c]),
                .test_enable (test_mode),
                .gated_clk   (group_clk[c])
            );
        end
    endgenerate

    // METRIC WRITE-BACK
    // State j < 32 goes to a slot that its own group or an earlier one has read. State 32+j
    // would overwrite a metric that group GROUPS/2 + source/2 has not read yet, so it waits
    // in a delay line and is written in that group. Only the last group writes it directly.
    genvar n;
    generate
        for (n = 0; n < 32; n = n + 1) begin : slot
            localparam SOURCE = n / HALF;
            localparam LANE   = n % HALF;
            localparam TAP    = STAGES - 1 - (SOURCE + 1) / 2;
            localparam TARGET = (SOURCE == GROUPS - 1) ? SOURCE : STAGES + SOURCE / 2;

            reg [9:0] lower;
            reg [9:0] upper;

            always @(posedge group_clk[SOURCE]) begin
                if (init)
                    lower <= (n == 0) ? 10'd0 : 10'd128;
                else
                    lower <= new_lower[10*LANE +: 10];
            end

            if (SOURCE == GROUPS - 1) begin : direct
                always @(posedge group_clk[TARGET]) begin
                    if (init)
                        upper <= 10'd128;
                    else
                        upper <= new_upper[10*LANE +: 10];
                end
            end else begin : waiting
                always @(posedge group_clk[TARGET]) begin
                    if (init)
                        upper <= 10'd128;
                    else
                        upper <= delayed[STAGE*TAP + 10*LANE +: 10];
                end
            end

            assign metrics[10*n +: 10]       = lower;
            assign metrics[320 + 10*n +: 10] = upper;

`ifndef SYNTHESIS
            // SHADOWS
            reg [9:0] lower_shadow;
            reg [9:0] upper_shadow;

            always @(posedge clk) begin
                if (init)
                    lower_shadow <= (n == 0) ? 10'd0 : 10'd128;
                else if (enable & group[SOURCE] | test_mode)
                    lower_shadow <= new_lower[10*LANE +: 10];
                else if (!rst_n)
                    lower_shadow <= lower;
            end

            if (SOURCE == GROUPS - 1) begin : direct_shadow
                always @(posedge clk) begin
                    if (init)
                        upper_shadow <= 10'd128;
                    else if (enable & group[TARGET] | test_mode)
                        upper_shadow <= new_upper[10*LANE +: 10];
                    else if (!rst_n)
                        upper_shadow <= upper;
                end
            end else begin : waiting_shadow
                always @(posedge clk) begin
                    if (init)
                        upper_shadow <= 10'd128;
                    else if (enable & group[TARGET] | test_mode)
                        upper_shadow <= delayed[STAGE*TAP + 10*LANE +: 10];
                    else if (!rst_n)
                        upper_shadow <= upper;
                end
            end

            assert property (matches_shadow(1'b1, lower, lower_shadow))
                else $error("%m.lower is %h, its shadow %h, at %0.3f ns", $sampled(lower), $sampled(lower_shadow),
                            $realtime);

            assert property (matches_shadow(1'b1, upper, upper_shadow))
                else $error("%m.upper is %h, its shadow %h, at %0.3f ns", $sampled(upper), $sampled(upper_shadow),
                            $realtime);
`endif
        end
    endgenerate

    // DELAY LINE AND DECISIONS
    wire results_open = enable;
    wire results_clk;

    clock_gate u_gate_results (
        .clk         (clk),
        .enable      (results_open),
        .test_enable (test_mode),
        .gated_clk   (results_clk)
    );

    always @(posedge results_clk) begin
        delayed[0 +: STAGE] <= new_upper;
        for (i = 1; i < STAGES; i = i + 1)
            delayed[STAGE*i +: STAGE] <= delayed[STAGE*(i-1) +: STAGE];
    end

    always @(posedge results_clk)
        decisions <= {decision_upper, decision_lower};

`ifndef SYNTHESIS
    // SHADOW COMPARISONS
    // Each gated register is compared in every cycle with a shadow on the ungated clock that loads by
    // the register's load condition of release 1.3. Test mode opens every gate, so the shadows load on
    // every edge too and the comparisons are off. The registers have no reset, so in reset the shadows
    // take their values. A register that is gated narrower than its 1.3 load condition on purpose
    // (operand isolation, say) is compared only in the cycles that use its value, given as the first
    // argument in place of 1'b1.
    property matches_shadow(used, value, shadow);
        @(posedge clk) disable iff (!rst_n || test_mode)
        used |-> value === shadow;
    endproperty

    reg [STAGES*STAGE-1:0] delayed_shadow;
    reg [ACS_UNITS-1:0]    decisions_shadow;

    // The shift is taken from the line and the new stage together, because the line without
    // its last stage is zero wide at 32 units (one stage).
    wire [(STAGES+1)*STAGE-1:0] delayed_shifted = {delayed, new_upper};

    always @(posedge clk) begin
        if (enable | test_mode) begin
            delayed_shadow   <= delayed_shifted[0 +: STAGES*STAGE];
            decisions_shadow <= {decision_upper, decision_lower};
        end else if (!rst_n) begin
            delayed_shadow   <= delayed;
            decisions_shadow <= decisions;
        end
    end

    assert property (matches_shadow(1'b1, delayed, delayed_shadow))
        else $error("%m.delayed is %h, its shadow %h, at %0.3f ns", $sampled(delayed), $sampled(delayed_shadow),
                    $realtime);

    assert property (matches_shadow(1'b1, decisions, decisions_shadow))
        else $error("%m.decisions is %h, its shadow %h, at %0.3f ns", $sampled(decisions), $sampled(decisions_shadow),
                    $realtime);
`endif

endmodule
