// Branch metrics of the four code pairs for one trellis step.
module branch_metric (
    input  wire        clk,
    input  wire        rst_n,

    // STEP INPUT
    input  wire        step_valid,
    input  wire [3:0]  step_x,
    input  wire [3:0]  step_y,
    input  wire        step_keep_x,
    input  wire        step_keep_y,
    output wire        step_ready,

    // ACS SIDE
    input  wire        consume,
    output reg         metrics_valid,
    output reg  [19:0] branch_metrics    // {bm11, bm10, bm01, bm00}, index 2X+Y
);

    // An erased bit costs nothing under either hypothesis.
    wire [3:0] cost_x0 = step_keep_x ? step_x : 4'd0;
    wire [3:0] cost_x1 = step_keep_x ? ~step_x : 4'd0;
    wire [3:0] cost_y0 = step_keep_y ? step_y : 4'd0;
    wire [3:0] cost_y1 = step_keep_y ? ~step_y : 4'd0;

    wire [4:0] metric00 = {1'b0, cost_x0} + {1'b0, cost_y0};
    wire [4:0] metric01 = {1'b0, cost_x0} + {1'b0, cost_y1};
    wire [4:0] metric10 = {1'b0, cost_x1} + {1'b0, cost_y0};
    wire [4:0] metric11 = {1'b0, cost_x1} + {1'b0, cost_y1};

    wire load = step_valid & step_ready;

    assign step_ready = ~metrics_valid | consume;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            metrics_valid <= 1'b0;
        else if (step_ready)
            metrics_valid <= step_valid;
    end

    always @(posedge clk) begin
        if (load)
            branch_metrics <= {metric11, metric10, metric01, metric00};
    end

endmodule
