proc give_up {message} {
  puts "clock report: $message"
  puts "clock report: FAIL"
  exit 1
}

# LIMITS
set clocks {clk_core clk_sample clk_out clk_reg}
set insertion_limit {clk_core 2.7}
set skew_limit 0.6
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  if {![file readable $::env(CLOCK_LIMITS)]} { give_up "cannot read $::env(CLOCK_LIMITS)" }
  source $::env(CLOCK_LIMITS)
  puts "limits: taken from $::env(CLOCK_LIMITS)"
}

# INPUTS
# One corner is timed per session, because a second corner loaded beside it leaks into the
# arrivals that the first one reports.
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {slow fast}} {
  give_up "CLOCK_CORNER must be slow or fast"
}
set corner $::env(CLOCK_CORNER)
set lib_files_name [string toupper $corner]_LIB_FILES
foreach name [list CLOCK_DEF CLOCK_SPEF CLOCK_REPORT SDC PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS $lib_files_name] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set lib_files $::env($lib_files_name)
foreach file [concat $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(SDC) $::env(PLATFORM_TECH_LEF) \
    $::env(PLATFORM_CELL_LEF) $::env(MACRO_LEFS) $lib_files] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# OPERATING CONDITIONS
# The corner is named from the libraries' own nominal conditions.
proc library_conditions {file} {
  set channel [open $file]
  set name ""
  set voltage ""
  set temperature ""
  for {set count 0} {$count < 400 && [gets $channel line] >= 0} {incr count} {
    regexp {^\s*library\s*\(\s*([^ )]+)\s*\)} $line -> name
    regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
    if {$name ne "" && $voltage ne "" && $temperature ne ""} break
  }
  close $channel
  if {$name eq "" || $voltage eq "" || $temperature eq ""} { give_up "no nominal conditions in $file" }
  return [list $name $voltage $temperature]
}

set conditions {}
foreach file $lib_files { lappend conditions [library_conditions $file] }
if {[llength [lsort -unique [lmap entry $conditions {lindex $entry 1}]]] != 1} {
  give_up "the $corner libraries are characterized at different voltages"
}

# DESIGN AT ONE CORNER
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_def $::env(CLOCK_DEF)

# The limits hold for the functional clocks, so the constraints are read in func mode
# whatever MODE the caller exports.
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals are taken without the OCV derates, which belong to path timing, so that every
# sink has one arrival and the skew is that of the tree alone.
unset_timing_derate

# Spare flops are found by their connections and must be ordinary sinks of their trees.
source [file join [file dirname [info script]] spare_groups.tcl]
set spare_pins {}
foreach group [spare_groups] {
  foreach flop [dict get $group flops] {
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [spare_clock_pin [$iterm getMTerm]]} {
        dict set spare_pins "[$flop getName]/[[$iterm getMTerm] getName]" 0
      }
    }
  }
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
  }
}

# CLOCK NETWORK
set diodes_on_clock_nets 0
# A cell that passes the clock on (buffer, inverter, clock gate) belongs to the tree, and any
# other cell on a clock net is a sink. Flops, latches and the SRAM clock pins are found alike,
# behind the root gate and its twin.
proc trace_clock {clock} {
  global macro_masters
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { return {} }
  set queue [list [get_nets [[$port getNet] getName]]]
  set seen {}
  set sinks {}
  set macro_pins 0
  set buffers 0
  set drivers [list [get_ports $clock]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      # An antenna diode that the router put on a clock wire has no output and is no sink.
      if {![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
        incr ::diodes_on_clock_nets
        continue
      }
      set outputs {}
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { lappend outputs $output }
      }
      if {[llength $outputs] == 0} {
        lappend sinks $pin
        if {[get_property $cell ref_name] in $macro_masters} { incr macro_pins }
        continue
      }
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} { incr buffers }
      foreach output $outputs {
        lappend drivers $output
        lappend queue [get_nets -of_objects $output]
      }
    }
  }
  return [dict create sinks $sinks macro_pins $macro_pins buffers $buffers drivers $drivers]
}

