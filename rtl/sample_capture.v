// Input registers for the tuner's sample stream and the clock activity toggle.
module sample_capture (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       toggle_rst_n,

    // SAMPLE PINS
    input  wire [9:0] sample_i,
    input  wire [9:0] sample_q,
    input  wire       sample_valid,

    // TO FIFO AND MONITOR
    output wire       capture_valid,
    output wire [9:0] capture_i,
    output wire [9:0] capture_q,
    output wire       sample_toggle
);

    reg       valid_reg;
    reg [9:0] i_reg;
    reg [9:0] q_reg;
    reg       toggle_reg;

    // INPUT REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_reg <= 1'b0;
        else
            valid_reg <= sample_valid;
    end

    always @(posedge clk) begin
        i_reg <= sample_i;
        q_reg <= sample_q;
    end

    // ACTIVITY TOGGLE
    // Kept out of the clock-loss reset, so that returning edges can clear the loss.
    always @(posedge clk or negedge toggle_rst_n) begin
        if (!toggle_rst_n)
            toggle_reg <= 1'b0;
        else
            toggle_reg <= ~toggle_reg;
    end

    assign capture_valid = valid_reg;
    assign capture_i     = i_reg;
    assign capture_q     = q_reg;
    assign sample_toggle = toggle_reg;

endmodule
