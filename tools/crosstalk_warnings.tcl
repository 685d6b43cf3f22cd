proc usage {} {
  puts stderr "usage: crosstalk_warnings.tcl --reset-pins PINS --clock-pins PINS --buffers PATTERNS --buffer-input PIN\
    --report FILE (--stage NAME LOG DEF)..."
  exit 2
}

# OPTIONS
set stages {}
set report ""
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    --reset-pins { set argv [lassign $argv reset_pins] }
    --clock-pins { set argv [lassign $argv clock_pins] }
    --buffers { set argv [lassign $argv buffer_patterns] }
    --buffer-input { set argv [lassign $argv buffer_input] }
    --report { set argv [lassign $argv report] }
    --stage {
      if {[llength $argv] < 3} usage
      set argv [lassign $argv stage log def]
      lappend stages [list $stage $log $def]
    }
    default usage
  }
}
foreach name {reset_pins clock_pins buffer_patterns buffer_input} {
  if {![info exists $name] || [string trim [set $name]] eq ""} usage
}
if {$report eq "" || ![llength $stages]} usage

set misses {}
proc miss {message} {
  global misses
  lappend misses "MISS: $message"
}

# The layout tool's warnings about switching neighbours, with the object that each names.
# A warning of this kind under another code, or in another form, is a miss.
set forms {}
dict set forms RSZ-9971 [list {Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by\
  ([0-9.]+) of the supply\.} net {of the supply}]
dict set forms RSZ-9973 [list {Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+) has\
  ([0-9.]+), where} pin {ns of slew}]

# Names are compared without the escapes of the DEF.
proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {master} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# NETS OF A LAYOUT
# A reset net reaches a set or reset pin through buffers and inverters alone. A clock net is
# marked as one, or reaches a clock pin.
proc read_layout {def} {
  global masters connections clock_nets reset_nets pin_nets
  foreach name {masters connections clock_nets reset_nets pin_nets} { array unset $name }
  set file [open $def]
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} continue
    if {[regexp {^END (COMPONENTS|NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS"} {
      if {[regexp {^\s*- (\S+) (\S+)} $line -> inst master]} { set masters([plain $inst]) $master }
    } elseif {$section eq "NETS"} {
      append statement " " [string trim $line]
      if {![string match {*;} $statement]} continue
      set head [lindex [split $statement +] 0]
      if {[regexp {^\s*- (\S+)(.*)$} $head -> net rest]} {
        set net [plain $net]
        set connections($net) [lmap item [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] { plain $item }]
        if {[string match {*+ USE CLOCK*} $statement]} { set clock_nets($net) 1 }
        foreach {whole inst pin} $connections($net) { set pin_nets($inst/$pin) $net }
      }
      set statement ""
    }
  }
  close $file
  if {![array size masters] || ![array size connections]} { error "$def holds no components or no nets" }

  # Clock pins mark their nets. The driver of a reset net, where it is a buffer or an
  # inverter, puts its input net on the list too.
  set drivers {}
  foreach net [array names connections] {
    foreach {whole inst pin} $connections($net) {
      if {$inst eq "PIN"} continue
      if {$pin in $::clock_pins} { set clock_nets($net) 1 }
      if {$pin in $::reset_pins && [info exists masters($inst)] && ![is_buffer $masters($inst)]} {
        set reset_nets($net) 1
      }
      if {[info exists masters($inst)] && [is_buffer $masters($inst)] && $pin ne $::buffer_input} {
        dict set drivers $net $inst
      }
    }
  }
  set queue [array names reset_nets]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {![dict exists $drivers $net]} continue
    set input_pin "[dict get $drivers $net]/$::buffer_input"
    if {![info exists pin_nets($input_pin)]} continue
    set input $pin_nets($input_pin)
    if {![info exists reset_nets($input)]} {
      set reset_nets($input) 1
      lappend queue $input
    }
  }
}

proc net_kind {net} {
  global reset_nets clock_nets connections
  if {![info exists connections($net)]} { return "" }
  if {[info exists reset_nets($net)]} { return reset }
  if {[info exists clock_nets($net)]} { return clock }
  return other
}

# STAGES
set lines {}
lappend lines [format "%-12s %-9s %5s  %-40s %-6s %s" stage code nets "named net" kind value]
set totals {}
foreach entry $stages {
  lassign $entry stage log def
  if {![file readable $log]} {
    miss "$stage: cannot read $log"
    continue
  }
  set file [open $log]
  set warnings {}
  while {[gets $file line] >= 0} {
    if {[string match {*WARNING*Switching neighbours*} $line]} { lappend warnings $line }
  }
  close $file
  set counts [dict create reset 0 clock 0 other 0]
  if {[llength $warnings]} {
    if {![file readable $def]} {
      miss "$stage: cannot read $def"
      continue
    }
    if {[catch {read_layout $def} fault]} {
      miss "$stage: cannot read $def: $fault"
      continue
    }
  }
  foreach line $warnings {
    if {![regexp {\[WARNING (\S+)\]} $line -> code] || ![dict exists $forms $code]} {
      miss "$stage: cannot read the warning: $line"
      continue
    }
    lassign [dict get $forms $code] form object unit
    if {![regexp $form $line -> count name value]} {
      miss "$stage: cannot read the warning: $line"
      continue
    }
    set name [plain $name]
    set net $name
    if {$object eq "pin"} {
      set net [expr {[info exists pin_nets($name)] ? $pin_nets($name) : ""}]
    }
    set kind [expr {$net eq "" ? "" : [net_kind $net]}]
    if {$kind eq ""} {
      miss "$stage: $code names $name, which is on no net of $def"
      continue
    }
    dict incr counts $kind
    lappend lines [format "%-12s %-9s %5d  %-40s %-6s %s" $stage $code $count $net $kind $value]
    if {$kind ne "other"} { miss "$stage: $code names the $kind net $net ($value $unit, $count in all)" }
  }
  dict set totals $stage [list [llength $warnings] {*}[dict values $counts]]
}

lappend lines "" [format "%-12s %8s %8s %8s %8s" stage warnings reset clock other]
foreach {stage figures} $totals {
  lappend lines [format "%-12s %8d %8d %8d %8d" $stage {*}$figures]
}
lappend lines ""
if {[llength $misses]} {
  lappend lines {*}$misses "crosstalk warnings: FAIL, [llength $misses] misses"
} else {
  lappend lines "crosstalk warnings: PASS"
}
file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $misses] > 0}]
