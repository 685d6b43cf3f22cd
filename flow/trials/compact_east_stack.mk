# The east stack turned over: the survivor SRAM against the north and east core edges with its
# pins south into the Viterbi region, and the output buffer against the south and east edges
# with its pins north into the output band, beside output pins moved 655 um south. It was
# compared with the plan's arrangement on the first core of 3,662 sites, which it keeps.
export DIE_AREA = 0 0 1817.68 1230.86
export CORE_AREA = 29.76 30.24 1787.52 1202.04
export CORE_RESET_PLACE = 878.88 585.90
export MACRO_PLACES = \
  u_deint/store/u_macro       RM_IHPSG13_1P_1024x32_c2_bm_bist     0.00  831.60  R0 \
  u_viterbi/survivors/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist    972.96  979.02  R0 \
  u_outbuf/ram/u_macro        RM_IHPSG13_2P_512x32_c2_bm_bist   1071.84    0.00  MX
export PIN_PLACES = flow/trials/compact_east_stack_pins.txt
export PIN_WINDOWS = \
  {sample_i[*] sample_q[*] sample_valid}                            left      0   611 \
  {out_data[*] out_sop out_channel[*] out_valid out_ready}          right   240   440 \
  {reg_addr[*] reg_wdata[*] reg_req reg_write reg_rdata[*] reg_ack} top     437   953 \
  {clk_* rst_* test_mode scan_en scan_in[*] scan_out[*]}            bottom    0  1052 \
  clk_sample                                                        bottom    0   100 \
  clk_core                                                          bottom  850   950
export SPARE_REGIONS = \
  front_end     {0 0 972.96 611.60 436.64 611.60 972.96 728.78} \
  deinterleaver {0 611.60 436.64 831.60 0 831.60 436.64 1171.80} \
  register_file {436.64 728.78 972.96 1171.80} \
  output_band   {972.96 219.77 1757.76 439.77 972.96 0 1757.76 219.77} \
  viterbi       {972.96 439.77 1757.76 1171.80}
