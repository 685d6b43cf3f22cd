source [file join [file dirname [info script]] .. flow common.tcl]
load_stage $::env(PATHS_STAGE)

# From the tree on the clocks are propagated, as in the stages themselves.
if {[string index $::env(PATHS_STAGE) 0] >= 4} {
  set ::clock_tree_built 1
  read_constraints
}
estimate_parasitics -placement

# WORST PATHS THROUGH THE PINS
set pins [get_pins -quiet $::env(PATHS_THROUGH)]
if {![llength $pins]} { flow_error "no pin matches $::env(PATHS_THROUGH)" }
puts "paths through $::env(PATHS_THROUGH) ([llength $pins] pins) at $::env(PATHS_STAGE), slow corner, placement parasitics"
report_checks -path_delay max -through $pins -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
  -sort_by_slack -digits 3 -format end
report_checks -path_delay max -through $pins -digits 3
