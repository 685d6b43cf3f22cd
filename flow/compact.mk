# OUTLINE
# The derivative with denser memories: the deinterleaver banks in one 1024x32 SRAM and the
# survivor banks in one 512x64 SRAM, from its own synthesized netlist (design_compact.json).
OUTLINE_NAME = $(DESIGN_TOP)_compact
BASE_RECORD ?= runs/compact_base_digests.txt
BASE_INSTANCES ?= runs/compact_base_instances.txt

UNIT_IMAGE = doc/compact_units.png

# FLOORPLAN
# The core is 3,650 sites by 310 rows (1,752.00 x 1,171.80 um, ratio 1.50), sized from the
# compact's own cells. A first core of 3,662 sites, from the cells at the spare stage and the
# landscape's growth to routing, routed at 55.57%, so it lost 12 sites for 55.71%, near the
# middle of the 55.5% to 56% allowed (runs/compact_floorplan.rst). The margins on each axis are
# the landscape's (59.92 um in x, 59.06 um in y), which gives a die of 2,230,200 um2, and the
# core origin stays on the track grid.
export DIE_AREA = 0 0 1811.92 1230.86
export CORE_AREA = 29.76 30.24 1781.76 1202.04

# MACROS
# The data runs from west to east as in the landscape block: the front end in the west and
# south-west, the deinterleaver SRAM in the north-west corner against the north core edge
# with its channel below it, the survivor SRAM in the south-east corner against the south and
# east edges with the Viterbi region above it, and the output buffer in the north-east corner
# against the north and east edges with the output band below it. Lower-left corners are in
# um from the core origin, on a site and a row, with each east and north edge inside the core.
export MACRO_PLACES = \
  u_deint/store/u_macro       RM_IHPSG13_1P_1024x32_c2_bm_bist     0.00  831.60  R0 \
  u_viterbi/survivors/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist    967.20    0.00  MX \
  u_outbuf/ram/u_macro        RM_IHPSG13_2P_512x32_c2_bm_bist   1066.08  948.78  R0

# The core reset synchronizer sits at the die centre (core coordinates, snapped down to a
# site and a row), clear of every SRAM and halo.
export CORE_RESET_PLACE = 876.00 585.90

# PINS
# Written from the landscape table by scripts/outline_pins.py (command in the table): west
# pins unchanged, the output stream moved 122 um south beside the output band, the register
# port 254 um west over the register file, and the south edge scaled by 0.92 so that clk_core
# enters near the middle and every south pin stays west of the survivor SRAM.
export PIN_PLACES = flow/compact_pin_places.txt
export PIN_WINDOWS = \
  {sample_i[*] sample_q[*] sample_valid}                            left      0   611 \
  {out_data[*] out_sop out_channel[*] out_valid out_ready}          right   729   929 \
  {reg_addr[*] reg_wdata[*] reg_req reg_write reg_rdata[*] reg_ack} top     437  1046 \
  {clk_* rst_* test_mode scan_en scan_in[*] scan_out[*]}            bottom    0   966 \
  clk_sample                                                        bottom    0   100 \
  clk_core                                                          bottom  850   950

# SPARE CELLS
# A 200 um pitch from (100, 100) um. The first box of each channel is the logic strip beside
# its SRAM.
export SPARE_PITCH = 200
export SPARE_OFFSET = 100 100
export SPARE_REGIONS = \
  front_end     {0 0 967.20 611.60 436.64 611.60 967.20 728.78} \
  deinterleaver {0 611.60 436.64 831.60 0 831.60 436.64 1171.80} \
  register_file {436.64 728.78 967.20 1171.80} \
  viterbi       {967.20 0 1752.00 728.78} \
  output_band   {967.20 728.78 1752.00 948.78 967.20 948.78 1752.00 1171.80}
export SPARE_CHANNELS = deinterleaver viterbi output_band
export SPARE_GROUPS = front_end:18 deinterleaver:2 register_file:6 viterbi:12 output_band:4
export SPARE_SPREAD = 260

# CHECKS AND REPORTS
# The project's checks, their bad cases and the power reports name these parts of the compact
# netlist, whose SRAMs and survivor decoder differ from the landscape's.
SCAN_BAD_MACRO = u_deint.store.u_macro
POWER_BAD_DROPPED = u_viterbi.survivors.u_macro
POWER_BAD_CUT = u_deint.store.u_macro
POWER_SURVIVOR_MACROS = 1
BASE_BAD_INSTANCE = u_outbuf.u_gate_commit.u_cell
GATE_BAD_FILE_held = rtl/viterbi_decoder_compact.v
# The survivor comparison may name the one SRAM or either bank.
GATE_BAD_SAYS_held = \
  'u_viterbi\.survivor[a-z0-9]*\[[0-9a-fxz]+\] is written as [0-9a-fxz]+, its 1\.3 word [0-9a-fxz]+ \(groups 00001000 differ\)'

# UTILIZATION
# The routed layout is held to the window of 55.5% to 56% that sized the core.
FINAL_UTILIZATION_BOUNDS = --min 55.5 --max 56
