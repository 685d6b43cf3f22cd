# RESET TREES
# Each synchronizer of RESET_TREES drives its domain's asynchronous reset pins through a
# buffer tree of exactly the stated depth. The pins are cut into compact clusters of at most
# RESET_TREE_FANOUT by repeated halving along the longer side, and every level takes the
# cell of RESET_TREE_CELLS at its place in the list (the leaves first). The tree's nets and
# cells are dont_touch, so that the repairs after it leave the tree as built.

proc reset_tree_name {sync} {
  regsub {^u_} [lindex [split $sync /] end] {}
}

proc reset_passes {inst} {
  set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  if {$lib_cell eq ""} { return "" }
  if {[get_property $lib_cell is_buffer]} { return buffer }
  if {[get_property $lib_cell is_inverter]} { return inverter }
  return ""
}

proc reset_register {inst} {
  set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  expr {$lib_cell ne "" && [get_property $lib_cell is_sequential]}
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# The reset pins behind a net, through buffers and inverters, with the cells and nets on the
# way. A pin behind an odd number of inverters has the wrong sense for a tree of buffers.
proc reset_fanout {net {pin_names {RESET_B SET_B}}} {
  set pins {}
  set cells {}
  set nets [list $net]
  set others 0
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [reset_passes $inst]
      if {[[$iterm getMTerm] getName] in $pin_names && [reset_register $inst]} {
        if {$inverted} { flow_error "[$inst getName]/[[$iterm getMTerm] getName] sees its net inverted" }
        lappend pins $iterm
      } elseif {$kind ne "" && [reset_output $inst] ne ""} {
        lappend cells $inst
        lappend nets [reset_output $inst]
        lappend queue [list [reset_output $inst] [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
      } else {
        incr others
      }
    }
  }
  return [dict create pins $pins cells $cells nets $nets others $others]
}

# The synchronizer's output is the cell fed by one of its flops that reaches most reset pins.
proc reset_root {sync} {
  set block [ord::get_db_block]
  set pattern "^[string map {/ {[./]}} $sync]\[./\]"
  set best ""
  set most 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![reset_register $inst]} continue
    set q [reset_output $inst]
    if {$q eq ""} continue
    foreach iterm [$q getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[reset_register $cell] || [reset_passes $cell] ne "" || [reset_output $cell] eq ""} continue
      set count [llength [dict get [reset_fanout [reset_output $cell]] pins]]
      if {$count > $most} {
        set best $cell
        set most $count
      }
    }
  }
  if {$best eq ""} { flow_error "the synchronizer $sync drives no reset pin" }
  return $best
}

# One level of the tree over items, returning the new buffers as items of the level above.
proc reset_subtree {prefix cells fanout items level} {
  global reset_tree_made reset_tree_objects reset_tree_upper_nets
  set capacity [expr {int(pow($fanout, $level - 1))}]
  set children [expr {($level == 1) ? 1 : ([llength $items] + $capacity - 1) / $capacity}]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells]) - 1}]]]

  set loads {}
  if {$level == 1} {
    foreach item $items { lappend loads [list {*}[lrange $item 0 1] [lindex $item 2]] }
  } else {
    foreach group [split_by_place $items $children] {
      lappend loads [reset_subtree $prefix $cells $fanout $group [expr {$level - 1}]]
    }
  }

  dict incr reset_tree_made $prefix$level
  set label $prefix${level}_[dict get $reset_tree_made $prefix$level]
  set inst [odb::dbInst_create $block $master $label]
  set net [odb::dbNet_create $block ${label}_net]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  lassign [centre_of $loads] x y
  place_near $inst $x $y
  lappend reset_tree_objects $inst $net
  if {$level > 1} { lappend reset_tree_upper_nets $net }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
  }
  return [list $x $y $input]
}

