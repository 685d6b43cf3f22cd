proc give_up {message} {
  puts "utilization: $message"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OPTIONS
foreach name {UTILIZATION_DEF UTILIZATION_SETTINGS PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { give_up "$name is not set" }
}
set bounds {}
set options [expr {[info exists ::env(UTILIZATION_BOUNDS)] ? $::env(UTILIZATION_BOUNDS) : ""}]
while {[llength $options]} {
  set options [lassign $options option value]
  if {$option ni {--min --max}} { give_up "unknown option $option (--min PCT, --max PCT)" }
  if {![string is double -strict $value]} { give_up "$option needs a percentage, not '$value'" }
  dict set bounds $option $value
}

# SETTINGS
if {![file readable $::env(UTILIZATION_SETTINGS)]} { give_up "cannot read $::env(UTILIZATION_SETTINGS)" }
set file [open $::env(UTILIZATION_SETTINGS)]
set text [string map {"\\\n" " "} [read $file]]
close $file
set settings {}
foreach line [split $text \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [regsub -all {\s+} $value " "]
  }
}
foreach name {DIE_AREA CORE_AREA UTILIZATION_TARGET} {
  if {![dict exists $settings $name]} { give_up "$name is not set in $::env(UTILIZATION_SETTINGS)" }
}
lassign [dict get $settings DIE_AREA] die_llx die_lly die_urx die_ury
lassign [dict get $settings CORE_AREA] core_llx core_lly core_urx core_ury
foreach value [list $die_llx $die_lly $die_urx $die_ury $core_llx $core_lly $core_urx $core_ury] {
  if {![string is double -strict $value]} { give_up "DIE_AREA or CORE_AREA is not four numbers" }
}
set target [dict get $settings UTILIZATION_TARGET]
if {![string is double -strict $target] || $target <= 0} { give_up "UTILIZATION_TARGET is '$target'" }
set margin_left [expr {$core_llx - $die_llx}]
set margin_bottom [expr {$core_lly - $die_lly}]
set margin_right [expr {$die_urx - $core_urx}]
set margin_top [expr {$die_ury - $core_ury}]

# LAYOUT
if {![file readable $::env(UTILIZATION_DEF)]} { give_up "cannot read $::env(UTILIZATION_DEF)" }
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(UTILIZATION_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design in $::env(UTILIZATION_DEF)" }
set rows [$block getRows]
if {[llength $rows] == 0} { give_up "$::env(UTILIZATION_DEF) has no rows" }
if {[llength [$block getInsts]] == 0} { give_up "$::env(UTILIZATION_DEF) has no components" }
set site [[lindex $rows 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# AREAS
# Fill and decap cells (LEF class CORE SPACER), well taps and end caps take no logic and are
# left out. Antenna diodes are placed logic cells and are counted.
foreach kind {cells macros antenna excluded} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    set kind excluded
  } else {
    set kind cells
  }
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $size}]
  if {$type eq "CORE_ANTENNACELL"} {
    incr count(antenna)
    set area(antenna) [expr {$area(antenna) + $size}]
  }
}
if {$count(cells) + $count(macros) == 0} { give_up "$::env(UTILIZATION_DEF) has only fill and tap cells" }
set used [expr {$area(cells) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# OUTLINE AT THE TARGET
# The core is rounded up to whole sites and rows, so the outline stays at or below the target.
set aspect_ratio 1.5
set needed [expr {$used * 100.0 / $target}]
set sites [expr {int(ceil(sqrt($needed * $aspect_ratio) / $site_width - 1e-9))}]
set row_count [expr {int(ceil($needed / ($sites * $site_width) / $row_height - 1e-9))}]
set new_width [expr {$sites * $site_width}]
set new_height [expr {$row_count * $row_height}]
set new_utilization [expr {100.0 * $used / ($new_width * $new_height)}]
set die_width [expr {$new_width + $margin_left + $margin_right}]
set die_height [expr {$new_height + $margin_bottom + $margin_top}]

# REPORT
set lines {}
lappend lines "layout          $::env(UTILIZATION_DEF)"
lappend lines [format "core            %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]
lappend lines [format "cell area       %.0f um2, %d cells (%d antenna diodes, %.0f um2)" \
  $area(cells) $count(cells) $count(antenna) $area(antenna)]
lappend lines [format "macro area      %.0f um2, %d macros" $area(macros) $count(macros)]
lappend lines [format "left out        %.0f um2, %d fill, decap and tap cells" $area(excluded) $count(excluded)]
lappend lines [format "utilization     %.2f%% (cells and macros over the core)" $utilization]
lappend lines [format "outline at %s%%  core %.2f x %.2f um (%d sites, %d rows, ratio %.3f, %.2f%%)" \
  $target $new_width $new_height $sites $row_count [expr {$new_width / $new_height}] $new_utilization]
lappend lines [format "                die %.2f x %.2f um (margins %.2f left, %.2f bottom, %.2f right, %.2f top)" \
  $die_width $die_height $margin_left $margin_bottom $margin_right $margin_top]

set failed 0
if {[dict exists $bounds --min] && $utilization < [dict get $bounds --min]} {
  lappend lines [format "utilization     %.2f%% is below the bound of %s%%" $utilization [dict get $bounds --min]]
  set failed 1
}
if {[dict exists $bounds --max] && $utilization > [dict get $bounds --max]} {
  lappend lines [format "utilization     %.2f%% is above the bound of %s%%" $utilization [dict get $bounds --max]]
  set failed 1
}
if {[dict size $bounds]} {
  lappend lines "utilization bound: [expr {$failed ? {FAIL} : {PASS}}]"
}

if {[info exists ::env(UTILIZATION_REPORT)] && $::env(UTILIZATION_REPORT) ne ""} {
  file mkdir [file dirname $::env(UTILIZATION_REPORT)]
  set file [open $::env(UTILIZATION_REPORT) w]
  puts $file [join $lines \n]
  close $file
}
puts [join $lines \n]
if {$failed} { exit 1 }
