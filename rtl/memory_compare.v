// Read data comparator of one memory port under self-test, one byte group a flop.
module memory_compare #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             read_issued,       // a read is on the memory's inputs in this cycle
    input  wire             expected_even,
    input  wire             expected_odd,
    input  wire [WIDTH-1:0] read_data,
    output wire             mismatch
);

    localparam GROUPS = WIDTH / 8;

    // READ AT THE MEMORY OUTPUT
    reg checking;
    reg expected_even_reg;
    reg expected_odd_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            checking <= 1'b0;
        else
            checking <= read_issued;
    end

    always @(posedge clk) begin
        expected_even_reg <= expected_even;
        expected_odd_reg  <= expected_odd;
    end

    // BYTE GROUPS
    // The read access takes most of the cycle, so each byte group is compared into its own
    // flop and the groups are combined in the next cycle.
    reg  [GROUPS-1:0] group_mismatch;
    wire [WIDTH-1:0]  difference = read_data ^ {(WIDTH / 2){expected_odd_reg, expected_even_reg}};

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            always @(posedge clk) begin
                group_mismatch[g] <= checking & (|difference[8*g +: 8]);
            end
        end
    endgenerate

    assign mismatch = |group_mismatch;

endmodule
