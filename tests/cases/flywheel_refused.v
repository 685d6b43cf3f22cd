module spare_trial (clk, rst_n, d, s, q);
 input clk;
 input rst_n;
 input d;
 input s;
 output q;
 wire n1;
 wire spare_trial_1_high_1;
 wire spare_trial_1_low_1;

 sg13g2_nand2_1 g1 (.A(d),
    .B(s),
    .Y(n1));
 sg13g2_dfrbpq_1 q_reg (.CLK(clk),
    .RESET_B(rst_n),
    .D(n1),
    .Q(q));
 sg13g2_tiehi spare_trial_1_tie_high_1 (.L_HI(spare_trial_1_high_1));
 sg13g2_tielo spare_trial_1_tie_low_1 (.L_LO(spare_trial_1_low_1));
 sg13g2_mux2_1 spare_trial_1_mux2 (.A0(spare_trial_1_low_1),
    .A1(spare_trial_1_low_1),
    .S(spare_trial_1_high_1));
 sg13g2_nand2_1 spare_trial_1_nand2_a (.A(spare_trial_1_low_1),
    .B(spare_trial_1_high_1));
 sg13g2_sdfrbp_1 spare_trial_1_flop (.CLK(clk),
    .D(spare_trial_1_low_1),
    .RESET_B(spare_trial_1_high_1),
    .SCD(spare_trial_1_low_1),
    .SCE(spare_trial_1_low_1));
endmodule
