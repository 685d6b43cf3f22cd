source [file join [file dirname [info script]] common.tcl]
load_stage 3_place

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set pitch [dbu $::env(SPARE_PITCH)]
set reach [expr {$pitch / 2}]
lassign $::env(SPARE_OFFSET) offset_x offset_y

proc place_text {x y} {
  global core_x core_y
  return [format "(%.1f, %.1f)" [um [expr {$x - $core_x}]] [um [expr {$y - $core_y}]]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc distance {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc count_groups {key value} {
  global groups
  set count 0
  foreach group $groups {
    if {[dict get $group $key] eq $value} { incr count }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROWS AND KEEP-OUTS
# A group may stand only on a row and outside every SRAM and its halo.
set halo [dbu $::env(MACRO_HALO)]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
set rows [$block getRows]

proc row_at {x y} {
  global rows
  foreach row $rows {
    set box [$row getBBox]
    if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { return $row }
  }
  return ""
}

proc usable {x y} {
  global keep_outs
  foreach box $keep_outs {
    if {[inside $x $y $box]} { return 0 }
  }
  expr {[row_at $x $y] ne ""}
}

# REGIONS
# SPARE_REGIONS gives each logic region of the floorplan as boxes in core coordinates.
set regions {}
dict for {name boxes} $::env(SPARE_REGIONS) {
  if {[llength $boxes] == 0 || [llength $boxes] % 4} { flow_error "SPARE_REGIONS: $name needs boxes of four numbers" }
  set list {}
  foreach {x0 y0 x1 y1} $boxes {
    lappend list [list [expr {$core_x + [dbu $x0]}] [expr {$core_y + [dbu $y0]}] \
      [expr {$core_x + [dbu $x1]}] [expr {$core_y + [dbu $y1]}]]
  }
  dict set regions $name $list
}
foreach channel $::env(SPARE_CHANNELS) {
  if {![dict exists $regions $channel]} { flow_error "channel $channel is no region of SPARE_REGIONS" }
}

proc region_of {x y} {
  global regions
  dict for {name boxes} $regions {
    foreach box $boxes {
      if {[inside $x $y $box]} { return $name }
    }
  }
  return ""
}

# CLOCK DOMAINS
# Each clock port is traced through buffers, inverters and clock gates to its flops. The
# gates that the port reaches first are the domain's root gate and its twin, and a spare
# flop hangs on the root gate's output, which carries most of the domain's flops.
set scan_masters [lmap pair $::env(SCAN_FLOPS) { lindex [split $pair :] 1 }]

proc passes_clock {master} {
  set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
  expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

proc flop_count {net} {
  global scan_masters
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $scan_masters && [[$iterm getMTerm] getName] eq "CLK"} { incr count }
  }
  return $count
}

set clocks [lmap entry $::env(SCAN_CHAINS) { lindex [split $entry :] 0 }]
set core_clock [lindex $clocks 0]
set flops {}
set root_nets {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { flow_error "clock port $clock not found" }
  set queue [list [list [$port getNet] 0]]
  set seen {}
  set roots {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] in $::env(CLOCK_GATE_CELLS)} {
        set output [[$inst findITerm GCLK] getNet]
        if {$pin ne "CLK" || $output eq "NULL"} continue
        if {!$gated} { lappend roots $inst }
        lappend queue [list $output 1]
      } elseif {[$master getName] in $scan_masters} {
        if {$pin eq "CLK"} { lappend flops [list $inst $clock {*}[centre $inst]] }
      } elseif {[passes_clock $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $gated] }
        }
      }
    }
  }
  if {![llength $roots]} { flow_error "$clock reaches no clock gate" }
  set root [lindex [lsort -decreasing -integer -index 1 [lmap gate $roots {
    list $gate [flop_count [[$gate findITerm GCLK] getNet]]
  }]] 0 0]
  dict set root_nets $clock [[$root findITerm GCLK] getNet]
  puts [format "spares: %-10s root gate %s, gated clock %s, %d flops on it" $clock [$root getName] \
    [[[$root findITerm GCLK] getNet] getName] [flop_count [[$root findITerm GCLK] getNet]]]
}

# GRID
# Groups stand at every grid point that falls on a row outside the SRAMs and their halos.
set groups {}
for {set y [expr {$core_y + [dbu $offset_y]}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {$core_x + [dbu $offset_x]}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![usable $x $y]} continue
    set region [region_of $x $y]
    if {$region eq ""} { flow_error "grid point [place_text $x $y] lies in no region of SPARE_REGIONS" }
    lappend groups [dict create x $x y $y region $region origin grid]
  }
}

