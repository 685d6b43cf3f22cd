set insertion_limit {clk_core 1.0 clk_sample 0.5 clk_out 0.5 clk_reg 0.5}
set skew_limit 0.01
