source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reset_trees.tcl]
load_stage 2_2_stitch

set block [ord::get_db_block]
check_macros
check_timing_setup
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The run starts from the stitched placement, with ideal clocks in functional mode.
# The repair inside timing-driven placement would hang the reset pins of the registers
# without a reset (over 5,000) on one tie cell and a tree of buffers, and would buffer the
# reset and scan enable nets. All of them are held out of it and built by location below.
set tie_nets {}
foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($setting) tie_cell tie_port
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $tie_cell"] -filter "lib_pin_name == $tie_port"] {
    lappend tie_nets {*}[get_nets -quiet -of_objects $pin]
  }
}
lassign [split $::env(SCAN_ENABLE_TREE) :] scan_enable scan_enable_depth
set scan_enable_nets [dict get [reset_fanout [[$block findBTerm $scan_enable] getNet] $::env(SCAN_ENABLE_PINS)] nets]
set held [concat $tie_nets [reset_tree_nets] [lmap net $scan_enable_nets { get_nets [$net getName] }]]
set_dont_touch $held
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
unset_dont_touch $held

# RESET TREES
foreach entry $::env(RESET_TREES) {
  lassign [split $entry :] sync depth
  build_reset_tree $sync $depth
}

# SCAN ENABLE TREE
# Shift runs at 25 MHz and the enable is held in functional mode, so a tree of small
# inverters in pairs of levels serves the scan flops.
build_scan_enable_tree $scan_enable $scan_enable_depth

# TIE CELLS
# The tied pins of each level are shared out in compact groups of TIE_FANOUT, each on a tie
# cell at the group's centre. Repair alone gave each SRAM pin a tie cell of its own.
foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($setting) tie_cell tie_port
  set master [[ord::get_db] findMaster $tie_cell]
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} continue
    set net [[$inst findITerm $tie_port] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  set items {}
  foreach iterm $loads {
    lappend items [list {*}[pin_place $iterm] $iterm]
  }
  set count [expr {([llength $items] + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
  set index 0
  foreach group [split_by_place $items $count] {
    incr index
    set tie [odb::dbInst_create $block $master tie_${tie_port}_$index]
    set net [odb::dbNet_create $block tie_${tie_port}_${index}_net]
    [$tie findITerm $tie_port] connect $net
    set points {}
    foreach item $group {
      [lindex $item 2] connect $net
      lappend points [lrange $item 0 1]
    }
    lassign [centre_of $points] x y
    place_near $tie $x $y
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  puts "ties: [llength $loads] pins on $tie_cell, $index cells"
}

# ELECTRICAL REPAIR
# This also gives scan_en and the other wide nets their buffer trees.
estimate_parasitics -placement
buffer_ports

# An input whose net already ends on a single buffer of the placement's repair gets no port
# buffer, and a later repair may take that buffer out and leave the port on a flop. Such a
# buffer is held as the port's own.
set held_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {[reset_passes $inst] eq "buffer" && ![string match input* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held_port_buffers
  }
}
puts "port buffers: $held_port_buffers buffers of the repair held as port buffers"
repair_design
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file 3_place_grid_$net.rpt]
}

# REPORTS
estimate_parasitics -placement
report_utilization
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > [report_file 3_place_setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 3_place_electrical.rpt]
puts "setup at the slow corner, functional mode, ideal clocks:"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_place
write_verilog [flow_file 3_place.v]

# TRIAL ROUTE
# A global route of the placement measures congestion. It is not saved.
global_route -verbose -allow_congestion -congestion_report_file [report_file 3_place_congestion.rpt]
