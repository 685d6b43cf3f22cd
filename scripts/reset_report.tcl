proc give_up {message} {
  puts "reset report: $message"
  puts "reset report: FAIL"
  exit 1
}

# INPUTS
# One corner is timed per session, with that corner's parasitics, as in the clock report.
if {![info exists ::env(RESET_CORNER)] || $::env(RESET_CORNER) ni {slow fast}} {
  give_up "RESET_CORNER must be slow or fast"
}
set corner $::env(RESET_CORNER)
set lib_files_name [string toupper $corner]_LIB_FILES
foreach name [list RESET_DEF RESET_SPEF RESET_REPORT SDC PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS $lib_files_name \
    RESET_TREES RESET_TREE_FANOUT RESET_TREE_CELLS RESET_TREE_MAX_SLEW ANTENNA_DIODE TIEHI_CELL_AND_PORT \
    TIELO_CELL_AND_PORT] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
if {![string is double -strict $::env(RESET_TREE_MAX_SLEW)] || $::env(RESET_TREE_MAX_SLEW) <= 0} {
  give_up "RESET_TREE_MAX_SLEW is no slew: $::env(RESET_TREE_MAX_SLEW)"
}
set slew_bound $::env(RESET_TREE_MAX_SLEW)
set lib_files $::env($lib_files_name)
foreach file [concat $::env(RESET_DEF) $::env(RESET_SPEF) $::env(SDC) $::env(PLATFORM_TECH_LEF) \
    $::env(PLATFORM_CELL_LEF) $::env(MACRO_LEFS) $lib_files] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
set fanout_limit $::env(RESET_TREE_FANOUT)
set stated_cells $::env(RESET_TREE_CELLS)
set reset_pin_names {RESET_B SET_B}

# DESIGN AT ONE CORNER
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_def $::env(RESET_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design in $::env(RESET_DEF)" }
set ::MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

utl::teeStringBegin
read_spef $::env(RESET_SPEF)
set spef_messages [utl::teeStringEnd]
if {[regexp -all -line {^.*STA-\d+.* not found\.?$} $spef_messages]} {
  give_up "$::env(RESET_SPEF) does not match $::env(RESET_DEF)"
}

# The timing graph is built once here, ahead of the pin queries below.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

set misses {}
proc miss {message} {
  global misses
  lappend misses "MISS: $message"
}

# NETLIST
proc lib_cell_of {inst} {
  lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0
}

proc is_buffer {inst} {
  set lib_cell [lib_cell_of $inst]
  expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

# A register has a clock-to-output arc, which the timer's cell object shows by its role.
proc is_register {inst} {
  global registers
  set master [[$inst getMaster] getName]
  if {![dict exists $registers $master]} {
    set lib_cell [lib_cell_of $inst]
    set found 0
    if {$lib_cell ne ""} {
      foreach arc_set [$lib_cell timing_arc_sets] {
        if {[string match "Reg Clk*" [$arc_set role]] || [string match "Latch*" [$arc_set role]]} { set found 1 }
      }
    }
    dict set registers $master $found
  }
  dict get $registers $master
}
set registers {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc is_reset_pin {iterm} {
  global reset_pin_names
  expr {[[$iterm getMTerm] getName] in $reset_pin_names && [is_register [$iterm getInst]]}
}

# The loads of a net that count against the fanout limit, antenna diodes left out.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} { lappend loads $iterm }
  }
  return $loads
}

proc reset_pins_behind {net} {
  set count 0
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [loads_of $net] {
      if {[is_reset_pin $iterm]} {
        incr count
      } elseif {[is_buffer [$iterm getInst]] && [output_net [$iterm getInst]] ne ""} {
        lappend queue [output_net [$iterm getInst]]
      }
    }
  }
  return $count
}

# The output cell of a synchronizer is the cell that one of its flops feeds and that reaches
# the most reset pins, through buffers alone.
proc tree_root {sync} {
  set pattern "^[string map {/ {[./]}} $sync]\[./\]"
  set best ""
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]] || ![is_register $inst] || [output_net $inst] eq ""} continue
    # Repair may buffer the synchronizer's output ahead of its output cell (a slew buffer
    # in the portrait layout), so buffers on the way are passed through.
    set loads [loads_of [output_net $inst]]
    while {[llength $loads]} {
      set loads [lassign $loads iterm]
      set cell [$iterm getInst]
      if {[is_buffer $cell] && [output_net $cell] ne ""} {
        lappend loads {*}[loads_of [output_net $cell]]
        continue
      }
      if {[is_register $cell] || [output_net $cell] eq ""} continue
      set count [reset_pins_behind [output_net $cell]]
      if {$count > $most} {
        set best $cell
        set most $count
      }
    }
  }
  return $best
}

