source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 6_base
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set core [$block getCoreArea]

proc eco_error {message} {
  puts "ECO ERROR: $message"
}

proc place_text {x y} {
  global core
  format "(%.2f, %.2f)" [um [expr {$x - [$core xMin]}]] [um [expr {$y - [$core yMin]}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A name from the patch may be written as in the netlist, without the database's escapes
# before brackets.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

# BASE INSTANCES
# Every instance of the base with its master, place, orientation and status, fill included.
proc instance_table {} {
  global block
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}
set base_instances [instance_table]
puts "eco: base $::env(FLOW_DIR)/6_base.odb, [dict size $base_instances] instances"

# INCREMENTAL ROUTING
# The global router follows every change from here on, new nets included.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH
# flop NAME D=NET RESET_B=NET
# gate NAME KIND PIN=NET ...
# rewire INSTANCE/PIN NET
# NET is net:NAME, pin:INSTANCE/PIN, new:NAME, tie:0 or tie:1. Every fault of the patch is
# reported before the stage stops, and nothing is changed until the whole patch is found good.
set patch_file $::env(ECO_PATCH)
if {![file readable $patch_file]} { flow_error "cannot read the patch $patch_file" }
set kinds {mux2 xor2 nand2 nor2 inv a21oi o21ai dlygate4sd3}
set lines {}
set faults 0
set number 0

proc fault {where message} {
  global faults
  eco_error "$where: $message"
  incr faults
}

set stream [open $patch_file]
while {[gets $stream text] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
  if {![llength $words]} continue
  set where "$patch_file:$number"
  lassign $words verb name
  switch -- $verb {
    flop - gate {
      set kind [expr {$verb eq "flop" ? "flop" : [lindex $words 2]}]
      set pairs [lrange $words [expr {$verb eq "flop" ? 2 : 3}] end]
      set pins {}
      set bad 0
      set near_name ""
      foreach pair $pairs {
        if {[regexp {^near=([A-Za-z0-9_.$\[\]\\]+)$} $pair -> near_name]} continue
        if {![regexp {^([A-Za-z0-9_]+)=((?:net|pin|new):\S+|tie:[01])$} $pair -> pin reference]} {
          fault $where "'$pair' is not PIN=net:NAME, pin:INSTANCE/PIN, new:NAME, tie:0 or tie:1"
          incr bad
        } elseif {[dict exists $pins $pin]} {
          fault $where "pin $pin is given twice"
          incr bad
        } else {
          dict set pins $pin $reference
        }
      }
      if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $name]} {
        fault $where "name '$name' is not a plain identifier"
      } elseif {[lsearch -exact [lmap line $lines { dict get $line name }] $name] >= 0} {
        fault $where "name $name is used twice"
      } elseif {$verb eq "gate" && $kind ni $kinds} {
        fault $where "unknown kind '$kind', not one of $kinds"
      } elseif {$verb eq "flop" && [lsort [dict keys $pins]] ne {D RESET_B}} {
        fault $where "a flop takes exactly D= and RESET_B="
      } elseif {$verb eq "gate" && ![dict size $pins]} {
        fault $where "gate $name connects no pin"
      } elseif {!$bad} {
        lappend lines [dict create verb $verb where $where name $name kind $kind pins $pins near $near_name]
      }
    }
    rewire {
      if {[llength $words] != 3 || ![regexp {^(?:net|pin|new):\S+$} [lindex $words 2]]} {
        fault $where "rewire takes INSTANCE/PIN and a net:, pin: or new: net"
      } else {
        lappend lines [dict create verb rewire where $where name "" target [lindex $words 1] \
          pins [dict create target [lindex $words 2]]]
      }
    }
    default { fault $where "unknown line '$verb', not flop, gate or rewire" }
  }
}
close $stream
if {![llength $lines] && !$faults} { flow_error "$patch_file holds no change" }

# THE CHANGED UNIT
# ECO_UNIT is the instance pattern of the unit that the change touches; the spare groups near
# its cells are open to the patch.
set frame_sync {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_UNIT) [$inst getName]]} { lappend frame_sync $inst }
}
if {![llength $frame_sync]} { flow_error "no cell matches $::env(ECO_UNIT)" }
set sum_x 0
set sum_y 0
foreach inst $frame_sync {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set frame_sync_centre [list [expr {$sum_x / [llength $frame_sync]}] [expr {$sum_y / [llength $frame_sync]}]]
puts "eco: [llength $frame_sync] cells of $::env(ECO_UNIT) around [place_text {*}$frame_sync_centre]"

# SPARE GROUPS
# Spare cells are spare_<region>_<n>_<kind>, with tie cells <group>_tie_high_<i> and
# <group>_tie_low_<i>. A group is near when it lies within ECO_GROUP_REACH of a frame
# synchronizer cell, and its flop's domain is the clock port that its clock pin traces back to.
set tie_high_cell [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_low_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]

proc tie_level {net} {
  global tie_high_cell tie_low_cell
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    switch -- [[[$iterm getInst] getMaster] getName] \
      $tie_high_cell { return 1 } \
      $tie_low_cell { return 0 }
  }
  return ""
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && [tie_level $net] eq ""} { return 0 }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}

