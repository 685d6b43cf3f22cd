# PLACES OF RELEASE 1.0
# The chip's floorplan holds the abstract of release 1.0, so every signal pin keeps its
# 1.0 place, read from PIN_PLACES (written by scripts/pin_places.py from the 1.0 layout).
# Release 1.0 chose them inside these windows, in um from the core origin: clocks and
# resets at fixed places on the south edge (clk_sample at 40 beside the sample capture,
# clk_core at 980 near the middle of its domain, clk_out and clk_reg at the east end),
# test pins from 120 to 800 on the south edge, samples from 40 to 240 on the west edge
# where the front end starts, the output stream from 790 to 970 on the east edge between
# survivor bank 0 and the output buffer, and the register port from 860 to 1151 on the
# north edge between deinterleaver bank 3 and the output buffer.
set table [open $::env(PIN_PLACES)]
set placed {}
while {[gets $table line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  if {[llength $line] != 6} { flow_error "$::env(PIN_PLACES): cannot read '$line'" }
  lassign $line name layer x y width height
  if {![llength [get_ports -quiet $name]]} { flow_error "$::env(PIN_PLACES) names $name, which is no port" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed $name
}
close $table

set unplaced {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed} { lappend unplaced $name }
}
if {[llength $unplaced]} { flow_error "no 1.0 place for the ports [lsort $unplaced]" }
puts "pins: [llength $placed] signal pins at their places of release 1.0"
