BUILD ?= build
THREADS ?= 4

# DESIGN
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c "import json; v = json.load(open('$(DESIGN_JSON)'))$(1); print(' '.join(map(str, v)) if isinstance(v, list) else v)")
DESIGN_TOP := $(call design_field,['top'])
DESIGN_RTL := $(call design_field,['files'])
DESIGN_INCLUDES := $(call design_field,['inc'])
DESIGN_MACROS := $(call design_field,['macros'])
DESIGN_SDC := $(call design_field,['flow']['sdc'])
DESIGN_CLOCKS := $(shell python3 -c "import json; print(' '.join(c['port'] for c in json.load(open('$(DESIGN_JSON)'))['clocks']))")
BENCH_TOP := $(call design_field,['bench']['top'])
BENCH_FILES := $(call design_field,['bench']['files'])
BENCH_INCLUDES := $(call design_field,['bench']['inc'])
BENCH_TIMESCALE := $(call design_field,['bench']['timescale'])
# Defines are optional in a design file. The design's go to synthesis, the equivalence
# reference and every simulation, the bench's to the simulations of the bench.
DESIGN_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines', [])))")
BENCH_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench'].get('defines', [])))")

# KIT VIEWS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach macro,$(DESIGN_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS := $(foreach macro,$(DESIGN_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# SYNTHESIS
# An outline with RTL of its own is synthesized under its own DESIGN_BUILD.
DESIGN_BUILD ?= $(BUILD)
SYNTH_DIR := $(DESIGN_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_HINTS := $(SYNTH_DIR)/hints
SYNTH_CLOCK_GATE ?= sg13g2_lgcp_1
SYNTH_EFFORT ?= medium
SYNTH_GOAL ?= balanced

SYNTH_ENV = SYNTH_TOP='$(DESIGN_TOP)' SYNTH_FILES='$(DESIGN_RTL)' SYNTH_INCLUDES='$(DESIGN_INCLUDES)' \
    SYNTH_DEFINES='$(DESIGN_DEFINES)' \
    SYNTH_LIBS='$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)' SYNTH_LEFS='$(TECH_LEF)' \
    SYNTH_SDC='$(DESIGN_SDC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT='$(SYNTH_DIR)' \
    SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL)

# Registers pair with the RTL by name, so none may be joined or dropped unless nothing reads it.
REGISTER_CHECK = awk -F'\t' '!/^\#/ && $$2 != "kept" && !($$2 == "removed" && $$6 == "unused") \
  {print "synthesis joined or dropped " $$1 " (" $$2 ": " $$6 ")"; bad = 1} END {exit bad}'

$(SYNTH_NETLIST): $(DESIGN_RTL) $(DESIGN_SDC) $(DESIGN_JSON) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $@"
	@$(SYNTH_ENV) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@# A constraint that failed or matched nothing is only a warning to synthesis.
	@if grep -q 'SDC-002' $(SYNTH_DIR)/synth.log; then grep 'SDC-002' $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; fi
	@grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	@$(REGISTER_CHECK) $(SYNTH_DIR)/registers.tsv || { rm -f $@; exit 1; }
	@echo "synthesis: cells by unit"
	@$(SYNTH_ENV) SYNTH_UNITS=1 gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth_units.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth_units.log; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

.PHONY: synth synth-registers-bad
synth: $(SYNTH_NETLIST)

# A register record with one register joined to another must fail the register check.
synth-registers-bad: $(SYNTH_NETLIST)
	awk -F'\t' 'BEGIN {OFS = FS} !/^\#/ && !done && $$2 == "kept" {$$2 = "merged"; $$6 = "joined by hand"; done = 1} 1' \
	  $(SYNTH_DIR)/registers.tsv > $(SYNTH_DIR)/registers_bad.tsv
	$(REGISTER_CHECK) $(SYNTH_DIR)/registers_bad.tsv > $(SYNTH_DIR)/registers_bad.log \
	  && { echo "synth-registers-bad: the check passed a joined register"; exit 1; } || true
	grep -F '(merged: joined by hand)' $(SYNTH_DIR)/registers_bad.log

# LAYOUT
PNR = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# The checks and reports on a layout, which change nothing in it, run at THREADS.
REPORT_TOOL = laypnr -no_init -no_splash -threads $(THREADS) -exit

# The tree builder trades skew for slack unless it is bounded. Without the bound the core
# skew was 0.74 to 0.78 ns and the output skew about 1.0 ns, against 0.6 ns allowed.
export CTS_TOOL_ARGS = -max_skew 0.45

# EQUIVALENCE
EQUIV_NETLIST ?= $(FLOW_DIR)/3_spares.v
EQUIV_DIR ?= $(OUTLINE_BUILD)/equiv
EQUIV_WALL_S ?= 3600

# With EQUIV_GOLDEN the netlist is compared with that netlist instead of the RTL.
EQUIV_GOLDEN ?=
EQUIV_RUN = tclsh tools/equiv.tcl -top '$(DESIGN_TOP)' -rtl '$(DESIGN_RTL)' -includes '$(DESIGN_INCLUDES)' \
    -defines '$(DESIGN_DEFINES)' \
    -libs '$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)' -clocks '$(DESIGN_CLOCKS)' -hints '$(SYNTH_HINTS)' \
    $(if $(EQUIV_GOLDEN),-golden '$(EQUIV_GOLDEN)') -netlist '$(EQUIV_NETLIST)' -out '$(EQUIV_DIR)' \
    -threads $(THREADS) -wall $(EQUIV_WALL_S)

.PHONY: equiv equiv-run
equiv: $(SYNTH_NETLIST)
	$(EQUIV_RUN)

# The same check on netlists that the caller has built, none of which it rebuilds.
equiv-run:
	$(EQUIV_RUN)

# SIMULATION
SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_DIR ?= $(DESIGN_BUILD)/sim
SIM_DEFINES = $(addprefix -D,$(sort $(DESIGN_DEFINES) $(BENCH_DEFINES)))

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	poppy sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --threads $(THREADS) --seed $(SIM_SEED) \
	    -DFUNCTIONAL $(SIM_DEFINES) $(addprefix -I,$(DESIGN_INCLUDES) $(BENCH_INCLUDES)) \
	    $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $(DESIGN_RTL) $(BENCH_FILES) +test=$(SIM_TEST) \
	    > $(SIM_DIR)/$(SIM_TEST).log 2>&1 \
	    && status=0 || status=$$?; tail -n 20 $(SIM_DIR)/$(SIM_TEST).log; exit $$status

# SCAN SHIFT AND X CHECKS
# Both run the simulator in four states from X, with the kit's cell and SRAM models. Only a
# run that ends with its PASS line passes.
SCAN_NETLIST ?= $(FLOW_DIR)/3_spares.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= $(OUTLINE_BUILD)/scan
# After a metal-only change: the spare cells it took and the chain list of its base.
SCAN_TAKEN ?=
SCAN_BASE_CHAINS ?=
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR ?= $(OUTLINE_BUILD)/xcheck
CHECK_WALL_S ?= 300

# The design's defines also pick the SRAM instances that the scan testbench watches.
CHECK_SIM = timeout $(CHECK_WALL_S) poppy sim --timescale 1ns/1ps --threads $(THREADS) --seed 1 -DFUNCTIONAL -nospecify \
    $(addprefix -D,$(DESIGN_DEFINES)) $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS))