# The clock port behind a clock net, through the buffers' A and the clock gates' CLK pins.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set reach [dbu $::env(ECO_GROUP_REACH)]
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[a-z_]+_[0-9]+)_(flop|mux2|xor2|nand2_[a-z]|nor2_[a-z]|inv_[a-z]|a21oi|o21ai|dlygate4sd3|tie_(?:high|low)_[0-9]+)$} \
      [$inst getName] -> group part]} continue
  dict lappend groups $group [list $part $inst]
}
set near {}
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  set domain ""
  foreach member $members {
    lassign $member part inst
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    if {$part eq "flop"} { set domain [clock_source [[$inst findITerm CLK] getNet]] }
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set distance ""
  foreach inst $frame_sync {
    lassign [centre $inst] cell_x cell_y
    set length [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
    if {$distance eq "" || $length < $distance} { set distance $length }
  }
  if {$distance > $reach} continue
  dict set near $group [dict create x $x y $y domain $domain distance $distance members $members]
}
if {![dict size $near]} { flow_error "no spare group lies within $::env(ECO_GROUP_REACH) um of $::env(ECO_UNIT)" }
foreach group [lsort -dictionary [dict keys $near]] {
  set free [lmap member [dict get $near $group members] {
    lassign $member part inst
    expr {[string match tie_* $part] || ![is_free $inst] ? [continue] : $part}
  }]
  puts [format "eco: group %-22s %-10s at %-20s %6.1f um from the unit, free: %s" $group \
    [dict get $near $group domain] [place_text [dict get $near $group x] [dict get $near $group y]] \
    [um [dict get $near $group distance]] $free]
}

# PATCH CHECKS
# Each pin must be a signal pin of its kind's cell, an output may drive only a new net, a
# rewired pin must be an input of an existing cell, and each new net needs one driver and a
# load. A flop's Q drives the new net of the flop's own name.
proc split_pin {text} {
  set cut [string last / $text]
  if {$cut <= 0} { return NULL }
  set inst [find_object Inst [string range $text 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $text [expr {$cut + 1}] end]]
}

set masters {}
dict for {group entry} $near {
  foreach member [dict get $entry members] {
    lassign $member part inst
    regsub {_[a-z]$} $part {} kind
    if {![dict exists $masters $kind]} { dict set masters $kind [$inst getMaster] }
  }
}

set drivers {}
set loads {}
foreach line $lines {
  set where [dict get $line where]
  set outputs {}
  if {[dict get $line verb] eq "rewire"} {
    set iterm [split_pin [dict get $line target]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      fault $where "[dict get $line target] is no input pin of the base"
    } elseif {[regexp {^spare_} [[$iterm getInst] getName]] || [tie_level [$iterm getNet]] ne ""} {
      fault $where "[[$iterm getInst] getName] is a spare cell, and rewire moves pins of existing cells only"
    }
  } elseif {![dict exists $masters [dict get $line kind]]} {
    fault $where "no group near the unit has a [dict get $line kind]"
    continue
  } else {
    set master [dict get $masters [dict get $line kind]]
    dict for {pin reference} [dict get $line pins] {
      set mterm [$master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getSigType] ne "SIGNAL" || ($pin in {CLK SCD SCE Q Q_N} && [dict get $line verb] eq "flop")} {
        fault $where "[dict get $line kind] has no pin $pin that the patch may connect"
      } elseif {[$mterm getIoType] eq "OUTPUT" && ![string match new:* $reference]} {
        fault $where "output $pin may drive a new: net only"
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        dict lappend drivers [string range $reference 4 end] $where
        lappend outputs $pin
      }
    }
    if {[dict get $line verb] eq "flop"} { dict lappend drivers [dict get $line name] $where }
  }
  dict for {pin reference} [dict get $line pins] {
    set name [string range $reference 4 end]
    switch -glob -- $reference {
      net:* {
        if {[find_object Net $name] eq "NULL"} { fault $where "no net $name in the base" }
      }
      pin:* {
        set iterm [split_pin $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fault $where "no connected pin $name in the base" }
      }
      new:* {
        if {[$block findNet eco_$name] ne "NULL"} { fault $where "net eco_$name is already in the base" }
        if {$pin ni $outputs} { dict lappend loads $name $where }
      }
    }
  }
}
foreach name [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
  set count [expr {[dict exists $drivers $name] ? [llength [dict get $drivers $name]] : 0}]
  if {$count != 1} { fault $patch_file "new net $name has $count drivers" }
  if {![dict exists $loads $name]} { fault $patch_file "new net $name drives nothing" }
}
if {$faults} { flow_error "$faults faults in $patch_file, nothing was changed" }

