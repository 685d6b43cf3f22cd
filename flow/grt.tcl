source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and the SRAM pin escapes, so it keeps the most room.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 5_1_grt_congestion.rpt]

# TIMING REPAIR
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file 5_1_grt_congestion_final.rpt]

# ANTENNAS
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > [report_file 5_1_grt_setup.rpt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > [report_file 5_1_grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 5_1_grt_electrical.rpt]
puts "setup after global route:"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "hold after global route:"
report_worst_slack -min -digits 3

save_stage 5_1_grt
