# Wigeon-DEMOD, compact derivative: the specification's targets for the block, one flat level,
# with the deinterleaver in one 1024x32 SRAM and the survivors in one 512x64 SRAM.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# CLOCKS, FUNCTIONAL MODE
# Setup uncertainty is 3% of each period; hold uncertainty is 50 ps.
[[timing.clock]]
name = "clk_core"              # 117.76 MHz, SoC PLL
modes = ["func"]
period_ns = 8.4918
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "clk_sample"            # 14.4 MHz nominal, forwarded by the tuner
modes = ["func"]
period_ns = 69.444
uncertainty_ns = [0.05, 2.084]

[[timing.clock]]
name = "clk_out"               # 27 MHz, transport decoder
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

[[timing.clock]]
name = "clk_reg"               # 50 MHz, host
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "*"                     # 25 MHz on every domain
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS, FUNCTIONAL MODE
# Sample interface: source synchronous, timed from the forwarded clock at its pin.
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [4.0, 30.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 15

# Output byte stream, clocked by clk_out.
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 17.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Register port, clocked by clk_reg.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Clocks, resets and test pins: drive and load only.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = "scan_*"                # scan_in, scan_out and scan_en at the tester
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 15

# THROUGHPUT
# Decoder rate from the testbench's sustained workload (line 'FIGURE decode_mbps N').
[[goal]]
figure = "bench_decode_mbps"
min = 12.6

# OUTLINE
# Die area for 56% utilization (cells and SRAMs over the core) at a core near 1.5:1: about
# 729,000 um2 of cells beside 440,936 um2 of SRAM need a core of at least 2,089,000 um2,
# about 1,771.2 x 1,183.1 um in a die of about 1,831 x 1,242 um (2,274,600 um2). The bound
# leaves about 2.8% for the cells to grow.
[[goal]]
figure = "die_area_um2"
max = 2305000