# $(call check_run,LOG,PASS LINE,ARGUMENTS)
define check_run
	@mkdir -p $(dir $(1))
	@status=0; $(CHECK_SIM) $(3) > $(1) 2>&1 || status=$$?; \
	grep -E '^(scan-check|x-check): ' $(1) | grep -v ' read 0x' || true; \
	if [ $$status -eq 124 ]; then echo "$(1): timed out after $(CHECK_WALL_S) s"; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then tail -n 20 $(1); echo "failed, see $(1)"; exit 1; fi
endef

# $(call check_fails,LOG,EXPECTED LINE,ARGUMENTS)
define check_fails
	@mkdir -p $(dir $(1))
	@status=0; $(CHECK_SIM) $(3) > $(1) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -E '$(2)' $(1) || { tail -n 20 $(1); echo "$(1): the check failed without the expected message"; exit 1; }
endef

.PHONY: scan-check scan-check-bad scan-check-enable-bad scan-check-spare-bad x-check x-check-bad

$(SCAN_DIR)/chain_lengths.txt: $(SCAN_CHAIN_LIST) scripts/scan_chain_lengths.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_lengths.py --clocks 'clk_core clk_sample clk_out clk_reg' $< $@

# Every flop must be in a chain or be a spare by its connections. After a metal-only change,
# the flops chained beyond the base's list must be exactly the spare flops that it took.
SCAN_TIE_CELLS = $(subst $() ,:,$(TIEHI_CELL_AND_PORT)):1 $(subst $() ,:,$(TIELO_CELL_AND_PORT)):0
SCAN_FLOPS_CHECK = python3 scripts/scan_flops.py --chains $(SCAN_CHAIN_LIST) --clock-gates '$(CLOCK_GATE_CELLS)' \
    --tie-cells '$(SCAN_TIE_CELLS)' --spare-ties '$(SPARE_FLOP_TIES)' \
    $(if $(SCAN_TAKEN),--taken $(SCAN_TAKEN) --base-chains $(SCAN_BASE_CHAINS))

