proc give_up {message} {
  puts "spare report: $message"
  puts "spare report: FAIL"
  exit 1
}

# INPUTS
# One corner is timed per session, with that corner's parasitics, as in the clock report.
if {![info exists ::env(SPARE_CORNER)] || $::env(SPARE_CORNER) ni {slow fast}} {
  give_up "SPARE_CORNER must be slow or fast"
}
set corner $::env(SPARE_CORNER)
set lib_files_name [string toupper $corner]_LIB_FILES
foreach name [list SPARE_DEF SPARE_SPEF SPARE_REPORT SDC PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS $lib_files_name \
    SPARE_REGIONS SPARE_CHANNELS] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set lib_files $::env($lib_files_name)
foreach file [concat $::env(SPARE_DEF) $::env(SPARE_SPEF) $::env(SDC) $::env(PLATFORM_TECH_LEF) \
    $::env(PLATFORM_CELL_LEF) $::env(MACRO_LEFS) $lib_files] {
  if {![file readable $file]} { give_up "cannot read $file" }
}

# DESIGN AT ONE CORNER
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_def $::env(SPARE_DEF)
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

utl::teeStringBegin
read_spef $::env(SPARE_SPEF)
set spef_messages [utl::teeStringEnd]
if {[regexp -all -line {^.*STA-\d+.* not found\.?$} $spef_messages]} {
  give_up "$::env(SPARE_SPEF) does not match $::env(SPARE_DEF)"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# GROUPS
# After a metal-only change SPARE_TAKEN lists the spare cells that it took, which then count
# as used cells of their groups.
source [file join [file dirname [info script]] spare_groups.tcl]
set taken {}
set taken_lines {}
set misses {}
if {[info exists ::env(SPARE_TAKEN)] && $::env(SPARE_TAKEN) ne ""} {
  lassign [read_spares_taken $::env(SPARE_TAKEN)] taken taken_lines misses
}
set groups [spare_groups $taken]
if {![llength $groups]} { give_up "no spare groups in $::env(SPARE_DEF)" }
lappend misses {*}[check_spares_taken $taken_lines $groups [um $core_x] [um $core_y]]

# Every group holds the planned cells, counting those taken.
set planned_cells {}
foreach name [list SPARE_FLOP SPARE_GATES TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT] {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set planned_cells [lsort [concat $::env(SPARE_FLOP) $::env(SPARE_GATES) [lrepeat 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]] \
  [lrepeat 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]]]]

proc region_at {x y} {
  global core_x core_y
  dict for {region boxes} $::env(SPARE_REGIONS) {
    foreach {x0 y0 x1 y1} $boxes {
      set x_core [um [expr {$x - $core_x}]]
      set y_core [um [expr {$y - $core_y}]]
      if {$x_core >= $x0 && $x_core < $x1 && $y_core >= $y0 && $y_core < $y1} { return $region }
    }
  }
  return "-"
}

# The latest arrival of the clock's rising edge at a pin or port.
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

set clocks [lmap clock [all_clocks] { get_name $clock }]
set port_arrivals {}
foreach clock $clocks {
  set port [get_ports -quiet $clock]
  if {$port eq ""} { give_up "clock $clock has no port of that name" }
  dict set port_arrivals $clock [arrival $clock $port]
}