# PARASITICS
# The SPEF is the corner's hand-off extraction, whose capacitance unit carries the corner's
# scale.
set misses {}
proc miss {message} {
  global misses
  lappend misses "MISS: $message"
}

set spef_header {}
set channel [open $::env(CLOCK_SPEF)]
for {set count 0} {$count < 30 && [gets $channel line] >= 0} {incr count} {
  if {[regexp {^\*(DESIGN)\s+"(.*)"} $line -> key value]} { dict set spef_header $key $value }
  if {[regexp {^\*(C_UNIT)\s+(\S+ \S+)} $line -> key value]} { dict set spef_header $key $value }
}
close $channel
set design [[ord::get_db_block] getName]
if {![dict exists $spef_header DESIGN]} {
  miss "$::env(CLOCK_SPEF) has no *DESIGN line"
} elseif {[dict get $spef_header DESIGN] ne $design} {
  miss "$::env(CLOCK_SPEF) is for [dict get $spef_header DESIGN], not $design"
}
if {![dict exists $spef_header C_UNIT]} { miss "$::env(CLOCK_SPEF) has no *C_UNIT line" }
set capacitance_unit [expr {[dict exists $spef_header C_UNIT] ? [dict get $spef_header C_UNIT] : "unknown"}]

utl::teeStringBegin
read_spef $::env(CLOCK_SPEF)
set spef_messages [utl::teeStringEnd]
set foreign [regexp -all -line {^.*STA-\d+.* not found\.?$} $spef_messages]
if {$foreign} { miss "$foreign nets or pins of $::env(CLOCK_SPEF) are not in $::env(CLOCK_DEF)" }

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { give_up "parasitic annotation report not understood" }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} { dict set unannotated $pin 1 }
}

# ARRIVALS
# The arrival of the clock's rising edge at a pin or port, as a rise or, behind an odd number
# of inversions, as a fall. Insertion delay is counted from the arrival at the clock port.
proc arrival {clock object} {
  sta::redirect_string_begin
  report_arrival -digits 4 $object
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string first "($clock ^)" $line] != 0} continue
    set late {}
    foreach {match time} [regexp -all -inline {[-0-9.]+:(-?[0-9.]+)} $line] { lappend late $time }
    if {[llength $late]} { return [tcl::mathfunc::max {*}$late] }
  }
  return ""
}

set results {}
foreach clock $clocks {
  set clock_object [lindex [get_clocks -quiet $clock] 0]
  if {$clock_object eq ""} {
    miss "$clock is not defined by $::env(SDC)"
    continue
  }
  if {![$clock_object is_propagated]} { miss "$clock is an ideal clock" }
  set port [get_ports -quiet $clock]
  if {$port eq ""} {
    miss "$clock has no port of that name"
    continue
  }
  set edge [arrival $clock $port]
  if {$edge eq ""} {
    miss "no arrival of $clock at its port"
    continue
  }

  set network [trace_clock $clock]
  if {![dict exists $network sinks] || [llength [dict get $network sinks]] == 0} {
    miss "$clock reaches no sink"
    continue
  }
  if {[dict get $network buffers] == 0} { miss "$clock has no clock tree (no buffer between its port and its sinks)" }
  set bare 0
  foreach driver [dict get $network drivers] {
    if {[dict exists $unannotated [get_full_name $driver]]} { incr bare }
  }
  if {$bare} { miss "$clock has $bare nets without parasitics from $::env(CLOCK_SPEF)" }

  set times {}
  set unreached 0
  set spares 0
  foreach pin [dict get $network sinks] {
    if {[dict exists $spare_pins [get_full_name $pin]]} {
      dict incr spare_pins [get_full_name $pin]
      incr spares
    }
    set time [arrival $clock $pin]
    if {$time eq ""} {
      if {$unreached < 10} { miss "no arrival of $clock at [get_full_name $pin]" }
      incr unreached
      continue
    }
    lappend times [list [expr {$time - $edge}] [get_full_name $pin]]
  }
  if {$unreached} { miss "$clock does not reach $unreached of its sinks" }
  if {![llength $times]} continue

  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] least earliest
  lassign [lindex $times end] most latest
  set total 0.0
  foreach entry $times { set total [expr {$total + [lindex $entry 0]}] }
  set mean [expr {$total / [llength $times]}]
  set skew [expr {$most - $least}]
  set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : ""}]
  set result PASS
  if {$limit ne "" && $most > $limit} {
    miss [format "%s insertion delay %.3f ns at %s exceeds %.3f ns" $clock $most $latest $limit]
    set result FAIL
  }
  if {$skew > $skew_limit} {
    miss [format "%s skew %.3f ns (%s to %s) exceeds %.3f ns" $clock $skew $earliest $latest $skew_limit]
    set result FAIL
  }
  dict set results $clock [list [llength $times] [dict get $network macro_pins] [dict get $network buffers] \
    $least $most $mean $skew $limit $result $earliest $latest $spares]
}
set stray [llength [lsearch -all -exact [dict values $spare_pins] 0]]
if {$stray} { miss "$stray of [dict size $spare_pins] spare flops are no sink of any clock" }

