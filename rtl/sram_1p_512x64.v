// Single-port 512 x 64 SRAM with bit write mask and self-test port.
module sram_1p_512x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output wire [63:0] rdata,

    // SELF-TEST PORT
    input  wire        bist_enable,
    input  wire        bist_memory_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data_even,
    input  wire        bist_data_odd,
    input  wire        bist_mask_even,
    input  wire        bist_mask_odd
);

    // Every enable is held off in scan shift, so shifting neither reads nor writes the array.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable & ~test_mode),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable & ~test_mode),
        .A_BIST_MEN  (bist_memory_enable & ~test_mode),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
        .A_BIST_BM   ({32{bist_mask_odd, bist_mask_even}})
    );

endmodule