# CHANNELS
# A channel between two SRAM rows that the grid misses gets groups along its centre line,
# midway between the halos below and above it, at the grid's columns.
foreach channel $::env(SPARE_CHANNELS) {
  lassign [lindex [dict get $regions $channel] 0] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set bottom $y0
  set top $y1
  foreach box $keep_outs {
    lassign $box kx0 ky0 kx1 ky1 name
    if {$kx1 <= $x0 || $kx0 >= $x1 || $ky1 <= $y0 || $ky0 >= $y1} continue
    if {$ky1 <= $middle} {
      set bottom [expr {max($bottom, $ky1)}]
    } elseif {$ky0 >= $middle} {
      set top [expr {min($top, $ky0)}]
    } else {
      flow_error "the halo of $name crosses the middle of channel $channel"
    }
  }
  set line [expr {($bottom + $top) / 2}]
  set covered [count_groups region $channel]
  puts [format "spares: channel %s, %.1f um high between halos, centre line y = %.1f, %d grid groups" \
    $channel [um [expr {$top - $bottom}]] [um [expr {$line - $core_y}]] $covered]
  if {$covered} continue

  set added 0
  set first [expr {$core_x + [dbu $offset_x]}]
  for {set x [expr {$first + (($x0 - $first + $pitch - 1) / $pitch) * $pitch}]} {$x < $x1} {incr x $pitch} {
    if {![usable $x $line]} continue
    lappend groups [dict create x $x y $line region $channel origin channel]
    incr added
  }
  if {!$added} {
    set x [expr {($x0 + $x1) / 2}]
    if {![usable $x $line]} { flow_error "channel $channel has no row at [place_text $x $line]" }
    lappend groups [dict create x $x y $line region $channel origin channel]
  }
}

# REGIONS WITHOUT A GROUP
# A region that neither the grid nor a channel line reaches gets one group at the cell
# nearest the centroid of its logic.
set cells_by_region {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [centre $inst] x y
  set region [region_of $x $y]
  if {$region ne ""} { dict lappend cells_by_region $region [list $x $y] }
}
dict for {region boxes} $regions {
  if {[count_groups region $region]} continue
  if {![dict exists $cells_by_region $region]} { flow_error "region $region holds no cells" }
  set points [dict get $cells_by_region $region]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best [lindex [lsort -integer -index 2 [lmap point $points {
    list {*}$point [distance {*}$point $mean_x $mean_y]
  }]] 0]
  lappend groups [dict create x [lindex $best 0] y [lindex $best 1] region $region origin region]
}

# DOMAINS
# A group's flop takes the domain with the most flops within half a pitch of the group, the
# core domain where none lies near. A domain short of its least count then takes over the
# core groups with most of its flops near, and where no core group has any, a group is added
# at the median of its flops that no group of its own serves yet.
proc near_counts {x y} {
  global flops reach
  set counts {}
  foreach flop $flops {
    lassign $flop inst domain flop_x flop_y
    if {abs($flop_x - $x) <= $reach && abs($flop_y - $y) <= $reach} { dict incr counts $domain }
  }
  return $counts
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set assigned {}
foreach group $groups {
  set counts [near_counts [dict get $group x] [dict get $group y]]
  set best $core_clock
  set most 0
  foreach clock $clocks {
    if {[dict exists $counts $clock] && [dict get $counts $clock] > $most} {
      set best $clock
      set most [dict get $counts $clock]
    }
  }
  dict set group domain $best
  dict set group near $counts
  dict set group choice [expr {$most ? "most" : "none"}]
  lappend assigned $group
}
set groups $assigned

foreach entry $::env(SPARE_DOMAIN_GROUPS) {
  lassign [split $entry :] clock least
  if {$clock ni $clocks} { flow_error "SPARE_DOMAIN_GROUPS names $clock, which is no clock of SCAN_CHAINS" }
  while {[count_groups domain $clock] < $least} {
    set best -1
    set most 0
    set index 0
    foreach group $groups {
      set near [dict get $group near]
      if {[dict get $group domain] eq $core_clock && [dict exists $near $clock] && [dict get $near $clock] > $most} {
        set best $index
        set most [dict get $near $clock]
      }
      incr index
    }
    if {$best >= 0} {
      lset groups $best [dict replace [lindex $groups $best] domain $clock choice least]
      continue
    }

    set unserved {}
    foreach flop $flops {
      lassign $flop inst domain x y
      if {$domain ne $clock} continue
      set served 0
      foreach group $groups {
        if {[dict get $group domain] eq $clock && abs($x - [dict get $group x]) <= $reach \
            && abs($y - [dict get $group y]) <= $reach} {
          set served 1
          break
        }
      }
      if {!$served} { lappend unserved [list $x $y] }
    }
    if {[llength $unserved]} {
      set median_x [median [lmap point $unserved { lindex $point 0 }]]
      set median_y [median [lmap point $unserved { lindex $point 1 }]]
      lassign [lindex [lsort -integer -index 2 [lmap point $unserved {
        list {*}$point [distance {*}$point $median_x $median_y]
      }]] 0] x y
    } else {
      # Every flop of a small domain can lie within reach of its first group. The next one
      # then goes to the flop farthest from the domain's groups.
      set farthest -1
      foreach flop $flops {
        lassign $flop inst domain flop_x flop_y
        if {$domain ne $clock} continue
        set nearest {}
        foreach group $groups {
          if {[dict get $group domain] ne $clock} continue
          set gap [distance $flop_x $flop_y [dict get $group x] [dict get $group y]]
          if {$nearest eq {} || $gap < $nearest} { set nearest $gap }
        }
        if {$nearest ne {} && $nearest > $farthest} {
          set farthest $nearest
          set x $flop_x
          set y $flop_y
        }
      }
      if {$farthest < 0} { flow_error "$clock has no flops to place a spare group by" }
    }
    set region [region_of $x $y]
    if {$region eq ""} { flow_error "the $clock flops at [place_text $x $y] lie in no region of SPARE_REGIONS" }
    lappend groups [dict create x $x y $y region $region origin domain domain $clock near [near_counts $x $y] \
      choice added]
  }
}

# GROUP CELLS
# The flop's ties come from SPARE_FLOP_TIES, and its clock is its domain's gated clock. The
# group's own tie cells hold every other input. The kit's fanout limit of 8 binds a tie output
# too, so the group has two tie-high and two tie-low cells, and the gates' inputs are dealt
# over the four nets in turn, which keeps the group one connected set. Outputs stay open.
lassign $::env(TIEHI_CELL_AND_PORT) tie_high_cell tie_high_port
lassign $::env(TIELO_CELL_AND_PORT) tie_low_cell tie_low_port
set site_width [[[lindex $rows 0] getSite] getWidth]

proc short_name {master} {
  regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}
}

