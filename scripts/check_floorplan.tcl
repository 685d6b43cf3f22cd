# TARGETS
# Utilization may sit up to 4 points off the target at placement, since the clock trees
# and hold repair still add cells and the outline is resized at RTL freeze. A macro may
# sit up to one row (3.78 um) from its planned corner after snapping to rows and sites.
set utilization_target 56.0
set utilization_tolerance 4.0
set halo_least 20.0
set halo_most 40.0
set position_tolerance 3.78
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set chain_plan {clk_core 5 clk_sample 1 clk_out 1 clk_reg 1}

# Spare groups: at least one in every logic region and channel, and at least two on each
# clock but the core's.
set spare_region_least 1
set spare_domain_plan {clk_sample 2 clk_out 2 clk_reg 2}

set misses 0
proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SETTINGS
set settings {}
set file [open $::env(CHECK_SETTINGS)]
set text [string map {"\\\n" " "} [read $file]]
close $file
foreach line [split $text \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    miss "$name is not set in $::env(CHECK_SETTINGS)"
    return ""
  }
  return [dict get $settings $name]
}

# Macro places and orientations, and the edge and window of each port group, are the
# outline's.
set macro_plan [setting MACRO_PLACES]
if {[llength $macro_plan] % 5} { miss "MACRO_PLACES is not a list of five fields a macro" }
set pin_plan [setting PIN_WINDOWS]
if {[llength $pin_plan] % 4} { miss "PIN_WINDOWS is not a list of four fields a group" }

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL} {
  if {[setting $name] ni $signal_layers} { miss "$name is [setting $name], outside Metal1 to Metal5" }
}
if {[setting UTILIZATION_TARGET] != $utilization_target} {
  miss "UTILIZATION_TARGET is [setting UTILIZATION_TARGET], not $utilization_target"
}
set halo [setting MACRO_HALO]
if {![string is double -strict $halo] || $halo < $halo_least || $halo > $halo_most} {
  miss "MACRO_HALO is $halo um, outside $halo_least to $halo_most um"
}
set chain_setting [lmap entry [setting SCAN_CHAINS] { split $entry : }]
if {[join $chain_setting] ne $chain_plan} { miss "SCAN_CHAINS is [setting SCAN_CHAINS], not $chain_plan" }
set spare_domain_setting [lmap entry [setting SPARE_DOMAIN_GROUPS] { split $entry : }]
if {[join $spare_domain_setting] ne $spare_domain_plan} {
  miss "SPARE_DOMAIN_GROUPS is [setting SPARE_DOMAIN_GROUPS], not $spare_domain_plan"
}

