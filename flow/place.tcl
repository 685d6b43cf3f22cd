source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_stitch

set block [ord::get_db_block]
check_macros
check_timing_setup
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The run starts from the stitched placement, with ideal clocks in functional mode.
# The repair inside timing-driven placement would hang the reset pins of the registers
# without a reset (over 5,000) on one tie cell and a tree of buffers. The tie nets are held
# out of it, and repair_design gives them tie cells of their own by location.
set tie_nets {}
foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($setting) tie_cell tie_port
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $tie_cell"] -filter "lib_pin_name == $tie_port"] {
    lappend tie_nets {*}[get_nets -quiet -of_objects $pin]
  }
}
if {[llength $tie_nets]} { set_dont_touch $tie_nets }
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
if {[llength $tie_nets]} { unset_dont_touch $tie_nets }

# ELECTRICAL REPAIR
# This also gives scan_en and the other wide nets their buffer trees.
estimate_parasitics -placement
buffer_ports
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
