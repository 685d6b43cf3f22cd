# PIN PLACES
# Every signal pin is placed from PIN_PLACES, one line a pin. The landscape table keeps
# the places of release 1.0, which the chip holds, and the portrait table is written from
# it edge by edge (scripts/outline_pins.py), in the same order along each edge.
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
if {[llength $unplaced]} { flow_error "no place in $::env(PIN_PLACES) for the ports [lsort $unplaced]" }
puts "pins: [llength $placed] signal pins placed from $::env(PIN_PLACES)"