# DESIGN
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization %.1f%%, outside %.0f%% +/- %.0f" $utilization $utilization_target $utilization_tolerance]
}
puts [format "utilization: %.1f%% of a %.0f x %.0f um core" $utilization [um [$core dx]] [um [$core dy]]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != [llength $macro_plan] / 5} {
  miss "[llength $macros] macros, the floorplan has [expr {[llength $macro_plan] / 5}]"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set keep_outs {}
foreach {path master x y orient} $macro_plan {
  set pattern "^[string map {/ {[./]}} $path]\$"
  set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    miss "$path: [llength $found] instances"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  set at_x [expr {[um [$box xMin]] - $core_x}]
  set at_y [expr {[um [$box yMin]] - $core_y}]
  if {[[$inst getMaster] getName] ne $master} { miss "$path is a [[$inst getMaster] getName], not a $master" }
  if {[$inst getOrient] ne $orient} { miss "$path has orientation [$inst getOrient], not $orient" }
  if {abs($at_x - $x) > $position_tolerance || abs($at_y - $y) > $position_tolerance} {
    miss [format "%s at (%.2f, %.2f), not within %.2f um of (%s, %s)" $path $at_x $at_y $position_tolerance $x $y]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$path lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { miss "$path is off the manufacturing grid" }

  set reach [expr {round(($halo_least - 0.01) * [$block getDbUnitsPerMicron])}]
  lappend keep_outs [list $path [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# KEEP-OUTS
# No row and no cell may come within the least halo of a macro.
proc overlaps {area box} {
  lassign $area llx lly urx ury
  expr {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]}
}
foreach keep_out $keep_outs {
  set path [lindex $keep_out 0]
  set area [lrange $keep_out 1 end]
  foreach row [$block getRows] {
    if {[overlaps $area [$row getBBox]]} {
      miss "row [$row getName] reaches within $halo_least um of $path"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keep_out $keep_outs {
    if {[overlaps [lrange $keep_out 1 end] [$inst getBBox]]} { miss "cell [$inst getName] lies within $halo_least um of [lindex $keep_out 0]" }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# PINS
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

foreach {patterns side from to} $pin_plan {
  foreach pattern $patterns {
    set glob [string map {\[ \\[ \] \\]} $pattern]
    set names [lsearch -all -inline -glob [lmap bterm [$block getBTerms] { $bterm getName }] $glob]
    if {![llength $names]} { miss "no port matches $pattern" }
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {[llength [$bterm getBPins]] == 0} {
        miss "port $name is not placed"
        continue
      }
      set box [$bterm getBBox]
      if {[pin_side $bterm] ne $side} {
        miss "port $name is on the [pin_side $bterm] edge, not $side"
        continue
      }
      if {$side in {left right}} {
        set along [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y}]
      } else {
        set along [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x}]
      }
      if {$along < $from || $along > $to} { miss [format "port %s lies %.1f um along the %s edge, outside %s to %s um" $name $along $side $from $to] }
    }
  }
}

# PIN PLACES
# Every signal pin must sit at its place in PIN_PLACES, which for the landscape outline are
# the places of release 1.0 that the chip holds.
set places [setting PIN_PLACES]
if {$places ne "" && ![file readable $places]} {
  miss "PIN_PLACES $places cannot be read"
} elseif {$places ne ""} {
  set table [open $places]
  set listed 0
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name layer x y
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      miss "port $name of $places is not placed"
      continue
    }
    set box [$bterm getBBox]
    set at_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set at_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {abs($at_x - $x) > 0.001 || abs($at_y - $y) > 0.001 || $pin_layer ne $layer} {
      miss [format "port %s lies at (%.3f, %.3f) on %s, not at its place (%.3f, %.3f) on %s" \
        $name $at_x $at_y $pin_layer $x $y $layer]
    }
  }
  close $table
  puts "pins: $listed ports compared with their places in $places"
}

# LAYERS
# Signal wires and pins stay on Metal1 to Metal5, and nothing of the block lies on TopMetal2.
proc shape_layers {shape {block_via getBlockVia}} {
  if {![$shape isVia]} { return [[$shape getTechLayer] getName] }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape $block_via] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# A routed wire is read path by path, since the database gives its shapes only that way.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set layers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { set supply 1 }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] { lappend layers {*}[shape_layers $shape] }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} { lappend layers {*}[shape_layers [$path_shape cget -shape] getVia] }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {$layer eq "TopMetal2" || (!$supply && $layer ni $signal_layers)} { miss "net [$net getName] has shapes on $layer" }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set layers {}
  if {$supply ne "NULL"} {
    foreach bterm [$supply getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
      }
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} { miss "supply $net has pins on {[lsort -unique $layers]}, not on TopMetal1 alone" }
}

# SCAN CHAINS
set scan_masters [lmap pair [setting SCAN_FLOPS] { lindex [split $pair :] 1 }]
set clock_gates [setting CLOCK_GATE_CELLS]
set first_stage_pattern [setting SYNC_FIRST_STAGE]

# Chain lists name instances as the netlist does, without the database's escapes.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc kind {inst} {
  global kinds scan_masters clock_gates
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$name in $scan_masters} {
      set kinds($name) flop
    } elseif {$name in $clock_gates} {
      set kinds($name) clock_gate
    } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set kinds($name) buffer
    } elseif {$inputs == 0} {
      set kinds($name) tie
    } else {
      set kinds($name) other
    }
  }
  return $kinds($name)
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The cell pin or port that drives a net, past buffers and inverters.
proc source_of {net} {
  while {$net ne "NULL"} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
      return {}
    }
    set inst [$iterm getInst]
    if {[kind $inst] ne "buffer"} { return [list $inst [[$iterm getMTerm] getName]] }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return {}
}

# Clock domain of every flop, traced from the clock ports through buffers and clock gates.
set domain {}
foreach {clock count} $chain_plan {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "clock port $clock is missing"
    continue
  }
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [kind $inst] {
        buffer { foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } } }
        clock_gate { if {$pin eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} { lappend nets [[$inst findITerm GCLK] getNet] } }
        flop { if {$pin eq "CLK"} { dict set domain [plain_name $inst] $clock } }
      }
    }
  }
}

