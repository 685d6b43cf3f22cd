create_clock -name clk_core -period 8.4918 [get_ports clk_core]
create_clock -name clk_sample -period 69.444 [get_ports clk_sample]
create_clock -name clk_out -period 37.037 [get_ports clk_out]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
