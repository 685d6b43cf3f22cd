SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

# OUTLINE
# The landscape block is the default build. The portrait derivative is hardened from the same
# synthesized netlist in a folder of its own, with its own sign-off configuration. The compact
# derivative has memories of its own, so its design file (design_compact.json) selects its RTL
# by a define, and it is synthesized in its own folder too. TRIAL=NAME takes the settings of
# flow/trials/NAME.mk over the outline's and builds in a folder of its own, with a copy of that
# file beside the layout. Every stage also records its settings in its .sum file. The folders
# are set ahead of the includes, whose rules name them.
BUILD ?= build
OUTLINE ?= landscape
ifeq ($(filter $(OUTLINE),landscape portrait compact),)
$(error OUTLINE is '$(OUTLINE)', not landscape, portrait or compact)
endif
TRIAL ?=
TRIAL_FILE = $(if $(TRIAL),flow/trials/$(TRIAL).mk)
OUTLINE_BUILD = $(BUILD)$(if $(filter-out landscape,$(OUTLINE)),/$(OUTLINE))$(if $(TRIAL),/trials/$(TRIAL))
FLOW_DIR = $(OUTLINE_BUILD)/flow
ifeq ($(OUTLINE),compact)
DESIGN_JSON ?= design_compact.json
DESIGN_BUILD = $(BUILD)/compact
else
DESIGN_BUILD = $(BUILD)
endif

include tools/tools.mk
include flow/config.mk
include flow/$(OUTLINE).mk
ifneq ($(TRIAL),)
include $(TRIAL_FILE)
endif
include flow/eco.mk

# The hand-off views and the checks of a final layout read it from here. A metal-only change
# points this at its own folder, so that the stage rules of the base never run there.
FINAL_DIR = $(FLOW_DIR)
NETLIST = $(SYNTH_NETLIST)
SDC = $(firstword $(DESIGN_SDC))
MODE = flow
SIGNOFF_CONFIG = signoff/$(OUTLINE_NAME).toml
SIGNOFF_DIR = $(OUTLINE_BUILD)/signoff
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# Every layout stage runs at this thread count, whatever THREADS is, so that a plain make
# rebuilds the released layout exactly and a metal-only change starts from that rebuild.
# Layouts at 1, 4 and 8 threads were identical, but nothing promises that for another tool
# version, and the count is part of each stage's record.
LAYOUT_THREADS = 4

export DESIGN = $(DESIGN_TOP)
export FLOW_DIR NETLIST SDC MODE

# STAGE SETTINGS
# Each stage records the contents of its inputs and the values of its settings in a .sum
# file, which is rewritten only when they change. A stage therefore runs again after a
# change of content, and a new date alone does nothing.
KIT_SETTINGS = PNR PLATFORM_DIR SRAM_DIR PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_CELLS SLOW_LIB_FILES FAST_LIB_FILES \
  RC_SCRIPT SITE DONT_USE_CELLS MODE
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) DIE_AREA CORE_AREA MACRO_PLACES UTILIZATION_TARGET MACRO_HALO PIN_LAYER_HORIZONTAL \
  PIN_LAYER_VERTICAL PIN_PLACES GRID_RAIL_WIDTH GRID_TOP_WIDTH GRID_TOP_PITCH GRID_TOP_OFFSET \
  GRID_M5_WIDTH GRID_M5_PITCH GRID_M5_OFFSET SRAM_M5_WIDTH SRAM_M5_PITCH SRAM_M5_OFFSET
SCAN_SETTINGS = $(KIT_SETTINGS) SCAN_FLOPS CLOCK_GATE_CELLS SCAN_CHAINS SCAN_OUT_BUFFER SCAN_BAND \
  SYNC_FIRST_STAGE
PLACE_SETTINGS = $(KIT_SETTINGS) PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER TIEHI_CELL_AND_PORT \
  TIELO_CELL_AND_PORT TIE_FANOUT RESET_TREES RESET_TREE_FANOUT RESET_TREE_CELLS \
  SCAN_ENABLE_TREE SCAN_ENABLE_PINS SCAN_ENABLE_CELLS
SPARE_SETTINGS = $(PLACE_SETTINGS) MACRO_HALO SCAN_FLOPS SCAN_CHAINS CLOCK_GATE_CELLS SPARE_FLOP SPARE_FLOP_TIES SPARE_TIE_FANOUT \
  SPARE_GATES SPARE_PITCH SPARE_OFFSET SPARE_REGIONS SPARE_CHANNELS SPARE_DOMAIN_GROUPS
