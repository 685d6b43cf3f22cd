source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef [flow_file 6_final.spef]

# VIEWS
# A session of the shift mode writes only that mode's constraints, as read on the layout.
set views $::env(VIEW_DIR)
file mkdir $views
if {$::env(MODE) eq "shift"} {
  write_sdc -no_timestamp [file join $views $::env(DESIGN)_shift.sdc]
  exit
}
set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner [file join $views $::env(DESIGN)_$corner.lib]
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN).lef]
  write_sdc -no_timestamp [file join $views $::env(DESIGN)_func.sdc]
}
