set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : ""}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : ""}]
set script [file normalize [info script]]

# SESSIONS
# Every Liberty view and every corner of the netlist is read in a session of its own, in the
# tool that runs this script, because a second corner in one session leaks into the first
# one's delays. A session prints its findings as "fact" lines, which the driver at the end of
# this file collects.
proc fact {args} {
  puts "fact: $args"
}

if {[info exists ::env(VIEW_JOB)]} {
  lassign $::env(VIEW_JOB) job corner mode

  # LIBERTY VIEW
  if {$job eq "arcs"} {
    read_liberty [file join $views ${top}_$corner.lib]
    set cell [get_lib_cells ${top}_$corner/$top]
    set roles {}
    foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
      set from [$arc_set from]
      set related [expr {$from eq "NULL" ? "-" : [get_name $from]}]
      dict lappend roles [get_name [$arc_set to]] "[$arc_set role]@$related"
    }
    foreach port [get_lib_pins -of_objects $cell] {
      if {[$port is_bus]} continue
      set name [get_name $port]
      set arcs [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
      fact port $name [get_property $port direction] [get_property $port is_clock] $arcs
    }
    fact done
    exit
  }

  # NETLIST, PARASITICS AND CONSTRAINTS
  read_lef $::env(PLATFORM_TECH_LEF)
  read_lef $::env(PLATFORM_CELL_LEF)
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }

  # A warning while the views are read, such as an SDC object that the netlist lacks, is a fault.
  utl::teeStringBegin
  read_verilog [file join $views $top.v]
  link_design $top
  read_sdc [file join $views ${top}_$mode.sdc]
  set_propagated_clock [all_clocks]
  read_spef [file join $views ${top}_$corner.spef]
  foreach line [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [utl::teeStringEnd]] {
    fact warning $line
  }

  fact slack $mode $corner setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
  fact slack $mode $corner hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]

  # Ports of the netlist, and the checks in which the unconstrained inputs end.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    fact netport [$bterm getName] [string tolower [$bterm getIoType]] $loads
  }
  if {$mode eq "func"} {
    foreach port [all_inputs -no_clocks] {
      set checks {}
      foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 4 -endpoint_path_count 1] {
        lappend checks "[$path_end check_role]@[get_full_name [[$path_end path] pin]]"
      }
      fact ends [get_full_name $port] [lsort -unique $checks]
    }
  }
  fact done
  exit
}

# DRIVER
set misses 0
set report_lines {}
proc say {text} {
  global report_lines
  puts $text
  lappend report_lines $text
}
proc miss {message} {
  global misses
  say "MISS: $message"
  incr misses
}

proc finish {} {
  global misses report_lines
  if {$misses} {
    say "timing views check: FAIL ($misses misses)"
  } else {
    say "timing views check: PASS"
  }
  if {[info exists ::env(VIEW_REPORT)]} {
    file mkdir [file dirname $::env(VIEW_REPORT)]
    set file [open $::env(VIEW_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
  }
  exit [expr {$misses ? 1 : 0}]
}

proc session {job} {
  set logs [expr {[info exists ::env(VIEW_LOGS)] ? $::env(VIEW_LOGS) : [file join $::views logs]}]
  file mkdir $logs
  set log [file join $logs timing_views_[join $job _].log]
  set ::env(VIEW_JOB) $job
  set failed [catch {exec [info nameofexecutable] -no_init -threads 4 -no_splash -exit $::script >& $log}]
  unset ::env(VIEW_JOB)
  set facts {}
  if {[file readable $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[string match "fact: *" $line]} { lappend facts [string range $line 6 end] }
    }
    close $file
  }
  if {$failed || [lindex $facts end] ne "done"} {
    miss "session '$job' did not finish, see $log"
    return {}
  }
  return $facts
}

proc names {list} {
  return [expr {[llength $list] ? [join [lsort -dictionary $list] " "] : "none"}]
}

# INPUTS
foreach name {DESIGN VIEW_DIR PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES \
  SIGNOFF_REPORT} {
  if {![info exists ::env($name)]} { miss "$name is not set" }
}
foreach suffix {.lef .v _func.sdc _shift.sdc _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef} {
  if {![file readable [file join $views $top$suffix]]} { miss "cannot read [file join $views $top$suffix]" }
}
if {$misses} { finish }

# LEF PORTS
read_lef $::env(PLATFORM_TECH_LEF)
read_lef [file join $views $top.lef]
set lef_ports {}
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $top]
  if {$master eq "NULL"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]] }
  }
}
if {![dict size $lef_ports]} { miss "no signal pins in [file join $views $top.lef]" }

