# The deinterleaver banks flush with the east core edge, and the frame synchronizer and
# quantizer west of them beside the sample pins.
export MACRO_PLACES = \
  u_deint/bank0/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist  374.88  560  MX \
  u_deint/bank1/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist  812.16  560  MX \
  u_deint/bank2/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist  374.88  877  R0 \
  u_deint/bank3/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist  812.16  877  R0 \
  u_viterbi/survivor1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist     0  1040  MX \
  u_viterbi/survivor0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist     0  1419  R0 \
  u_outbuf/ram/u_macro        RM_IHPSG13_2P_512x32_c2_bm_bist  542.88 1617.84  R0
export SPARE_REGIONS = \
  front_end     {0 0 1228.80 539.44 0 539.44 374.88 1019.50} \
  deinterleaver {374.88 539.44 1228.80 1019.50} \
  viterbi       {0 1019.50 784.48 1556.28} \
  output_band   {784.48 1019.50 1228.80 1556.28 542.88 1556.28 1228.80 1840.86} \
  register_file {0 1556.28 542.88 1840.86}
