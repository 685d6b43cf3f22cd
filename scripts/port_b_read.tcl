proc give_up {message} {
  puts "port-B read check: $message"
  puts "port-B read check: FAIL"
  exit 1
}

# INPUTS
# One corner is timed per session, because a second corner loaded beside it leaks into the
# arrivals that the first one reports.
if {![info exists ::env(PORT_B_CORNER)] || $::env(PORT_B_CORNER) ni {slow fast}} {
  give_up "PORT_B_CORNER must be slow or fast"
}
set corner $::env(PORT_B_CORNER)
set lib_files_name [string toupper $corner]_LIB_FILES
foreach name [list PORT_B_DEF PORT_B_SPEF PORT_B_REPORT SDC PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS \
    $lib_files_name] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set lib_files $::env($lib_files_name)
foreach file [concat $::env(PORT_B_DEF) $::env(PORT_B_SPEF) $::env(SDC) $::env(PLATFORM_TECH_LEF) \
    $::env(PLATFORM_CELL_LEF) $::env(MACRO_LEFS) $lib_files] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# DESIGN AT ONE CORNER
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_def $::env(PORT_B_DEF)
read_spef $::env(PORT_B_SPEF)
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT B AND ITS COMPARATOR
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"]
if {[llength $macros] != 1} { give_up "[llength $macros] two-port SRAMs found, not one" }
set macro [get_full_name [lindex $macros 0]]
set flops [get_cells -hierarchical u_memtest*u_compare_port_b*group_mismatch*]
if {![llength $flops]} { give_up "no comparator flop matches u_memtest*u_compare_port_b*group_mismatch*" }

# The early and late arrival of the rising clk_core edge at a pin, OCV derates included, as
# the arrival report gives them.
proc core_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {^\(clk_core \^\) r (\S+):(\S+) f } [string trim $line] -> early late]} {
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        give_up "arrival at $pin not understood: $line"
      }
      return [list $early $late]
    }
  }
  give_up "no rising clk_core edge reaches $pin"
}

# The worst slack of the read into one flop under the constraints' bound, which leaves the
# clock latency out.
proc bound_slack {flop delay} {
  set ends [find_timing_paths -path_delay $delay -through [get_pins $::macro/B_DOUT*] -to [get_pins $flop/D] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} { give_up "no $delay read path from $::macro/B_DOUT to $flop/D" }
  set end [lindex $ends 0]
  if {![$end is_path_delay]} { give_up "the $delay read path to $flop/D is not bounded by the constraints" }
  return [expr {[$end slack] * 1e9}]
}

# SLACK WITH BOTH LATENCIES
# Setup launches on the late arrival at B_BIST_CLK and captures on the early arrival at the
# flop, and hold the other way round. The common part of the two clock paths keeps its full
# early and late difference, so these slacks are lower than a timer's with pessimism removed.
lassign [core_arrival $macro/B_BIST_CLK] launch_early launch_late
set rows {}
set worst_setup {}
set worst_hold {}
foreach flop [lsort [lmap cell $flops { get_full_name $cell }]] {
  lassign [core_arrival $flop/CLK] capture_early capture_late
  set setup_bound [bound_slack $flop max]
  set hold_bound [bound_slack $flop min]
  set setup [expr {$setup_bound - $launch_late + $capture_early}]
  set hold [expr {$hold_bound + $launch_early - $capture_late}]
  lappend rows [list $flop $setup_bound $capture_early $setup $hold_bound $capture_late $hold]
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 1]} { set worst_setup [list $flop $setup] }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 1]} { set worst_hold [list $flop $hold] }
}

# REPORT
set lines {}
lappend lines "Port-B read at the $corner corner, $macro/B_DOUT into [llength $rows] comparator flops"
lappend lines [format "B_BIST_CLK arrival: early %.3f ns, late %.3f ns" $launch_early $launch_late]
lappend lines [format "%-58s %9s %9s %9s %9s %9s %9s" flop "bound" "capture" "setup" "bound" "capture" "hold"]
lappend lines [format "%-58s %9s %9s %9s %9s %9s %9s" "" "setup" "early" "slack" "hold" "late" "slack"]
foreach row $rows {
  lappend lines [format "%-58s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
set misses 0
foreach {check worst} [list setup $worst_setup hold $worst_hold] {
  lassign $worst flop slack
  lappend lines [format "worst %s slack %+.3f ns at %s" $check $slack $flop]
  if {$slack < 0} {
    lappend lines [format "MISS: %s slack %+.3f ns at %s with both clock latencies" $check $slack $flop]
    incr misses
  }
}
lappend lines "port-B read check: [expr {$misses ? {FAIL} : {PASS}}]"
set file [open $::env(PORT_B_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {$misses ? 1 : 0}]