proc make_cell {master name} {
  global db block
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { flow_error "no cell $master" }
  return [odb::dbInst_create $block $cell $name]
}

proc add_group {name group} {
  global block tie_high_cell tie_high_port tie_low_cell tie_low_port root_nets
  set ties {}
  set nets {}
  foreach level {0 1} cell [list $tie_low_cell $tie_high_cell] port [list $tie_low_port $tie_high_port] \
    label {low high} {
    foreach index {1 2} {
      set net [odb::dbNet_create $block ${name}_${label}_$index]
      set tie [make_cell $cell ${name}_tie_${label}_$index]
      [$tie findITerm $port] connect $net
      lappend ties $tie
      lappend nets $net
      dict set loads $net 0
      dict lappend by_level $level $net
    }
  }

  set flop [make_cell $::env(SPARE_FLOP) ${name}_flop]
  set next {0 0 1 0}
  foreach tie $::env(SPARE_FLOP_TIES) {
    lassign [split $tie :] pin level
    set choices [dict get $by_level $level]
    set net [lindex $choices [expr {[dict get $next $level] % [llength $choices]}]]
    dict incr next $level
    [$flop findITerm $pin] connect $net
    dict incr loads $net
  }
  [$flop findITerm CLK] connect [dict get $root_nets [dict get $group domain]]

  set gates {}
  set used {}
  set turn 0
  foreach master $::env(SPARE_GATES) {
    set name_part [short_name $master]
    if {[llength [lsearch -all -exact $::env(SPARE_GATES) $master]] > 1} {
      dict incr used $master
      append name_part _[format %c [expr {96 + [dict get $used $master]}]]
    }
    set gate [make_cell $master ${name}_$name_part]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      for {set tries 0} {$tries < [llength $nets]} {incr tries} {
        set net [lindex $nets [expr {$turn % [llength $nets]}]]
        incr turn
        if {[dict get $loads $net] < $::env(SPARE_TIE_FANOUT)} break
      }
      if {[dict get $loads $net] >= $::env(SPARE_TIE_FANOUT)} {
        flow_error "the tie cells of $name hold more than $::env(SPARE_TIE_FANOUT) inputs each"
      }
      $iterm connect $net
      dict incr loads $net
    }
    lappend gates $gate
  }

  foreach object [concat $gates $ties $nets] { $object setDoNotTouch 1 }
  return [concat [list $flop] $gates $ties]
}

