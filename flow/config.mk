# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export PLATFORM_CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# The SRAMs are those of the outline's design file, so an outline with other memories takes
# their views, grid straps and Liberty corners without a setting of its own.
export MACRO_CELLS = $(DESIGN_MACROS)
export MACRO_LEFS = $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export SITE = CoreSite
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
# Clock gates stay as instantiated, and repair never brings in a flop.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1

# FLOORPLAN
# Die, core, macro places, pins and spare regions belong to the outline (flow/landscape.mk,
# flow/portrait.mk, flow/compact.mk).
export UTILIZATION_TARGET = 56
export MACRO_HALO = 20

# PINS
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# POWER GRID
export GRID_RAIL_WIDTH = 0.44
export GRID_TOP_WIDTH = 2.2
export GRID_TOP_PITCH = 75.6
export GRID_TOP_OFFSET = 13.6
export GRID_M5_WIDTH = 1.6
export GRID_M5_PITCH = 90.72
# Core Metal5 straps lie midway between two rails (5.5 rows up, then every 24 rows).
# A strap over a rail blocks that rail's via stack to TopMetal1.
export GRID_M5_OFFSET = 20.79
export SRAM_M5_WIDTH = 1.0
export SRAM_M5_PITCH = 40
export SRAM_M5_OFFSET = 15

# SCAN
export SCAN_FLOPS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
             sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export CLOCK_GATE_CELLS = sg13g2_slgcp_1 sg13g2_lgcp_1
export SCAN_CHAINS = clk_core:5 clk_sample:1 clk_out:1 clk_reg:1
export SCAN_OUT_BUFFER = sg13g2_buf_2
export SCAN_BAND = 40
export SYNC_FIRST_STAGE = *first_stage*

# PLACEMENT
export CORE_RESET_SYNC = u_clock/u_core_reset
export PLACE_DENSITY = 0.62
# Tied pins share a tie cell up to the kit's fanout limit.
export TIE_FANOUT = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# RESET TREES
# Each synchronizer drives its reset pins through a tree of the depth given after its name,
# with at most RESET_TREE_FANOUT loads a net and the cells of RESET_TREE_CELLS by level from
# the leaves up (runs/reset_trees.rst). The depth is the least that the pin count allows,
# so every pin of a tree sees the same number of buffers. With leaves smaller than buf_8,
# the layout tool found the nets above the leaves open to a pulse from switching neighbours.
export RESET_TREES = u_clock/u_core_reset:4 u_clock/u_reg_reset:3 u_clock/u_out_reset:2 u_clock/u_sample_reset:2 \
  u_clock/u_sample_pin_reset:0
export RESET_TREE_FANOUT = 8
export RESET_TREE_CELLS = sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8
# The reset report fails a tree with a slew above this bound (ns) at any pin of its nets, at
# either corner. It keeps 10% under 0.595 ns, the slow corner's tightest limit (the SRAM
# inputs), although the cells' own limit is 2.507 ns.
export RESET_TREE_MAX_SLEW = 0.536

# SCAN ENABLE TREE
# The scan flops' enable pins hang on an inverter tree of the depth after the port's name,
# with the fanout of the reset trees. The cells are given by level from the leaves up, and
# the one after the last level is the port buffer at the pin, which keeps the port's load
# that of an ordinary input.
export SCAN_ENABLE_TREE = scan_en:6
export SCAN_ENABLE_PINS = SCE
export SCAN_ENABLE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_buf_2

# SPARE CELLS
# One group is 16 cells and 205.0 um2, with two tie-high and two tie-low cells for its 26
# tied inputs at a fanout of 8. Its gates and tie cells are dont_touch, its flop is not,
# because the tree builder must be free to hang it on a clock buffer.
export SPARE_FLOP = sg13g2_sdfrbp_1
export SPARE_FLOP_TIES = D:0 SCD:0 SCE:0 RESET_B:1
export SPARE_TIE_FANOUT = 8
export SPARE_GATES = sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_dlygate4sd3_1
export SPARE_DOMAIN_GROUPS = clk_sample:2 clk_out:2 clk_reg:2

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster holds 8 sinks at most.
# Clusters span up to 100 um and are driven by buf_2. The registers' clock slew then stays
# near 100 ps at the typical corner, against 150 ps allowed, and the trees take about 40%
# less area than with buf_4 leaves in 60 um clusters and buf_16 in the trunks.
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_BUFFER = sg13g2_buf_2
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
# Hold into the SRAMs' data and address pins needs a margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
# Slack beyond 1 ns after the tree is given back as area, which keeps at least 0.5 ns at
# global route.
export RECOVER_POWER = 100
export RECOVER_SETUP_MARGIN = 1.0
export CTS_TOOL_ARGS ?=

# ROUTING
# Clock nets stay off Metal2, which the cells' pins and the SRAM pin escapes crowd.
export MIN_CLOCK_LAYER = Metal3
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINAL
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Capacitance scale of each corner's hand-off parasitics, as sign-off times the corners.
export VIEW_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_CELLS),$(SRAM_DIR)/gds/$(macro).gds)
export GDS_ALLOW_EMPTY = ^RM_IHPSG13_[12]P_BITKIT_16x2_