# INSERTION
# A spare flop's domain is the clock that reaches its clock pin, and its insertion delay
# counts from that clock's port. A taken flop is timed as well.
set rows {}
set cell_lines {}
set area 0.0
set spare_cells {}
set region_counts {}
set domain_counts {}
set named {}
foreach group $groups { lappend named [list [spare_group_name $group] $group] }
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry name group
  set x [dict get $group x]
  set y [dict get $group y]
  set region [region_at $x $y]
  dict incr region_counts $region
  set used [dict get $group taken]
  foreach inst [concat [dict get $group cells] $used] {
    dict set spare_cells $inst 1
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lappend cell_lines "$name: [lsort [lmap inst [dict get $group cells] { $inst getName }]]"
  if {[llength $used]} { lappend cell_lines "$name, taken: [lsort [lmap inst $used { $inst getName }]]" }
  set masters [lsort [lmap inst [concat [dict get $group cells] $used] { [$inst getMaster] getName }]]
  if {$masters ne $planned_cells} { lappend misses "MISS: group $name holds {$masters}, not the planned {$planned_cells}" }

  set flops [concat [dict get $group flops] [lmap inst $used { expr {[[$inst getMaster] getName] eq $::env(SPARE_FLOP) ? $inst : [continue]} }]]
  if {[llength $flops] != 1} { lappend misses "MISS: group $name holds [llength $flops] flops" }
  foreach flop $flops {
    set pin ""
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal] && [spare_clock_pin [$iterm getMTerm]]} { set pin [get_pins [$flop getName]/[[$iterm getMTerm] getName]] }
    }
    set domain ""
    set insertion ""
    foreach clock $clocks {
      set time [expr {$pin eq "" ? "" : [arrival $clock $pin]}]
      if {$time ne "" && [dict get $port_arrivals $clock] ne ""} {
        set domain $clock
        set insertion [expr {$time - [dict get $port_arrivals $clock]}]
        break
      }
    }
    if {$domain eq ""} {
      lappend misses "MISS: spare flop [$flop getName] is reached by no clock"
      set domain -
      set insertion_text -
    } else {
      set insertion_text [format %.3f $insertion]
    }
    dict incr domain_counts $domain
    lappend rows [format "%-24s %-14s %-20s %-10s %5d %5d %12s" $name $region \
      [format "(%.1f, %.1f)" [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]]] $domain \
      [llength [dict get $group cells]] [llength $used] $insertion_text]
  }
}

# SPREAD
# Manhattan distance from the centre of every logic cell to the nearest group.
set spread 0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [dict exists $spare_cells $inst] \
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach group $groups {
    set length [expr {abs($x - [dict get $group x]) + abs($y - [dict get $group y])}]
    if {$nearest eq "" || $length < $nearest} { set nearest $length }
  }
  if {$nearest > $spread} {
    set spread $nearest
    set farthest [format "%s at (%.1f, %.1f)" [$inst getName] [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]]]
  }
}

# REPORT
set lines {}
lappend lines "Spare groups and their flops' clock insertion at the $corner corner, func mode, propagated clocks"
lappend lines "Layout $::env(SPARE_DEF)"
lappend lines "Parasitics $::env(SPARE_SPEF)"
if {[dict size $taken]} { lappend lines "Taken cells $::env(SPARE_TAKEN)" }
lappend lines "Places are the centroids of the groups' cells in core coordinates. Insertion counts from the clock port, no OCV derate."
lappend lines "Cells are the spare and tie cells left, taken the cells that a metal-only change took."
lappend lines ""
lappend lines [format "%-24s %-14s %-20s %-10s %5s %5s %12s" group region "place um" domain cells taken "insertion ns"]
lappend lines {*}$rows
lappend lines ""
dict for {region boxes} $::env(SPARE_REGIONS) {
  set kind [expr {$region in $::env(SPARE_CHANNELS) ? "channel" : "region"}]
  lappend lines [format "%-7s %-14s %3d groups" $kind $region [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]]
}
foreach clock $clocks {
  lappend lines [format "domain  %-14s %3d groups" $clock [expr {[dict exists $domain_counts $clock] ? [dict get $domain_counts $clock] : 0}]]
}
lappend lines [format "total   %d groups, %d cells, %.1f um2, %d taken" [llength $groups] [dict size $spare_cells] $area \
  [dict size $taken]]
lappend lines [format "spread  %.1f um (Manhattan) from %s to its nearest group" [um $spread] $farthest]
if {[llength $misses]} {
  set verdict [list {*}$misses "spare report: FAIL, [llength $misses] misses"]
} else {
  set verdict [list "spare report: PASS"]
}

file mkdir [file dirname $::env(SPARE_REPORT)]
set file [open $::env(SPARE_REPORT) w]
puts $file [join [concat $lines [list "" "Cells of each group"] $cell_lines [list ""] $verdict] \n]
close $file
# One line a print, because the log repeated pieces of a single print of several kilobytes.
foreach line [concat $lines [list ""] $verdict] { puts $line }
if {[llength $misses]} { exit 1 }
