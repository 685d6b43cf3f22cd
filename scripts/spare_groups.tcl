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

# Each group as a dict: cells (spares and ties), flops (spares with a register clock), taken
# (cells of the group that a metal-only change took), x and y (centroid of all their centres,
# in database units). Taken is a dict of the taken instances with their listed group names.
# A taken cell joins the search through the inputs that it still has on tie nets, and a taken
# cell or a tie cell that no tie net joins any more goes to the group of its listed name or of
# its own name's group prefix. Parts of one group that the taken cells split are joined again.
proc spare_groups {{taken {}}} {
  set block [ord::get_db_block]
  set spares {}
  set orphan_ties {}
  foreach inst [$block getInsts] {
    if {[spare_cell $inst]} {
      dict set spares $inst 1
    } elseif {[dict size $taken] && [spare_tie_level [$inst getMaster]] ne ""} {
      # A tie cell that holds only taken cells, or nothing, is found by name below.
      set others 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load getInst] ne $inst && ![dict exists $taken [$load getInst]]} { incr others }
        }
      }
      if {!$others} { dict set orphan_ties $inst 1 }
    }
  }

  set groups {}
  set done {}
  dict for {start -} $spares {
    if {[dict exists $done $start]} continue
    set cells {}
    set flops {}
    set used {}
    set queue [list $start]
    while {[llength $queue]} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $done $inst]} continue
      set spare [dict exists $spares $inst]
      set listed [dict exists $taken $inst]
      if {!$spare && !$listed && [spare_tie_level [$inst getMaster]] eq ""} continue
      dict set done $inst 1
      if {$listed} {
        lappend used $inst
      } else {
        lappend cells $inst
      }
      if {!$spare && !$listed} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[spare_clock_pin [$iterm getMTerm]]} {
          if {$spare} { lappend flops $inst }
          continue
        }
        if {$listed && [spare_net_level [$iterm getNet]] eq ""} continue
        foreach other [[$iterm getNet] getITerms] { lappend queue [$other getInst] }
      }
    }
    lappend groups [dict create cells $cells flops [lsort -unique $flops] taken $used]
  }

  if {[dict size $taken]} {
    set named {}
    foreach group $groups {
      set name [spare_group_name $group]
      if {[dict exists $named $name]} {
        set first [dict get $named $name]
        foreach key {cells flops taken} { dict set first $key [concat [dict get $first $key] [dict get $group $key]] }
        dict set named $name $first
      } else {
        dict set named $name $group
      }
    }
    dict for {inst name} $taken {
      if {[dict exists $done $inst]} continue
      if {[dict exists $named $name]} { dict set named $name taken [concat [dict get $named $name taken] [list $inst]] }
    }
    dict for {inst -} $orphan_ties {
      if {[dict exists $done $inst]} continue
      set name [regsub {_tie_[a-z]+_[0-9]+$} [$inst getName] {}]
      if {[dict exists $named $name]} { dict set named $name cells [concat [dict get $named $name cells] [list $inst]] }
    }
    set groups [dict values $named]
  }

  set placed {}
  foreach group $groups {
    set members [concat [dict get $group cells] [dict get $group taken]]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend placed [dict replace $group x [expr {$sum_x / [llength $members]}] y [expr {$sum_y / [llength $members]}]]
  }
  return $placed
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

# The list of spare cells that a metal-only change took: instance, patch name, kind, group and
# place (um, core coordinates). Returns the taken instances with their groups, each line's
# fields, and the misses of the list itself.
proc read_spares_taken {path} {
  set block [ord::get_db_block]
  set taken {}
  set lines {}
  set misses {}
  if {[catch {open $path} stream]} { return [list {} {} [list "MISS: cannot read the taken list $path"]] }
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      lappend misses "MISS: $path:$number is not 'instance patch_name kind group x y'"
      continue
    }
    lassign $line name patch kind group x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misses "MISS: taken cell $name of $path is not in the layout"
      continue
    }
    dict set taken $inst $group
    lappend lines [list $inst $patch $kind $group $x $y]
  }
  close $stream
  return [list $taken $lines $misses]
}

# Each listed cell must be used, lie at its listed place, and belong to its listed group.
proc check_spares_taken {lines groups core_x core_y} {
  set misses {}
  set found {}
  foreach group $groups {
    foreach inst [dict get $group taken] { dict set found $inst [spare_group_name $group] }
  }
  foreach line $lines {
    lassign $line inst patch kind group x y
    set name [$inst getName]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set at_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - $core_x}]
    set at_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - $core_y}]
    if {[spare_cell $inst]} {
      lappend misses "MISS: $name is listed as taken ($patch), but is still a spare"
    } elseif {![dict exists $found $inst] || [dict get $found $inst] ne $group} {
      lappend misses "MISS: taken cell $name belongs to no group $group"
    }
    if {abs($at_x - $x) > 0.01 || abs($at_y - $y) > 0.01} {
      lappend misses [format "MISS: taken cell %s lies at (%.2f, %.2f), the list gives (%s, %s)" $name $at_x $at_y $x $y]
    }
  }
  return $misses
}