set flops {}
set by_name {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[kind $inst] eq "flop"} {
    lappend flops [plain_name $inst]
    dict set by_name [plain_name $inst] $inst
  } elseif {![[$inst getMaster] isBlock] && $master ni $clock_gates && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    miss "flop [$inst getName] ($master) is not a scan flop"
  }
}

set chains {}
if {[catch {open $::env(CHECK_CHAINS)} file]} {
  miss "no chain list $::env(CHECK_CHAINS)"
} else {
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      miss "chain list line not understood: $line"
      continue
    }
    lassign $line chain position clock name
    dict lappend chains $chain [list $position $clock $name]
  }
  close $file
}

set chained {}
set expected {}
foreach {clock count} $chain_plan {
  for {set i 0} {$i < $count} {incr i} { lappend expected $clock }
}
for {set chain 0} {$chain < [llength $expected]} {incr chain} {
  set clock [lindex $expected $chain]
  if {![dict exists $chains $chain]} {
    miss "chain $chain is missing"
    continue
  }
  set entries [lsort -integer -index 0 [dict get $chains $chain]]
  set previous [list port "scan_in\[$chain\]"]
  set domains {}
  set last ""
  foreach entry $entries {
    lassign $entry position listed_clock name
    if {![dict exists $by_name $name]} {
      miss "chain $chain: $name is no scan flop of the design"
      set previous {}
      continue
    }
    set inst [dict get $by_name $name]
    dict set chained $name $chain
    dict set domains [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] 1
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [source_of [$scan_in getNet]] ne $previous} {
      miss "chain $chain: $name/SCD is not joined to the previous link"
    }
    set previous [list $inst Q]
    set last $inst
  }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ne $clock} {
    miss "chain $chain runs in {[dict keys $domains]}, not $clock alone"
  }

  # The scan output follows the last Q through buffers only.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [source_of [$scan_out getNet]] ne $previous} {
    miss "chain $chain: scan_out\[$chain\] does not follow its last flop"
  }

  # The last flop must be no synchronizer's first stage: not named as one, and sampling
  # neither another domain nor a constant.
  if {$last ne ""} {
    lassign [source_of [[$last findITerm D] getNet]] source pin
    if {[string match $first_stage_pattern [$last getName]] || ($source ni {port ""} && ([kind $source] eq "tie" \
        || ([kind $source] eq "flop" && [dict exists $domain [plain_name $source]] \
        && [dict get $domain [plain_name $source]] ne $clock)))} {
      miss "chain $chain ends on [plain_name $last], a synchronizer's first stage"
    }
  }
  puts "chain $chain: $clock, [llength $entries] flops"
}

# A flop out of every chain must be a spare by its connections.
source [file join [file dirname [info script]] spare_groups.tcl]
set spare_flop_ties [setting SPARE_FLOP_TIES]
set unchained_spares 0
foreach name $flops {
  if {[dict exists $chained $name]} continue
  if {[spare_flop [dict get $by_name $name] $spare_flop_ties]} {
    incr unchained_spares
    continue
  }
  miss "flop $name is in no chain and is no spare"
  break
}
puts "scan: $unchained_spares spare flops out of the chains"

# SPARE GROUPS
# A group lies in the region that holds its centroid. Each group must hold the planned cells,
# and the count of each region must be the one that SPARE_GROUPS gives.
set regions {}
if {[catch {dict size [setting SPARE_REGIONS]}]} {
  miss "SPARE_REGIONS is not a list of names and boxes"
} else {
  dict for {region boxes} [setting SPARE_REGIONS] {
    set list {}
    foreach {x0 y0 x1 y1} $boxes { lappend list [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}]] }
    dict set regions $region $list
  }
}
foreach channel [setting SPARE_CHANNELS] {
  if {![dict exists $regions $channel]} { miss "channel $channel is no region of SPARE_REGIONS" }
}
set planned_counts {}
foreach entry [setting SPARE_GROUPS] {
  lassign [split $entry :] region count
  if {![dict exists $regions $region] || ![string is integer -strict $count]} {
    miss "SPARE_GROUPS entry $entry names no region with a count"
    continue
  }
  dict set planned_counts $region $count
}
set tie_high_cell [lindex [setting TIEHI_CELL_AND_PORT] 0]
set tie_low_cell [lindex [setting TIELO_CELL_AND_PORT] 0]
set planned_cells [lsort [concat [setting SPARE_FLOP] [setting SPARE_GATES] $tie_high_cell $tie_high_cell $tie_low_cell \
  $tie_low_cell]]