# TIMING AT THE RESET PINS
proc pin_figures {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { return {} }
  set figures {}
  foreach property {arrival_max_rise arrival_max_fall slew_max slack_max slack_min} {
    if {[catch {get_property $pin $property} value] || ![string is double -strict $value]} { return {} }
    lappend figures $value
  }
  lassign $figures rise fall slew recovery removal
  list [expr {max($rise, $fall)}] $slew $recovery $removal
}

proc pin_slew {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "" || [catch {get_property $pin slew_max} slew] || ![string is double -strict $slew]} { return "" }
  return $slew
}

# TREES
# Level 1 is the buffer next to the synchronizer. The stated cells are listed from the leaves
# up, so the cell at level d of a tree of depth L is the (L - d + 1)th, the last one above the
# list's end.
proc stated_cell {depth level} {
  global stated_cells
  lindex $stated_cells [expr {min($depth - $level + 1, [llength $stated_cells]) - 1}]
}

set lines {}
set pins_seen {}
lappend lines "Reset trees at the $corner corner, func mode, propagated clocks, OCV derates of the constraints"
lappend lines "Layout $::env(RESET_DEF)"
lappend lines "Parasitics $::env(RESET_SPEF)"
lappend lines "Stated: fanout at most $fanout_limit a net, cells by level from the leaves up: $stated_cells"
lappend lines "Bound: slew at most $slew_bound ns at every pin of a tree's nets"
lappend lines ""
lappend lines [format "%-18s %-30s %6s %6s %6s %9s %9s %9s %9s  %s" tree driver pins stated levels "arrival" "slew" \
  "recovery" "removal" result]
