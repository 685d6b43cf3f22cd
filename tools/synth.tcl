set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The cell library comes first because it sets the units, and the SRAM views follow it.
foreach liberty $::env(SYNTH_LIBS) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend include_options -include $folder
}
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top $top {*}$include_options {*}$define_options {*}$::env(SYNTH_FILES)

# CELLS
# Scan flops and delay cells are left to the scan and hold steps of the layout, and the
# other barred cells are those that the layout bars too.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# REGISTERS AND CLOCK GATES
# The RTL holds no register that is constant or equal to another, so every register keeps
# its RTL name and polarity, and the comparison against the RTL pairs them by name. The make
# rule fails if the register record shows a register joined or dropped for any other reason
# than having no reader. The keep policy would build the logic between registers otherwise,
# for about 9,700 um2 more cells.
set_register_policy free
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_sample_n rst_out_n rst_reg_n}
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4 -max_bits 8

# The unit run keeps every module, with logic optimised across their borders, only to count
# cells by unit. Its constraints name flat registers, so some match nothing there.
set unit_run [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$unit_run} {
    set_keep_hierarchy -all -across
}

# CONSTRAINTS
set MODE func
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# Every clock gate, root, twin and fine-grain, is the cell inside the clock_gate wrapper.
set root_gates [get_cells -hierarchical *u_cell]
if {[llength $root_gates] == 0} {
    error "no instantiated clock gate found"
}
set_dont_touch $root_gates

# UNIT COUNT
if {$unit_run} {
    synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL)
    report_cell_usage > $out/cells_by_module.rpt

    set channel [open $out/cells_by_module.rpt]
    set module ""
    set in_submodules 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^=== (.+) ===$} $line -> module]} {
            dict set own $module 0
            dict set children $module {}
            set in_submodules 0
        } elseif {$module eq "design hierarchy"} {
            continue
        } elseif {[regexp {^\s+(\d+)\s+\S+ cells$} $line -> count]} {
            dict set own $module $count
        } elseif {[regexp {^\s+\d+\s+- submodules$} $line]} {
            set in_submodules 1
        } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
            dict lappend children $module $child $count
        } else {
            set in_submodules 0
        }
    }
    close $channel

    proc total {module} {
        upvar own own children children
        set sum [dict get $own $module]
        foreach {child count} [dict get $children $module] {
            incr sum [expr {$count * [total $child]}]
        }
        return $sum
    }
    set channel [open $out/cells_by_unit.rpt w]
    puts $channel [format "%-24s %8s" unit cells]
    foreach {child count} [dict get $children $top] {
        puts $channel [format "%-24s %8d" $child [expr {$count * [total $child]}]]
    }
    puts $channel [format "%-24s %8d" "$top (own cells)" [dict get $own $top]]
    puts $channel [format "%-24s %8d" total [total $top]]
    close $channel
    exit 0
}

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -goal $::env(SYNTH_GOAL) -stages $out/hints
write_hints $out/hints
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -violators > $out/design_rules.rpt
report_memories > $out/memories.rpt
