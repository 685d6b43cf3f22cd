// Read data comparator of one memory port under self-test, one byte group a flop.
module memory_compare #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             checking,          // the read's data is at the memory outputs
    input  wire             expected_even,
    input  wire             expected_odd,
    input  wire [WIDTH-1:0] read_data,
    output wire             mismatch
);

    localparam GROUPS = WIDTH / 8;

    // BYTE GROUPS
    // The read access takes most of the cycle, so each byte group is compared into its own
    // flop and the groups are combined in the next cycle.
    reg  [GROUPS-1:0] group_mismatch;
    wire [WIDTH-1:0]  difference = read_data ^ {(WIDTH / 2){expected_odd, expected_even}};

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
