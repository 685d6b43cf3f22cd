// Survivor traceback of one block from state 0 after its last step.
module traceback (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // CONTROL
    input  wire        start,
    input  wire        bank,
    input  wire [7:0]  last_step,

    // SURVIVOR BANKS
    output reg  [1:0]  survivor_read,      // one-hot bank
    output reg  [7:0]  survivor_address,
    input  wire [63:0] survivor_data0,
    input  wire [63:0] survivor_data1,

    // DECODED BITS, LAST STEP FIRST
    output reg         decoded_valid,
    output reg         decoded_bit,
    output reg         decoded_last
);

    reg        returning;
    reg        returning_last;
    reg        captured;
    reg        captured_last;
    reg        captured_bank;
    reg [63:0] capture0;
    reg [63:0] capture1;
    reg [5:0]  state;

    wire       reading  = |survivor_read;
    wire [63:0] word    = captured_bank ? capture1 : capture0;

    // READ ADDRESSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            survivor_read <= 2'b00;
        else if (start)
            survivor_read <= {bank, ~bank};
        else if (survivor_address == 8'd0)
            survivor_read <= 2'b00;
    end

    wire address_clk;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (start | reading),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (start) begin
            survivor_address <= last_step;
            captured_bank    <= bank;
        end else if (reading)
            survivor_address <= survivor_address - 8'd1;
    end

    // READ PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returning      <= 1'b0;
            returning_last <= 1'b0;
            captured       <= 1'b0;
            captured_last  <= 1'b0;
        end else begin
            returning      <= reading;
            returning_last <= reading & (survivor_address == 8'd0);
            captured       <= returning;
            captured_last  <= returning_last;
        end
    end

    // Read data is captured straight from the macro outputs, before any logic.
    wire capture0_load = returning & ~captured_bank;
    wire capture1_load = returning & captured_bank;
    wire capture0_clk;
    wire capture1_clk;

    clock_gate u_gate_capture0 (
        .clk         (clk),
        .enable      (capture0_load),
        .test_enable (test_mode),
        .gated_clk   (capture0_clk)
    );

    clock_gate u_gate_capture1 (
        .clk         (clk),
        .enable      (capture1_load),
        .test_enable (test_mode),
        .gated_clk   (capture1_clk)
    );

    always @(posedge capture0_clk) begin
        if (capture0_load)
            capture0 <= survivor_data0;
    end

    always @(posedge capture1_clk) begin
        if (capture1_load)
            capture1 <= survivor_data1;
    end

    // STATE RECURSION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_valid <= 1'b0;
            decoded_last  <= 1'b0;
        end else begin
            decoded_valid <= captured;
            decoded_last  <= captured_last;
        end
    end

    always @(posedge clk) begin
        if (start)
            state <= 6'd0;
        else if (captured) begin
            decoded_bit <= state[5];
            state       <= {state[4:0], word[state]};
        end
    end

endmodule
