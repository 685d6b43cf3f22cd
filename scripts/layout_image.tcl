proc draw_layout {} {
  set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 800}]
  set block [ord::get_db_block]
  set resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $width}]
  gui::fit

  # LAYOUT
  # Cells, macros and pins, with the SRAMs' Metal4 and the TopMetal1 straps of the grid.
  # Signal wires and the lower grid layers would hide the floorplan at this size.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  foreach layer {Metal1 Metal2 Metal3 Metal5 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # SPARE CELLS
  # The spare groups are highlighted by name, which the flow's spare stage gives them.
  # After a metal-only change the spare cells it took and its new nets stand out in a second
  # colour, read from the change's list of taken spares.
  set taken {}
  if {[info exists ::env(LAYOUT_TAKEN)]} {
    set stream [open $::env(LAYOUT_TAKEN)]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*#} $line] || ![llength $line]} continue
      dict set taken [lindex $line 0] 1
    }
    close $stream
    if {![dict size $taken]} { error "$::env(LAYOUT_TAKEN) lists no taken spare" }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      gui::highlight_inst $name 1
    } elseif {[string match spare_* $name]} {
      gui::highlight_inst $name 0
    }
  }
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} { gui::highlight_net [$net getName] 1 }
  }
  save_image -resolution $resolution $::env(LAYOUT_IMAGE)
  gui::clear_highlights -1

  # DENSITY AND ROUTING DEMAND
  if {[info exists ::env(LAYOUT_MAPS)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution $resolution $::env(LAYOUT_MAPS)_density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution $resolution $::env(LAYOUT_MAPS)_rudy.png
    gui::dump_heatmap RUDY $::env(LAYOUT_MAPS)_rudy.csv
  }
}

read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)
gui::show draw_layout false