set tie_fanout [setting SPARE_TIE_FANOUT]

proc region_at {x y} {
  global regions
  dict for {region boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $region }
    }
  }
  return ""
}

# After a metal-only change CHECK_TAKEN lists the spare cells that it took, which then count
# as used cells of their groups.
set taken {}
set taken_lines {}
if {[info exists ::env(CHECK_TAKEN)] && $::env(CHECK_TAKEN) ne ""} {
  lassign [read_spares_taken $::env(CHECK_TAKEN)] taken taken_lines taken_misses
  foreach line $taken_misses { miss [string range $line 6 end] }
}
set groups [spare_groups $taken]
foreach line [check_spares_taken $taken_lines $groups $core_x $core_y] { miss [string range $line 6 end] }
set region_counts {}
set domain_counts {}
set spare_cells {}
foreach group $groups {
  set x [um [dict get $group x]]
  set y [um [dict get $group y]]
  set place [format "(%.1f, %.1f)" [expr {$x - $core_x}] [expr {$y - $core_y}]]
  set cells [concat [dict get $group cells] [dict get $group taken]]
  foreach inst $cells { dict set spare_cells $inst 1 }
  set masters [lsort [lmap inst $cells { [$inst getMaster] getName }]]
  if {$masters ne $planned_cells} { miss "spare group at $place holds {$masters}, not the planned {$planned_cells}" }
  foreach inst $cells {
    if {[spare_tie_level [$inst getMaster]] eq ""} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      if {$loads > $tie_fanout} { miss "spare tie cell [$inst getName] holds $loads inputs, more than $tie_fanout" }
    }
  }
  set region [region_at $x $y]
  if {$region eq ""} {
    miss "spare group at $place lies in no region of SPARE_REGIONS"
  } else {
    dict incr region_counts $region
  }
  set taken_flops [lmap inst [dict get $group taken] { expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]} }]
  foreach flop [concat [dict get $group flops] $taken_flops] {
    set name [plain_name $flop]
    if {![dict exists $domain $name]} {
      miss "spare flop $name at $place is on no clock"
      continue
    }
    dict incr domain_counts [dict get $domain $name]
  }
}

dict for {region boxes} $regions {
  set kind [expr {$region in [setting SPARE_CHANNELS] ? "channel" : "region"}]
  set count [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
  if {$count < $spare_region_least} { miss "$kind $region holds $count spare groups, fewer than $spare_region_least" }
  if {[dict exists $planned_counts $region] && $count != [dict get $planned_counts $region]} {
    miss "$kind $region holds $count spare groups, SPARE_GROUPS gives [dict get $planned_counts $region]"
  } elseif {![dict exists $planned_counts $region]} {
    miss "SPARE_GROUPS gives no count for $kind $region"
  }
  puts "spares: $kind $region, $count groups"
}
foreach {clock least} $spare_domain_plan {
  set count [expr {[dict exists $domain_counts $clock] ? [dict get $domain_counts $clock] : 0}]
  if {$count < $least} { miss "$clock clocks $count spare flops, fewer than $least" }
}
puts "spares: [llength $groups] groups, flops by domain {$domain_counts}, [dict size $taken] cells taken"

# SPREAD
# Manhattan distance from the centre of every logic cell to the nearest group.
set spread_bound [setting SPARE_SPREAD]
set spread 0.0
set farthest ""
if {[llength $groups]} {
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
    if {[um $nearest] > $spread} {
      set spread [um $nearest]
      set farthest [format "%s at (%.1f, %.1f)" [$inst getName] [expr {[um $x] - $core_x}] [expr {[um $y] - $core_y}]]
    }
  }
}
if {![string is double -strict $spread_bound] || $spread > $spread_bound} {
  miss [format "cell %s lies %.1f um from its nearest spare group, beyond SPARE_SPREAD %s um" $farthest $spread $spread_bound]
}
puts [format "spares: farthest cell %s, %.1f um from its nearest group (bound %s um)" $farthest $spread $spread_bound]

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: passed"