# NETS OF THE PATCH
# pin: and net: are read before anything changes, and the new nets are made.
set new_nets {}
foreach name [dict keys $drivers] { dict set new_nets $name [odb::dbNet_create $block eco_$name] }

proc net_of {reference} {
  global new_nets
  set name [string range $reference 4 end]
  switch -glob -- $reference {
    net:* { return [find_object Net $name] }
    pin:* { return [[split_pin $name] getNet] }
    new:* { return [dict get $new_nets $name] }
    default { return $reference }
  }
}

set resolved {}
foreach line $lines {
  set nets {}
  dict for {pin reference} [dict get $line pins] { dict set nets $pin [net_of $reference] }
  if {[dict get $line verb] eq "flop"} { dict set nets Q [dict get $new_nets [dict get $line name]] }
  lappend resolved [dict replace $line resolved $nets]
}
set lines $resolved

# CONNECTIONS
# Every pin that moves is recorded with the net that it leaves and the net that it joins,
# and both nets lose their wires before routing. Spare cells and their tie nets are
# dont_touch, which the database enforces on connections, so it is lifted for the move and
# set again.
set touched {}
set moves {}
set joined {}

proc move_pin {iterm net} {
  global touched moves joined
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} return
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach other [list $old $net] {
    if {$other eq "NULL"} continue
    dict set held_nets $other [$other isDoNotTouch]
    $other setDoNotTouch 0
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict for {other state} $held_nets {
    $other setDoNotTouch $state
    dict set touched [$other getName] $other
  }
  if {[$iterm isInputSignal] && [tie_level $net] eq ""} { lappend joined $iterm }
  lappend moves [format "%s/%s: %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# The group's tie net of a level with the fewest loads.
proc tie_net {group level} {
  global near
  set best NULL
  foreach member [dict get $near $group members] {
    lassign $member part inst
    if {![string match tie_* $part]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || [tie_level $net] ne $level} continue
      if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} { set best $net }
    }
  }
  return $best
}

# REWIRES
# Existing pins move first, so that the cells that drive their new nets are taken near them.
foreach line $lines {
  if {[dict get $line verb] eq "rewire"} { move_pin [split_pin [dict get $line target]] [dict get $line resolved target] }
}

# CELLS TAKEN
# Each line takes the free spare of its kind nearest the centroid of the pins already on its
# nets. Lines whose nets hold pins go first, in patch order, and a line with none takes the
# unit's centroid. A flop takes only a group whose flop is on clk_core.
set taken {}
set taken_cells {}

proc pin_centroid {nets} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net $nets {
    if {[string match tie:* $net] || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}
}

proc take_spare {kind point groups} {
  global near taken_cells
  set best ""
  set best_length ""
  dict for {group entry} $near {
    if {[llength $groups] && $group ni $groups} continue
    if {$kind eq "flop" && [dict get $entry domain] ne "clk_core"} continue
    foreach member [dict get $entry members] {
      lassign $member part inst
      if {$part ne $kind && ![string match ${kind}_? $part]} continue
      if {[dict exists $taken_cells [$inst getName]] || ![is_free $inst]} continue
      lassign [centre $inst] x y
      set length [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best eq "" || $length < $best_length} {
        set best [list $inst $group $length]
        set best_length $length
      }
    }
  }
  if {$best ne ""} { dict set taken_cells [[lindex $best 0] getName] 1 }
  return $best
}

