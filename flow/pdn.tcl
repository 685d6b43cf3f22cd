# GLOBAL CONNECTIONS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 feed up to vertical TopMetal1 straps, which are the block's supply pins.
# Horizontal Metal5 straps tie the TopMetal1 straps together. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(GRID_M5_WIDTH) -pitch $::env(GRID_M5_PITCH) \
  -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOP_WIDTH) -pitch $::env(GRID_TOP_PITCH) \
  -offset $::env(GRID_TOP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, VDD! over the periphery and VDDARRAY!
# over the array. Metal5 straps 20 um apart cross both parts in either orientation
# (R0 or MX). They are narrow because Metal5 is the only signal layer over an SRAM.
define_pdn_grid -name sram -macro -cells $::env(MACRO_CELLS) -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_M5_WIDTH) -pitch $::env(SRAM_M5_PITCH) \
  -offset $::env(SRAM_M5_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file 1_floorplan_grid_$net.rpt]
}