# REPORT
# The kit's fast SRAM views are characterized at -55 C against -40 C for the cells, so the
# temperatures are given by group.
set voltage [lindex $conditions 0 1]
set temperatures {}
foreach entry $conditions {
  lassign $entry name - temperature
  set group cells
  foreach master $macro_masters {
    if {[string match $master* $name]} { set group SRAMs }
  }
  dict lappend temperatures $group $temperature
}
set distinct {}
foreach values [dict values $temperatures] { lappend distinct {*}$values }
if {[llength [lsort -unique $distinct]] == 1} {
  set condition_text "$voltage V, [lindex $distinct 0] C"
} else {
  set condition_text "$voltage V, [join [lmap group [dict keys $temperatures] {
    string cat "$group at " [join [lsort -unique [dict get $temperatures $group]] " and "] " C"
  }] { and }]"
}

set lines {}
lappend lines "Clock insertion delay and skew at the $corner corner ($condition_text), func mode, propagated clocks"
lappend lines "Layout $::env(CLOCK_DEF)"
lappend lines "Parasitics $::env(CLOCK_SPEF), capacitance unit $capacitance_unit"
lappend lines "Libraries [join [lmap entry $conditions {lindex $entry 0}] {, }]"
lappend lines "Arrivals of the rising edge at every sink clock pin (flops, latches, SRAM A_CLK and B_CLK), no OCV derate"
lappend lines "Sinks include the SRAM clock pins (macro) and the spare flops (spare), known by their ties"
lappend lines "Cells with no output on clock nets (antenna diodes), not counted as sinks: $diodes_on_clock_nets"
lappend lines ""
lappend lines [format "%-10s %6s %6s %6s %7s %8s %8s %8s %8s %10s %8s  %s" clock sinks macro spare buffers \
  "min ns" "max ns" "mean ns" "skew ns" "max limit" "skew lim" result]
dict for {clock figures} $results {
  lassign $figures count macro_pins buffers least most mean skew limit result earliest latest spares
  set limit_text -
  if {$limit ne ""} { set limit_text [format %.3f $limit] }
  lappend lines [format "%-10s %6d %6d %6d %7d %8.3f %8.3f %8.3f %8.3f %10s %8.3f  %s" \
    $clock $count $macro_pins $spares $buffers $least $most $mean $skew $limit_text $skew_limit $result]
}
lappend lines ""
dict for {clock figures} $results {
  lassign $figures count macro_pins buffers least most mean skew limit result earliest latest
  lappend lines [format "%-10s earliest %.3f ns %s" $clock $least $earliest]
  lappend lines [format "%-10s latest   %.3f ns %s" $clock $most $latest]
}
lappend lines ""
if {[llength $misses]} {
  lappend lines {*}$misses
  lappend lines "clock report: FAIL, [llength $misses] misses"
} else {
  lappend lines "clock report: PASS"
}

file mkdir [file dirname $::env(CLOCK_REPORT)]
set file [open $::env(CLOCK_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} { exit 1 }