CTS_SETTINGS = $(SPARE_SETTINGS) CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  HOLD_SLACK_MARGIN RECOVER_POWER RECOVER_SETUP_MARGIN CTS_TOOL_ARGS
GRT_SETTINGS = $(CTS_SETTINGS) MIN_CLOCK_LAYER ROUTING_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN
ROUTE_SETTINGS = $(GRT_SETTINGS) FILL_CELLS
FINAL_SETTINGS = $(ROUTE_SETTINGS) RCX_RULES
CONSTRAINT_FILES = $(wildcard constraints/*)

# The checks read the shared settings, the outline's and a trial's as one file.
OUTLINE_SETTINGS = $(OUTLINE_BUILD)/settings.mk
LANDSCAPE_SETTINGS = $(BUILD)/settings.mk

$(OUTLINE_SETTINGS): flow/config.mk flow/$(OUTLINE).mk $(TRIAL_FILE)
	@mkdir -p $(@D)
	cat $^ > $@

ifneq ($(OUTLINE_SETTINGS),$(LANDSCAPE_SETTINGS))
$(LANDSCAPE_SETTINGS): flow/config.mk flow/landscape.mk
	@mkdir -p $(@D)
	cat $^ > $@
endif

# The new record has a name of its own, so that two make runs on one outline (a check beside
# a sign-off run) never move each other's file.
define stage_sum
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(if $(TRIAL),@cp $(TRIAL_FILE) $(FLOW_DIR)/trial_settings.mk)
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(PNR) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "$(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"
	@grep -E '^(core|utilization|macros|supplies|constraints|scan|spares|worst slack|tns)[: ]' $(FLOW_DIR)/logs/$(1).log || true
endef

.PHONY: FORCE floorplan place spares cts route final views image readme-image unit-picture check-floorplan check-floorplan-bad \
  check-floorplan-spare-bad early bench-check ci \
  signoff memtest-ir clean eco-sources eco-sim eco-bench-check

# FLOORPLAN, PINS AND POWER GRID
floorplan: $(FLOW_DIR)/1_floorplan.odb

$(FLOW_DIR)/1_floorplan.sum: $(NETLIST) $(CONSTRAINT_FILES) flow/common.tcl flow/floorplan.tcl flow/pins.tcl \
  $(PIN_PLACES) flow/pdn.tcl FORCE
	$(call stage_sum,$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

# SCAN FLOPS
$(FLOW_DIR)/2_1_scan.sum: $(FLOW_DIR)/1_floorplan.odb $(CONSTRAINT_FILES) flow/common.tcl flow/scan_replace.tcl FORCE
	$(call stage_sum,$(SCAN_SETTINGS))

$(FLOW_DIR)/2_1_scan.odb $(FLOW_DIR)/2_1_scan.def &: $(FLOW_DIR)/2_1_scan.sum
	$(call run_stage,2_1_scan,flow/scan_replace.tcl)

# FIRST GLOBAL PLACEMENT AND SCAN CHAINS
$(FLOW_DIR)/2_2_stitch.sum: $(FLOW_DIR)/2_1_scan.odb $(CONSTRAINT_FILES) flow/common.tcl flow/scan_stitch.tcl FORCE
	$(call stage_sum,$(SCAN_SETTINGS) CORE_RESET_SYNC CORE_RESET_PLACE PLACE_DENSITY)

$(FLOW_DIR)/2_2_stitch.odb $(FLOW_DIR)/2_2_stitch.def $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/2_2_stitch.sum
	$(call run_stage,2_2_stitch,flow/scan_stitch.tcl)

# PLACEMENT
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.sum: $(FLOW_DIR)/2_2_stitch.odb $(CONSTRAINT_FILES) flow/common.tcl flow/place.tcl \
  flow/reset_trees.tcl FORCE
	$(call stage_sum,$(PLACE_SETTINGS))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.sum
	$(call run_stage,3_place,flow/place.tcl)

# SPARE CELLS
# The groups are added to the legal placement, so that the logic is not placed again
# (legalization shifts only their neighbours) and a new pitch reruns this stage alone.
spares: $(FLOW_DIR)/3_spares.odb

$(FLOW_DIR)/3_spares.sum: $(FLOW_DIR)/3_place.odb $(CONSTRAINT_FILES) flow/common.tcl flow/spares.tcl FORCE
	$(call stage_sum,$(SPARE_SETTINGS))

$(FLOW_DIR)/3_spares.odb $(FLOW_DIR)/3_spares.def $(FLOW_DIR)/3_spares.v &: $(FLOW_DIR)/3_spares.sum
	$(call run_stage,3_spares,flow/spares.tcl)

# CLOCK TREES
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.sum: $(FLOW_DIR)/3_spares.odb $(CONSTRAINT_FILES) flow/common.tcl flow/cts.tcl FORCE
	$(call stage_sum,$(CTS_SETTINGS))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.sum
	$(call run_stage,4_cts,flow/cts.tcl)

# ROUTING
route: $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/5_1_grt.sum: $(FLOW_DIR)/4_cts.odb $(CONSTRAINT_FILES) flow/common.tcl flow/grt.tcl FORCE
	$(call stage_sum,$(GRT_SETTINGS))

$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_1_grt.def &: $(FLOW_DIR)/5_1_grt.sum
	$(call run_stage,5_1_grt,flow/grt.tcl)

$(FLOW_DIR)/5_2_route.sum: $(FLOW_DIR)/5_1_grt.odb $(CONSTRAINT_FILES) flow/common.tcl flow/route.tcl FORCE
	$(call stage_sum,$(ROUTE_SETTINGS))

$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route.def &: $(FLOW_DIR)/5_2_route.sum
	$(call run_stage,5_2_route,flow/route.tcl)

# FINAL LAYOUT
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.sum: $(FLOW_DIR)/5_2_route.odb $(CONSTRAINT_FILES) flow/common.tcl flow/final.tcl FORCE
	$(call stage_sum,$(FINAL_SETTINGS))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
  $(FLOW_DIR)/6_final.sum
	$(call run_stage,6_final,flow/final.tcl)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ > $(FLOW_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }
	@tail -n 1 $(FLOW_DIR)/logs/6_gds.log

# HAND-OFF VIEWS
# Each Liberty view and its parasitics are written in a session of their own corner, in
# functional mode.
VIEW_DIR = $(OUTLINE_BUILD)/views
VIEWS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .v .lef _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib \
  _slow.spef _typ.spef _fast.spef)
views: $(VIEWS)

# The router's extraction reads about 6% more capacitance than the open extractor that
# sign-off uses (tools/log_excerpts.rst), so the hand-off parasitics come from the latter.
VIEW_SPEFS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),_slow.spef _typ.spef _fast.spef)
$(VIEW_SPEFS) &: $(FINAL_DIR)/6_final.def flow/extract.tcl
	@mkdir -p $(VIEW_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF_PREFIX=$(VIEW_DIR)/$(DESIGN_TOP) $(OPENROAD) flow/extract.tcl \
	  > $(FINAL_DIR)/logs/views_extract.log 2>&1 || { tail -n 20 $(FINAL_DIR)/logs/views_extract.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DIR)/6_final.odb $(VIEW_DIR)/$(DESIGN_TOP)_%.spef flow/common.tcl flow/views.tcl \
  $(CONSTRAINT_FILES)
	@mkdir -p $(VIEW_DIR)
	FLOW_DIR=$(FINAL_DIR) VIEW_JOB=model CORNERS=$* MODE=func VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl \
	  > $(FINAL_DIR)/logs/views_$*.log 2>&1 || { tail -n 20 $(FINAL_DIR)/logs/views_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP).lef: $(VIEW_DIR)/$(DESIGN_TOP)_typ.lib

# The constraints of a mode name a register for each port delay, chosen near the mean clock
# arrival at all three corners, with the hand-off parasitics.
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(FINAL_DIR)/6_final.odb $(VIEW_SPEFS) flow/common.tcl flow/views.tcl $(CONSTRAINT_FILES)
	@mkdir -p $(VIEW_DIR)
	FLOW_DIR=$(FINAL_DIR) VIEW_JOB=sdc CORNERS='slow typ fast' MODE=$* VIEW_DIR=$(VIEW_DIR) $(PNR) flow/views.tcl \
	  > $(FINAL_DIR)/logs/views_$*_sdc.log 2>&1 || { tail -n 20 $(FINAL_DIR)/logs/views_$*_sdc.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP).%: $(FINAL_DIR)/6_final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# HAND-OFF VIEWS AS READ BY INTEGRATION
# The LEF is read alone over the technology LEF, and the timing views each in a session of
# their own corner. The slack is compared with a sign-off report, by default that of a slack
# check of its own on the same layout, so that the reading can run before the whole sign-off.
VIEW_REPORTS = $(VIEW_DIR)/reports
VIEW_LOGS = $(VIEW_DIR)/logs
VIEW_SLACK_DIR = $(SIGNOFF_DIR)/views_slack
SIGNOFF_REPORT ?= $(VIEW_SLACK_DIR)/report.json

.PHONY: views-read views-read-bad

# A failing slack check is the whole sign-off's to report. Here only its figures are compared,
# and a report without them fails the reading.
$(VIEW_SLACK_DIR)/report.json: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(CONSTRAINT_FILES) $(SIGNOFF_CONFIG)
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack --out $(VIEW_SLACK_DIR) > $(SIGNOFF_DIR)/views_slack.log 2>&1 \
	  || tail -n 5 $(SIGNOFF_DIR)/views_slack.log
	@tail -n 1 $(SIGNOFF_DIR)/views_slack.log

views-read: views $(SIGNOFF_REPORT) $(OUTLINE_SETTINGS)
	@mkdir -p $(VIEW_REPORTS) $(VIEW_LOGS)
	@status=0; \
	VIEW_LEF=$(VIEW_DIR)/$(DESIGN_TOP).lef VIEW_DEF=$(FINAL_DIR)/6_final.def VIEW_SETTINGS=$(OUTLINE_SETTINGS) \
	  VIEW_REPORT=$(VIEW_REPORTS)/lef_view.txt $(REPORT_TOOL) scripts/read_lef_view.tcl \
	  > $(VIEW_LOGS)/read_lef_view.log 2>&1 || status=1; \
	VIEW_DIR=$(VIEW_DIR) VIEW_LOGS=$(VIEW_LOGS) SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEW_REPORT=$(VIEW_REPORTS)/timing_views.txt \
	  $(OPENROAD) scripts/read_timing_views.tcl > $(VIEW_LOGS)/read_timing_views.log 2>&1 || status=1; \
	grep -h -E '^(MISS|LEF view check|timing views check):' $(VIEW_LOGS)/read_lef_view.log \
	  $(VIEW_LOGS)/read_timing_views.log || true; \
	exit $$status

# A LEF with out_valid on the west edge and VDD on Metal5 must fail the LEF check.
views-read-bad: $(OUTLINE_SETTINGS)
	@mkdir -p $(VIEW_LOGS)
	VIEW_LEF=tests/cases/wigeon_demod_bad.lef VIEW_DEF=$(FLOW_DIR)/6_final.def VIEW_SETTINGS=$(OUTLINE_SETTINGS) \
	  $(REPORT_TOOL) scripts/read_lef_view.tcl > $(VIEW_LOGS)/read_lef_view_bad.log 2>&1 \
	  && { echo "views-read-bad: the check passed a bad LEF"; exit 1; } || true
	grep -F 'MISS: pin out_valid is on the left edge, not right' $(VIEW_LOGS)/read_lef_view_bad.log
	grep -F 'MISS: supply VDD has shapes on {Metal5}, not on TopMetal1 alone' $(VIEW_LOGS)/read_lef_view_bad.log
	grep -F 'LEF view check: FAIL' $(VIEW_LOGS)/read_lef_view_bad.log

# Every Liberty view is timed as the chip reads it and set against the flat netlist, each corner in
# sessions of its own with that corner's hand-off parasitics.
COMPARE_INPUTS = $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.v .lef _slow.lib _typ.lib _fast.lib) $(VIEW_SPEFS)
COMPARE_ENV = VIEW_DIR=$(VIEW_DIR) THREADS=$(THREADS)

.PHONY: views-compare views-compare-bad

views-compare: $(COMPARE_INPUTS)
	@mkdir -p $(VIEW_REPORTS) $(VIEW_LOGS)
	@status=0; \
	$(COMPARE_ENV) VIEW_LOGS=$(VIEW_LOGS) VIEW_REPORT=$(VIEW_REPORTS)/timing_compare.txt \
	  $(REPORT_TOOL) scripts/compare_timing_views.tcl > $(VIEW_LOGS)/compare_timing_views.log 2>&1 || status=1; \
	grep -E '^MISS:' $(VIEW_LOGS)/compare_timing_views.log | head -n 40 || true; \
	sed -n '/^worst difference/,$$p' $(VIEW_LOGS)/compare_timing_views.log; \
	grep -q -E '^timing view comparison: (PASS|FAIL)' $(VIEW_LOGS)/compare_timing_views.log \
	  || { tail -n 20 $(VIEW_LOGS)/compare_timing_views.log; status=1; }; \
	exit $$status

# A copy of the fast view with the hold of out_ready raised by 50 ps must fail the comparison,
# and so must constraints that leave the sample pin's path into the data path's reset
# synchronizer unbounded.
UNBOUNDED_RESET_SDC = $(VIEW_DIR)/bad/unbounded_sample_reset.sdc
views-compare-bad: $(COMPARE_INPUTS)
	@mkdir -p $(VIEW_DIR)/bad $(VIEW_LOGS)/bad $(VIEW_LOGS)/bad_reset
	tclsh scripts/shift_view_arc.tcl $(VIEW_DIR)/$(DESIGN_TOP)_fast.lib $(VIEW_DIR)/bad/$(DESIGN_TOP)_fast.lib \
	  out_ready hold_rising 0.05
	$(COMPARE_ENV) VIEW_LIB_DIR=$(VIEW_DIR)/bad VIEW_LOGS=$(VIEW_LOGS)/bad COMPARE_CORNERS=fast \
	  $(REPORT_TOOL) scripts/compare_timing_views.tcl > $(VIEW_LOGS)/compare_timing_views_bad.log 2>&1 \
	  && { echo "views-compare-bad: the comparison passed a wrong view"; exit 1; } || true
	grep -F 'MISS: fast out_ready clk_out hold rise: view' $(VIEW_LOGS)/compare_timing_views_bad.log
	grep -F 'MISS: fast out_ready clk_out hold fall: view' $(VIEW_LOGS)/compare_timing_views_bad.log
	grep -F 'timing view comparison: FAIL' $(VIEW_LOGS)/compare_timing_views_bad.log
	sed '/^ *rst_sample_n *clk_sample *u_clock\*u_sample_reset\* *$$/d' $(SDC) > $(UNBOUNDED_RESET_SDC)
	@if [ "$$(diff $(SDC) $(UNBOUNDED_RESET_SDC) | grep -c '^<')" != 1 ]; then \
	  echo "views-compare-bad: the bound of rst_sample_n into u_sample_reset was not found in $(SDC)"; exit 1; fi
	$(COMPARE_ENV) SDC=$(UNBOUNDED_RESET_SDC) VIEW_LOGS=$(VIEW_LOGS)/bad_reset COMPARE_CORNERS=slow \
	  $(REPORT_TOOL) scripts/compare_timing_views.tcl > $(VIEW_LOGS)/compare_timing_views_bad_reset.log 2>&1 \
	  && { echo "views-compare-bad: the comparison passed an unbounded reset path"; exit 1; } || true
	grep -E 'MISS: slow flat: rst_sample_n reaches a recovery check clocked by clk_sample at u_clock\.u_sample_reset\.\S+/RESET_B with no bound from the pin' \
	  $(VIEW_LOGS)/compare_timing_views_bad_reset.log
	grep -F 'timing view comparison: FAIL' $(VIEW_LOGS)/compare_timing_views_bad_reset.log

# VIEWS AGAINST EARLIER RELEASES
# The chip holds the landscape abstract of release 1.2, so the LEF's outline and pins must
# equal it. The timing views change with the clock trees and the flow. Every value that
# differs from the views of release 1.4, the last landscape base, is listed, and a pin or arc
# in one and not the other, or a line that cannot be read, fails. The portrait outline is new
# and has no reference.
RELEASE_VIEWS = tests/cases/views_1_2
LIBERTY_VIEWS = tests/cases/views_1_4
RELEASE_BAD_VIEWS = $(VIEW_DIR)/bad/release_1_2
release_lib_pairs = $(foreach corner,slow typ fast,--view $(corner) $(2)/$(DESIGN_TOP)_$(corner).lib $(1)/$(DESIGN_TOP)_$(corner).lib)

.PHONY: views-lef-pins views-lef-pins-bad views-lib-compare views-lib-compare-bad

views-lef-pins: $(VIEW_DIR)/$(DESIGN_TOP).lef scripts/compare_lef_pins.py
	@mkdir -p $(VIEW_REPORTS)
	python3 scripts/compare_lef_pins.py --macro $(DESIGN_TOP) $(RELEASE_VIEWS)/$(DESIGN_TOP).lef $< \
	  > $(VIEW_REPORTS)/lef_pins_1_2.txt 2>&1 || { cat $(VIEW_REPORTS)/lef_pins_1_2.txt; exit 1; }
	@grep -v '^note: antenna' $(VIEW_REPORTS)/lef_pins_1_2.txt
	@grep -c '^note: antenna' $(VIEW_REPORTS)/lef_pins_1_2.txt | sed 's/$$/ pins with other antenna figures/' || true

# A copy of the 1.2 LEF without out_valid must fail the comparison.
views-lef-pins-bad: scripts/compare_lef_pins.py
	@mkdir -p $(RELEASE_BAD_VIEWS) $(VIEW_LOGS)/bad
	awk '$$1 == "PIN" && $$2 == "out_valid" {skip = 1} !skip {print} $$1 == "END" && $$2 == "out_valid" {skip = 0}' \
	  $(RELEASE_VIEWS)/$(DESIGN_TOP).lef > $(RELEASE_BAD_VIEWS)/$(DESIGN_TOP).lef
	python3 scripts/compare_lef_pins.py --macro $(DESIGN_TOP) $(RELEASE_VIEWS)/$(DESIGN_TOP).lef \
	  $(RELEASE_BAD_VIEWS)/$(DESIGN_TOP).lef > $(VIEW_LOGS)/bad/lef_pins_1_2.log 2>&1 \
	  && { echo "views-lef-pins-bad: the comparison passed a LEF without out_valid"; exit 1; } || true
	grep -F 'MISS: pin out_valid of the reference is missing' $(VIEW_LOGS)/bad/lef_pins_1_2.log
	grep -F 'LEF pin comparison: FAIL' $(VIEW_LOGS)/bad/lef_pins_1_2.log

views-lib-compare: $(addprefix $(VIEW_DIR)/$(DESIGN_TOP)_,slow.lib typ.lib fast.lib) scripts/compare_liberty_views.py
	@mkdir -p $(VIEW_REPORTS) $(VIEW_LOGS)
	python3 scripts/compare_liberty_views.py --cell $(DESIGN_TOP) $(call release_lib_pairs,$(VIEW_DIR),$(LIBERTY_VIEWS)) \
	  --report $(VIEW_REPORTS)/liberty_1_4.txt > $(VIEW_LOGS)/liberty_1_4.log 2>&1 \
	  || { cat $(VIEW_LOGS)/liberty_1_4.log; exit 1; }
	@cat $(VIEW_LOGS)/liberty_1_4.log

# Copies of the 1.2 views must fail: the slow one without out_valid, the typical one with the
# hold arc of out_ready on the falling clock edge, and the fast one with a line of no Liberty form.
views-lib-compare-bad: scripts/compare_liberty_views.py
	@mkdir -p $(RELEASE_BAD_VIEWS) $(VIEW_LOGS)/bad
	awk '/^    pin\("out_valid"\) \{/ {skip = 1} skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next} {print}' \
	  $(RELEASE_VIEWS)/$(DESIGN_TOP)_slow.lib > $(RELEASE_BAD_VIEWS)/$(DESIGN_TOP)_slow.lib
	sed '/^    pin("out_ready")/,/^    }/ s/timing_type : hold_rising;/timing_type : hold_falling;/' \
	  $(RELEASE_VIEWS)/$(DESIGN_TOP)_typ.lib > $(RELEASE_BAD_VIEWS)/$(DESIGN_TOP)_typ.lib
	awk '{print} /^    area : / {print "    area 2113118.403"}' \
	  $(RELEASE_VIEWS)/$(DESIGN_TOP)_fast.lib > $(RELEASE_BAD_VIEWS)/$(DESIGN_TOP)_fast.lib
	python3 scripts/compare_liberty_views.py --cell $(DESIGN_TOP) $(call release_lib_pairs,$(RELEASE_BAD_VIEWS),$(RELEASE_VIEWS)) \
	  --report $(VIEW_LOGS)/bad/liberty_1_2.txt > $(VIEW_LOGS)/bad/liberty_1_2.log 2>&1 \
	  && { echo "views-lib-compare-bad: the comparison passed views with a pin and an arc missing"; exit 1; } || true
	grep -F 'MISS: slow pin out_valid of the reference is missing' $(VIEW_LOGS)/bad/liberty_1_2.log
	grep -F 'MISS: typ arc out_ready clk_out hold_rising of the reference is missing' $(VIEW_LOGS)/bad/liberty_1_2.log
	grep -F 'MISS: typ arc out_ready clk_out hold_falling is not in the reference' $(VIEW_LOGS)/bad/liberty_1_2.log
	grep -E '^MISS: fast \S+_fast.lib:[0-9]+: cannot parse: area 2113118.403$$' $(VIEW_LOGS)/bad/liberty_1_2.log
	grep -F 'Liberty view comparison: FAIL (4 misses)' $(VIEW_LOGS)/bad/liberty_1_2.log

# EQUIVALENCE
equiv: $(FLOW_DIR)/3_spares.v

# CHECKS AND PICTURES
image: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=$@ LAYOUT_MAPS=$(FLOW_DIR)/reports/$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_image.tcl > $(FLOW_DIR)/logs/$*_image.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/$*_image.log; exit 1; }

# The README's picture, rendered from the final layout and committed.
readme-image: $(FLOW_DIR)/6_final.def scripts/layout_image.tcl
	LAYOUT_DEF=$< LAYOUT_IMAGE=doc/layout.png LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) scripts/layout_image.tcl > $(FLOW_DIR)/logs/readme_image.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/readme_image.log; exit 1; }

# The floorplan coloured by unit, committed (UNIT_IMAGE of the outline). The synthesis counts by
# unit are added to the table when synthesis has written them.
PYTHON_EXE ?= python3
UNIT_REPORT = $(FLOW_DIR)/reports/6_final_units.txt

unit-picture: $(FLOW_DIR)/6_final.def scripts/unit_picture.py
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(PYTHON_EXE) scripts/unit_picture.py --def $< $(addprefix --lef ,$(PLATFORM_CELL_LEF) $(MACRO_LEFS)) \
	  $(addprefix --synthesis-units ,$(wildcard $(SYNTH_DIR)/cells_by_unit.rpt)) \
	  --image $(UNIT_IMAGE) --report $(UNIT_REPORT) > $(FLOW_DIR)/logs/unit_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/unit_picture.log; exit 1; }
	@cat $(UNIT_REPORT)

check-floorplan: $(FLOW_DIR)/3_spares.def $(FLOW_DIR)/scan_chains.txt $(OUTLINE_SETTINGS)
	CHECK_DEF=$(FLOW_DIR)/3_spares.def CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt CHECK_SETTINGS=$(OUTLINE_SETTINGS) \
	  $(REPORT_TOOL) scripts/check_floorplan.tcl

# A floorplan with a rotated macro and a register pin on the south edge must fail the check.
# The case is a landscape floorplan, so it is read with the landscape's settings and SRAM views
# whatever the outline.
LANDSCAPE_MACROS = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")

check-floorplan-bad: $(LANDSCAPE_SETTINGS)
	@mkdir -p $(FLOW_DIR)/logs
	CHECK_DEF=tests/cases/floorplan_bad.def CHECK_CHAINS=/dev/null CHECK_SETTINGS=$(LANDSCAPE_SETTINGS) \
	  MACRO_LEFS='$(foreach macro,$(LANDSCAPE_MACROS),$(SRAM_DIR)/lef/$(macro).lef)' \
	  $(REPORT_TOOL) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1 \
	  && { echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; } || true
	grep -F 'u_deint/bank1/u_macro has orientation R90, not MX' $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -F 'port reg_ack is on the bottom edge, not top' $(FLOW_DIR)/logs/check_floorplan_bad.log
	grep -E 'port reg_ack lies at .*, not at its place' $(FLOW_DIR)/logs/check_floorplan_bad.log

# The spares layout without one group of the deinterleaver channel, and with the D pin of a
# Viterbi spare flop taken off its tie, must fail on that channel's count and on that flop.
SPARE_BAD_DEF = $(FLOW_DIR)/bad/3_spares_one_group_less.def

check-floorplan-spare-bad: $(FLOW_DIR)/3_spares.def $(FLOW_DIR)/scan_chains.txt scripts/drop_spare_group.py \
  scripts/disconnect_pin.py $(OUTLINE_SETTINGS)
	@mkdir -p $(FLOW_DIR)/logs $(dir $(SPARE_BAD_DEF))
	python3 scripts/drop_spare_group.py --prefix spare_deinterleaver_2_ $< $(SPARE_BAD_DEF).part
	python3 scripts/disconnect_pin.py --instance spare_viterbi_2_flop --pin D $(SPARE_BAD_DEF).part $(SPARE_BAD_DEF)
	CHECK_DEF=$(SPARE_BAD_DEF) CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt CHECK_SETTINGS=$(OUTLINE_SETTINGS) \
	  $(REPORT_TOOL) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_spare_bad.log 2>&1 \
	  && { echo "check-floorplan-spare-bad: the check passed a layout without one spare group"; exit 1; } || true
	grep -E 'MISS: channel deinterleaver holds [0-9]+ spare groups, SPARE_GROUPS gives [0-9]+' \
	  $(FLOW_DIR)/logs/check_floorplan_spare_bad.log
	grep -F 'MISS: flop spare_viterbi_2_flop is in no chain and is no spare' $(FLOW_DIR)/logs/check_floorplan_spare_bad.log
	grep -E 'floorplan check: [0-9]+ misses' $(FLOW_DIR)/logs/check_floorplan_spare_bad.log

# WORST PATHS THROUGH SOME PINS
# PATHS_THROUGH names pins (such as an SRAM's read data), read on the database of PATHS_STAGE
# at the slow corner with placement parasitics.
PATHS_STAGE ?= 3_spares
PATHS_THROUGH ?= u_outbuf.ram.u_macro/A_DOUT*
PATHS_COUNT ?= 10
PATHS_REPORT = $(FLOW_DIR)/reports/$(PATHS_STAGE)_paths.txt

.PHONY: stage-paths
stage-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports
	CORNERS=slow PATHS_STAGE=$(PATHS_STAGE) PATHS_THROUGH='$(PATHS_THROUGH)' PATHS_COUNT=$(PATHS_COUNT) \
	  $(PNR) scripts/stage_paths.tcl > $(PATHS_REPORT) 2>&1 || { tail -n 20 $(PATHS_REPORT); exit 1; }
	@sed -n '/^paths through/,/^$$/p' $(PATHS_REPORT); grep -A12 '^Endpoint' $(PATHS_REPORT) | head -n 40

# CLOCK TREES AND UTILIZATION
CLOCK_CORNERS = slow fast
CLOCK_REPORT = $(FINAL_DIR)/reports/6_final_clocks
UTILIZATION_REPORT = $(FINAL_DIR)/reports/6_final_utilization.txt
UTILIZATION_BOUNDS ?= --min 52 --max 60
# The routed layout is held to the specification's 56%.
FINAL_UTILIZATION_BOUNDS ?= --max 56

.PHONY: clock-report clock-report-bad clock-report-tight clock-report-spare-bad utilization utilization-check \
  utilization-bad

# Each corner is timed in a session of its own, with the hand-off parasitics of that corner.
# Both tables are printed before a miss at either corner fails the target, and the reports
# are kept on a miss, so these targets are phony.
clock-report: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS)
	@mkdir -p $(FINAL_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(FINAL_DIR)/6_final.def CLOCK_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    CLOCK_REPORT=$(CLOCK_REPORT)_$$corner.txt $(REPORT_TOOL) scripts/clock_report.tcl \
	    > $(FINAL_DIR)/logs/clock_report_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Clock insertion\|^clock report:/,$$p' $(FINAL_DIR)/logs/clock_report_$$corner.log; echo; \
	done; exit $$status

# A clock whose port reaches no sink must fail the clock report.
clock-report-bad:
	@mkdir -p $(FLOW_DIR)/logs
	CLOCK_CORNER=slow CLOCK_DEF=tests/cases/clock_no_sinks.def CLOCK_SPEF=tests/cases/clock_no_sinks.spef \
	  SDC=tests/cases/clock_no_sinks.sdc CLOCK_REPORT=$(FLOW_DIR)/reports/clock_no_sinks.txt \
	  $(REPORT_TOOL) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_report_bad.log 2>&1 \
	  && { echo "clock-report-bad: the report passed a clock without sinks"; exit 1; } || true
	grep -F 'MISS: clk_sample reaches no sink' $(FLOW_DIR)/logs/clock_report_bad.log
	grep -F 'clock report: FAIL' $(FLOW_DIR)/logs/clock_report_bad.log

# Limits far inside the routed trees must fail the clock report.
clock-report-tight: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef
	@mkdir -p $(FLOW_DIR)/logs
	CLOCK_CORNER=slow CLOCK_DEF=$(FLOW_DIR)/6_final.def CLOCK_SPEF=$(FLOW_DIR)/6_final.spef \
	  CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl CLOCK_REPORT=$(FLOW_DIR)/reports/clock_limits_tight.txt \
	  $(REPORT_TOOL) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_report_tight.log 2>&1 \
	  && { echo "clock-report-tight: the report passed limits that no tree meets"; exit 1; } || true
	grep -F 'MISS: clk_core skew' $(FLOW_DIR)/logs/clock_report_tight.log
	grep -F 'clock report: FAIL' $(FLOW_DIR)/logs/clock_report_tight.log

# A spare flop taken off its clock must fail the clock report.
CLOCK_BAD_DEF = $(FINAL_DIR)/bad/6_final_spare_unclocked.def
CLOCK_BAD_FLOP ?= spare_deinterleaver_2_flop

clock-report-spare-bad: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS) scripts/disconnect_pin.py
	@mkdir -p $(FINAL_DIR)/logs $(dir $(CLOCK_BAD_DEF))
	python3 scripts/disconnect_pin.py --instance $(CLOCK_BAD_FLOP) --pin CLK $< $(CLOCK_BAD_DEF)
	CLOCK_CORNER=slow CLOCK_DEF=$(CLOCK_BAD_DEF) CLOCK_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_slow.spef \
	  CLOCK_REPORT=$(FINAL_DIR)/reports/clock_spare_unclocked.txt $(REPORT_TOOL) scripts/clock_report.tcl \
	  > $(FINAL_DIR)/logs/clock_report_spare_bad.log 2>&1 \
	  && { echo "clock-report-spare-bad: the report passed an unclocked spare flop"; exit 1; } || true
	grep -E 'MISS: 1 of [0-9]+ spare flops are no sink of any clock' $(FINAL_DIR)/logs/clock_report_spare_bad.log
	grep -F 'clock report: FAIL' $(FINAL_DIR)/logs/clock_report_spare_bad.log

utilization: $(FINAL_DIR)/6_final.def $(OUTLINE_SETTINGS)
	@mkdir -p $(FINAL_DIR)/logs
	UTILIZATION_DEF=$< UTILIZATION_SETTINGS=$(OUTLINE_SETTINGS) UTILIZATION_REPORT=$(UTILIZATION_REPORT) \
	  UTILIZATION_BOUNDS='$(FINAL_UTILIZATION_BOUNDS)' \
	  $(REPORT_TOOL) scripts/utilization.tcl > $(FINAL_DIR)/logs/utilization.log 2>&1 \
	  || { tail -n 10 $(FINAL_DIR)/logs/utilization.log; exit 1; }
	@cat $(UTILIZATION_REPORT)

utilization-check: $(FLOW_DIR)/3_spares.def $(OUTLINE_SETTINGS)
	@mkdir -p $(FLOW_DIR)/logs
	UTILIZATION_DEF=$< UTILIZATION_SETTINGS=$(OUTLINE_SETTINGS) UTILIZATION_BOUNDS='$(UTILIZATION_BOUNDS)' \
	  $(REPORT_TOOL) scripts/utilization.tcl > $(FLOW_DIR)/logs/utilization_check.log 2>&1 \
	  || { tail -n 12 $(FLOW_DIR)/logs/utilization_check.log; exit 1; }
	@grep -E '^utilization' $(FLOW_DIR)/logs/utilization_check.log

# A core that is nearly empty must fail the utilization bounds.
utilization-bad: $(LANDSCAPE_SETTINGS)
	@mkdir -p $(FLOW_DIR)/logs
	UTILIZATION_DEF=tests/cases/utilization_sparse.def UTILIZATION_SETTINGS=$(LANDSCAPE_SETTINGS) \
	  UTILIZATION_BOUNDS='$(UTILIZATION_BOUNDS)' $(REPORT_TOOL) scripts/utilization.tcl \
	  > $(FLOW_DIR)/logs/utilization_bad.log 2>&1 \
	  && { echo "utilization-bad: the bounds passed a nearly empty core"; exit 1; } || true
	grep -F 'is below the bound of' $(FLOW_DIR)/logs/utilization_bad.log
	grep -F 'utilization bound: FAIL' $(FLOW_DIR)/logs/utilization_bad.log

# PORT-B READ UNDER THE MEMORY TEST
# The constraints bound the read without clock latency, since the SRAM's Liberty relates
# B_DOUT to B_CLK alone. The check adds the derated clk_core latencies of B_BIST_CLK and of
# each comparator flop to the bounded setup and hold slacks, each corner in a session of its
# own with the hand-off parasitics, and fails on a negative slack.
PORT_B_REPORT = $(FINAL_DIR)/reports/6_final_port_b
.PHONY: port-b-read port-b-read-bad

port-b-read: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS) $(CONSTRAINT_FILES)
	@mkdir -p $(FINAL_DIR)/logs $(FINAL_DIR)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  PORT_B_CORNER=$$corner PORT_B_DEF=$(FINAL_DIR)/6_final.def PORT_B_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    PORT_B_REPORT=$(PORT_B_REPORT)_$$corner.txt $(REPORT_TOOL) scripts/port_b_read.tcl \
	    > $(FINAL_DIR)/logs/port_b_read_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Port-B read at\|^port-B read check:/,$$p' $(FINAL_DIR)/logs/port_b_read_$$corner.log; echo; \
	done; exit $$status

# A copy of the final DEF with B_BIST_CLK moved behind a delay cell clocks the read about
# 0.6 ns later at the slow corner, which must fail on the setup slack.
PORT_B_BAD_DEF = $(FINAL_DIR)/bad/6_final_port_b_late.def
port-b-read-bad: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS) scripts/rebuffer_pin.py
	@mkdir -p $(FINAL_DIR)/logs $(FINAL_DIR)/reports $(dir $(PORT_B_BAD_DEF))
	python3 scripts/rebuffer_pin.py --instance u_outbuf.ram.u_macro --pin B_BIST_CLK --buffer sg13g2_dlygate4sd3_1 \
	  $< $(PORT_B_BAD_DEF)
	PORT_B_CORNER=slow PORT_B_DEF=$(PORT_B_BAD_DEF) PORT_B_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_slow.spef \
	  PORT_B_REPORT=$(FINAL_DIR)/reports/port_b_late.txt $(REPORT_TOOL) scripts/port_b_read.tcl \
	  > $(FINAL_DIR)/logs/port_b_read_late.log 2>&1 \
	  && { echo "port-b-read-bad: the check passed a late B_BIST_CLK"; exit 1; } || true
	grep -E 'MISS: setup slack -[0-9.]+ ns at u_memtest\.u_compare_port_b\.group_mismatch' \
	  $(FINAL_DIR)/logs/port_b_read_late.log
	grep -F 'port-B read check: FAIL' $(FINAL_DIR)/logs/port_b_read_late.log

# RESET TREES
# Each stated reset tree with its driver, depth, cells and fanout by level, the latest arrival
# and least recovery and removal slack at its reset pins, and the largest slew at any pin of
# its nets against RESET_TREE_MAX_SLEW, timed as in the clock report.
RESET_REPORT = $(FINAL_DIR)/reports/6_final_resets
.PHONY: reset-report reset-report-bad
reset-report: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS)
	@mkdir -p $(FINAL_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  RESET_CORNER=$$corner RESET_DEF=$(FINAL_DIR)/6_final.def RESET_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    RESET_REPORT=$(RESET_REPORT)_$$corner.txt $(OPENROAD) scripts/reset_report.tcl \
	    > $(FINAL_DIR)/logs/reset_report_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Reset trees at\|^reset report:/,$$p' $(FINAL_DIR)/logs/reset_report_$$corner.log; echo; \
	done; exit $$status

# A copy of the final DEF with one core reset pin moved behind a buffer of its own must fail
# on that buffer and on the pin's depth, the routed trees held to one level less than built
# must fail as deeper than stated, and a slew bound below the built slews must fail on it.
RESET_BAD_DEF = $(FINAL_DIR)/bad/6_final_reset_rebuffered.def
RESET_BAD_TREES = $(patsubst u_clock/u_core_reset:%,u_clock/u_core_reset:3,$(RESET_TREES))
RESET_BAD_SLEW = 0.05
reset-report-bad: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS) scripts/rebuffer_pin.py
	@mkdir -p $(FINAL_DIR)/logs $(dir $(RESET_BAD_DEF))
	python3 scripts/rebuffer_pin.py --prefix reset_tree_core_reset_1_ --pin RESET_B --buffer sg13g2_buf_1 \
	  $< $(RESET_BAD_DEF)
	RESET_CORNER=slow RESET_DEF=$(RESET_BAD_DEF) RESET_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_slow.spef \
	  RESET_REPORT=$(FINAL_DIR)/reports/reset_rebuffered.txt $(OPENROAD) scripts/reset_report.tcl \
	  > $(FINAL_DIR)/logs/reset_report_rebuffered.log 2>&1 \
	  && { echo "reset-report-bad: the report passed a re-buffered reset net"; exit 1; } || true
	grep -E 'MISS: core_reset: buffer rebuffer_bad \(sg13g2_buf_1\) at level [0-9]+ was not built with the tree' \
	  $(FINAL_DIR)/logs/reset_report_rebuffered.log
	grep -E 'MISS: core_reset: 1 reset pins .* lie [0-9]+ levels deep, not [0-9]+' $(FINAL_DIR)/logs/reset_report_rebuffered.log
	grep -F 'reset report: FAIL' $(FINAL_DIR)/logs/reset_report_rebuffered.log
	RESET_CORNER=slow RESET_DEF=$< RESET_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_slow.spef RESET_TREES='$(RESET_BAD_TREES)' \
	  RESET_REPORT=$(FINAL_DIR)/reports/reset_shallow.txt $(OPENROAD) scripts/reset_report.tcl \
	  > $(FINAL_DIR)/logs/reset_report_shallow.log 2>&1 \
	  && { echo "reset-report-bad: the report passed a tree deeper than stated"; exit 1; } || true
	grep -E 'MISS: core_reset: buffer reset_tree_core_reset_[0-9_]+ at level 4 is deeper than the stated 3 levels' \
	  $(FINAL_DIR)/logs/reset_report_shallow.log
	grep -F 'reset report: FAIL' $(FINAL_DIR)/logs/reset_report_shallow.log
	RESET_CORNER=slow RESET_DEF=$< RESET_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_slow.spef RESET_TREE_MAX_SLEW=$(RESET_BAD_SLEW) \
	  RESET_REPORT=$(FINAL_DIR)/reports/reset_slew_bound.txt $(OPENROAD) scripts/reset_report.tcl \
	  > $(FINAL_DIR)/logs/reset_report_slew_bound.log 2>&1 \
	  && { echo "reset-report-bad: the report passed slews over the bound"; exit 1; } || true
	grep -E 'MISS: core_reset: slew [0-9.]+ ns at \S+ is over the bound of $(RESET_BAD_SLEW) ns' \
	  $(FINAL_DIR)/logs/reset_report_slew_bound.log
	grep -F 'reset report: FAIL' $(FINAL_DIR)/logs/reset_report_slew_bound.log

# CELLS BY KIND
# Ties, repair buffers, hold cells, clock buffers and the other kinds of a layout, with their
# area. CELL_KINDS_DEF names another layout, such as a stage's DEF.
CELL_KINDS_DEF ?= $(FINAL_DIR)/6_final.def
.PHONY: cell-kinds
cell-kinds: $(CELL_KINDS_DEF) scripts/cell_kinds.py
	@mkdir -p $(FINAL_DIR)/reports
	python3 scripts/cell_kinds.py --def $< $(addprefix --lef ,$(PLATFORM_CELL_LEF) $(MACRO_LEFS)) \
	  --ties '$(firstword $(TIEHI_CELL_AND_PORT)) $(firstword $(TIELO_CELL_AND_PORT))' \
	  --buffers 'sg13g2_buf_* sg13g2_inv_*' --delays 'sg13g2_dlygate*' --registers 'sg13g2_*df* sg13g2_dll*' \
	  --clock-gates '$(CLOCK_GATE_CELLS)' --fill '$(FILL_CELLS) sg13g2_decap_*' --diodes $(ANTENNA_DIODE) \
	  --reset-prefix reset_tree_ --scan-prefix scan_tree_ --report $(FINAL_DIR)/reports/$(basename $(notdir $<))_cell_kinds.txt

# MATCHED FILTER AGAINST THE MODEL
# The RTL filter runs alone, with the kit's gate model, on samples whose outputs the reference
# model gives. Only a run that ends with its PASS line passes.
FILTER_DIR = $(BUILD)/filter
FILTER_VECTORS = $(FILTER_DIR)/vectors.txt
FILTER_BENCH = tests/filter/rrc_filter_tb.sv
FILTER_SIM = verilator --binary -j $(THREADS) --timing --timescale 1ns/1ps --x-initial unique -Wno-SPECIFYIGN \
  --top-module rrc_filter_tb $(addprefix -v ,$(CELL_MODELS))
FILTER_WALL_S ?= 60
FILTER_RUN = timeout $(FILTER_WALL_S) $< +verilator+rand+reset+2 +vectors=$(FILTER_VECTORS)

.PHONY: filter-check filter-check-bad

$(FILTER_VECTORS): model/filter_vectors.py model/wigeon_model.py
	@mkdir -p $(@D)
	python3 model/filter_vectors.py --out $@

$(FILTER_DIR)/obj/Vrrc_filter_tb: rtl/clock_gate.v rtl/rrc_filter.v $(FILTER_BENCH)
	@mkdir -p $(@D)
	$(FILTER_SIM) -Mdir $(@D) $^ > $(FILTER_DIR)/build.log 2>&1 || { tail -n 20 $(FILTER_DIR)/build.log; exit 1; }

filter-check: $(FILTER_DIR)/obj/Vrrc_filter_tb $(FILTER_VECTORS)
	@status=0; $(FILTER_RUN) > $(FILTER_DIR)/check.log 2>&1 || status=$$?; \
	grep '^filter-check: ' $(FILTER_DIR)/check.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^filter-check: PASS' $(FILTER_DIR)/check.log; then \
	  tail -n 20 $(FILTER_DIR)/check.log; echo "failed, see $(FILTER_DIR)/check.log"; exit 1; fi

# A copy of the filter with taps 3 and 27 one LSB off must fail against the model.
$(FILTER_DIR)/bad/rrc_filter.v: rtl/rrc_filter.v
	@mkdir -p $(@D)
	sed "s/3'd3: coefficient_a = -4'sd3;/3'd3: coefficient_a = -4'sd2;/" $< > $@
	@if cmp -s $< $@; then echo "filter-check-bad: tap 3 was not found in $<"; exit 1; fi

$(FILTER_DIR)/bad/obj/Vrrc_filter_tb: rtl/clock_gate.v $(FILTER_DIR)/bad/rrc_filter.v $(FILTER_BENCH)
	@mkdir -p $(@D)
	$(FILTER_SIM) -Mdir $(@D) $^ > $(FILTER_DIR)/bad/build.log 2>&1 || { tail -n 20 $(FILTER_DIR)/bad/build.log; exit 1; }

filter-check-bad: $(FILTER_DIR)/bad/obj/Vrrc_filter_tb $(FILTER_VECTORS)
	$(FILTER_RUN) > $(FILTER_DIR)/bad/check.log 2>&1 \
	  && { echo "filter-check-bad: the check passed a bad filter"; exit 1; } || true
	grep -m 3 -F 'filter-check: sample ' $(FILTER_DIR)/bad/check.log
	grep -E '^filter-check: FAIL, [0-9]+ of [0-9]+ samples differ from the model' $(FILTER_DIR)/bad/check.log

# ACS ARRAY AGAINST THE MODEL
# The ACS array runs alone, with the kit's gate model, through blocks of trellis steps whose
# start metrics, decisions and metrics the reference model gives. Only a run that ends with
# its PASS line passes.
ACS_UNITS := $(shell sed -n 's/^ *parameter ACS_UNITS = \([0-9]*\).*/\1/p' rtl/wigeon_demod.v)
ACS_DIR = $(BUILD)/acs
ACS_VECTORS = $(ACS_DIR)/vectors.txt
ACS_BENCH = tests/acs/acs_array_tb.sv
ACS_SIM = verilator --binary -j $(THREADS) --timing --timescale 1ns/1ps --x-initial unique -Wno-SPECIFYIGN \
  --top-module acs_array_tb -GACS_UNITS=$(ACS_UNITS) $(addprefix -v ,$(CELL_MODELS))
ACS_WALL_S ?= 60
ACS_RUN = timeout $(ACS_WALL_S) $< +verilator+rand+reset+2 +vectors=$(ACS_VECTORS)

.PHONY: acs-check acs-check-bad acs-check-units

$(ACS_VECTORS): model/acs_vectors.py model/wigeon_model.py
	@mkdir -p $(@D)
	python3 model/acs_vectors.py --out $@

# The design's top is a prerequisite for its ACS_UNITS alone.
$(ACS_DIR)/obj/Vacs_array_tb: rtl/clock_gate.v rtl/acs_unit.v rtl/acs_array.v $(ACS_BENCH) rtl/wigeon_demod.v
	@mkdir -p $(@D)
	$(ACS_SIM) -Mdir $(@D) $(filter-out rtl/wigeon_demod.v,$^) > $(ACS_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(ACS_DIR)/build.log; exit 1; }

acs-check: $(ACS_DIR)/obj/Vacs_array_tb $(ACS_VECTORS)
	@status=0; $(ACS_RUN) > $(ACS_DIR)/check.log 2>&1 || status=$$?; \
	grep '^acs-check: ' $(ACS_DIR)/check.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^acs-check: PASS' $(ACS_DIR)/check.log; then \
	  tail -n 20 $(ACS_DIR)/check.log; echo "failed, see $(ACS_DIR)/check.log"; exit 1; fi

# A copy of the array in which slot 18 loads 130 instead of 128 into its upper metric, that
# of state 50, must fail on that start metric. Every waiting slot loads its upper metric on
# one source line, so the edit puts a condition on the slot number there. The shadow of the
# metric takes the same edit, or its comparison would stop the run before the model's.
$(ACS_DIR)/bad/acs_array.v: rtl/acs_array.v
	@mkdir -p $(@D)
	sed "/begin : waiting/,/end/ s/upper\(_shadow\)\{0,1\} <= 10'd128;/upper\1 <= (n == 18) ? 10'd130 : 10'd128;/" $< > $@
	@if [ "$$(grep -c "10'd130" $@)" != 2 ]; then \
	  echo "acs-check-bad: the upper start metric of the waiting slots was not found in $<"; exit 1; fi

$(ACS_DIR)/bad/obj/Vacs_array_tb: rtl/clock_gate.v rtl/acs_unit.v $(ACS_DIR)/bad/acs_array.v $(ACS_BENCH) rtl/wigeon_demod.v
	@mkdir -p $(@D)
	$(ACS_SIM) -Mdir $(@D) $(filter-out rtl/wigeon_demod.v,$^) > $(ACS_DIR)/bad/build.log 2>&1 \
	  || { tail -n 20 $(ACS_DIR)/bad/build.log; exit 1; }

acs-check-bad: $(ACS_DIR)/bad/obj/Vacs_array_tb $(ACS_VECTORS)
	$(ACS_RUN) > $(ACS_DIR)/bad/check.log 2>&1 \
	  && { echo "acs-check-bad: the check passed a bad array"; exit 1; } || true
	grep -F 'acs-check: block 0 start, state 50 holds 130, the model 128' $(ACS_DIR)/bad/check.log
	grep -E '^acs-check: FAIL, [0-9]+ of [0-9]+ values differ from the model' $(ACS_DIR)/bad/check.log

# The specification allows 8, 16 or 32 units. The check runs again at the two values that the
# design does not take, on the same vectors, each in a folder of its own.
OTHER_ACS_UNITS = $(filter-out $(ACS_UNITS),8 16 32)

acs-check-units: $(ACS_VECTORS)
	@for units in $(OTHER_ACS_UNITS); do \
	  echo "acs-check-units: $$units units"; \
	  $(MAKE) --no-print-directory acs-check ACS_UNITS=$$units ACS_DIR=$(ACS_DIR)/units_$$units ACS_VECTORS=$(ACS_VECTORS) \
	    || exit 1; \
	done

# GATE ENABLE COMPARISONS
# Each case takes one term out of a fine-grain gate's enable in a copy of the sources. The
# short run on the copy must then fail on the shadow comparisons of that gate's registers:
# path metrics, delay line and decisions against their 1.3 shadows, and the survivor word
# against the word that 1.3's masked writes leave.
GATE_BAD_DIR = $(DESIGN_BUILD)/gate_enables_bad
GATE_BAD_TEST = registers
GATE_BAD_CASES = acs_init acs_results held

GATE_BAD_FILE_acs_init = rtl/acs_array.v
GATE_BAD_SED_acs_init = s/group_open\[c\] = init | enable/group_open[c] = enable/
GATE_BAD_SAYS_acs_init = 'u_acs\.slot\[[0-9]+\]\.lower is [0-9a-fxz]+, its shadow [0-9a-fxz]+, at [0-9.]+ ns' \
  'u_acs\.slot\[[0-9]+\]\.upper is [0-9a-fxz]+, its shadow [0-9a-fxz]+, at [0-9.]+ ns'

GATE_BAD_FILE_acs_results = rtl/acs_array.v
GATE_BAD_SED_acs_results = s/results_open = enable;/results_open = enable \& ~group[0];/
GATE_BAD_SAYS_acs_results = 'u_acs\.delayed is [0-9a-fxz]+, its shadow [0-9a-fxz]+, at [0-9.]+ ns' \
  'u_acs\.decisions is [0-9a-fxz]+, its shadow [0-9a-fxz]+, at [0-9.]+ ns'

GATE_BAD_FILE_held ?= rtl/viterbi_decoder.v
GATE_BAD_SED_held = s/\(held_open = group_write & survivor_group\[g\]\);/\1 \& (g != 3);/
GATE_BAD_SAYS_held ?= 'u_viterbi\.survivor0\[[0-9a-fxz]+\] is written as [0-9a-fxz]+, its 1\.3 word [0-9a-fxz]+ \(groups 00001000 differ\)' \
  'u_viterbi\.survivor1\[[0-9a-fxz]+\] is written as [0-9a-fxz]+, its 1\.3 word [0-9a-fxz]+ \(groups 00001000 differ\)'

.PHONY: gate-enables-bad

gate-enables-bad: $(addprefix gate-enable-bad-,$(GATE_BAD_CASES))

gate-enable-bad-%: FORCE
	rm -rf $(GATE_BAD_DIR)/$*
	mkdir -p $(GATE_BAD_DIR)/$*/src
	cp -r rtl tb model $(GATE_BAD_DIR)/$*/src/
	cp $(DESIGN_JSON) $(GATE_BAD_DIR)/$*/src/design.json
	sed -i '$(GATE_BAD_SED_$*)' $(GATE_BAD_DIR)/$*/src/$(GATE_BAD_FILE_$*)
	$(if $(GATE_BAD_UNITS),$(call set_acs_units,$(GATE_BAD_DIR)/$*/src,$(GATE_BAD_UNITS)))
	@if cmp -s $(GATE_BAD_FILE_$*) $(GATE_BAD_DIR)/$*/src/$(GATE_BAD_FILE_$*); then \
	  echo "gate-enables-bad: the enable of $* was not found in $(GATE_BAD_FILE_$*)"; exit 1; fi
	python3 scripts/eco_design.py $(GATE_BAD_DIR)/$*/src
	$(MAKE) sim DESIGN_JSON=$(GATE_BAD_DIR)/$*/src/design.json SIM_DIR=$(GATE_BAD_DIR)/$* SIM_TEST=$(GATE_BAD_TEST) \
	  > $(GATE_BAD_DIR)/$*/make.log 2>&1 \
	  && { echo "gate-enables-bad: the run passed with the enable of $* narrowed"; exit 1; } || true
	@for pattern in $(GATE_BAD_SAYS_$*); do \
	  grep -m 1 -E "$$pattern" $(GATE_BAD_DIR)/$*/$(GATE_BAD_TEST).log \
	    || { echo "gate-enables-bad: no failure of $$pattern with the enable of $* narrowed"; exit 1; }; \
	done

# BENCH AT THE OTHER ACS_UNITS
# A copy of the sources whose top takes another ACS_UNITS, with its design file pointed at the
# copy, gives the bench and the shadow comparisons at that value. Each design file runs
# UNITS_TESTS at both values that the design does not take. The ACS gate cases then narrow
# their enables in such a copy, and must still fail.
UNITS_DIR = $(DESIGN_BUILD)/units
UNITS_TESTS = workload registers
UNITS_CASES = $(foreach design,design design_compact,$(addprefix $(design)_,$(OTHER_ACS_UNITS)))
GATE_BAD_UNITS ?=

# $(call set_acs_units,COPY,UNITS)
define set_acs_units
	sed -i 's/^\( *parameter ACS_UNITS = \)[0-9]*$$/\1$(2)/' $(1)/rtl/wigeon_demod.v
	@grep -q '^ *parameter ACS_UNITS = $(2)$$' $(1)/rtl/wigeon_demod.v \
	  || { echo "the parameter ACS_UNITS of the top was not found in $(1)/rtl/wigeon_demod.v"; exit 1; }
endef

.PHONY: bench-units gate-enables-units-bad

bench-units: $(addprefix bench-units-,$(UNITS_CASES))

bench-units-%: FORCE
	rm -rf $(UNITS_DIR)/$*
	mkdir -p $(UNITS_DIR)/$*/src
	cp -r rtl tb model $(UNITS_DIR)/$*/src/
	cp $(patsubst %_$(lastword $(subst _, ,$*)),%,$*).json $(UNITS_DIR)/$*/src/design.json
	$(call set_acs_units,$(UNITS_DIR)/$*/src,$(lastword $(subst _, ,$*)))
	python3 scripts/eco_design.py $(UNITS_DIR)/$*/src
	@for test in $(UNITS_TESTS); do \
	  status=0; $(MAKE) --no-print-directory sim DESIGN_JSON=$(UNITS_DIR)/$*/src/design.json SIM_DIR=$(UNITS_DIR)/$* \
	    SIM_TEST=$$test > $(UNITS_DIR)/$*/make_$$test.log 2>&1 || status=$$?; \
	  grep -E '^(FIGURE decode_mbps|BENCH )' $(UNITS_DIR)/$*/$$test.log | sed "s/^/$* $$test: /" || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(UNITS_DIR)/$*/$$test.log; then \
	    tail -n 20 $(UNITS_DIR)/$*/make_$$test.log; echo "failed, see $(UNITS_DIR)/$*/make_$$test.log"; exit 1; fi; \
	done

gate-enables-units-bad:
	@for units in $(OTHER_ACS_UNITS); do \
	  echo "gate-enables-units-bad: $$units units"; \
	  $(MAKE) --no-print-directory gate-enable-bad-acs_init gate-enable-bad-acs_results GATE_BAD_UNITS=$$units \
	    GATE_BAD_DIR=$(GATE_BAD_DIR)/units_$$units || exit 1; \
	done

# SPARE CELL REPORT
# Each group with its place and cells, and its flop's clock insertion at each corner, timed
# as in the clock report.
SPARE_REPORT = $(FINAL_DIR)/reports/6_final_spares

.PHONY: spare-report spare-report-bad

spare-report: $(FINAL_DIR)/6_final.def $(VIEW_SPEFS)
	@mkdir -p $(FINAL_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  SPARE_CORNER=$$corner SPARE_DEF=$(FINAL_DIR)/6_final.def SPARE_SPEF=$(VIEW_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    SPARE_REPORT=$(SPARE_REPORT)_$$corner.txt $(REPORT_TOOL) scripts/spare_report.tcl \
	    > $(FINAL_DIR)/logs/spare_report_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Spare groups and\|^spare report:/,$$p' $(FINAL_DIR)/logs/spare_report_$$corner.log; echo; \
	done; exit $$status

# A layout without spares must fail the spare report.
spare-report-bad:
	@mkdir -p $(FLOW_DIR)/logs
	SPARE_CORNER=slow SPARE_DEF=tests/cases/clock_no_sinks.def SPARE_SPEF=tests/cases/clock_no_sinks.spef \
	  SDC=tests/cases/clock_no_sinks.sdc SPARE_REPORT=$(FLOW_DIR)/reports/spares_none.txt \
	  $(REPORT_TOOL) scripts/spare_report.tcl > $(FLOW_DIR)/logs/spare_report_bad.log 2>&1 \
	  && { echo "spare-report-bad: the report passed a layout without spares"; exit 1; } || true
	grep -F 'spare report: no spare groups in tests/cases/clock_no_sinks.def' $(FLOW_DIR)/logs/spare_report_bad.log
	grep -F 'spare report: FAIL' $(FLOW_DIR)/logs/spare_report_bad.log

# WEAK SIGNAL
# Figures of the weak case, outside CI. weak-model runs the model's own receiver over many draws
# of the weak case at two levels, weak-draws runs the RTL on the committed weak case and on other
# draws at its level. WEAK_MODEL may name the patched model (build/eco/src/model), and the RTL
# follows DESIGN_JSON (build/eco/src/design.json for the patched RTL). The synchronizer rule that
# the reports judge by is that of the model, 1.3 when it has a verify score, and the runs of each
# rule have their own folder.
WEAK_MODEL ?= model
WEAK_RULE := $(if $(shell grep -ls '^VERIFY_SCORE' $(WEAK_MODEL)/wigeon_model.py),1.3,1.2)
WEAK_DIR = $(DESIGN_BUILD)/weak$(if $(filter 1.3,$(WEAK_RULE)),_1p3)
WEAK_JOBS ?= 4
WEAK_LEVELS ?= 4.1,4.5
WEAK_MODEL_DRAWS ?= 500
WEAK_SEEDS ?= $(shell seq 1 24)
WEAK_DRAW_LEVEL ?= 4.5

.PHONY: weak-model weak-model-bad

weak-model:
	python3 scripts/weak_model_stats.py --model $(WEAK_MODEL) --rule $(WEAK_RULE) --out $(WEAK_DIR)/model \
	  --levels $(WEAK_LEVELS) --draws $(WEAK_MODEL_DRAWS) --jobs $(WEAK_JOBS)

# By the 1.2 rule, a copy of the model whose synchronizer needs a score above the threshold, not
# at it, must fail on a frame lost with a unique word that scored exactly 58. By the 1.3 rule, a
# copy without the flywheel must fail on the miss in the tail of a run, which opens no coasted frame.
WEAK_BAD_SED_1.2 = s/if scores\[self.rotation\] >= self.threshold:/if scores[self.rotation] > self.threshold:/; \
  s/elif max(scores) >= self.threshold:/elif max(scores) > self.threshold:/
WEAK_BAD_FAULT_1.2 = weak-model: FAULT .* lost with UW score 58 
WEAK_BAD_SED_1.3 = s/^FLYWHEEL_FRAMES = 2 /FLYWHEEL_FRAMES = 0 /
WEAK_BAD_FAULT_1.3 = weak-model: FAULT .* rule 1.3 at symbol [0-9]+: expected start \(coasted\), found lost

weak-model-bad:
	@mkdir -p $(WEAK_DIR)/bad_model
	cp $(WEAK_MODEL)/wigeon_model.py $(WEAK_MODEL)/make_cases.py $(WEAK_DIR)/bad_model/
	sed -i '$(WEAK_BAD_SED_$(WEAK_RULE))' $(WEAK_DIR)/bad_model/wigeon_model.py
	@if cmp -s $(WEAK_MODEL)/wigeon_model.py $(WEAK_DIR)/bad_model/wigeon_model.py; then \
	  echo "weak-model-bad: the line to change was not found in the model"; exit 1; fi
	python3 scripts/weak_model_stats.py --model $(WEAK_DIR)/bad_model --rule $(WEAK_RULE) --out $(WEAK_DIR)/bad_model/run \
	  --levels 4.1 --draws 24 --jobs $(WEAK_JOBS) > $(WEAK_DIR)/bad_model/run.log 2>&1 \
	  && { echo "weak-model-bad: the figures passed a broken synchronizer"; exit 1; } || true
	grep -m 3 -E '$(WEAK_BAD_FAULT_$(WEAK_RULE))' $(WEAK_DIR)/bad_model/run.log
	grep -E '^weak-model: FAILED' $(WEAK_DIR)/bad_model/run.log

WEAK_RTL ?= $(DESIGN_RTL)
WEAK_RTL_RULE = $(if $(shell grep -ls 'misses' $(filter %frame_sync.v,$(WEAK_RTL))),1.3,1.2)
WEAK_BENCH = tests/weak/weak_measure_tb.sv
WEAK_DRAWS = $(WEAK_DIR)/draws
WEAK_NAMES = weak $(foreach seed,$(WEAK_SEEDS),weak_$(subst .,p,$(WEAK_DRAW_LEVEL))_s$(seed))
WEAK_REPORT = python3 scripts/weak_rtl_report.py --model $(WEAK_MODEL) --rule $(WEAK_RULE) --draws $(WEAK_DRAWS)

.PHONY: weak-draws weak-draws-bad

# The committed case is written again beside the draws, and must equal tests/cases.
weak-draws:
	@test "$(WEAK_RULE)" = "$(WEAK_RTL_RULE)" \
	  || { echo "weak-draws: the model has the $(WEAK_RULE) synchronizer, the RTL the $(WEAK_RTL_RULE) one"; exit 1; }
	@mkdir -p $(WEAK_DRAWS)/logs
	python3 scripts/weak_draw.py --model $(WEAK_MODEL) --out $(WEAK_DRAWS) --committed tests/cases \
	  --es-n0 $(WEAK_DRAW_LEVEL) $(WEAK_SEEDS)
	@echo "simulating $(words $(WEAK_NAMES)) draws, $(WEAK_JOBS) at a time"
	@printf '%s\n' $(WEAK_NAMES) | xargs -P $(WEAK_JOBS) -I NAME sh -c \
	  '$(WEAK_SIM) +samples=$(WEAK_DRAWS)/NAME.samples.hex +frames=$(WEAK_DRAWS)/NAME.frames.hex \
	    +log=$(WEAK_DRAWS)/logs/NAME.log > $(WEAK_DRAWS)/logs/NAME.sim.log 2>&1 \
	    && grep "^weak-measure: " $(WEAK_DRAWS)/logs/NAME.sim.log | sed "s/^/NAME: /" \
	    || { tail -n 20 $(WEAK_DRAWS)/logs/NAME.sim.log; echo "NAME: the simulation failed"; exit 255; }'
	$(WEAK_REPORT) --logs $(WEAK_DRAWS)/logs --out $(WEAK_DRAWS)/report_$(subst .,p,$(WEAK_DRAW_LEVEL)) $(WEAK_NAMES)

# The log of the committed case with one decoded byte changed must fail, because the reference
# decoder gives another byte from the soft data that the run stored. By the 1.3 rule the log
# without the coasted frame that the miss in its tail opens must fail too.
weak-draws-bad:
	@mkdir -p $(WEAK_DRAWS)/bad
	@test -f $(WEAK_DRAWS)/logs/weak.log || { echo "weak-draws-bad: run make weak-draws first"; exit 1; }
	awk '!done && /^B 0 / {$$4 = 255 - $$4; done = 1} 1' $(WEAK_DRAWS)/logs/weak.log > $(WEAK_DRAWS)/bad/weak.log
	$(WEAK_REPORT) --logs $(WEAK_DRAWS)/bad --out $(WEAK_DRAWS)/bad weak > $(WEAK_DRAWS)/bad/report.log 2>&1 \
	  && { echo "weak-draws-bad: the report passed a changed byte"; exit 1; } || true
	grep -E 'weak-draws: FAULT weak: frame 0: channel 0 decoded .*, the reference decoder gives' $(WEAK_DRAWS)/bad/report.log
	grep -E '^weak-draws: FAILED' $(WEAK_DRAWS)/bad/report.log
ifeq ($(WEAK_RULE),1.3)
	@mkdir -p $(WEAK_DRAWS)/bad_start
	tac $(WEAK_DRAWS)/logs/weak.log | awk '!done && /^F / {done = 1; next} 1' | tac > $(WEAK_DRAWS)/bad_start/weak.log
	$(WEAK_REPORT) --logs $(WEAK_DRAWS)/bad_start --out $(WEAK_DRAWS)/bad_start weak > $(WEAK_DRAWS)/bad_start/report.log 2>&1 \
	  && { echo "weak-draws-bad: the report passed a run without its coasted frame"; exit 1; } || true
	grep -E 'weak-draws: FAULT weak: rule 1.3 at symbol [0-9]+: expected start \(coasted\), found ' $(WEAK_DRAWS)/bad_start/report.log
	grep -E '^weak-draws: FAILED' $(WEAK_DRAWS)/bad_start/report.log
endif

# SIGN-OFF CHECKS
bench-check:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

early: $(FLOW_DIR)/3_spares.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(SIGNOFF_DIR)/early

ci: bench-check filter-check filter-check-bad acs-check acs-check-bad acs-check-units gate-enables-bad bench-units \
  gate-enables-units-bad synth-registers-bad spares \
  check-floorplan check-floorplan-bad check-floorplan-spare-bad utilization-check utilization-bad clock-report-bad equiv early \
  ci-portrait ci-compact

# The portrait outline is placed and its floorplan checked, from the same netlist.
.PHONY: ci-portrait ci-compact
ci-portrait:
	$(MAKE) --no-print-directory OUTLINE=portrait spares check-floorplan utilization-check

# The compact derivative has RTL of its own, so its design and bench are checked too, before
# it is synthesized and placed.
ci-compact:
	signoff run signoff/$(DESIGN_TOP)_compact.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/compact/signoff/bench
	$(MAKE) --no-print-directory OUTLINE=compact spares check-floorplan utilization-check

# POWER BY KIND, UNIT AND ACTIVITY
# The instance table of sign-off's power check, summed by cell kind and by unit, and the
# accesses and gate enables of the workload. POWER_RUN may name the folder of an earlier run
# instead, with POWER_NETLIST the netlist of the layout that it read.
POWER_RUN ?=
POWER_DIR = $(or $(POWER_RUN),$(SIGNOFF_DIR)/power)
POWER_NETLIST ?= $(FINAL_DIR)/6_final.v
POWER_INPUTS = --netlist $(POWER_NETLIST) --design $(DESIGN_JSON) --liberty $(TYP_LIB_FILES)
# The workload decodes all 16 channels at rate 7/8, whose blocks are 224 trellis steps, and a
# step writes one whole survivor word (eight masked writes in release 1.3). The two survivor
# banks are two SRAMs, or the halves of one.
POWER_SURVIVOR_MACROS ?= 2
POWER_SCHEDULE = --channels 16 --steps 224 --acs-units $(ACS_UNITS) --writes-per-step 1 \
  --survivor-macros $(POWER_SURVIVOR_MACROS)
POWER_BAD = $(OUTLINE_BUILD)/power_bad

.PHONY: power-table power-table-bad power-activity power-activity-bad

# The table is written even when the sign-off run fails, and the target then fails with it.
power-table:
	@test -f $(POWER_NETLIST) || { echo "power-table: no netlist $(POWER_NETLIST)"; exit 1; }
	@status=0; \
	if [ -z "$(POWER_RUN)" ]; then \
	  test -f $(FLOW_DIR)/6_final.def || { echo "power-table: no layout $(FLOW_DIR)/6_final.def"; exit 1; }; \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only power --out $(SIGNOFF_DIR)/power || status=1; \
	fi; \
	python3 scripts/power_table.py --run $(POWER_DIR) $(POWER_INPUTS) || status=1; \
	exit $$status

power-activity:
	@test -f $(POWER_NETLIST) || { echo "power-activity: no netlist $(POWER_NETLIST)"; exit 1; }
	python3 scripts/power_activity.py --run $(POWER_DIR) $(POWER_INPUTS) $(POWER_SCHEDULE)

# The instance table without the rows of one SRAM and with the row of another cut short must
# fail on both and on the total. With every row but a power_mw of 30 mW it must fail on the total.
POWER_BAD_DROPPED ?= u_viterbi.survivor0.u_macro
POWER_BAD_CUT ?= u_viterbi.survivor1.u_macro

power-table-bad:
	@test -f $(POWER_DIR)/power/instances.tsv || { echo "power-table-bad: no run in $(POWER_DIR)"; exit 1; }
	@rm -rf $(POWER_BAD)/rows $(POWER_BAD)/figure
	mkdir -p $(POWER_BAD)/rows/power $(POWER_BAD)/figure/power
	cp $(POWER_DIR)/report.json $(POWER_BAD)/rows/
	awk -F'\t' '$$1 !~ /^$(subst .,\.,$(POWER_BAD_DROPPED))/ {if ($$1 == "$(POWER_BAD_CUT)") NF = 5; print}' OFS='\t' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/rows/power/instances.tsv
	python3 scripts/power_table.py --run $(POWER_BAD)/rows $(POWER_INPUTS) > $(POWER_BAD)/rows.log 2>&1 \
	  && { echo "power-table-bad: the table passed rows removed"; exit 1; } || true
	grep -F 'MISS: instance $(POWER_BAD_DROPPED) of the netlist has no row in the power table' $(POWER_BAD)/rows.log
	grep -E 'MISS: .*instances.tsv:[0-9]+: cannot read row \(5 fields\): $(POWER_BAD_CUT)' $(POWER_BAD)/rows.log
	grep -E "MISS: the instances add up to [0-9.]+ mW, -[0-9.]+% from sign-off's power_mw" $(POWER_BAD)/rows.log
	grep -F 'power table: FAIL' $(POWER_BAD)/rows.log
	cp $(POWER_DIR)/power/instances.tsv $(POWER_BAD)/figure/power/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] = 30.0; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_DIR)/report.json $(POWER_BAD)/figure/report.json
	python3 scripts/power_table.py --run $(POWER_BAD)/figure $(POWER_INPUTS) > $(POWER_BAD)/figure.log 2>&1 \
	  && { echo "power-table-bad: the table passed another power_mw"; exit 1; } || true
	grep -E "MISS: the instances add up to [0-9.]+ mW, -[0-9.]+% from sign-off's power_mw 30.000, beyond 2%" \
	  $(POWER_BAD)/figure.log
	grep -F 'power table: FAIL, ' $(POWER_BAD)/figure.log

# The workload's activity without the memory enable of that SRAM must fail on that pin.
power-activity-bad:
	@test -f $(POWER_DIR)/activity/activity.tcl || { echo "power-activity-bad: no run in $(POWER_DIR)"; exit 1; }
	@rm -rf $(POWER_BAD)/activity
	mkdir -p $(POWER_BAD)/activity/activity $(POWER_BAD)/activity/power
	cp $(POWER_DIR)/report.json $(POWER_BAD)/activity/
	cp $(POWER_DIR)/power/instances.tsv $(POWER_BAD)/activity/power/
	cp $(POWER_DIR)/activity/run.log $(POWER_BAD)/activity/activity/
	grep -v -F '$(POWER_BAD_DROPPED).A_MEN)' $(POWER_DIR)/activity/activity.tcl \
	  > $(POWER_BAD)/activity/activity/activity.tcl
	python3 scripts/power_activity.py --run $(POWER_BAD)/activity $(POWER_INPUTS) $(POWER_SCHEDULE) \
	  > $(POWER_BAD)/activity.log 2>&1 && { echo "power-activity-bad: the report passed a missing enable"; exit 1; } || true
	grep -F 'MISS: no activity for pin $(POWER_BAD_DROPPED).A_MEN' $(POWER_BAD)/activity.log
	grep -F 'power activity: FAIL' $(POWER_BAD)/activity.log

# MEMORY TEST POWER
# Sign-off's power and IR checks at the memory test's activity: the registers run, whose
# power window is the full test with all seven memories.
memtest-ir: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only power,ir -D power_run=test=registers \
	  --out $(SIGNOFF_DIR)/memtest_ir

# BASE RECORD
# A metal-only change must start from the base on the wafers. The release records digests of
# the final DEF, the GDS and every instance in runs/, and base-check rebuilds the layout and
# stops on any difference from them or from the tool versions of the tool notes.
BASE_DIR = $(OUTLINE_BUILD)/base
BASE_LAYOUT = --def $(FLOW_DIR)/6_final.def --gds $(FLOW_DIR)/6_final.gds --layout-threads $(LAYOUT_THREADS)

.PHONY: base-record base-check base-check-bad

base-record: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
	python3 scripts/base_digest.py write $(BASE_LAYOUT) --record $(BASE_RECORD) --instances $(BASE_INSTANCES) \
	  --command 'make base-record OUTLINE=$(OUTLINE)'

base-check: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
	@mkdir -p $(BASE_DIR)
	@$(TOOL_VERSIONS) > $(BASE_DIR)/tool_versions.txt
	python3 scripts/base_digest.py check $(BASE_LAYOUT) --record $(BASE_RECORD) --instances $(BASE_INSTANCES) \
	  --tool-versions $(BASE_DIR)/tool_versions.txt --tool-notes tools/README.rst

# A record of this build, then a copy of its DEF with one clock gate moved one site and a
# tool version changed, must fail the base check on that gate and that version.
BASE_BAD_INSTANCE ?= u_viterbi.u_traceback.u_gate_capture1.u_cell
base-check-bad: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
	@mkdir -p $(BASE_DIR)/bad
	python3 scripts/base_digest.py write $(BASE_LAYOUT) --record $(BASE_DIR)/bad/base_digests.txt \
	  --instances $(BASE_DIR)/bad/base_instances.txt --command 'make base-check-bad'
	python3 scripts/move_instance.py --instance $(BASE_BAD_INSTANCE) --sites 1 $(FLOW_DIR)/6_final.def \
	  $(BASE_DIR)/bad/6_final.def
	@$(TOOL_VERSIONS) | sed '1s/$$/ changed/' > $(BASE_DIR)/bad/tool_versions.txt
	python3 scripts/base_digest.py check --def $(BASE_DIR)/bad/6_final.def --gds $(FLOW_DIR)/6_final.gds \
	  --layout-threads $(LAYOUT_THREADS) --record $(BASE_DIR)/bad/base_digests.txt \
	  --instances $(BASE_DIR)/bad/base_instances.txt --tool-versions $(BASE_DIR)/bad/tool_versions.txt \
	  --tool-notes tools/README.rst > $(BASE_DIR)/bad/check.log 2>&1 \
	  && { echo "base-check-bad: the check passed a moved cell"; exit 1; } || true
	grep -F 'MISS: instance $(BASE_BAD_INSTANCE) ' $(BASE_DIR)/bad/check.log
	grep -E "^MISS: version of [^ ]+ is '.* changed'" $(BASE_DIR)/bad/check.log
	grep -F 'base check: FAIL' $(BASE_DIR)/bad/check.log

# METAL-ONLY ECO
# The change runs only after the base check has passed, on a copy of the base database in a
# build folder of its own, and leaves build/flow untouched. It reruns when the base, the patch,
# the script or a setting changes, as the other stages do.
ECO_DIR = $(BUILD)/eco/flow
ECO_SETTINGS = $(FINAL_SETTINGS) ECO_PATCH ECO_UNIT ECO_GROUP_REACH ECO_HOLD_MARGIN
ECO_OUTPUTS = $(addprefix $(ECO_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.txt spares_taken.txt)
ECO_SPEFS = $(addprefix $(ECO_DIR)/6_final_,slow.spef typ.spef fast.spef)
ECO_WIRES = $(ECO_DIR)/reports/6_eco_wires.txt
ECO_RUN = ECO_BASE_CHAINS=$(FLOW_DIR)/scan_chains.txt $(PNR) flow/eco.tcl

.PHONY: eco eco-bad eco-base-bad eco-changes-bad

eco: $(ECO_DIR)/6_final.gds $(ECO_SPEFS) $(ECO_WIRES)

$(ECO_DIR)/6_final.sum: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt $(ECO_PATCH) $(CONSTRAINT_FILES) flow/common.tcl \
  flow/eco.tcl FORCE | base-check
	@test -n "$(ECO_PATCH)" || { echo "eco: name the change's patch, make eco ECO_PATCH=FILE"; exit 1; }
	$(call stage_sum,$(ECO_SETTINGS))

$(ECO_OUTPUTS) &: $(ECO_DIR)/6_final.sum
	@mkdir -p $(ECO_DIR)/logs
	cp $(FLOW_DIR)/6_final.odb $(ECO_DIR)/6_base.odb
	@echo "6_eco: flow/eco.tcl with $(ECO_PATCH)"
	@start=$$(date +%s); FLOW_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_PATCH) $(ECO_RUN) > $(ECO_DIR)/logs/6_eco.log 2>&1 \
	  || { grep -E '^(ECO|FLOW) ERROR' $(ECO_DIR)/logs/6_eco.log || tail -n 30 $(ECO_DIR)/logs/6_eco.log; \
	       echo "6_eco failed, see $(ECO_DIR)/logs/6_eco.log"; exit 1; }; \
	  echo "6_eco: done in $$(( $$(date +%s) - start )) s"
	@grep -E '^eco: [a-z_0-9]+ +[a-z0-9]+ +takes|^eco: (the flops|hold|round)|^(scene|func|shift)' $(ECO_DIR)/logs/6_eco.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ > $(ECO_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/6_gds.log

# The per-corner parasitics come from the open extractor, as the hand-off views of the base.
$(ECO_SPEFS) &: $(ECO_DIR)/6_final.def flow/extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF_PREFIX=$(ECO_DIR)/6_final $(OPENROAD) flow/extract.tcl \
	  > $(ECO_DIR)/logs/6_extract.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_extract.log; exit 1; }

# Cells, pins, grid and fill must equal the base's, and the nets and layers whose wires
# changed are listed.
$(ECO_WIRES): $(FLOW_DIR)/6_final.def $(ECO_DIR)/6_final.def scripts/def_changes.py
	python3 scripts/def_changes.py --tech-lef $(PLATFORM_TECH_LEF) --report $@ $(FLOW_DIR)/6_final.def $(ECO_DIR)/6_final.def

# A patch with an unknown net, a pin the cell lacks, an unknown kind, an output onto a net of
# the base, a rewired spare and a flop without its pins must stop the stage before any change.
ECO_BAD_DIR = $(BUILD)/eco/bad
eco-bad: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt
	@mkdir -p $(ECO_BAD_DIR)
	cp $(FLOW_DIR)/6_final.odb $(ECO_BAD_DIR)/6_base.odb
	FLOW_DIR=$(ECO_BAD_DIR) ECO_PATCH=tests/cases/eco_trial_bad.eco $(ECO_RUN) > $(ECO_BAD_DIR)/eco.log 2>&1 \
	  && { echo "eco-bad: the stage took a bad patch"; exit 1; } || true
	grep -F 'eco_trial_bad.eco:3: no net no_such_net in the base' $(ECO_BAD_DIR)/eco.log
	grep -F 'eco_trial_bad.eco:4: mux2 has no pin Y that the patch may connect' $(ECO_BAD_DIR)/eco.log
	grep -F "eco_trial_bad.eco:5: unknown kind 'nand3'" $(ECO_BAD_DIR)/eco.log
	grep -F 'eco_trial_bad.eco:6: output Y may drive a new: net only' $(ECO_BAD_DIR)/eco.log
	grep -F 'eco_trial_bad.eco:7: spare_front_end_1_nand2_a is a spare cell' $(ECO_BAD_DIR)/eco.log
	grep -F 'eco_trial_bad.eco:8: a flop takes exactly D= and RESET_B=' $(ECO_BAD_DIR)/eco.log
	grep -F 'FLOW ERROR: 7 faults in tests/cases/eco_trial_bad.eco, nothing was changed' $(ECO_BAD_DIR)/eco.log
	@if ls $(ECO_BAD_DIR)/6_final.* > /dev/null 2>&1; then echo "eco-bad: the stage wrote a layout"; exit 1; fi

# A base record with the DEF digest changed must stop the change at the base check, before
# its stage runs.
eco-base-bad: $(BASE_RECORD)
	@mkdir -p $(ECO_BAD_DIR)
	sed 's/^def_sha256 = .*/def_sha256 = changed/' $(BASE_RECORD) > $(ECO_BAD_DIR)/base_digests.txt
	$(MAKE) --no-print-directory eco BASE_RECORD=$(ECO_BAD_DIR)/base_digests.txt > $(ECO_BAD_DIR)/eco_base.log 2>&1 \
	  && { echo "eco-base-bad: the change ran on a base that differs from the record"; exit 1; } || true
	grep -F 'MISS: def_sha256 = ' $(ECO_BAD_DIR)/eco_base.log
	grep -F 'base check: FAIL' $(ECO_BAD_DIR)/eco_base.log
	@if grep -F '6_eco: ' $(ECO_BAD_DIR)/eco_base.log; then echo "eco-base-bad: the stage ran"; exit 1; fi

# A copy of the change's DEF with one taken cell moved one site must fail the comparison.
eco-changes-bad: $(ECO_DIR)/6_final.def $(ECO_DIR)/spares_taken.txt scripts/def_changes.py scripts/move_instance.py
	@mkdir -p $(ECO_BAD_DIR)
	python3 scripts/move_instance.py --instance $$(awk '!/^#/ {print $$1; exit}' $(ECO_DIR)/spares_taken.txt) --sites 1 \
	  $(ECO_DIR)/6_final.def $(ECO_BAD_DIR)/6_final_moved.def
	python3 scripts/def_changes.py --tech-lef $(PLATFORM_TECH_LEF) --report $(ECO_BAD_DIR)/wires_moved.txt \
	  $(FLOW_DIR)/6_final.def $(ECO_BAD_DIR)/6_final_moved.def > $(ECO_BAD_DIR)/changes_moved.log 2>&1 \
	  && { echo "eco-changes-bad: the comparison passed a moved cell"; exit 1; } || true
	grep -F 'MISS: section COMPONENTS differs from the base' $(ECO_BAD_DIR)/changes_moved.log
	grep -E 'MISS: component not in the base: - spare_[a-z_]+_[0-9]+_[a-z0-9_]+ ' $(ECO_BAD_DIR)/changes_moved.log
	grep -F 'def changes: FAIL' $(ECO_BAD_DIR)/changes_moved.log

# CHECKS ON THE ECO LAYOUT
# The scan check, the spare report and the floorplan check read the change's chain list and
# its list of taken spares. Each bad variant gives them the list without its first taken flop,
# a spare used without being listed, which each must fail on. The X check reads neither list.
ECO_TAKEN = $(ECO_DIR)/spares_taken.txt
ECO_BAD_TAKEN = $(ECO_BAD_DIR)/spares_taken.txt
ECO_SCAN = SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt \
  SCAN_BASE_CHAINS=$(FLOW_DIR)/scan_chains.txt
ECO_FLOORPLAN = CHECK_DEF=$(ECO_DIR)/6_final.def CHECK_CHAINS=$(ECO_DIR)/scan_chains.txt CHECK_SETTINGS=$(OUTLINE_SETTINGS)

.PHONY: eco-scan-check eco-scan-check-bad eco-spare-report eco-spare-report-bad eco-check-floorplan \
  eco-check-floorplan-bad eco-x-check eco-checks

eco-checks: eco-scan-check eco-scan-check-bad eco-spare-report eco-spare-report-bad eco-check-floorplan \
  eco-check-floorplan-bad eco-x-check eco-bad eco-base-bad eco-changes-bad

$(ECO_BAD_TAKEN): $(ECO_TAKEN)
	@mkdir -p $(@D)
	awk '!/^#/ && $$3 == "flop" && !dropped {dropped = 1; next} 1' $< > $@
	@if cmp -s $< $@; then echo "$<: no taken flop to leave off"; rm $@; exit 1; fi

eco-scan-check: eco
	$(MAKE) --no-print-directory scan-check $(ECO_SCAN) SCAN_TAKEN=$(ECO_TAKEN) SCAN_DIR=$(BUILD)/eco/scan

eco-scan-check-bad: eco $(ECO_BAD_TAKEN)
	$(MAKE) --no-print-directory scan-check $(ECO_SCAN) SCAN_TAKEN=$(ECO_BAD_TAKEN) SCAN_DIR=$(ECO_BAD_DIR)/scan \
	  > $(ECO_BAD_DIR)/scan_check.log 2>&1 && { echo "eco-scan-check-bad: the check passed an unlisted spare"; exit 1; } || true
	grep -E 'scan-check: flop spare_[a-z_]+_[0-9]+_flop is chained, but is in no chain of ' $(ECO_BAD_DIR)/scan_check.log
	grep -F 'scan-check: FAILED: 1 flops differ between the chains added to the base and the taken spares' \
	  $(ECO_BAD_DIR)/scan_check.log

eco-spare-report: eco
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  SPARE_CORNER=$$corner SPARE_DEF=$(ECO_DIR)/6_final.def SPARE_SPEF=$(ECO_DIR)/6_final_$$corner.spef \
	    SPARE_TAKEN=$(ECO_TAKEN) SPARE_REPORT=$(ECO_DIR)/reports/6_eco_spares_$$corner.txt \
	    $(REPORT_TOOL) scripts/spare_report.tcl > $(ECO_DIR)/logs/spare_report_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Spare groups and\|^spare report:/,$$p' $(ECO_DIR)/logs/spare_report_$$corner.log; echo; \
	done; exit $$status

eco-spare-report-bad: eco $(ECO_BAD_TAKEN)
	SPARE_CORNER=slow SPARE_DEF=$(ECO_DIR)/6_final.def SPARE_SPEF=$(ECO_DIR)/6_final_slow.spef SPARE_TAKEN=$(ECO_BAD_TAKEN) \
	  SPARE_REPORT=$(ECO_BAD_DIR)/spares_slow.txt $(REPORT_TOOL) scripts/spare_report.tcl > $(ECO_BAD_DIR)/spare_report.log 2>&1 \
	  && { echo "eco-spare-report-bad: the report passed an unlisted spare"; exit 1; } || true
	grep -E 'MISS: group spare_[a-z_]+_[0-9]+ holds 0 flops' $(ECO_BAD_DIR)/spare_report.log
	grep -E 'MISS: group spare_[a-z_]+_[0-9]+ holds \{.*\}, not the planned' $(ECO_BAD_DIR)/spare_report.log
	grep -F 'spare report: FAIL' $(ECO_BAD_DIR)/spare_report.log

eco-check-floorplan: eco $(OUTLINE_SETTINGS)
	$(ECO_FLOORPLAN) CHECK_TAKEN=$(ECO_TAKEN) $(REPORT_TOOL) scripts/check_floorplan.tcl

eco-check-floorplan-bad: eco $(ECO_BAD_TAKEN) $(OUTLINE_SETTINGS)
	$(ECO_FLOORPLAN) CHECK_TAKEN=$(ECO_BAD_TAKEN) $(REPORT_TOOL) scripts/check_floorplan.tcl \
	  > $(ECO_BAD_DIR)/check_floorplan.log 2>&1 \
	  && { echo "eco-check-floorplan-bad: the check passed an unlisted spare"; exit 1; } || true
	grep -E 'MISS: spare group at .* holds \{.*\}, not the planned' $(ECO_BAD_DIR)/check_floorplan.log
	grep -E 'floorplan check: [0-9]+ misses' $(ECO_BAD_DIR)/check_floorplan.log

# From release 1.3 the picture is drawn from the ECO layout, with the spare cells it took and
# its new nets in a second colour.
eco-readme-image: $(ECO_DIR)/6_final.def $(ECO_DIR)/spares_taken.txt scripts/layout_image.tcl
	@mkdir -p $(ECO_DIR)/logs
	LAYOUT_DEF=$< LAYOUT_TAKEN=$(ECO_DIR)/spares_taken.txt LAYOUT_IMAGE=doc/layout.png LAYOUT_WIDTH=600 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_image.tcl > $(ECO_DIR)/logs/readme_image.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/readme_image.log; exit 1; }

# The X check after reset on the patched RTL and the change's routed netlist. The netlist is
# given as a copy, because with the patched design.json a rule that reaches the base's stages
# would synthesize the patched RTL into the base's netlist and rebuild the base from it.
ECO_XCHECK_DIR = $(BUILD)/eco/xcheck

eco-x-check: eco eco-sources
	@mkdir -p $(ECO_XCHECK_DIR)
	cp $(ECO_DIR)/6_final.v $(ECO_XCHECK_DIR)/6_final.v
	$(MAKE) --no-print-directory x-check DESIGN_JSON=$(ECO_DESIGN_JSON) XCHECK_NETLIST=$(ECO_XCHECK_DIR)/6_final.v \
	  XCHECK_DIR=$(ECO_XCHECK_DIR)

# VIEWS AND CHECKS OF THE ECO LAYOUT
# The rules of the base run again with the change's folder as FINAL_DIR and views of its own.
# FLOW_DIR stays the base's, so that no stage rule of the base runs in the change's folder.
ECO_VIEW_DIR = $(BUILD)/eco/views
ECO_FINAL = FINAL_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR)
ECO_UTILIZATION_REPORT = $(ECO_DIR)/reports/6_final_utilization.txt

