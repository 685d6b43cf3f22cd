// Survivor traceback of one block from state 0 after its last step, pausing for the word writes.
module traceback_compact (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // CONTROL
    input  wire        start,
    input  wire        bank,
    input  wire [7:0]  last_step,

    // SURVIVOR MEMORY
    input  wire        write_cycle,         // the ACS array's word write has the port
    output wire        survivor_read,
    output wire [8:0]  survivor_address,
    input  wire [63:0] survivor_data,
    input  wire        test_capture,        // a self-test read is at the memory outputs
    output reg  [63:0] capture,

    // DECODED BITS, LAST STEP FIRST
    output reg         decoded_valid,
    output reg         decoded_bit,
    output reg         decoded_last
);

    reg        reading;
    reg        read_bank;
    reg [7:0]  step;
    reg        returning;
    reg        returning_last;
    reg        captured;
    reg        captured_last;
    reg [5:0]  state;

    // READ ADDRESSES
    // A read waits in a write's cycle, so a block of S steps takes at most S plus its word
    // writes, one every eight cycles.
    assign survivor_read    = reading & ~write_cycle;
    assign survivor_address = {read_bank, step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reading <= 1'b0;
        else if (start)
            reading <= 1'b1;
        else if (survivor_read & (step == 8'd0))
            reading <= 1'b0;
    end

    wire address_clk;

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (start | survivor_read),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (start) begin
            step      <= last_step;
            read_bank <= bank;
        end else if (survivor_read)
            step <= step - 8'd1;
    end

    // READ PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returning      <= 1'b0;
            returning_last <= 1'b0;
            captured       <= 1'b0;
            captured_last  <= 1'b0;
        end else begin
            returning      <= survivor_read;
            returning_last <= survivor_read & (step == 8'd0);
            captured       <= returning;
            captured_last  <= returning_last;
        end
    end

    // Every read, functional or self-test, is captured straight from the memory outputs. The
    // gate alone loads the register, so that synthesis puts no hold multiplexer before it.
    wire capture_clk;

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (returning | test_capture),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk)
        capture <= survivor_data;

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
            state       <= {state[4:0], capture[state]};
        end
    end

endmodule