proc record_taken {inst name kind group} {
  global taken
  lassign [centre $inst] x y
  lappend taken [dict create inst $inst name $name kind $kind group $group x $x y $y]
}

# A line with near= takes the spare nearest that cell instead, an existing cell or one taken
# by an earlier line of the patch, so that logic of one register stays together.
proc near_point {name} {
  global taken
  foreach entry $taken {
    if {[dict get $entry name] eq $name} { return [list [dict get $entry x] [dict get $entry y]] }
  }
  set inst [find_object Inst $name]
  if {$inst ne "NULL"} { return [centre $inst] }
  return ""
}

set patch_names [lmap line $lines { dict get $line name }]
foreach line $lines {
  if {[dict get $line verb] eq "rewire" || [dict get $line near] eq ""} continue
  set name [dict get $line near]
  if {$name ni $patch_names && [find_object Inst $name] eq "NULL"} {
    flow_error "[dict get $line where]: near=$name names no cell of the base or of the patch"
  }
}

set waiting [lmap line $lines { expr {[dict get $line verb] eq "rewire" ? [continue] : $line} }]
while {[llength $waiting]} {
  set index 0
  set point ""
  for {set i 0} {$i < [llength $waiting]} {incr i} {
    set candidate [lindex $waiting $i]
    if {[dict get $candidate near] ne ""} {
      set point [near_point [dict get $candidate near]]
    } else {
      set point [pin_centroid [dict values [dict get $candidate resolved]]]
    }
    if {$point ne ""} {
      set index $i
      break
    }
  }
  if {$point eq ""} { set point $frame_sync_centre }
  set line [lindex $waiting $index]
  set waiting [lreplace $waiting $index $index]

  set choice [take_spare [dict get $line kind] $point {}]
  if {$choice eq ""} {
    flow_error "[dict get $line where]: no free [dict get $line kind] is left in the groups near the unit"
  }
  lassign $choice inst group length
  record_taken $inst [dict get $line name] [dict get $line kind] $group
  puts [format "eco: %-12s %-11s takes %-28s at %s, %.1f um from its pins" [dict get $line name] [dict get $line kind] \
    [$inst getName] [place_text {*}[centre $inst]] [um $length]]

  # Pins named in the line leave their ties, and a tie: pin moves to the group's tie net of
  # that level unless it is on one already.
  dict for {pin net} [dict get $line resolved] {
    set iterm [$inst findITerm $pin]
    if {[string match tie:* $net]} {
      set level [string index $net end]
      if {[tie_level [$iterm getNet]] eq $level} continue
      set net [tie_net $group $level]
      if {$net eq "NULL"} { flow_error "group $group has no tie net at $level" }
    }
    move_pin $iterm $net
  }
}