# The group starts on two rows around its point, the flop, multiplexer and XOR on the
# first, and the legalizer then finds each cell a free site nearby.
proc place_group {cells x y} {
  global core_x site_width
  set row [row_at $x $y]
  set height [[$row getBBox] dy]
  set lines [list $row]
  foreach step [list $height [expr {-$height}]] {
    set other [row_at $x [expr {[[$row getBBox] yMin] + $step + $height / 2}]]
    if {$other ne ""} {
      lappend lines $other
      break
    }
  }
  set start [expr {$core_x + (($x - $core_x) / $site_width - 28) * $site_width}]
  set cursor [lrepeat [llength $lines] $start]
  set index 0
  foreach inst $cells {
    set line [expr {$index < 3 ? 0 : [llength $lines] - 1}]
    set row [lindex $lines $line]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $cursor $line] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    lset cursor $line [expr {[lindex $cursor $line] + [[$inst getMaster] getWidth]}]
    incr index
  }
}

set before {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set before $inst [$inst getLocation] }
}

set ordered {}
dict for {region boxes} $regions {
  set keyed {}
  foreach group $groups {
    if {[dict get $group region] eq $region} { lappend keyed [list [dict get $group y] [dict get $group x] $group] }
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
}
set groups {}
set numbers {}
foreach group $ordered {
  set region [dict get $group region]
  dict incr numbers $region
  set name spare_${region}_[dict get $numbers $region]
  set cells [add_group $name $group]
  place_group $cells [dict get $group x] [dict get $group y]
  dict set group name $name
  dict set group cells $cells
  lappend groups $group
}

# LEGALIZATION
global_connect
detailed_placement
set moved 0
set farthest_move 0
dict for {inst location} $before {
  set shift [distance {*}$location {*}[$inst getLocation]]
  if {$shift} {
    incr moved
    set farthest_move [expr {max($farthest_move, $shift)}]
  }
}
puts [format "spares: legalization moved %d placed cells, at most %.1f um" $moved [um $farthest_move]]
check_placement -verbose
check_supplies
check_timing_setup

# REPORT
# A group's place is the centroid of its cells after legalization, in core coordinates.
set spare_area 0.0
set spare_cells {}
set lines {}
lappend lines [format "%-24s %-14s %-8s %-10s %-6s %-16s %-16s %8s %6s" group region origin domain chosen \
  "flops near" "place um" "moved" cells]
set centres {}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $group cells] {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict set spare_cells [$inst getName] 1
  }
  set count [llength [dict get $group cells]]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend centres [list $x $y]
  set near [join [lmap clock $clocks { expr {[dict exists $group near $clock] ? [dict get $group near $clock] : 0} }] /]
  lappend lines [format "%-24s %-14s %-8s %-10s %-6s %-16s %-16s %5.1f um %6d" [dict get $group name] \
    [dict get $group region] [dict get $group origin] [dict get $group domain] [dict get $group choice] $near \
    [place_text $x $y] [um [distance $x $y [dict get $group x] [dict get $group y]]] $count]
}

set spread 0
set farthest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $spare_cells [$inst getName]]} continue
  lassign [centre $inst] x y
  set nearest ""
  foreach point $centres {
    set length [distance $x $y {*}$point]
    if {$nearest eq "" || $length < $nearest} { set nearest $length }
  }
  if {$nearest > $spread} {
    set spread $nearest
    set farthest "[$inst getName] at [place_text $x $y]"
  }
}

lappend lines ""
dict for {region boxes} $regions {
  set kind [expr {$region in $::env(SPARE_CHANNELS) ? "channel" : "region"}]
  lappend lines [format "%-7s %-14s %3d groups" $kind $region [count_groups region $region]]
}
foreach clock $clocks {
  lappend lines [format "domain  %-14s %3d groups" $clock [count_groups domain $clock]]
}
lappend lines [format "total   %d groups, %d cells, %.1f um2" [llength $groups] [dict size $spare_cells] $spare_area]
lappend lines [format "spread  %.1f um (Manhattan) from %s to its nearest group" [um $spread] $farthest]
set file [open [report_file 3_spares.txt] w]
puts $file "Spare groups at a pitch of $::env(SPARE_PITCH) um, grid offset $::env(SPARE_OFFSET) um"
puts $file "Places are cell centroids in core coordinates, moved is the distance from the planned point."
puts $file "Flops near: flops of [join $clocks /] within half a pitch. Chosen: the domain with most"
puts $file "flops near (most), none near (none), taken over to meet SPARE_DOMAIN_GROUPS (least), or added.\n"
puts $file [join $lines \n]
close $file
puts [join [lmap line $lines { string cat "spares: " $line }] \n]

estimate_parasitics -placement
report_utilization
puts "setup at the slow corner, functional mode, ideal clocks:"
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_spares
write_verilog [flow_file 3_spares.v]