.PHONY: eco-views eco-views-read eco-views-compare eco-views-compare-bad eco-lef-pins eco-lef-pins-bad \
  eco-clock-report eco-utilization eco-utilization-bad eco-memtest-ir

eco-views: eco
	$(MAKE) --no-print-directory views $(ECO_FINAL)

# The slack of the views is compared with the change's own sign-off run.
eco-views-read: eco
	$(MAKE) --no-print-directory views-read $(ECO_FINAL) SIGNOFF_REPORT=$(BUILD)/signoff/$(DESIGN_TOP)_eco/report.json

eco-views-compare: eco
	@status=0; \
	$(MAKE) --no-print-directory views-compare $(ECO_FINAL) || status=1; \
	$(MAKE) --no-print-directory eco-lef-pins || status=1; \
	exit $$status

eco-views-compare-bad: eco
	$(MAKE) --no-print-directory views-compare-bad $(ECO_FINAL)

# The chip holds the abstract of release 1.2, so every pin of the change's LEF, and its
# outline, must equal those of the base's LEF.
eco-lef-pins: eco-views $(VIEW_DIR)/$(DESIGN_TOP).lef scripts/compare_lef_pins.py
	@mkdir -p $(ECO_VIEW_DIR)/reports
	python3 scripts/compare_lef_pins.py --macro $(DESIGN_TOP) $(VIEW_DIR)/$(DESIGN_TOP).lef \
	  $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef > $(ECO_VIEW_DIR)/reports/lef_pins.txt 2>&1 \
	  || { cat $(ECO_VIEW_DIR)/reports/lef_pins.txt; exit 1; }
	@grep -v '^note: antenna' $(ECO_VIEW_DIR)/reports/lef_pins.txt
	@grep -c '^note: antenna' $(ECO_VIEW_DIR)/reports/lef_pins.txt | sed 's/$$/ pins with other antenna figures/' || true

