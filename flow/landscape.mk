# OUTLINE
# The block as the chip of release 1.0 holds it: long edges north and south.
OUTLINE_NAME = $(DESIGN_TOP)
BASE_RECORD ?= runs/base_digests.txt
BASE_INSTANCES ?= runs/base_instances.txt

UNIT_IMAGE = runs/floorplan_units.png

# FLOORPLAN
# The core is 3,837 sites by 325 rows (1,841.76 x 1,228.50 um), sized for 56% from the
# cell area of the first whole sign-off run (730,868 um2 of cells beside 534,965 um2 of
# SRAM). Its origin sits on the Metal1 to Metal5 track grid, and on a whole row from the
# die edge, so that cell pins fall on tracks.
export DIE_AREA = 0 0 1901.68 1287.56
export CORE_AREA = 29.76 30.24 1871.52 1258.74

# MACROS
# Lower-left corners in um from the core origin, after the outline was sized for 56%: the
# right-hand SRAMs stay on the east edge of the core and the top row on its north edge, and
# the deinterleaver channel keeps its 200 um. Every SRAM keeps its pin edge (the bottom edge
# at R0) toward a logic channel, so nothing is rotated.
export MACRO_PLACES = \
  u_deint/bank2/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist     0  1107  R0 \
  u_deint/bank3/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist   437  1107  R0 \
  u_deint/bank0/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist     0   790  MX \
  u_deint/bank1/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist   437   790  MX \
  u_viterbi/survivor1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist  1057     0  MX \
  u_viterbi/survivor0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist  1057   643  R0 \
  u_outbuf/ram/u_macro        RM_IHPSG13_2P_512x32_c2_bm_bist  1156  1005  R0

# The core reset synchronizer sits at the die centre (core coordinates, snapped down to a
# site and a row), so that its tree reaches every register within a core cycle.
export CORE_RESET_PLACE = 921.08 613.54

# PINS
# Every signal pin keeps its place of release 1.0, since the chip holds that abstract.
export PIN_PLACES = flow/pin_places.txt
# Edge and window of each port group, in um from the core origin along the edge.
export PIN_WINDOWS = \
  {sample_i[*] sample_q[*] sample_valid}                            left      0   790 \
  {out_data[*] out_sop out_channel[*] out_valid out_ready}          right   761  1005 \
  {reg_addr[*] reg_wdata[*] reg_req reg_write reg_rdata[*] reg_ack} top     854  1157 \
  {clk_* rst_* test_mode scan_en scan_in[*] scan_out[*]}            bottom    0  1057 \
  clk_sample                                                        bottom    0   100 \
  clk_core                                                          bottom  950  1050

# SPARE CELLS
# The pitch and offset are set from the area that the layout leaves at 56% (runs/spares.rst).
export SPARE_PITCH = 230
export SPARE_OFFSET = 115 150
# Logic regions as boxes in core coordinates (um), cut at the SRAM edges of the floorplan.
# The boxes take in the SRAMs, which no group can use.
export SPARE_REGIONS = \
  front_end     {0 0 1056.96 790.02} \
  deinterleaver {0 790.02 853.44 1228.50} \
  register_file {853.44 790.02 1056.96 1228.50 1056.96 1005.48 1155.84 1228.50} \
  viterbi       {1056.96 0 1841.76 642.60} \
  output_band   {1056.96 642.60 1841.76 1005.48}
export SPARE_CHANNELS = deinterleaver viterbi output_band
# The floorplan check holds the layout to these counts and to the farthest that a logic cell
# may lie from its nearest group (Manhattan, um). Both follow from the pitch.
export SPARE_GROUPS = front_end:15 deinterleaver:4 register_file:2 viterbi:9 output_band:3
export SPARE_SPREAD = 280