# SCAN CHAIN
# The flops taken go into the clk_core chain at the chained flop nearest to them, ahead of
# it: the first takes that flop's scan data net, each next one the Q of the one before, and
# that flop takes the last one's Q. All take its scan enable net.
set chain_lines {}
set stream [open $::env(ECO_BASE_CHAINS)]
while {[gets $stream text] >= 0} {
  if {[string match #* $text] || [string trim $text] eq ""} continue
  if {[llength $text] != 4} { flow_error "$::env(ECO_BASE_CHAINS): line not understood: $text" }
  lappend chain_lines $text
}
close $stream

set flops [lmap entry $taken { expr {[dict get $entry kind] eq "flop" ? $entry : [continue]} }]
if {[llength $flops]} {
  set flop_x [expr {[tcl::mathop::+ {*}[lmap entry $flops { dict get $entry x }]] / [llength $flops]}]
  set flop_y [expr {[tcl::mathop::+ {*}[lmap entry $flops { dict get $entry y }]] / [llength $flops]}]
  set insertion ""
  set best ""
  foreach text $chain_lines {
    lassign $text chain position clock name
    if {$clock ne "clk_core"} continue
    set inst [find_object Inst $name]
    if {$inst eq "NULL"} { flow_error "chained flop $name is not in the base" }
    lassign [centre $inst] x y
    set length [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $length < $best} {
      set best $length
      set insertion [list $chain $position $inst]
    }
  }
  if {$insertion eq ""} { flow_error "no clk_core chain in $::env(ECO_BASE_CHAINS)" }
  lassign $insertion chain position next
  set scan_in [[$next findITerm SCD] getNet]
  set scan_enable [[$next findITerm SCE] getNet]
  puts [format "eco: the flops go into chain %d ahead of %s (position %d, %.1f um away), scan data %s, enable %s" \
    $chain [$next getName] $position [um $best] [$scan_in getName] [$scan_enable getName]]
  foreach entry $flops {
    set inst [dict get $entry inst]
    move_pin [$inst findITerm SCD] $scan_in
    move_pin [$inst findITerm SCE] $scan_enable
    set scan_in [[$inst findITerm Q] getNet]
  }
  move_pin [$next findITerm SCD] $scan_in

  set chained {}
  foreach text $chain_lines {
    lassign $text line_chain line_position clock name
    if {$line_chain == $chain && $line_position == $position} {
      foreach entry $flops { lappend chained [list $chain clk_core [[dict get $entry inst] getName]] }
    }
    lappend chained [list $line_chain $clock $name]
  }
  set chain_lines {}
  set counts {}
  foreach entry $chained {
    lassign $entry line_chain clock name
    if {![dict exists $counts $line_chain]} { dict set counts $line_chain 0 }
    lappend chain_lines [list $line_chain [dict get $counts $line_chain] $clock $name]
    dict incr counts $line_chain
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires. Antennas are cured with metal bridges
# alone, because a diode would be a new cell. A detailed route that stops on a pin without
# access (DRT-1231) is run once more with the named nets' wires destroyed too.
set touched_all {}
proc route_touched {round} {
  global touched touched_all
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set touched_all $name $net
  }
  puts "eco: round $round reroutes [dict size $touched] nets"
  global_route -end_incremental

  set route_args [list -output_drc [report_file 6_eco_route_drc_$round.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -bridge_antennas -verbose 1]
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$route_args } message]
  set text [utl::teeStringEnd]
  if {$failed && [string match *DRT-1231* "$text $message"]} {
    set nets {}
    foreach word [regexp -all -inline {\S+} "$text $message"] {
      set iterm [split_pin [string trim $word ".,;:'\""]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
    }
    if {![dict size $nets]} { flow_error "detailed route stopped with DRT-1231 on no pin that could be found" }
    puts "eco: DRT-1231, the wires of [dict size $nets] more nets are destroyed: [dict keys $nets]"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set touched_all $name $net
    }
    global_route -end_incremental
    set failed [catch { detailed_route {*}$route_args } message]
  }
  if {$failed} { flow_error "detailed route failed: $message" }

  set violations [check_antennas -report_file [report_file 6_eco_antenna_$round.rpt]]
  if {$violations} {
    global_route -start_incremental
    repair_antennas $::env(ANTENNA_DIODE) -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations [check_antennas -report_file [report_file 6_eco_antenna_$round.rpt]]
  }
  if {$violations} { flow_error "$violations antenna violations remain after bridging" }
}

route_touched 1

# HOLD
# Timed with the extracted wires, as in the final stage. A register's data or scan input or
# a rewired pin that the change joined to a net, and whose hold slack is below
# ECO_HOLD_MARGIN, gets the nearest free delay cell of the groups already taken, ahead of
# it. The delay cell's own wires are then routed and timed again.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [flow_file $name]
  read_spef [flow_file $name]
}

proc hold_slack {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min
}

extract_for_timing 6_eco_route.spef
set rewired [lmap line $lines { expr {[dict get $line verb] eq "rewire" ? [split_pin [dict get $line target]] : [continue]} }]
set short {}
foreach iterm [lsort -unique $joined] {
  set pin [[$iterm getMTerm] getName]
  set register [expr {[[[$iterm getInst] getMaster] getName] in [lmap pair $::env(SCAN_FLOPS) { lindex [split $pair :] 1 }] \
    && $pin in {D SCD}}]
  if {!$register && $iterm ni $rewired} continue
  set slack [hold_slack $iterm]
  puts [format "eco: hold at %s/%s %.3f ns" [[$iterm getInst] getName] $pin $slack]
  if {$slack < $::env(ECO_HOLD_MARGIN)} { lappend short $iterm }
}

if {![llength $short]} {
  puts "eco: hold needs no delay cell, every joined register input meets ECO_HOLD_MARGIN ($::env(ECO_HOLD_MARGIN) ns)"
} else {
  global_route -start_incremental
  set touched {}
  set taken_groups [lsort -unique [lmap entry $taken { dict get $entry group }]]
  set count 0
  foreach iterm $short {
    set name hold_[incr count]
    set choice [take_spare dlygate4sd3 [centre [$iterm getInst]] $taken_groups]
    if {$choice eq ""} {
      puts "eco: hold at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] needs a delay cell, and the taken groups have none left"
      continue
    }
    lassign $choice inst group length
    set net [odb::dbNet_create $block eco_$name]
    dict set new_nets $name $net
    move_pin [$inst findITerm A] [$iterm getNet]
    move_pin [$inst findITerm X] $net
    move_pin $iterm $net
    record_taken $inst $name dlygate4sd3 $group
    puts [format "eco: %s takes %s ahead of %s/%s, %.1f um away" $name [$inst getName] [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [um $length]]
  }
  route_touched 2
}

# CELLS AND FILL
# A metal-only change keeps every instance of the base, fill included, with its master,
# place and orientation, and adds none.
set faults 0
set now [instance_table]
dict for {name entry} $now {
  if {![dict exists $base_instances $name]} {
    eco_error "instance $name ([lindex $entry 0]) was added"
    incr faults
  } elseif {[dict get $base_instances $name] ne $entry} {
    eco_error "instance $name is [lrange $entry 0 3], the base has [lrange [dict get $base_instances $name] 0 3]"
    incr faults
  }
}
dict for {name entry} $base_instances {
  if {![dict exists $now $name]} {
    eco_error "instance $name ([lindex $entry 0]) was removed"
    incr faults
  }
}
if {$faults} { flow_error "$faults instances differ from the base" }
puts "eco: [dict size $now] instances, each as in the base"

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells $::env(FILL_CELLS) [flow_file 6_final.v]

set stream [open [flow_file scan_chains.txt] w]
puts $stream "# chain position domain instance"
foreach text $chain_lines { puts $stream [join $text " "] }
close $stream

set stream [open [flow_file spares_taken.txt] w]
puts $stream "# instance patch_name kind group x_um y_um (cell centre, core coordinates)"
foreach entry $taken {
  lassign [centre [dict get $entry inst]] x y
  puts $stream [format "%s %s %s %s %.2f %.2f" [[dict get $entry inst] getName] [dict get $entry name] [dict get $entry kind] \
    [dict get $entry group] [um [expr {$x - [$core xMin]}]] [um [expr {$y - [$core yMin]}]]]
}
close $stream

set stream [open [report_file 6_eco_changes.txt] w]
puts $stream "Patch $patch_file on $::env(FLOW_DIR)/6_base.odb"
puts $stream "\nSpare cells taken"
foreach entry $taken {
  puts $stream [format "  %-12s %-11s %-28s %s" [dict get $entry name] [dict get $entry kind] [[dict get $entry inst] getName] \
    [dict get $entry group]]
}
puts $stream "\nPins moved"
foreach move $moves { puts $stream "  $move" }
puts $stream "\nNets rerouted"
foreach name [lsort -dictionary [dict keys $touched_all]] { puts $stream "  $name" }
close $stream

# TIMING WITH EXTRACTED PARASITICS
# Both modes of sign-off at both corners, each mode with its own constraints.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [flow_file 6_final.spef]
read_spef -name extracted [flow_file 6_final.spef]
set scenes {}
foreach mode {func shift} {
  set ::MODE $mode
  read_sdc -mode $mode $::env(SDC)
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef extracted
    lappend scenes ${mode}_$corner
  }
}
set table {}
foreach scene $scenes {
  set_mode [lindex [split $scene _] 0]
  report_checks -path_delay max -scenes $scene -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -digits 3 > [report_file 6_eco_setup_$scene.rpt]
  if {$scene eq "func_slow"} {
    # Worst setup slack through each taken cell, to show where the change binds
    set stream [open [report_file 6_eco_taken_slack.txt] w]
    foreach entry $taken {
      set inst [dict get $entry inst]
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set worst [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      }
      puts $stream [format "%-22s %-32s %s" [dict get $entry name] [$inst getName] $worst]
    }
    close $stream
  }
  report_checks -path_delay min -scenes $scene -group_path_count 5 -sort_by_slack -digits 3 > [report_file 6_eco_hold_$scene.rpt]
  lappend table [format "%-12s %9.3f %9.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts [format "%-12s %9s %9s" scene setup hold]
puts [join $table \n]
set stream [open [report_file 6_eco_changes.txt] a]
puts $stream "\nWorst slack with extracted parasitics (ns)"
puts $stream [format "  %-12s %9s %9s" scene setup hold]
foreach line $table { puts $stream "  $line" }
close $stream
