// Two-port 512 x 32 SRAM, port A write only and port B read only, with self-test ports.
module sram_2p_512x32 (
    input  wire        test_mode,
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [8:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        read_clk,
    input  wire        read_enable,
    input  wire [8:0]  read_addr,
    output wire [31:0] read_data,

    // SELF-TEST PORTS (write_clk)
    input  wire        bist_enable,
    input  wire        bist_memory_enable,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data_even,
    input  wire        bist_data_odd,
    input  wire        bist_mask_even,
    input  wire        bist_mask_odd,
    output wire [31:0] bist_read_data,
    input  wire        port_b_bist_enable,
    input  wire        port_b_bist_memory_enable
);

    // Every enable is held off in scan shift, so shifting neither reads nor writes the array.
    // Port B reads under test on the write clock, so its test enable selects that clock
    // inside the macro.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_enable & ~test_mode),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (bist_read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (write_clk),
        .A_BIST_EN   (bist_enable & ~test_mode),
        .A_BIST_MEN  (bist_memory_enable & ~test_mode),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({16{bist_data_odd, bist_data_even}}),
        .A_BIST_BM   ({16{bist_mask_odd, bist_mask_even}}),
        .B_CLK       (read_clk),
        .B_MEN       (read_enable & ~test_mode),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (write_clk),
        .B_BIST_EN   (port_b_bist_enable & ~test_mode),
        .B_BIST_MEN  (port_b_bist_memory_enable & ~test_mode),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b1),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
