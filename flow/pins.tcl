# Pin windows are given in um from the core origin, as the floorplan's macro positions are.
set block [ord::get_db_block]
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set die_y [um [[$block getDieArea] yMin]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} { flow_error "no port matches $pattern" }
    foreach port $ports { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}

proc edge_window {edge from to} {
  global core_x core_y
  set offset [expr {$edge in {left right} ? $core_y : $core_x}]
  return [format "%s:%.2f-%.2f" $edge [expr {$from + $offset}] [expr {$to + $offset}]]
}

# CLOCKS AND RESETS
# clk_sample enters beside the sample capture registers in the south-west corner and
# clk_core near the middle of its domain. clk_out and clk_reg come in at the east end
# of the free stretch, nearest the output band and the register file.
set fixed_pins {
  clk_sample    40
  rst_sample_n  56
  rst_core_n   964
  clk_core     980
  rst_reg_n    996
  clk_reg     1008
  rst_out_n   1020
  clk_out     1032
}
foreach {name x} $fixed_pins {
  place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list [expr {$core_x + $x}] $die_y] \
    -force_to_die_boundary
}

# TEST
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}] \
  -region [edge_window bottom 120 800]

# SAMPLES
# They enter low on the west edge, where the front end starts.
set_io_pin_constraint -pin_names [port_names {sample_valid sample_i[*] sample_q[*]}] \
  -region [edge_window left 40 240]

# OUTPUT STREAM
# The output band lies between survivor bank 0 and the output buffer.
set_io_pin_constraint -pin_names [port_names {out_*}] -region [edge_window right 790 970]

# REGISTER PORT
# The window lies between deinterleaver bank 3 and the output buffer.
lassign $::env(REGISTER_PIN_WINDOW) window_from window_to
set_io_pin_constraint -pin_names [port_names {reg_*}] -region [edge_window top [expr {$window_from + 6}] [expr {$window_to - 6}]]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
