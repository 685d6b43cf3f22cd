source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# FILL
# Fill goes in ahead of detailed routing, which then routes clean around it. Decap
# cells stay out because they break the kit's Metal1 spacing rule.
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies

# DETAILED ROUTE
detailed_route -output_drc [report_file 5_2_route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file [report_file 5_2_route_antenna.rpt]

save_stage 5_2_route
