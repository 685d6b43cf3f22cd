source [file join [file dirname [info script]] common.tcl]
load_stage 3_spares
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK GATES
# A gate that clocks registers alone moves to the centre of its registers, so that the tree
# behind it is short and all of it stops with the gate. The root gates, which clock other
# gates, keep their places.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CLOCK_GATE_CELLS)} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] in $::env(CLOCK_GATE_CELLS)} {
      set points {}
      break
    }
    lappend points [pin_place $iterm]
  }
  if {![llength $points]} continue
  lassign [centre_of $points] x y
  place_near $inst $x $y
  incr moved
}
detailed_placement
puts "clock gates: $moved moved to the centre of their registers"

# CLOCK TREES
# CTS_TOOL_ARGS carries the layout tool's own options, such as a bound on skew.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_CLUSTER_BUFFER) -repair_clock_nets {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival, which only a built tree gives, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# AREA RECOVERY
# Cells on paths with more setup slack than the margin are sized down. Hold is repaired
# again, because a smaller cell can shift the arrival at a padded end.
repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(RECOVER_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -placement
foreach corner $corners { report_clock_latency -scenes $corner -digits 3 }
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > [report_file 4_cts_setup.rpt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > [report_file 4_cts_hold.rpt]
puts "setup, propagated clocks:"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "hold, propagated clocks:"
report_worst_slack -min -digits 3

save_stage 4_cts