# A LEF with out_valid on the west edge and VDD on Metal5 must fail the comparison on both.
eco-lef-pins-bad: $(VIEW_DIR)/$(DESIGN_TOP).lef scripts/compare_lef_pins.py
	@mkdir -p $(ECO_BAD_DIR)
	python3 scripts/compare_lef_pins.py --macro $(DESIGN_TOP) $< tests/cases/wigeon_demod_bad.lef \
	  > $(ECO_BAD_DIR)/lef_pins.log 2>&1 && { echo "eco-lef-pins-bad: the comparison passed a moved pin"; exit 1; } || true
	grep -F 'MISS: pin out_valid shapes differ: Metal3 RECT 0 985.64' $(ECO_BAD_DIR)/lef_pins.log
	grep -F 'MISS: pin VDD shapes differ: Metal5 RECT' $(ECO_BAD_DIR)/lef_pins.log
	grep -F 'LEF pin comparison: FAIL' $(ECO_BAD_DIR)/lef_pins.log

# Both corners in sessions of their own, with the parasitics of the change's views.
eco-clock-report: eco
	$(MAKE) --no-print-directory clock-report $(ECO_FINAL)

# The change adds no cell, so every area figure of its report must equal the base's.
UTILIZATION_FIGURES = grep -E '^(core|cell area|macro area|left out|utilization) '
same_utilization = status=0; \
  for report in $(1) $(2); do \
    grep -q '^utilization  ' $$report || { echo "MISS: no utilization figure in $$report"; status=1; }; \
  done; \
  { diff <($(UTILIZATION_FIGURES) $(1)) <($(UTILIZATION_FIGURES) $(2)) || true; } \
    | sed -n 's/^< /MISS: base:   /p; s/^> /MISS: change: /p' | grep . && status=1; \
  echo "utilization against the base: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status

