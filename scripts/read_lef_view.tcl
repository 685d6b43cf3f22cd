set misses 0
set report_lines {}
proc say {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}
proc miss {message} {
  global misses
  say "MISS: $message"
  incr misses
}

proc finish {} {
  global misses report_lines
  if {$misses} {
    say "LEF view check: FAIL ($misses misses)"
  } else {
    say "LEF view check: PASS"
  }
  if {[info exists ::env(VIEW_REPORT)]} {
    file mkdir [file dirname $::env(VIEW_REPORT)]
    set file [open $::env(VIEW_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
  }
  exit [expr {$misses ? 1 : 0}]
}

proc required_file {name} {
  if {![info exists ::env($name)]} {
    miss "$name is not set"
    return ""
  }
  if {![file readable $::env($name)]} {
    miss "cannot read $name = $::env($name)"
    return ""
  }
  return $::env($name)
}

# A command of the floorplan check, such as its pin plan, taken as that script writes it.
proc plan_value {text name} {
  set start [string first "\nset $name " $text]
  if {$start < 0} { return "" }
  set command ""
  foreach line [split [string range $text [expr {$start + 1}] end] \n] {
    append command $line \n
    if {[info complete $command]} break
  }
  if {![info complete $command] || [llength $command] != 3} { return "" }
  return [lindex $command 2]
}

proc um {dbu} {
  global dbu_per_um
  return [expr {double($dbu) / $dbu_per_um}]
}

# Area covered by a set of rectangles, overlaps counted once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes { lappend xs [lindex $box 0] [lindex $box 2] }
  set xs [lsort -integer -unique $xs]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + ($x1 - $x0) * $covered}]
  }
  return $area
}

# INPUTS
set tech_lef [required_file PLATFORM_TECH_LEF]
set block_lef [required_file VIEW_LEF]
set def_file [required_file VIEW_DEF]
set settings_file [required_file VIEW_SETTINGS]
if {![info exists ::env(VIEW_PIN_PLAN)]} {
  set ::env(VIEW_PIN_PLAN) [file join [file dirname [info script]] check_floorplan.tcl]
}
set plan_file [required_file VIEW_PIN_PLAN]
if {$tech_lef eq "" || $block_lef eq ""} { finish }
say "read: $block_lef over $tech_lef"

# SIGNAL LAYERS
set signal_layers {}
if {$plan_file ne ""} {
  set file [open $plan_file]
  set text [read $file]
  close $file
  set signal_layers [plan_value $text signal_layers]
}
if {[llength $signal_layers] == 0} { miss "no signal layers could be read from $plan_file" }

# SETTINGS
set settings {}
if {$settings_file ne ""} {
  set file [open $settings_file]
  set text [string map {"\\\n" " "} [read $file]]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
foreach name {DIE_AREA CORE_AREA PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_WINDOWS} {
  if {![dict exists $settings $name]} {
    miss "$name is not set in $settings_file"
    dict set settings $name ""
  }
}
set pin_plan [dict get $settings PIN_WINDOWS]
if {[llength $pin_plan] % 4} { miss "PIN_WINDOWS in $settings_file is not a list of four fields a group" }
lassign [dict get $settings DIE_AREA] die_x die_y
lassign [dict get $settings CORE_AREA] core_x core_y
if {![string is double -strict $die_x] || ![string is double -strict $core_x]} {
  miss "DIE_AREA or CORE_AREA in $settings_file is not understood"
  set core_x 0
  set core_y 0
} else {
  set core_x [expr {$core_x - $die_x}]
  set core_y [expr {$core_y - $die_y}]
}
set edge_layers [list left [dict get $settings PIN_LAYER_HORIZONTAL] right [dict get $settings PIN_LAYER_HORIZONTAL] \
  top [dict get $settings PIN_LAYER_VERTICAL] bottom [dict get $settings PIN_LAYER_VERTICAL]]

# LEF
read_lef $tech_lef
read_lef $block_lef
set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : [file rootname [file tail $block_lef]]}]
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  miss "$block_lef has no macro $top"
  finish
}
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { miss "$top is of class [$master getType], not BLOCK" }

# OUTLINE
say [format "outline: %s is %.2f x %.2f um (%.0f um2), class %s" $top [um $width] [um $height] \
  [expr {[um $width] * [um $height]}] [$master getType]]
