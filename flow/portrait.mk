# OUTLINE
# The derivative for a portrait slot: the landscape core area turned on its side, long
# edges west and east, from the same synthesized netlist.
OUTLINE_NAME = $(DESIGN_TOP)_portrait
BASE_RECORD ?= runs/portrait_base_digests.txt
BASE_INSTANCES ?= runs/portrait_base_instances.txt

UNIT_IMAGE = doc/portrait_units.png

# FLOORPLAN
# The core is 2,560 sites by 487 rows (1,228.80 x 1,840.86 um), the landscape's area within
# one row. The margins on each axis are the landscape's (59.92 um in x, 59.06 um in y), which
# keeps the die at 2,448,465 um2, and the core origin stays on the track grid.
export DIE_AREA = 0 0 1288.72 1899.92
export CORE_AREA = 29.76 30.24 1258.56 1871.10

# MACROS
# The data runs from south to north: the front end across the full width below y 540, the
# deinterleaver banks in two rows with a 200 um channel, the survivor banks with the ACS
# channel of about 260 um between them, and the output buffer in the north-east corner
# against both core edges. Each lower-left corner is in um from the core origin. The strip
# of eleven rows between survivor bank 0 and the output buffer carries the buffer's pins to
# the output band.
export MACRO_PLACES = \
  u_deint/bank0/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist     0   560  MX \
  u_deint/bank1/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist   437   560  MX \
  u_deint/bank2/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist     0   877  R0 \
  u_deint/bank3/u_macro       RM_IHPSG13_1P_256x32_c2_bm_bist   437   877  R0 \
  u_viterbi/survivor1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist     0  1040  MX \
  u_viterbi/survivor0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist     0  1419  R0 \
  u_outbuf/ram/u_macro        RM_IHPSG13_2P_512x32_c2_bm_bist  542.88 1617.84  R0

# The core's centre falls inside deinterleaver bank 3, so the core reset synchronizer sits
# in the channel just below its halo, about 70 um south of the centre.
export CORE_RESET_PLACE = 614.4 848

# RESET TREES
# The core tree's top net runs about 450 um each way to its two level-3 buffers, and with
# buf_8 there the layout tool warned that switching neighbours could flip it (0.65 of the
# supply). With buf_16 at the two upper levels no stage warns.
export RESET_TREE_CELLS = sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16

# PINS
# Written from the landscape table by scripts/outline_pins.py (command in the table): west
# pins unchanged, the output stream moved 525 um north beside the output band, the register
# port 720 um west over the register file, and the south edge scaled by 0.63 so that
# clk_core enters near its middle.
export PIN_PLACES = flow/portrait_pin_places.txt
export PIN_WINDOWS = \
  {sample_i[*] sample_q[*] sample_valid}                            left      0   540 \
  {out_data[*] out_sop out_channel[*] out_valid out_ready}          right  1020  1560 \
  {reg_addr[*] reg_wdata[*] reg_req reg_write reg_rdata[*] reg_ack} top       0   543 \
  {clk_* rst_* test_mode scan_en scan_in[*] scan_out[*]}            bottom    0  1229 \
  clk_sample                                                        bottom    0   100 \
  clk_core                                                          bottom  560   670

# SPARE CELLS
# A 200 um pitch gives 39 groups over the same core area, and the grid's rows at y = 175 +
# 200 k put one row into the strip under the output buffer. The farthest logic cell lies
# 297.5 um from its nearest group, in the south-west corner of the ACS channel.
export SPARE_PITCH = 200
export SPARE_OFFSET = 100 175
export SPARE_REGIONS = \
  front_end     {0 0 1228.80 539.44 853.44 539.44 1228.80 1019.50} \
  deinterleaver {0 539.44 853.44 1019.50} \
  viterbi       {0 1019.50 784.48 1556.28} \
  output_band   {784.48 1019.50 1228.80 1556.28 542.88 1556.28 1228.80 1840.86} \
  register_file {0 1556.28 542.88 1840.86}
export SPARE_CHANNELS = deinterleaver viterbi output_band
export SPARE_GROUPS = front_end:18 deinterleaver:4 viterbi:4 output_band:7 register_file:6
export SPARE_SPREAD = 300
