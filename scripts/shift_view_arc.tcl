if {[llength $argv] != 5} {
  puts stderr "usage: tclsh shift_view_arc.tcl SOURCE.lib TARGET.lib PIN TIMING_TYPE OFFSET"
  exit 2
}
lassign $argv source target pin type offset

proc closing_brace {text open} {
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced braces after character $open"
}

proc shift_numbers {text offset} {
  set result ""
  set position 0
  foreach {range} [regexp -all -indices -inline -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $text] {
    lassign $range first last
    append result [string range $text $position [expr {$first - 1}]]
    append result [format %.5f [expr {[string range $text $first $last] + $offset}]]
    set position [expr {$last + 1}]
  }
  return [append result [string range $text $position end]]
}

set file [open $source]
set text [read $file]
close $file

set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
  puts stderr "no pin $pin in $source"
  exit 1
}
set end [closing_brace $text [string first "\{" $text $start]]
set block [string range $text $start $end]

# TIMING GROUPS OF THE PIN
set shifted ""
set position 0
set groups 0
while {[regexp -indices -start $position {timing\(\)\s*\{} $block match]} {
  lassign $match first last
  set close [closing_brace $block $last]
  set group [string range $block $first $close]
  if {[regexp "timing_type : $type;" $group]} {
    set rebuilt ""
    set inner 0
    foreach range [regexp -all -indices -inline {values\([^)]*\)} $group] {
      lassign $range from to
      append rebuilt [string range $group $inner [expr {$from - 1}]]
      append rebuilt [shift_numbers [string range $group $from $to] $offset]
      set inner [expr {$to + 1}]
    }
    set group [append rebuilt [string range $group $inner end]]
    incr groups
  }
  append shifted [string range $block $position [expr {$first - 1}]] $group
  set position [expr {$close + 1}]
}
append shifted [string range $block $position end]
if {!$groups} {
  puts stderr "pin $pin has no $type arc in $source"
  exit 1
}

file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$shifted[string range $text [expr {$end + 1}] end]
close $file
puts "$target: $groups $type groups of $pin moved by $offset ns"