if {$def_file ne ""} {
  set file [open $def_file]
  set def_units ""
  set die ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} continue
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      set die [regexp -all -inline {\-?\d+} $points]
      break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} break
  }
  close $file
  if {$def_units eq "" || [llength $die] < 4} {
    miss "no UNITS and DIEAREA read from $def_file"
  } else {
    set die_xs {}
    set die_ys {}
    foreach {x y} $die {
      lappend die_xs [expr {double($x) / $def_units}]
      lappend die_ys [expr {double($y) / $def_units}]
    }
    set die_dx [expr {[tcl::mathfunc::max {*}$die_xs] - [tcl::mathfunc::min {*}$die_xs]}]
    set die_dy [expr {[tcl::mathfunc::max {*}$die_ys] - [tcl::mathfunc::min {*}$die_ys]}]
    set verdict match
    if {abs($die_dx - [um $width]) > 0.001 || abs($die_dy - [um $height]) > 0.001} {
      set verdict differs
      miss [format "outline %.2f x %.2f um differs from the die %.2f x %.2f um of %s" [um $width] [um $height] \
        $die_dx $die_dy $def_file]
    }
    if {[llength $die] != 4} { miss "the die of $def_file is not a rectangle" }
    say [format "outline: die of %s is %.2f x %.2f um, %s" $def_file $die_dx $die_dy $verdict]
  }
}

# SIGNAL PINS
proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend boxes [list [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set pins [$mterm getName] $mterm
  }
}
if {[dict size $pins] == 0} { miss "$top has no signal pins" }

set pin_edge {}
set counts {}
foreach name [lsort -dictionary [dict keys $pins]] {
  set boxes [pin_boxes [dict get $pins $name]]
  if {![llength $boxes]} {
    miss "pin $name has no shape"
    continue
  }
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]
  if {$x0 <= 0} {
    set edge left
  } elseif {$x1 >= $width} {
    set edge right
  } elseif {$y0 <= 0} {
    set edge bottom
  } elseif {$y1 >= $height} {
    set edge top
  } else {
    set edge inside
  }
  if {$edge in {left right}} {
    set along [expr {[um [expr {($y0 + $y1) / 2}]] - $core_y}]
  } else {
    set along [expr {[um [expr {($x0 + $x1) / 2}]] - $core_x}]
  }
  dict set pin_edge $name [list $edge $along]
  dict incr counts "$edge edge on [join $layers /]"
  say [format "pin %-16s %-6s %-9s %8.2f um from the core origin" $name $edge [join $layers /] $along]
  if {$edge eq "inside"} { miss "pin $name does not reach the outline" }
  foreach layer $layers {
    if {[llength $signal_layers] && $layer ni $signal_layers} { miss "pin $name is on $layer, outside $signal_layers" }
  }
  if {$edge ne "inside" && $layers ne [dict get $edge_layers $edge]} {
    miss "pin $name on the $edge edge is on [join $layers /], not [dict get $edge_layers $edge]"
  }
}
dict for {group count} $counts { say "pins: $count on the $group" }
say "pins: [dict size $pins] signal pins"

# PIN PLAN CHECK
set planned {}
foreach {patterns side from to} $pin_plan {
  foreach pattern $patterns {
    set glob [string map {\[ \\[ \] \\]} $pattern]
    set names [lsearch -all -inline -glob [dict keys $pins] $glob]
    if {![llength $names]} { miss "no pin matches $pattern" }
    foreach name $names {
      dict set planned $name 1
      if {![dict exists $pin_edge $name]} continue
      lassign [dict get $pin_edge $name] edge along
      if {$edge ne $side} {
        miss "pin $name is on the $edge edge, not $side"
        continue
      }
      if {$along < $from || $along > $to} {
        miss [format "pin %s lies %.1f um along the %s edge, outside %s to %s um" $name $along $side $from $to]
      }
    }
  }
}
foreach name [dict keys $pins] {
  if {[llength $pin_plan] && ![dict exists $planned $name]} { miss "pin $name is in no group of the pin plan" }
}

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    miss "no supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  if {[$mterm getSigType] ne $use} { miss "supply pin $name is [$mterm getSigType], not $use" }
  set boxes [pin_boxes $mterm]
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  say [format "supply %s: %d shapes on %s, %.0f um2" $name [llength $boxes] [join $layers /] \
    [expr {[union_area [lmap box $boxes { lrange $box 1 end }]] / double($dbu_per_um) / $dbu_per_um}]]
  if {$layers ne "TopMetal1"} { miss "supply $name has shapes on {$layers}, not on TopMetal1 alone" }
}
foreach name [dict keys $supplies] {
  if {$name ni {VDD VSS}} { miss "unexpected supply pin $name" }
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  dict lappend obstructions [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline_area [expr {double($width) * $height}]
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} continue
  set area [union_area [dict get $obstructions $name]]
  say [format "obstruction %-9s %4d shapes, %10.0f um2, %5.1f%% of the outline" $name \
    [llength [dict get $obstructions $name]] [expr {$area / $dbu_per_um / $dbu_per_um}] [expr {100.0 * $area / $outline_area}]]
}
set free {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && ![dict exists $obstructions [$layer getName]]} { lappend free [$layer getName] }
}
say "obstruction: none on [expr {[llength $free] ? [join $free {, }] : {any routing layer}}]"
if {![dict size $obstructions]} { miss "$top has no obstructions" }

# The top level routes TopMetal2 across the block, so the view must leave it free.
if {[dict exists $obstructions TopMetal2]} { miss "TopMetal2 is obstructed" }

finish