# FUNCTIONAL CONSTRAINTS
# Clocks, port delays and case analysis as the func view's SDC gives them to the top level.
set file [open [file join $views ${top}_func.sdc]]
set sdc [read $file]
close $file
set clock_ports {}
foreach {-> clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]} $sdc] {
  dict set clock_ports $clock $port
}
set port_clock {}
foreach {-> clock port} [regexp -all -inline -line {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $sdc] {
  dict set port_clock $port $clock
}
set held {}
foreach {-> value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $sdc] {
  dict set held $port $value
}
if {![dict size $clock_ports] || ![dict size $port_clock]} {
  miss "no clocks or port delays read from [file join $views ${top}_func.sdc]"
}
say "func constraints: [dict size $clock_ports] clocks, [dict size $port_clock] ports with a delay, held by case analysis: [names [dict keys $held]]"

# NETLIST TIMING
set slacks {}
set net_ports {}
set ends {}
foreach corner {slow typ fast} {
  foreach mode {func shift} {
    foreach entry [session [list timing $corner $mode]] {
      switch [lindex $entry 0] {
        slack { dict set slacks [lrange $entry 1 3] [lindex $entry 4] }
        netport { dict set net_ports [lindex $entry 1] [lrange $entry 2 3] }
        ends { if {$corner eq "slow"} { dict set ends [lindex $entry 1] [lindex $entry 2] } }
        warning { miss "$corner $mode: [lindex $entry 1]" }
      }
    }
  }
}
dict for {name value} $lef_ports {
  if {[dict size $net_ports] && ![dict exists $net_ports $name]} { miss "LEF pin $name is no port of the netlist" }
}
dict for {name value} $net_ports {
  if {![dict exists $lef_ports $name]} { miss "netlist port $name has no LEF pin" }
}
set unloaded [lmap name [dict keys $net_ports] { expr {[lindex [dict get $net_ports $name] 1] == 0 ? $name : [continue]} }]
say "netlist: [dict size $net_ports] ports, inputs without a load: [names $unloaded]"

# LIBERTY ARCS
# A data input needs setup and hold (or recovery and removal) against a clock pin, and an
# output a clock-to-output arc, each against the clock of the port's delay where the SDC
# gives one.
foreach corner {slow typ fast} {
  set facts [session [list arcs $corner]]
  if {![llength $facts]} continue
  set lib_ports {}
  foreach entry $facts {
    if {[lindex $entry 0] eq "port"} { dict set lib_ports [lindex $entry 1] [lrange $entry 2 4] }
  }
  set counts {clock 0 checked 0 launched 0}
  set lacking_held {}
  set lacking_unloaded {}
  set lacking_asynchronous {}
  dict for {name value} $lef_ports {
    if {![dict exists $lib_ports $name]} {
      miss "$corner view: LEF pin $name is not in the Liberty"
      continue
    }
    lassign [dict get $lib_ports $name] direction is_clock arcs
    if {$direction ne $value} { miss "$corner view: $name is $direction in the Liberty and $value in the LEF" }
    set related [expr {[dict exists $port_clock $name] ? [dict get $clock_ports [dict get $port_clock $name]] : "*"}]
    if {$name in [dict values $clock_ports]} {
      if {$is_clock} {
        dict incr counts clock
      } else {
        miss "$corner view: clock $name is no clock pin"
      }
      continue
    }
    set clock_arcs [lmap arc $arcs { expr {[lindex [split $arc @] 1] in [dict values $clock_ports] ? $arc : [continue]} }]
    if {$direction eq "input"} {
      set setup [llength [lsearch -all -glob $clock_arcs "setup@$related"]]
      set hold [llength [lsearch -all -glob $clock_arcs "hold@$related"]]
      set recovery [llength [lsearch -all -glob $clock_arcs "recovery@$related"]]
      set removal [llength [lsearch -all -glob $clock_arcs "removal@$related"]]
      if {($setup && $hold) || ($recovery && $removal)} {
        dict incr counts checked
      } elseif {![llength $arcs] && [dict exists $held $name]} {
        lappend lacking_held $name
      } elseif {![llength $arcs] && $name in $unloaded} {
        lappend lacking_unloaded $name
      } elseif {![llength $arcs] && ![dict exists $port_clock $name]} {
        lappend lacking_asynchronous $name
      } else {
        miss "$corner view: input $name has {$arcs}, not setup and hold against [string map {* {a clock}} $related]"
      }
    } else {
      if {[llength [lsearch -all -glob $clock_arcs "Reg Clk to Q@$related"]]} {
        dict incr counts launched
      } else {
        miss "$corner view: output $name has {$arcs}, no clock-to-output arc from [string map {* {a clock}} $related]"
      }
    }
  }
  dict for {name value} $lib_ports {
    if {![dict exists $lef_ports $name]} { miss "$corner view: Liberty pin $name has no LEF pin" }
  }
  say "$corner view: [dict get $counts clock] clock pins, [dict get $counts checked] inputs with setup and hold,\
    [dict get $counts launched] outputs with clock-to-output"
  say "$corner view: no arcs, held by case analysis in func: [names $lacking_held]"
  say "$corner view: no arcs, no load in the netlist: [names $lacking_unloaded]"
  say "$corner view: no arcs, asynchronous with no port delay in func: [names $lacking_asynchronous]"

  # Inputs that the SDC times by set_max_delay alone, such as the resets, carry no clocked arc.
  if {$corner eq "slow"} {
    dict for {name checks} $ends {
      if {[dict exists $port_clock $name] || [dict exists $held $name]} continue
      set view_roles [lsort -unique [lmap arc [lindex [dict get $lib_ports $name] 2] { lindex [split $arc @] 0 }]]
      set netlist_roles [lsort -unique [lmap check $checks { lindex [split $check @] 0 }]]
      say "$name: [join $netlist_roles { and }] in the netlist, bounded from the pin, arcs in the slow view: [names $view_roles]"
      if {[llength $view_roles]} {
        miss "$name is asynchronous under the func SDC, yet the slow view has [join $view_roles { and }] arcs"
      }
      if {"hold" in $netlist_roles || "removal" in $netlist_roles} {
        miss "$name has a hold or removal check in the netlist under the func SDC"
      }
    }
  }
}

# SIGN-OFF FIGURES
# Sign-off reports each kind of check on its own. The worst of setup, output setup and
# recovery stands against the netlist's worst max slack, and the worst of hold, output hold
# and removal against its worst min slack.
# The layout tool's Tcl has no package path, so tclsh reads the report with tcllib's json.
set signoff_items {}
set read_report {package require json; puts [json::json2dict [read [open $::env(SIGNOFF_REPORT)]]]}
if {[catch {
  set signoff_items [dict get [exec tclsh << $read_report] checks slack items]
} message]} {
  miss "cannot read the slack check of $::env(SIGNOFF_REPORT): $message"
}

proc signoff_slack {mode corner kinds} {
  set worst ""
  set worst_name ""
  foreach item $::signoff_items {
    set name [dict get $item name]
    lassign [split $name /] kind item_mode item_corner
    if {$kind ni $kinds || $item_mode ne $mode || ![string match ${corner}_* $item_corner]} continue
    if {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns} [dict get $item text] -> value]} {
      miss "sign-off item $name not understood: [dict get $item text]"
      continue
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

# Ten picoseconds is a fifth of the 50 ps hold uncertainty. With the same netlist,
# constraints, libraries and parasitics, two timers differ by less.
set tolerance 0.010
say "slack: views against $::env(SIGNOFF_REPORT), tolerance $tolerance ns"
say [format "%-6s %-5s %-6s %9s %9s %9s  %s" mode corner check views sign-off difference "sign-off's worst"]
foreach corner {slow typ fast} {
  foreach mode {func shift} {
    foreach {check kinds} {setup {setup output_setup recovery} hold {hold output_hold removal}} {
      if {![dict exists $slacks [list $mode $corner $check]]} {
        miss "no $check slack for $mode at $corner"
        continue
      }
      set ours [dict get $slacks [list $mode $corner $check]]
      lassign [signoff_slack $mode $corner $kinds] theirs where
      if {$theirs eq ""} {
        miss "no sign-off $check slack for $mode at $corner"
        continue
      }
      set difference [expr {$ours - $theirs}]
      say [format "%-6s %-5s %-6s %9.4f %9.4f %+9.4f  %s" $mode $corner $check $ours $theirs $difference $where]
      if {abs($difference) > $tolerance} {
        miss [format "%s %s %s slack %.4f ns differs from sign-off's %.4f ns by more than %.3f ns" $mode $corner \
          $check $ours $theirs $tolerance]
      }
    }
  }
}

finish
