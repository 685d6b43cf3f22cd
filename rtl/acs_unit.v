// Radix-2 add-compare-select for one trellis state with modulo-1024 metrics.
module acs_unit (
    input  wire [9:0] metric0,   // predecessor {n[4:0], 0}
    input  wire [9:0] metric1,   // predecessor {n[4:0], 1}
    input  wire [4:0] branch0,
    input  wire [4:0] branch1,
    output wire [9:0] metric,
    output wire       decision
);

    wire [9:0] candidate0 = metric0 + {5'd0, branch0};
    wire [9:0] candidate1 = metric1 + {5'd0, branch1};

    // The sign of the modulo-1024 difference orders the candidates while the metric
    // spread stays under 512, so the metrics are never normalized.
    assign decision = (candidate1 - candidate0) >= 10'd512;
    assign metric   = decision ? candidate1 : candidate0;

endmodule
