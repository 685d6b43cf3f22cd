# LIBRARIES
# The stages time the slow and fast corners together. A timing view is written with its
# corner alone, because a second corner in the session leaks into the view's arcs.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $file }
}

proc flow_file {name} {
  return [file join $::env(FLOW_DIR) $name]
}

proc report_file {name} {
  file mkdir [file join $::env(FLOW_DIR) reports]
  return [file join $::env(FLOW_DIR) reports $name]
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Items are {x y object}, cut into count groups of nearly equal size by repeated halving
# along the longer side.
proc split_by_place {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  concat [split_by_place [lrange $sorted 0 $cut-1] $first] [split_by_place [lrange $sorted $cut end] [expr {$count - $first}]]
}

# The centre of a pin's shapes, which for an SRAM lies on its pin edge.
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  list $x $y
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# A new cell goes on the site and row below the point, inside the core.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$site getHeight]))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STAGES
proc load_stage {name} {
  read_db [flow_file $name.odb]
  read_constraints
  source $::env(RC_SCRIPT)
  set_dont_use $::env(DONT_USE_CELLS)
}

# A constraint whose objects match nothing only draws a warning from the timer, so
# the warnings given while the SDC is read are caught and fail the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set text [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^.*WARNING.*(?:not found|nothing|empty).*$} $text]
  if {[llength $faults]} {
    flow_error "[llength $faults] constraints in $::env(SDC) match nothing"
  }
}

proc save_stage {name} {
  write_db [flow_file $name.odb]
  write_def [flow_file $name.def]
}

# UTILIZATION
# Standard cells and macros over the core, and the core that the target would need at 1.5:1.
proc report_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set needed [expr {($cell_area + $macro_area) * 100.0 / $::env(UTILIZATION_TARGET)}]
  puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  puts [format "utilization: a core of %.0f x %.0f um would give %s%%" \
    [expr {sqrt($needed * 1.5)}] [expr {sqrt($needed / 1.5)}] $::env(UTILIZATION_TARGET)]
}

# CHECKS
# Macros must sit inside the core, on the manufacturing grid, unrotated (R0 or MX),
# fixed and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MX}} {
      puts "macro $name has orientation [$inst getOrient]"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} { flow_error "$faults macro faults" }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance must be on a supply net of its own kind.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr faults
      }
    }
  }
  if {$faults} { flow_error "$faults supply pins unconnected" }
  puts "supplies: every supply pin connected"
}

proc check_timing_setup {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    flow_error "the constraints leave endpoints unconstrained or clocks undefined"
  }
  puts "constraints: every endpoint constrained"
}