eco-utilization: eco
	$(MAKE) --no-print-directory utilization
	$(MAKE) --no-print-directory utilization FINAL_DIR=$(ECO_DIR)
	@$(call same_utilization,$(UTILIZATION_REPORT),$(ECO_UTILIZATION_REPORT))

# The change's layout without one unused spare group must fail the comparison.
ECO_BAD_UTILIZATION_DEF = $(ECO_BAD_DIR)/6_final_one_group_less.def

eco-utilization-bad: eco scripts/drop_spare_group.py $(OUTLINE_SETTINGS)
	@mkdir -p $(ECO_BAD_DIR)
	$(MAKE) --no-print-directory utilization
	python3 scripts/drop_spare_group.py --prefix spare_deinterleaver_2_ $(ECO_DIR)/6_final.def $(ECO_BAD_UTILIZATION_DEF)
	UTILIZATION_DEF=$(ECO_BAD_UTILIZATION_DEF) UTILIZATION_SETTINGS=$(OUTLINE_SETTINGS) \
	  UTILIZATION_REPORT=$(ECO_BAD_DIR)/utilization.txt $(REPORT_TOOL) scripts/utilization.tcl \
	  > $(ECO_BAD_DIR)/utilization_run.log 2>&1 || { tail -n 10 $(ECO_BAD_DIR)/utilization_run.log; exit 1; }
	($(call same_utilization,$(UTILIZATION_REPORT),$(ECO_BAD_DIR)/utilization.txt)) > $(ECO_BAD_DIR)/utilization.log 2>&1 \
	  && { echo "eco-utilization-bad: the comparison passed a layout with cells removed"; exit 1; } || true
	grep -E '^MISS: change: cell area +[0-9]+ um2' $(ECO_BAD_DIR)/utilization.log
	grep -F 'utilization against the base: FAIL' $(ECO_BAD_DIR)/utilization.log

