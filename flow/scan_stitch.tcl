source [file join [file dirname [info script]] common.tcl]
load_stage 2_1_scan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [lmap pair $::env(SCAN_FLOPS) { lindex [split $pair :] 1 }]

# CORE RESET SYNCHRONIZER
# The core reset fans out to thousands of registers around the SRAM strips. Its
# synchronizer is fixed at CORE_RESET_PLACE, near the middle of the core, so that the
# buffered tree from it reaches every register within one core cycle.
set pattern "^[string map {/ {[./]}} $::env(CORE_RESET_SYNC)]\[./\]"
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $::env(CORE_RESET_PLACE) place_x place_y
set x [expr {[$core xMin] + [dbu $place_x] / $site_width * $site_width}]
set y [expr {[$core yMin] + [dbu $place_y] / $row_height * $row_height}]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
  $inst setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "reset synchronizer %s at (%.2f, %.2f)" [$inst getName] [um $x] [um $y]]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  incr found
}
if {!$found} { flow_error "no cell matches CORE_RESET_SYNC $::env(CORE_RESET_SYNC)" }

# FIRST PLACEMENT
# A wire-length placement is enough to order the chains by location. The timing-driven
# placement follows once the chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

# CELL KINDS
proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

proc cell_kind {master} {
  global cell_kinds scan_masters
  set name [$master getName]
  if {![info exists cell_kinds($name)]} {
    set lib_cell [get_lib_cells -quiet $name]
    if {$name in $scan_masters} {
      set cell_kinds($name) flop
    } elseif {$name in $::env(CLOCK_GATE_CELLS)} {
      set cell_kinds($name) clock_gate
    } elseif {[$master isBlock]} {
      set cell_kinds($name) macro
    } elseif {[llength $lib_cell] && ([get_property [lindex $lib_cell 0] is_buffer] || [get_property [lindex $lib_cell 0] is_inverter])} {
      set cell_kinds($name) buffer
    } elseif {[signal_inputs $master] == 0} {
      set cell_kinds($name) tie
    } else {
      set cell_kinds($name) logic
    }
  }
  return $cell_kinds($name)
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# CLOCK DOMAINS
# A flop belongs to the clock whose port reaches its CLK pin through buffers, inverters and
# clock gates. The trace starts at each clock port and so passes the domain's root gate.
set domains {}
foreach entry $::env(SCAN_CHAINS) {
  set clock [lindex [split $entry :] 0]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { flow_error "clock port $clock not found" }
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_kind [$inst getMaster]] {
        buffer {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
        clock_gate {
          set gated [[$inst findITerm GCLK] getNet]
          if {$pin eq "CLK" && $gated ne "NULL"} { lappend nets $gated }
        }
        flop {
          if {$pin eq "CLK"} {
            if {[dict exists $domains $inst] && [dict get $domains $inst] ne $clock} {
              flow_error "[$inst getName] is clocked by both [dict get $domains $inst] and $clock"
            }
            dict set domains $inst $clock
          }
        }
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "flop"} { lappend flops $inst }
}
foreach inst $flops {
  if {![dict exists $domains $inst]} { flow_error "no clock port reaches [$inst getName]/CLK" }
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a flop that may go metastable, because the scan output would carry
# it out of the block untimed. Such a flop is named as a synchronizer's first stage, samples
# another domain, or has a tie cell at D (a reset synchronizer).
set first_stages {}
set by_name 0
foreach inst $flops {
  if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set first_stages $inst 1
    incr by_name
  }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set kind [cell_kind [$source getMaster]]
    if {$kind eq "buffer"} {
      set net [[input_iterm $source] getNet]
      continue
    }
    if {$kind eq "tie" || ($kind eq "flop" && [dict get $domains $source] ne [dict get $domains $inst])} {
      dict set first_stages $inst 1
    }
    break
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages, $by_name of them by name"

# CHAIN ORDER
# Flops are taken in bands of SCAN_BAND um, left to right and then right to left, from the
# bottom of the core up. A domain's run is cut into its chains in that order, so each chain
# covers a strip of the core.
set core_y [[$block getCoreArea] yMin]
set band [dbu $::env(SCAN_BAND)]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock count
  set keyed {}
  dict for {inst domain} $domains {
    if {$domain ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  if {[llength $keyed] < $count} { flow_error "$clock has [llength $keyed] flops for $count chains" }
  set ordered [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $key 2 }]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $ordered] / $count}]
    set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
    set chain [lrange $ordered $first $last]

    # The last flop that is no first stage moves to the end of the chain.
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [dict exists $first_stages [lindex $chain $end]]} { incr end -1 }
    if {$end < 0} { flow_error "a $clock chain holds first stages only" }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $clock $chain]
  }
}

# STITCH
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} { flow_error "no port scan_en" }
if {[$scan_enable getNet] eq "NULL"} { $scan_enable connect [odb::dbNet_create $block scan_en] }
set scan_enable_net [$scan_enable getNet]

set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { flow_error "no port scan_in\[$index\] or scan_out\[$index\]" }
  if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"] }

  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable_net
    set previous [output_net $inst Q]
  }

  # The scan output's driver in the netlist holds it at 0. A buffer keeps its place and
  # takes the chain's last Q, and any other driver is cut off and replaced by a buffer.
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [driver_of $out_net]}]
  if {$driver ne "" && [cell_kind [[$driver getInst] getMaster]] eq "buffer"} {
    set input [input_iterm [$driver getInst]]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old_net ""
    if {$driver ne ""} {
      set old_net $out_net
      $scan_out disconnect
    }
    if {[$scan_out getNet] eq "NULL"} { $scan_out connect [odb::dbNet_create $block "scan_out_$index"] }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect [$scan_out getNet]
    set location [$scan_out getBBox]
    $buffer setLocation [$location xMin] [expr {max([$location yMin], $core_y)}]
    $buffer setPlacementStatus PLACED
  }

  # A tie cell left without loads goes.
  if {$old_net ne "" && [llength [$old_net getITerms]] <= 1 && ![llength [$old_net getBTerms]]} {
    set tie [driver_of $old_net]
    if {$tie ne "" && [cell_kind [[$tie getInst] getMaster]] eq "tie"} { odb::dbInst_destroy [$tie getInst] }
    odb::dbNet_destroy $old_net
  }
  incr index
}

# CHAIN LIST
set file [open [flow_file scan_chains.txt] w]
puts $file "# chain position domain instance"
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set position 0
  foreach inst $chain {
    puts $file "$index $position $clock [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts [format "scan chain %d: %-10s %5d flops, scan_in\[%d\] to scan_out\[%d\]" $index $clock [llength $chain] $index $index]
  incr index
}
close $file

save_stage 2_2_stitch