# A tree of the given depth from root_net to the pins, in place of the buffers and inverters
# that served them. Inverting levels must come in pairs.
proc build_tree {prefix root_net pins old_cells depth cells fanout} {
  global reset_tree_objects reset_tree_upper_nets
  set block [ord::get_db_block]
  set reset_tree_objects {}
  set reset_tree_upper_nets {}
  if {[llength $pins] > pow($fanout, $depth)} {
    flow_error "[$root_net getName] drives [llength $pins] pins, more than $depth levels of $fanout can hold"
  }
  set inverting 0
  for {set level 1} {$level <= $depth} {incr level} {
    set cell [lindex $cells [expr {min($level, [llength $cells]) - 1}]]
    if {[get_property [lindex [get_lib_cells $cell] 0] is_inverter]} { incr inverting }
  }
  if {$inverting % 2} { flow_error "a tree of $depth levels of $cells inverts [$root_net getName]" }

  set items {}
  foreach iterm $pins {
    $iterm disconnect
    lappend items [list {*}[pin_place $iterm] $iterm]
  }
  if {$depth == 0} {
    foreach iterm $pins { $iterm connect $root_net }
  } else {
    [lindex [reset_subtree $prefix $cells $fanout $items $depth] 2] connect $root_net
  }

  # Buffers and inverters of the old tree that now drive nothing go.
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst $old_cells {
      if {[$block findInst [$inst getName]] eq "NULL"} continue
      set net [reset_output $inst]
      if {$net ne "" && [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      if {$net ne "" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc build_reset_tree {sync depth} {
  global reset_tree_objects reset_tree_upper_nets
  set block [ord::get_db_block]
  set name [reset_tree_name $sync]
  set root [reset_root $sync]
  set root_net [reset_output $root]
  set fanout $::env(RESET_TREE_FANOUT)
  set cells $::env(RESET_TREE_CELLS)
  set top_cell [lindex $cells [expr {min($depth, [llength $cells]) - 1}]]
  set found [reset_fanout $root_net]
  set pins [dict get $found pins]
  set removed [build_tree reset_tree_${name}_ $root_net $pins [dict get $found cells] $depth $cells $fanout]
  set spaced [concat [list $root_net] $reset_tree_upper_nets]

  # ROOT NET
  # The synchronizer's output cell is a small multiplexer, and a pulse coupled onto its net
  # resets the whole domain. The net therefore keeps two loads beside it, the tree's top
  # buffer and a buffer for the logic that reads the reset, so that no long wire hangs on the
  # weak driver. Both buffers are held as built, because the repairs shrank the logic buffer
  # to the smallest cell on its long net.
  lassign [$root getLocation] root_x root_y
  set others {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || $iterm in $pins} continue
    if {[string match reset_tree_${name}_* [[$iterm getInst] getName]]} {
      place_near [$iterm getInst] $root_x $root_y
    } else {
      lappend others $iterm
    }
  }
  if {[llength $others] && $depth > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $top_cell] reset_logic_$name]
    set net [odb::dbNet_create $block reset_logic_${name}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net } elseif {[$iterm isInputSignal]} { $iterm connect $root_net }
    }
    place_near $buffer $root_x $root_y
    lappend spaced $net
    lappend reset_tree_objects $buffer $net
  }
  foreach object [concat $reset_tree_objects [list $root_net]] { $object setDoNotTouch 1 }

  # SPACING
  # The root net, the logic net and every net above the leaves get double spacing.
  foreach net $spaced { assign_ndr -ndr [reset_spacing_rule] -net [$net getName] }
  puts [format "reset tree %-18s from %s (%s), %d pins, %d levels, %d old buffers removed, %d logic loads, %d nets spaced" \
    $name [$root getName] [[$root getMaster] getName] [llength $pins] $depth $removed [llength $others] [llength $spaced]]
}

proc reset_spacing_rule {} {
  set name reset_spacing
  if {[[ord::get_db_block] findNonDefaultRule $name] eq "NULL"} { create_ndr -name $name -spacing *2 }
  return $name
}

# The scan enable port drives the scan flops' enable pins through a tree of its own. The cell
# after the tree's levels in SCAN_ENABLE_CELLS is the port buffer, placed at the pin, and the
# tree's top cell stands beside it and drives the long wire to the rest of the tree. The port
# then loads one small cell, as an ordinary input does.
proc build_scan_enable_tree {port depth} {
  global reset_tree_objects
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { flow_error "no port $port" }
  set cells $::env(SCAN_ENABLE_CELLS)
  if {[llength $cells] <= $depth} { flow_error "SCAN_ENABLE_CELLS names no port buffer after the $depth levels of $port" }
  set net [$bterm getNet]
  set found [reset_fanout $net $::env(SCAN_ENABLE_PINS)]
  set removed [build_tree scan_tree_${port}_ $net [dict get $found pins] [dict get $found cells] $depth \
    [lrange $cells 0 [expr {$depth - 1}]] $::env(RESET_TREE_FANOUT)]

  # PORT BUFFER
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells $depth]] scan_tree_${port}_port]
  set buffered [odb::dbNet_create $block scan_tree_${port}_port_net]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $buffered
    if {[string match scan_tree_${port}_${depth}_* [[$iterm getInst] getName]]} { place_near [$iterm getInst] $pin_x $pin_y }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $buffered } elseif {[$iterm isInputSignal]} { $iterm connect $net }
  }
  place_near $buffer $pin_x $pin_y

  foreach object [concat $reset_tree_objects [list $buffer $buffered]] { $object setDoNotTouch 1 }
  puts [format "scan enable tree %s, %d pins, %d levels, %d old buffers removed, port buffer %s" $port \
    [llength [dict get $found pins]] $depth $removed [[$buffer getMaster] getName]]
}

# Nets of the present reset trees, which placement must not buffer before the trees are built.
proc reset_tree_nets {} {
  set nets {}
  foreach entry $::env(RESET_TREES) {
    lassign [split $entry :] sync depth
    set root [reset_root $sync]
    set found [reset_fanout [reset_output $root]]
    foreach net [dict get $found nets] { lappend nets [get_nets -quiet [$net getName]] }
    # The synchronizer's own output is held too: a buffer between it and the root cell would
    # hide the root from the builder.
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [reset_register [$driver getInst]]} {
          lappend nets [get_nets -quiet [[$iterm getNet] getName]]
        }
      }
    }
  }
  return $nets
}

set reset_tree_made {}
set reset_tree_objects {}
set reset_tree_upper_nets {}