scan-check: $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.txt scripts/scan_flops.py
	@$(SCAN_FLOPS_CHECK) $(SCAN_NETLIST) | tee $(SCAN_DIR)/flops.log
	$(call check_run,$(SCAN_DIR)/scan_check.log,scan-check: PASS,--top scan_shift_tb $(SCAN_NETLIST) \
	    tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chain_lengths.txt)

# A copy of the netlist with one flop of chain 6 bypassed must fail as too short.
scan-check-bad: $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.txt
	@mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_skip_flop.py --chain-list $(SCAN_CHAIN_LIST) --chain 6 --position 30 $(SCAN_NETLIST) \
	    $(SCAN_DIR)/bad/netlist.v
	$(call check_fails,$(SCAN_DIR)/bad/scan_check.log,chain 6 \(clk_out\) FAILED: [0-9]+ flops .*too short,\
	    --top scan_shift_tb $(SCAN_DIR)/bad/netlist.v tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chain_lengths.txt)

# A copy of the netlist with one SRAM's memory enable tied high must fail on the enables.
# An outline with other memories names one of its own.
SCAN_BAD_MACRO ?= u_deint.bank2.u_macro

scan-check-enable-bad: $(SCAN_NETLIST) $(SCAN_DIR)/chain_lengths.txt
	@mkdir -p $(SCAN_DIR)/bad_enable
	python3 scripts/tie_macro_pin.py --instance '$(SCAN_BAD_MACRO)' --pin A_MEN --value 1 $(SCAN_NETLIST) \
	    $(SCAN_DIR)/bad_enable/netlist.v
	$(call check_fails,$(SCAN_DIR)/bad_enable/scan_check.log,FAILED: a memory or self-test enable was high,\
	    --top scan_shift_tb $(SCAN_DIR)/bad_enable/netlist.v tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chain_lengths.txt)

# A copy of the netlist with the D pin of one spare flop tied high, as a flop taken into use
# without a chain, must fail.
scan-check-spare-bad: $(SCAN_NETLIST) scripts/scan_flops.py
	@mkdir -p $(SCAN_DIR)/bad_spare
	python3 scripts/tie_macro_pin.py --instance spare_deinterleaver_2_flop --pin D --value 1 $(SCAN_NETLIST) \
	    $(SCAN_DIR)/bad_spare/netlist.v
	$(SCAN_FLOPS_CHECK) $(SCAN_DIR)/bad_spare/netlist.v > $(SCAN_DIR)/bad_spare/flops.log \
	    && { echo "scan-check-spare-bad: the check passed a flop in no chain"; exit 1; } || true
	grep -F 'scan-check: flop spare_deinterleaver_2_flop is in no chain and is no spare' $(SCAN_DIR)/bad_spare/flops.log
	grep -E 'scan-check: FAILED: 1 flops are in no chain' $(SCAN_DIR)/bad_spare/flops.log

x-check: $(DESIGN_RTL) $(XCHECK_NETLIST)
	@echo "x-check: RTL"
	$(call check_run,$(XCHECK_DIR)/rtl.log,x-check: PASS,--top x_check_tb $(DESIGN_RTL) tests/scan/x_check_tb.sv)
	@echo "x-check: $(XCHECK_NETLIST)"
	$(call check_run,$(XCHECK_DIR)/netlist.log,x-check: PASS,--top x_check_tb $(XCHECK_NETLIST) tests/scan/x_check_tb.sv)

# The output buffer without the reset of out_run must fail on an unknown out_valid.
x-check-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	python3 scripts/drop_reset.py rtl/output_buffer.v out_run $(XCHECK_DIR)/bad/output_buffer.v
	$(call check_fails,$(XCHECK_DIR)/bad/rtl.log,x-check: out_valid = [xX] at,--top x_check_tb \
	    $(filter-out rtl/output_buffer.v,$(DESIGN_RTL)) $(XCHECK_DIR)/bad/output_buffer.v tests/scan/x_check_tb.sv)