set level_lines {}
set slew_lines {}
foreach entry $::env(RESET_TREES) {
  lassign [split $entry :] sync depth
  if {![string is integer -strict $depth] || $depth < 0} { give_up "RESET_TREES entry $entry has no depth" }
  set name [regsub {^u_} [lindex [split $sync /] end] {}]
  set before [llength $misses]
  set root [tree_root $sync]
  if {$root eq ""} {
    miss "$name: the synchronizer $sync drives no reset pin"
    lappend lines [format "%-18s %-30s %6s %6s %6s %9s %9s %9s %9s  %s" $name - 0 $depth - - - - - FAIL]
    continue
  }

  # Walk the tree from the root net, level by level. The slew is taken at every load of the
  # tree's nets, the buffers and the root's other loads too, so that a slow net above the
  # leaves counts as well.
  set levels {}
  set pin_levels {}
  set timing {}
  set worst_slew ""
  set worst_slew_pin ""
  set queue [list [list [output_net $root] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set loads [loads_of $net]
    if {[llength $loads] > $fanout_limit} {
      miss "$name: net [$net getName] at level $level drives [llength $loads] loads, over $fanout_limit"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [pin_slew $iterm]
      if {$slew eq ""} {
        miss "$name: no slew at $pin_name"
      } elseif {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin_name
      }
      if {[is_reset_pin $iterm]} {
        dict lappend pin_levels $level [$inst getName]
        dict set pins_seen "[$inst getName]/[[$iterm getMTerm] getName]" $name
        set figures [pin_figures $iterm]
        if {[llength $figures]} {
          lappend timing $figures
        } else {
          miss "$name: no timing at [$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[is_buffer $inst] && [output_net $inst] ne "" && [reset_pins_behind [output_net $inst]]} {
        set next [expr {$level + 1}]
        set master [[$inst getMaster] getName]
        dict lappend levels $next [list [$inst getName] $master [llength [loads_of [output_net $inst]]]]
        if {![string match reset_tree_${name}_* [$inst getName]]} {
          miss "$name: buffer [$inst getName] ($master) at level $next was not built with the tree"
        }
        if {$next > $depth} {
          miss "$name: buffer [$inst getName] at level $next is deeper than the stated $depth levels"
        } elseif {$master ne [stated_cell $depth $next]} {
          miss "$name: buffer [$inst getName] at level $next is $master, not [stated_cell $depth $next]"
        }
        lappend queue [list [output_net $inst] $next]
      } elseif {$level > 0} {
        miss "$name: [$inst getName]/[[$iterm getMTerm] getName] hangs on the tree at level $level"
      }
    }
  }

  set pin_count 0
  foreach level [dict keys $pin_levels] {
    set count [llength [dict get $pin_levels $level]]
    incr pin_count $count
    if {$level != $depth} {
      miss "$name: $count reset pins (such as [lindex [dict get $pin_levels $level] 0]) lie $level levels deep, not $depth"
    }
  }
  if {!$pin_count} { miss "$name: no reset pin behind [$root getName]" }
  if {$worst_slew ne "" && $worst_slew > $slew_bound} {
    miss [format "%s: slew %.3f ns at %s is over the bound of %s ns" $name $worst_slew $worst_slew_pin $slew_bound]
  }
  set found_levels [lsort -integer [dict keys $pin_levels]]
  set level_text [expr {[llength $found_levels] == 1 ? [lindex $found_levels 0] : [join $found_levels ,]}]
  set result [expr {[llength $misses] > $before ? "FAIL" : "PASS"}]
  if {[llength $timing]} {
    set arrival [tcl::mathfunc::max {*}[lmap figures $timing { lindex $figures 0 }]]
    set slew $worst_slew
    set recovery [tcl::mathfunc::min {*}[lmap figures $timing { lindex $figures 2 }]]
    set removal [tcl::mathfunc::min {*}[lmap figures $timing { lindex $figures 3 }]]
    lappend lines [format "%-18s %-30s %6d %6d %6s %9.3f %9.3f %9.3f %9.3f  %s" $name \
      "[$root getName] ([regsub {^sg13g2_} [[$root getMaster] getName] {}])" $pin_count $depth $level_text \
      $arrival $slew $recovery $removal $result]
  } else {
    lappend lines [format "%-18s %-30s %6d %6d %6s %9s %9s %9s %9s  %s" $name [$root getName] $pin_count $depth \
      $level_text - - - - $result]
  }

  if {$worst_slew ne ""} {
    lappend slew_lines [format "%-18s largest slew %.3f ns at %s" $name $worst_slew $worst_slew_pin]
  }
  set root_loads [llength [loads_of [output_net $root]]]
  lappend level_lines [format "%-18s level 0  %-36s fanout %d" $name "[$root getName] [[$root getMaster] getName]" \
    $root_loads]
  foreach level [lsort -integer [dict keys $levels]] {
    set buffers [dict get $levels $level]
    set masters {}
    foreach buffer $buffers { dict incr masters [lindex $buffer 1] }
    set fanouts [lmap buffer $buffers { lindex $buffer 2 }]
    lappend level_lines [format "%-18s level %d  %4d buffers, %-26s fanout %d to %d" $name $level [llength $buffers] \
      [join [lmap {master count} $masters { string cat [regsub {^sg13g2_} $master {}] " x" $count }] ", "] \
      [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts]]
  }
}

# Every reset pin of a register must lie on one of the stated trees, or hang on a port or a
# tie cell (the synchronizers' own flops and the registers without a reset).
set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set sync_patterns {}
foreach entry $::env(RESET_TREES) {
  lappend sync_patterns "^[string map {/ {[./]}} [lindex [split $entry :] 0]]\[./\]"
}
set stray 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![is_reset_pin $iterm] || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $pins_seen "[$inst getName]/[[$iterm getMTerm] getName]"]} continue
    set net [$iterm getNet]
    set driver ""
    while {$net ne "" && $driver eq ""} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set source [$other getInst] }
      }
      if {$source eq "" || ![is_buffer $source]} {
        set driver $source
        break
      }
      set net ""
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { set net [$input getNet] }
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] in $tie_cells} continue
    set own 0
    foreach rule $sync_patterns {
      if {[regexp $rule [$inst getName]]} { set own 1 }
    }
    if {$own} continue
    if {$stray < 10} {
      miss "[$inst getName]/[[$iterm getMTerm] getName] is reset from [$driver getName], on no stated tree"
    }
    incr stray
  }
}
if {$stray} { miss "$stray reset pins lie on no stated tree" }

lappend lines "" "Arrival is the latest at the tree's reset pins, slew the largest at any pin of its nets, and"
lappend lines "recovery and removal the least slack at the reset pins, all in ns. Levels are counted from the"
lappend lines "synchronizer's output cell (level 0)."
lappend lines "" {*}$level_lines "" {*}$slew_lines ""
if {[llength $misses]} {
  lappend lines {*}$misses
  lappend lines "reset report: FAIL, [llength $misses] misses"
} else {
  lappend lines "reset report: PASS"
}

file mkdir [file dirname $::env(RESET_REPORT)]
set file [open $::env(RESET_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $misses]} { exit 1 }