# Sign-off's power and IR checks at the memory test's activity, on the change's configuration.
eco-memtest-ir: eco eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only power,ir -D power_run=test=registers \
	  --out $(BUILD)/signoff/eco_memtest_ir

# SIGN-OFF
# The project's own checks run first, then the sign-off command over every check of the
# configuration. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a commit.
OWN_CHECKS = scan-check x-check check-floorplan clock-report reset-report reset-report-bad port-b-read spare-report \
  utilization crosstalk-warnings crosstalk-warnings-bad views-compare views-read views-read-bad memtest-ir base-check
ifeq ($(OUTLINE),landscape)
OWN_CHECKS += views-lef-pins views-lef-pins-bad views-lib-compare views-lib-compare-bad port-b-read-bad
endif
SIGNOFF_FLAGS ?=
# SOURCES OF A METAL-ONLY CHANGE
# The RTL, bench and model of the base stay as they are. A change comes as patches in eco/,
# applied here to a copy whose design.json points at the copy. ECO_SIGNOFF_CONFIG is the
# change's own sign-off configuration, which the change adds beside its patches.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON = $(ECO_SRC)/design.json

$(ECO_DESIGN_JSON): design.json $(ECO_PATCHES) $(wildcard rtl/* tb/* model/*.py) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)

eco-sources: $(ECO_DESIGN_JSON)

eco-sim: $(ECO_DESIGN_JSON)
	$(MAKE) sim DESIGN_JSON=$(ECO_DESIGN_JSON) SIM_DIR=$(BUILD)/eco/sim

ECO_SIGNOFF_CONFIG = signoff/$(DESIGN_TOP)_eco.toml

eco-bench-check: $(ECO_DESIGN_JSON)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# The patched RTL is synthesized on its own, as the reference of the equivalence checks.
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD=$(BUILD)/eco

# SPARE-CELL PATCH ON THE NETLIST
# The spare-cell patch is applied to the routed base netlist for the equivalence checks alone.
# ECO_CLOCK_OF names a register of the change's clock domain, whose clock the new flops take.
# The layout stage applies the same patch to the database. ECO_BASE may name the folder of a
# base that was built elsewhere.
ECO_BASE ?= $(FLOW_DIR)
ECO_NETLIST_DIR = $(BUILD)/eco/netlist
ECO_NETLIST = $(ECO_NETLIST_DIR)/$(DESIGN_TOP).v
ECO_APPLY = python3 scripts/apply_eco_netlist.py $(addprefix --lib ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
  --def $(ECO_BASE)/6_final.def --clock-of '$(ECO_CLOCK_OF)'
ECO_EQUIV = $(MAKE) equiv-run DESIGN_JSON=$(ECO_DESIGN_JSON) BUILD=$(BUILD)/eco

.PHONY: eco-synth eco-netlist eco-netlist-bad eco-equiv eco-equiv-netlist eco-equiv-synth eco-equiv-rtl

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_PATCH) $(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def scripts/apply_eco_netlist.py
	@mkdir -p $(@D)
	$(ECO_APPLY) --record $(ECO_NETLIST_DIR)/spares_taken.tsv $(ECO_PATCH) $(ECO_BASE)/6_final.v $@

# A patch with a missing net, instance, kind or pin, or more spares of a kind than a small
# netlist of one spare group holds, must be refused before anything is written.
eco-netlist-bad:
	@mkdir -p $(ECO_NETLIST_DIR)/bad
	rm -f $(ECO_NETLIST_DIR)/bad/refused.v
	python3 scripts/apply_eco_netlist.py --lib $(CELL_LIB_SLOW) tests/cases/flywheel_refused.eco \
	  tests/cases/flywheel_refused.v $(ECO_NETLIST_DIR)/bad/refused.v > $(ECO_NETLIST_DIR)/bad/refused.log 2>&1 \
	  && { echo "eco-netlist-bad: a bad patch was applied"; exit 1; } || true
	grep -F 'flywheel_refused.eco:1: no net no_such_net in the netlist' $(ECO_NETLIST_DIR)/bad/refused.log
	grep -F 'flywheel_refused.eco:2: no instance no_such_cell in the netlist' $(ECO_NETLIST_DIR)/bad/refused.log
	grep -F "flywheel_refused.eco:3: unknown kind 'nand3'" $(ECO_NETLIST_DIR)/bad/refused.log
	grep -F 'flywheel_refused.eco:4: no connected pin q_reg/Q_N in the netlist' $(ECO_NETLIST_DIR)/bad/refused.log
	grep -F 'flywheel_refused.eco:4: no free spare mux2 is left' $(ECO_NETLIST_DIR)/bad/refused.log
	grep -F 'apply_eco_netlist: 5 faults in tests/cases/flywheel_refused.eco, nothing was written' \
	  $(ECO_NETLIST_DIR)/bad/refused.log
	@if [ -e $(ECO_NETLIST_DIR)/bad/refused.v ]; then echo "eco-netlist-bad: a netlist was written"; exit 1; fi

# The patched netlist is proved against the patched RTL synthesized on its own, and that
# netlist against the patched RTL, so that the two proofs carry the patch to the RTL.
eco-equiv: eco-equiv-netlist eco-equiv-synth

eco-equiv-netlist: $(ECO_NETLIST) eco-synth
	$(ECO_EQUIV) EQUIV_GOLDEN=$(BUILD)/eco/synth/$(DESIGN_TOP).v EQUIV_NETLIST=$(ECO_NETLIST) \
	  EQUIV_DIR=$(BUILD)/eco/equiv_netlist

eco-equiv-synth: eco-synth
	$(ECO_EQUIV) EQUIV_NETLIST=$(BUILD)/eco/synth/$(DESIGN_TOP).v EQUIV_DIR=$(BUILD)/eco/equiv_synth

# The patched netlist straight against the patched RTL.
eco-equiv-rtl: $(ECO_NETLIST) eco-synth
	$(ECO_EQUIV) EQUIV_NETLIST=$(ECO_NETLIST) EQUIV_DIR=$(BUILD)/eco/equiv_rtl


.PHONY: signoff outline-signoff

# Every outline is built and signed off, each even where another fails. The outlines run side
# by side in folders of their own, once the landscape netlist that two of them share is built,
# each with its output in its own log and THREADS threads (5 each suits 15 cores). A whole
# sign-off run of the compact used under 8 GB of memory, and its longest part, the deck rules,
# runs on one core a rule, so the three runs share the cores rather than take turns.
SIGNOFF_OUTLINES = landscape portrait compact

signoff: $(SYNTH_NETLIST) $(LANDSCAPE_SETTINGS)
	@status=0; pids=; for outline in $(SIGNOFF_OUTLINES); do \
	  echo "signoff: $$outline outline started, log $(BUILD)/signoff_$$outline.log"; \
	  $(MAKE) --no-print-directory outline-signoff OUTLINE=$$outline THREADS=$(THREADS) SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' \
	    > $(BUILD)/signoff_$$outline.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $$pids; for outline in $(SIGNOFF_OUTLINES); do \
	  if wait $$1; then echo "signoff: $$outline outline done"; \
	  else echo "signoff: the $$outline outline failed, see $(BUILD)/signoff_$$outline.log"; status=1; fi; \
	  grep -E '^SIGNOFF ' $(BUILD)/signoff_$$outline.log || tail -n 5 $(BUILD)/signoff_$$outline.log; shift; \
	done; exit $$status

outline-signoff: final
	$(MAKE) THREADS=$(THREADS) $(OWN_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(OUTLINE_NAME)

# A metal-only change on this base has a sign-off configuration of its own, with the
# change's patched sources, and runs its own checks on the change's layout before it.
ECO_OWN_CHECKS = eco-scan-check eco-scan-check-bad eco-x-check eco-clock-report eco-spare-report eco-spare-report-bad \
  eco-check-floorplan eco-check-floorplan-bad eco-utilization eco-utilization-bad eco-views-compare \
  eco-views-compare-bad eco-lef-pins-bad eco-memtest-ir

eco-signoff: eco eco-sources eco-synth
	$(MAKE) THREADS=$(THREADS) $(ECO_OWN_CHECKS)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN_TOP)_eco

clean:
	rm -rf $(FLOW_DIR) $(VIEW_DIR)
