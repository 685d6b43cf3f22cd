source [file join [file dirname [info script]] common.tcl]
load_stage 2_2_stitch

set block [ord::get_db_block]
check_macros
check_timing_setup
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The run starts from the stitched placement, with ideal clocks in functional mode.
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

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
