# Spare cells are known by their connections, never by their names. A spare has every
# signal input held by a tie cell, a register's clock aside, and no output that drives anything.
# A group is the spares that share tie nets, with the tie cells that hold them.

# Level of a tie cell's output from its Liberty function, or "" for any other cell. The timer
# gives no function property on a Liberty pin, so its own accessor is called.
proc spare_tie_level {master} {
  global spare_tie_levels
  set name [$master getName]
  if {![info exists spare_tie_levels($name)]} {
    set level ""
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs }
      if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
    }
    if {!$inputs && [llength $outputs] == 1 && ![$master isBlock]} {
      set pin [lindex [get_lib_pins -quiet $name/[lindex $outputs 0]] 0]
      if {$pin ne ""} {
        set function [sta::LibertyPort_function $pin]
        if {$function in {0 1}} { set level $function }
      }
    }
    set spare_tie_levels($name) $level
  }
  return $spare_tie_levels($name)
}

# A register's clock pin, as Liberty gives it.
proc spare_clock_pin {mterm} {
  global spare_clock_pins
  set name [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists spare_clock_pins($name)]} {
    set pin [lindex [get_lib_pins -quiet $name] 0]
    set spare_clock_pins($name) [expr {$pin ne "" && [get_property $pin is_register_clock]}]
  }
  return $spare_clock_pins($name)
}

# Level that a tie cell holds a net at, or "".
proc spare_net_level {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [spare_tie_level [[$iterm getInst] getMaster]] }
  }
  return ""
}

proc spare_open {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}
}

proc spare_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [spare_tie_level $master] ne ""} { return 0 }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      if {[spare_clock_pin $mterm]} continue
      if {[spare_net_level [$iterm getNet]] eq ""} { return 0 }
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {![spare_open $iterm]} { return 0 }
      incr outputs
    }
  }
  expr {$inputs && $outputs}
}

# A spare flop as a scan chain knows it: each pin of ties (PIN:LEVEL) held at its level by
# a tie cell, and every output open.
proc spare_flop {inst ties} {
  foreach tie $ties {
    lassign [split $tie :] pin level
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [spare_net_level [$iterm getNet]] ne $level} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![spare_open $iterm]} { return 0 }
  }
  return 1
}

# Each group as a dict: cells (spares and ties), flops (spares with a register clock), x and y
# (centroid of the cells' centres, in database units).
proc spare_groups {} {
  set block [ord::get_db_block]
  set spares {}
  foreach inst [$block getInsts] {
    if {[spare_cell $inst]} { dict set spares $inst 1 }
  }

  set groups {}
  set done {}
  dict for {start -} $spares {
    if {[dict exists $done $start]} continue
    set cells {}
    set flops {}
    set queue [list $start]
    while {[llength $queue]} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $done $inst]} continue
      set spare [dict exists $spares $inst]
      if {!$spare && [spare_tie_level [$inst getMaster]] eq ""} continue
      dict set done $inst 1
      lappend cells $inst
      if {!$spare} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[spare_clock_pin [$iterm getMTerm]]} {
          lappend flops $inst
          continue
        }
        foreach other [[$iterm getNet] getITerms] { lappend queue [$other getInst] }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend groups [dict create cells $cells flops [lsort -unique $flops] \
      x [expr {$sum_x / [llength $cells]}] y [expr {$sum_y / [llength $cells]}]]
  }
  return $groups
}

# Name of a group for reports: what its cells' names share, or the first cell's name.
proc spare_group_name {group} {
  set names [lsort [lmap inst [dict get $group cells] { $inst getName }]]
  set first [lindex $names 0]
  set last [lindex $names end]
  set length 0
  while {$length < [string length $first] && [string index $first $length] eq [string index $last $length]} { incr length }
  set shared [string trimright [string range $first 0 [expr {$length - 1}]] _]
  expr {$shared eq "" ? $first : $shared}
}
