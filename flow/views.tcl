source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set views $::env(VIEW_DIR)
file mkdir $views

# CONSTRAINTS OF THE MODE
# Port delays count from the register nearest the tree's mean arrival, which the constraints
# pick as they are read. Sign-off picks it at each corner with that corner's parasitics, so the
# hand-off SDC is read with all three corners and their parasitics loaded, and names a register
# near the mean at every corner. Read before the parasitics, the pick rests on the cells alone.
if {$::env(VIEW_JOB) eq "sdc"} {
  read_db [flow_file 6_final.odb]
  foreach corner $corners {
    read_spef -corner $corner [file join $views $::env(DESIGN)_$corner.spef]
  }
  read_constraints
  set sdc [file join $views $::env(DESIGN)_$::env(MODE).sdc]
  write_sdc -no_timestamp $sdc

  # With several corners loaded, a driving cell is written with the first corner's library,
  # which a session of another corner lacks. The cell is named alone, as in the constraints.
  set file [open $sdc]
  set text [read $file]
  close $file
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  puts "constraints: $drivers driving cells named without their library"
  exit
}

# A second corner in the session leaks its delays into the model, as the slow clock-to-output
# into the fast view, so a view is written only with its own corner loaded.
if {[llength $corners] != 1} {
  flow_error "views are written one corner a session, not with $corners"
}
set corner [lindex $corners 0]

# CLOCK PORT DRIVERS
# A driving cell on a clock port enters every arc of the timing model, about 60 ps at the slow
# corner, and the chip's own tree drives these pins. The timing models are therefore written
# with the clock ports undriven. The constraints of the hand-off keep every driver, as
# sign-off times them.
if {$::env(VIEW_JOB) eq "model"} {
  rename set_driving_cell constraint_set_driving_cell
  proc set_driving_cell {args} {
    set ports [lindex $args end]
    set kept [get_ports -quiet [lmap port $ports {
      expr {[string match clk_* [get_full_name $port]] ? [continue] : [get_full_name $port]}
    }]]
    constraint_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}

load_stage 6_final
set_propagated_clock [all_clocks]

# RESET PINS
# The constraints bound each reset pin from the pin alone, to its own synchronizer, and take
# removal out. The model drops exceptions that name end points, which would leave recovery and
# removal against the domain's clock as setup and hold arcs on the pin. The pins are
# asynchronous, so the model gives them no clocked arc.
if {$::env(VIEW_JOB) eq "model"} {
  set_false_path -from [get_ports {rst_core_n rst_sample_n rst_out_n rst_reg_n}]
}

# PARASITICS OF THE CORNER
# The hand-off parasitics come from the open extractor, which sign-off also uses.
read_spef [file join $views $::env(DESIGN)_$corner.spef]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL AND ABSTRACT
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner [file join $views $::env(DESIGN)_$corner.lib]
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN).lef]
}
