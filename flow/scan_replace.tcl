source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}
set scan_masters [lmap pair $::env(SCAN_FLOPS) { lindex [split $pair :] 1 }]

# SWAP
# A scan flop has two pins more than its twin, so the database cannot swap the master in
# place. The scan flop is made beside it, takes over its nets and then its name.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $twins $master] "${name}.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Every other clocked cell must be a clock gate or a macro.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $scan_masters || [$master getName] in $::env(CLOCK_GATE_CELLS)} continue
  if {[$master findMTerm CLK] ne "NULL"} { lappend left "[$inst getName] ([$master getName])" }
}
if {[llength $left]} {
  puts [join [lrange $left 0 19] \n]
  flow_error "[llength $left] clocked cells have no scan twin"
}
puts "scan: $swapped flops swapped for their scan twins"

save_stage 2_1_scan
