source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file 6_final_grid_$net.rpt]
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) [flow_file 6_final.v]

# TIMING WITH EXTRACTED PARASITICS
# The timer takes the extraction only through a SPEF file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [flow_file 6_final.spef]
read_spef [flow_file 6_final.spef]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 > [report_file 6_final_setup.rpt]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > [report_file 6_final_hold.rpt]
foreach corner $corners { report_clock_latency -scenes $corner -digits 3 }
puts "setup, extracted:"
report_worst_slack -max -digits 3
report_tns -digits 3
puts "hold, extracted:"
report_worst_slack -min -digits 3