# CROSSTALK WARNINGS
# The repairs of placement, of the clock tree step and of global routing warn where switching
# neighbours could flip a net ahead of a set or reset pin (RSZ-9971), or push an SRAM input
# over its slew limit (RSZ-9973). Every such warning of every stage log is listed with the net
# that it names, and one that names a reset or clock net fails. CROSSTALK_DIR may name another
# layout's folder, with CROSSTALK_REPORT outside it.
CROSSTALK_STAGES = 1_floorplan 2_1_scan 2_2_stitch 3_place 3_spares 4_cts 5_1_grt 5_2_route 6_final
CROSSTALK_DIR ?= $(FLOW_DIR)
CROSSTALK_REPORT ?= $(CROSSTALK_DIR)/reports/crosstalk_warnings.txt
CROSSTALK_BAD_DIR = $(OUTLINE_BUILD)/crosstalk_bad
CROSSTALK_COUNT = tclsh tools/crosstalk_warnings.tcl --reset-pins 'RESET_B SET_B' --clock-pins 'CLK A_CLK B_CLK' \
  --buffers 'sg13g2_buf_* sg13g2_inv_*' --buffer-input A
crosstalk_stages = $(foreach stage,$(CROSSTALK_STAGES),--stage $(stage) $(1)/logs/$(stage).log $(CROSSTALK_DIR)/$(stage).def)

.PHONY: crosstalk-warnings crosstalk-warnings-bad

crosstalk-warnings:
	$(CROSSTALK_COUNT) --report $(CROSSTALK_REPORT) $(call crosstalk_stages,$(CROSSTALK_DIR))

# A copy of the stage logs in which global routing warns on the register reset's top net, and
# gives a warning in no known form, must fail on both.
crosstalk-warnings-bad:
	@rm -rf $(CROSSTALK_BAD_DIR)
	mkdir -p $(CROSSTALK_BAD_DIR)/logs
	cp $(addprefix $(CROSSTALK_DIR)/logs/,$(addsuffix .log,$(CROSSTALK_STAGES))) $(CROSSTALK_BAD_DIR)/logs/
	echo '[WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins:' \
	  'reset_tree_reg_reset_3_1_net may move by 0.65 of the supply. Stronger drivers, buffers or space for the wires cure it.' \
	  >> $(CROSSTALK_BAD_DIR)/logs/5_1_grt.log
	echo '[WARNING RSZ-9971] Switching neighbours could flip reset_tree_reg_reset_3_1_net.' >> $(CROSSTALK_BAD_DIR)/logs/5_1_grt.log
	$(CROSSTALK_COUNT) --report $(CROSSTALK_BAD_DIR)/crosstalk_warnings.txt $(call crosstalk_stages,$(CROSSTALK_BAD_DIR)) \
	  > $(CROSSTALK_BAD_DIR)/count.log 2>&1 && { echo "crosstalk-warnings-bad: the count passed a warning on a reset net"; exit 1; } || true
	grep -F 'MISS: 5_1_grt: RSZ-9971 names the reset net reset_tree_reg_reset_3_1_net (0.65 of the supply, 1 in all)' \
	  $(CROSSTALK_BAD_DIR)/count.log
	grep -F 'MISS: 5_1_grt: cannot read the warning: [WARNING RSZ-9971] Switching neighbours could flip reset_tree_reg_reset_3_1_net.' \
	  $(CROSSTALK_BAD_DIR)/count.log
	grep -E '^crosstalk warnings: FAIL, [0-9]+ misses' $(CROSSTALK_BAD_DIR)/count.log

# TOOL VERSIONS
# One name=version line per tool, as its version command prints it, for comparison with the
# Versions table of README.rst. A tool that is missing, fails or prints more than one line
# fails the listing.
TOOL_VERSION_COMMANDS = 'gatesyn --version' 'laypnr --version' 'poppy --version' 'eqcheck --version'
TOOL_VERSIONS = for command in $(TOOL_VERSION_COMMANDS); do \
    version=$$($$command 2>&1) || { echo "tool versions: '$$command' failed: $$version" >&2; exit 1; }; \
    [ "$$(printf '%s\n' "$$version" | wc -l)" -eq 1 ] \
      || { echo "tool versions: '$$command' printed more than one line" >&2; exit 1; }; \
    echo "$${command%% *}=$$version"; \
  done

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# WEAK-SIGNAL MEASUREMENT
# One draw a run, on one thread, so that several draws can run side by side.
WEAK_SIM_WALL_S ?= 900
WEAK_SIM = timeout $(WEAK_SIM_WALL_S) poppy sim --top weak_measure_tb --timescale $(BENCH_TIMESCALE) --threads 1 --seed 1 \
    -DFUNCTIONAL $(SIM_DEFINES) $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $(WEAK_RTL) $(WEAK_BENCH)
