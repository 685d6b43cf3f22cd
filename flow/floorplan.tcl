source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)

# DIE AND ROWS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)

# The kit's tracks are off the cells' grid. Metal1 to Metal5 get tracks on the
# 0.48 um site pitch across and 0.42 um (a ninth of a row) along, both from the core origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "core: %.2f x %.2f um at (%.2f, %.2f), %d rows" \
  [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]] [llength [$block getRows]]]

# MACROS
# MACRO_PLACES gives each SRAM's lower-left corner in um from the core origin, and its
# orientation.
set macro_plan $::env(MACRO_PLACES)
if {[llength $macro_plan] == 0 || [llength $macro_plan] % 5} { flow_error "MACRO_PLACES is not a list of five fields a macro" }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set placed {}
foreach {path master x y orient} $macro_plan {
  set pattern "^[string map {/ {[./]}} $path]\$"
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { flow_error "$path ($master): [llength $found] instances found" }
  set inst [lindex $found 0]

  # Lower-left corner on a site and a row, moved down a row where the top would leave the core.
  set master_height [[$inst getMaster] getHeight]
  set sites [expr {round([dbu $x] / double($site_width))}]
  set rows [expr {round([dbu $y] / double($row_height))}]
  while {[$core yMin] + $rows * $row_height + $master_height > [$core yMax]} { incr rows -1 }
  set llx [expr {[$core xMin] + $sites * $site_width}]
  set lly [expr {[$core yMin] + $rows * $row_height}]
  $inst setOrient $orient
  $inst setLocation $llx $lly
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macro %-30s %s %s at core (%.2f, %.2f), plan (%s, %s)" [$inst getName] $master $orient \
    [um [expr {$llx - [$core xMin]}]] [um [expr {$lly - [$core yMin]}]] $x $y]
}
if {[llength $placed] != [llength $macros]} {
  flow_error "[llength $macros] macros in the netlist, [llength $placed] in the floorplan"
}
check_macros

# KEEP-OUTS
# Rows are cut back from every SRAM by its halo, which keeps cells off the pin edge and
# leaves the pins' Metal2 escape free.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# UTILIZATION
report_utilization

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan
