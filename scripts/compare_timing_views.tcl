set top [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : ""}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : ""}]
set view_libs [expr {[info exists ::env(VIEW_LIB_DIR)] ? $::env(VIEW_LIB_DIR) : $views}]
set logs [expr {[info exists ::env(VIEW_LOGS)] ? $::env(VIEW_LOGS) : [file join $views logs]}]
set script [file normalize [info script]]

# Both sides are timed at one operating point: clock ports undriven, as the models are
# written, every other input at this slew with no driving cell, and every output at the
# load of the constraints.
set input_slew [expr {[info exists ::env(COMPARE_INPUT_SLEW)] ? $::env(COMPARE_INPUT_SLEW) : 0.1}]

proc fact {args} {
  puts "fact: $args"
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Clock, edge and value of each clock-to-output arrival at an output, the latest for max
# and the earliest for min, from rising clock edges only. They are read from the arrival
# report, whose form the timers of both layout tools share, and not from path tags, whose
# form they do not. A transition that the port never makes is printed as ---.
proc output_arrivals {port} {
  sta::redirect_string_begin
  report_arrival -digits 9 $port
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![string match "(*" $line]} continue
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge \
        rise_min rise_max fall_min fall_max]} {
      fact fault "arrival at [get_full_name $port] not understood: $line"
      continue
    }
    if {$edge ne "^"} {
      fact fault "[get_full_name $port] is launched by the falling edge of $clock"
      continue
    }
    foreach {rf side value} [list rise max $rise_max rise min $rise_min fall max $fall_max fall min $fall_min] {
      if {$value eq "---"} continue
      if {![string is double -strict $value]} {
        fact fault "arrival at [get_full_name $port] not understood: $line"
        continue
      }
      fact output [get_full_name $port] $clock $rf $side [format %.4f $value]
    }
  }
}

# A reset synchronizer is named by the hierarchy above its flops.
proc synchronizer {pin} {
  return [regsub {\.[^.]*$} [get_full_name [$pin instance]] {}]
}

# Every check that an asynchronous input reaches once a clock launches it. A check that the
# constraints leave without a bound from the pin has no launch clock in the sessions above,
# so the timer would pass over it unseen.
proc unbounded_checks {port} {
  foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_path_delay]} continue
    set clock [$path_end target_clk]
    fact unbounded [get_full_name $port] [get_full_name [$path_end pin]] [$path_end check_role] \
      [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
  }
}

# The worst check of each kind that an input reaches, against each capture clock, as the
# constraint that a model arc gives: setup is the period less the setup slack at zero input
# delay, and hold is the hold slack at zero input delay with its sign turned.
proc input_checks {port launch period_of} {
  set async [expr {$launch eq ""}]
  foreach rf {rise fall} {
    set worst {}
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set role [$path_end check_role]
      set clock [$path_end target_clk]
      set capture [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
      set slack [$path_end slack]
      if {[$path_end is_path_delay]} {
        if {$async} {
          set bound [expr {[$path_end data_arrival_time] + [$path_end margin]}]
          fact bounded [get_full_name $port] [synchronizer [$path_end pin]] $capture $role $rf [ns $bound] [ns $slack]
        }
        continue
      }
      if {$role ni {setup hold} || $async || ($launch ne "*" && $capture ne $launch)} {
        fact unexpected [get_full_name $port] $capture $role $rf [get_full_name [$path_end pin]]
        continue
      }
      set value [expr {$role eq "setup" ? [dict get $period_of $capture] * 1e-9 - $slack : -$slack}]
      set key [list $capture $role]
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
    }
    dict for {key value} $worst {
      fact input [get_full_name $port] [lindex $key 0] [lindex $key 1] $rf [ns $value]
    }
  }
}

if {[info exists ::env(VIEW_JOB)]} {
  lassign $::env(VIEW_JOB) job corner

  # FLAT NETLIST
  if {$job eq "flat"} {
    read_lef $::env(PLATFORM_TECH_LEF)
    read_lef $::env(PLATFORM_CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
    read_verilog [file join $views $top.v]
    link_design $top

    # The constraints are read as for the timing models, with the port delays and drivers held
    # back and the loads and derates noted. Port delays count from a register's clock pin there,
    # and a delay with a reference pin cannot be replaced later, so each port is given a zero
    # delay from its clock at the clock port instead.
    set ::clock_tree_built 1
    set ::env(MODE) func
    set port_clock {}
    set port_load {}
    set derates {}
    foreach command {set_input_delay set_output_delay set_load set_driving_cell set_timing_derate} {
      rename $command constraint_$command
    }
    proc set_input_delay {args} {
      set at [lsearch -exact $args -clock]
      if {$at < 0} { error "port delay without a clock: $args" }
      set clock [lindex $args $at+1]
      foreach port [get_ports [lindex $args end]] { dict set ::port_clock [get_full_name $port] $clock }
    }
    proc set_output_delay {args} {
      set_input_delay {*}$args
    }
    proc set_load {args} {
      foreach port [get_ports [lindex $args end]] { dict set ::port_load [get_full_name $port] [lindex $args end-1] }
      constraint_set_load {*}$args
    }
    proc set_driving_cell {args} {}
    proc set_timing_derate {args} {
      lappend ::derates $args
      constraint_set_timing_derate {*}$args
    }
    read_sdc $::env(SDC)
    foreach command {set_input_delay set_output_delay set_load set_driving_cell set_timing_derate} {
      rename $command {}
      rename constraint_$command $command
    }
    set_propagated_clock [all_clocks]
    read_spef [file join $views ${top}_$corner.spef]

    # The models leave clock uncertainty to the chip.
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition $input_slew [all_inputs -no_clocks]

    set period_of {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      dict set period_of $name [get_property $clock period]
      fact clock $name [get_property $clock period] [get_full_name [lindex [get_property $clock sources] 0]]
    }
    foreach port [get_ports *] { fact port [get_full_name $port] [get_property $port direction] }
    dict for {port load} $port_load { fact load $port $load }
    foreach derate $derates { fact derate {*}$derate }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] { output_arrivals $port }
    dict for {port clock} $port_clock {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
      }
    }
    set async_ports {}
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {![dict exists $port_clock $name]} { lappend async_ports $port }
      input_checks $port [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : ""}] $period_of
    }
    if {[llength $async_ports]} {
      create_clock -name asynchronous_source -period 1000.0
      set_input_delay 0.0 -clock [get_clocks asynchronous_source] $async_ports
      foreach port $async_ports { unbounded_checks $port }
    }
    fact done
    exit
  }

  # LIBERTY VIEW
  # The view stands for the block in a netlist of its own, as at the chip: propagated clocks of
  # one waveform, a virtual clock that launches every input, and the loads and derates of the
  # flat session. The views give clock-to-output without derates, which the chip's own derates
  # then scale, while their setup and hold arcs already hold the block's. With ideal clocks the
  # timer would take each clock's insertion delay in the model off every arc.
  if {$job eq "view"} {
    read_lef $::env(PLATFORM_TECH_LEF)
    read_lef [file join $views $top.lef]
    read_liberty [file join $view_libs ${top}_$corner.lib]
    set file [open [file join $views $top.v]]
    set text [read $file]
    close $file
    set header [string range $text 0 [string first "\n wire " $text]]
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s*(?:\[\d+:\d+\])?\s*\S+;} $header]
    set names [lmap line $declarations { string trimright [lindex $line end] \; }]
    if {![llength $names]} {
      fact fault "no port declarations in [file join $views $top.v]"
      exit
    }
    set wrapper [file join $::logs compare_views_${corner}_wrapper.v]
    set file [open $wrapper w]
    puts $file "module view_top ([join $names {, }]);"
    foreach line $declarations { puts $file "  [string trim $line]" }
    puts $file "  $top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_top

    set clocks [lmap entry [split $::env(COMPARE_CLOCKS) ,] { split $entry = }]
    set period 1000.0
    set period_of {}
    foreach pair $clocks {
      lassign $pair name port
      create_clock -name $name -period $period [get_ports $port]
      set_propagated_clock [get_clocks $name]
      set_input_transition 0.0 [get_ports $port]
      dict set period_of $name $period
    }
    create_clock -name launch -period $period
    set_input_transition $input_slew [all_inputs -no_clocks]
    foreach {port load} $::env(COMPARE_LOADS) { set_load $load [get_ports $port] }
    foreach derate $::env(COMPARE_DERATES) { set_timing_derate {*}$derate }

    # Arcs of the view by pin, as the timer reads them.
    set cell [get_lib_cells ${top}_$corner/$top]
    set roles {}
    foreach arc_set [lindex [get_timing_edges -of_objects $cell] 0] {
      set from [$arc_set from]
      set related [expr {$from eq "NULL" ? "-" : [get_name $from]}]
      dict lappend roles [get_name [$arc_set to]] "[$arc_set role]@$related"
    }
    dict for {pin arcs} $roles { fact arcs $pin {*}[lsort -unique $arcs] }

    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] { output_arrivals $port }
    set_input_delay 0.0 -clock [get_clocks launch] [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      input_checks $port * $period_of
    }
    fact done
    exit
  }
  exit 1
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
    say "timing view comparison: FAIL ($misses misses)"
  } else {
    say "timing view comparison: PASS"
  }
  if {[info exists ::env(VIEW_REPORT)]} {
    file mkdir [file dirname $::env(VIEW_REPORT)]
    set file [open $::env(VIEW_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
  }
  exit [expr {$misses ? 1 : 0}]
}

# Every session runs at once in a process of its own, in the tool that runs this script, one
# corner each, and prints its findings as "fact" lines. A session that ends without its last
# fact, or a fact that is not understood, fails the comparison.
set fact_words {clock 3 port 2 load 2 derate -1 output 5 input 5 bounded 7 unbounded 4 unexpected 5 arcs -1 fault -1
  done 0}
proc run_sessions {jobs} {
  file mkdir $::logs
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set channels {}
  foreach job $jobs {
    set log [file join $::logs compare_views_[join $job _].log]
    set ::env(VIEW_JOB) $job
    dict set channels $job [open "|[info nameofexecutable] -no_init -threads $threads -no_splash -exit $::script >& $log" w]
    unset ::env(VIEW_JOB)
  }
  set results {}
  dict for {job channel} $channels {
    set failed [catch {close $channel}]
    set log [file join $::logs compare_views_[join $job _].log]
    set facts {}
    if {[file readable $log]} {
      set file [open $log]
      foreach line [split [read $file] \n] {
        if {![string match "fact: *" $line]} continue
        set entry [string range $line 6 end]
        set words [expr {[dict exists $::fact_words [lindex $entry 0]] ? [dict get $::fact_words [lindex $entry 0]] : -2}]
        if {$words == -2 || ($words >= 0 && [llength $entry] != $words + 1)} {
          miss "session '$job' printed a line that is not understood: $line"
          continue
        }
        lappend facts $entry
      }
      close $file
    }
    if {$failed || [lindex $facts end] ne "done"} {
      miss "session '$job' did not finish, see $log"
      set facts {}
    }
    dict set results $job $facts
  }
  return $results
}

# INPUTS
foreach name {DESIGN VIEW_DIR SDC PLATFORM_TECH_LEF PLATFORM_CELL_LEF MACRO_LEFS} {
  if {![info exists ::env($name)]} { miss "$name is not set" }
}
set corners [expr {[info exists ::env(COMPARE_CORNERS)] ? $::env(COMPARE_CORNERS) : {slow typ fast}}]
foreach corner $corners {
  if {![info exists ::env([string toupper $corner]_LIB_FILES)]} { miss "[string toupper $corner]_LIB_FILES is not set" }
  foreach path [list [file join $views $top.v] [file join $views $top.lef] [file join $views ${top}_$corner.spef] \
    [file join $view_libs ${top}_$corner.lib]] {
    if {![file readable $path]} { miss "cannot read $path" }
  }
}
if {$misses} { finish }

# FLAT TIMING
set flat [run_sessions [lmap corner $corners { list flat $corner }]]
if {$misses} { finish }

# Clocks and loads come from the constraints as the flat sessions read them, and are the
# same at every corner.
set clock_port {}
set loads {}
set derates {}
foreach entry [dict get $flat [list flat [lindex $corners 0]]] {
  switch [lindex $entry 0] {
    clock { dict set clock_port [lindex $entry 1] [lindex $entry 3] }
    load { lappend loads {*}[lrange $entry 1 2] }
    derate { lappend derates [lrange $entry 1 end] }
  }
}
if {![dict size $clock_port]} { miss "the constraints define no clock" }
if {![llength $loads]} { miss "the constraints set no output load" }
if {$misses} { finish }
set ::env(COMPARE_CLOCKS) [join [lmap {name port} $clock_port { string cat $name = $port }] ,]
set ::env(COMPARE_LOADS) $loads
set ::env(COMPARE_DERATES) $derates
set ::env(COMPARE_INPUT_SLEW) $input_slew

# VIEW TIMING
set view [run_sessions [lmap corner $corners { list view $corner }]]

# COMPARISON
# Interpolation between the grid points of the models' tables, and the output wire lumped into
# the pin's load, move an arc by a few picoseconds. An arc from the wrong corner or session moves
# it by tens to hundreds. Ten picoseconds, a fifth of the 50 ps hold uncertainty, lies between.
set tolerance 0.010
say "timing views against the flat netlist: [join $corners {, }], inputs at $input_slew ns slew from their pins,\
  clock ports undriven, outputs at the loads of the constraints, tolerance $tolerance ns"
say [format "%-16s %-10s %-24s %-6s %9s %9s %9s" port clock arc corner view flat difference]
set worst {}
set async_lines {}
set summary_lines {}
foreach corner $corners {
  set flat_values {}
  set view_values {}
  set flat_bounds {}
  set view_arcs {}
  set ports {}
  foreach {side facts} [list flat [dict get $flat [list flat $corner]] view [dict get $view [list view $corner]]] {
    foreach entry $facts {
      set kind [lindex $entry 0]
      switch $kind {
        output {
          lassign $entry -> port clock rf min_max value
          dict set ${side}_values [list $port $clock "clock-to-output $rf $min_max"] $value
        }
        input {
          lassign $entry -> port clock role rf value
          dict set ${side}_values [list $port $clock "$role $rf"] $value
        }
        bounded {
          if {$side eq "flat"} { dict lappend flat_bounds [lindex $entry 1] [lrange $entry 2 end] }
        }
        unbounded {
          lassign $entry -> port pin role clock
          miss "$corner $side: $port reaches a $role check clocked by $clock at $pin with no bound from the pin"
        }
        arcs {
          dict set view_arcs [lindex $entry 1] [lrange $entry 2 end]
        }
        port {
          dict set ports [lindex $entry 1] [lindex $entry 2]
        }
        unexpected {
          lassign $entry -> port clock role rf pin
          miss "$corner $side: $port reaches a $role check clocked by $clock at $pin, outside its own clock's arcs"
        }
        fault {
          miss "$corner $side: [lrange $entry 1 end]"
        }
      }
    }
  }
  if {![dict size $flat_values] || ![dict size $view_values]} {
    miss "$corner: no arcs to compare"
    continue
  }
  if {![llength [lsearch -all -index 2 -glob [dict keys $flat_values] "clock-to-output *"]]} {
    miss "$corner: no clock-to-output arrival at any output of the flat netlist"
  }

  foreach key [lsort -dictionary -unique [concat [dict keys $flat_values] [dict keys $view_values]]] {
    lassign $key port clock arc
    set kind [lindex $arc 0]
    if {![dict exists $view_values $key]} {
      miss "$corner $port $clock $arc: no arc in the view, [dict get $flat_values $key] ns in the flat netlist"
      continue
    }
    if {![dict exists $flat_values $key]} {
      miss "$corner $port $clock $arc: [dict get $view_values $key] ns in the view, no such path in the flat netlist"
      continue
    }
    set ours [dict get $view_values $key]
    set theirs [dict get $flat_values $key]
    set difference [expr {$ours - $theirs}]
    say [format "%-16s %-10s %-24s %-6s %9.4f %9.4f %+9.4f" $port $clock $arc $corner $ours $theirs $difference]
    if {abs($difference) > $tolerance} {
      miss [format "%s %s %s %s: view %.4f ns, flat %.4f ns, differ by more than %.3f ns" $corner $port $clock $arc \
        $ours $theirs $tolerance]
    }
    set group [list $corner $kind]
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference $port $arc]
    }
  }

  set compared [lsort -unique [lmap key [concat [dict keys $flat_values] [dict keys $view_values]] { lindex $key 0 }]]
  set idle [lmap port [dict keys $ports] {
    expr {$port in $compared || $port in [dict values $clock_port] || [dict exists $flat_bounds $port] ? [continue] : $port}
  }]
  lappend summary_lines "$corner: [llength $compared] ports compared, [dict size $flat_bounds] asynchronous,\
    no arc and no check on either side: [expr {[llength $idle] ? [join [lsort -dictionary $idle] { }] : {none}}]"

  # Asynchronous inputs: paths that the constraints bound by a delay from the pin alone, which
  # a clocked check in the view would contradict.
  dict for {port bounds} $flat_bounds {
    set clocked [lmap arc [expr {[dict exists $view_arcs $port] ? [dict get $view_arcs $port] : {}}] {
      expr {[lindex [split $arc @] 0] in {setup hold recovery removal} ? $arc : [continue]}
    }]
    foreach target [lsort -unique [lmap bound $bounds { lindex $bound 0 }]] {
      set found [lmap bound $bounds { expr {[lindex $bound 0] eq $target ? $bound : [continue]} }]
      set roles [lsort -unique [lmap bound $found { lindex $bound 2 }]]
      set longest [tcl::mathfunc::max {*}[lmap bound $found { lindex $bound 4 }]]
      set least [tcl::mathfunc::min {*}[lmap bound $found { lindex $bound 5 }]]
      lappend async_lines [format "%-14s %-26s %-6s %-10s %-9s %8.4f %8.4f  %s" $port $target $corner \
        [lindex $found 0 1] [join $roles ,] $longest $least [expr {[llength $clocked] ? [join $clocked { }] : "none"}]]
    }
    if {[llength $clocked]} {
      miss "$corner $port: the constraints bound it from the pin alone, yet the view has the clocked arcs $clocked"
    }
  }
}

say ""
foreach line $summary_lines { say $line }

if {[llength $async_lines]} {
  say ""
  say "asynchronous inputs: paths bounded from the pin by the constraints, and the view's clocked arcs"
  say [format "%-14s %-26s %-6s %-10s %-9s %8s %8s  %s" port synchronizer corner clock check release slack "view arcs"]
  foreach line $async_lines { say $line }
}

say ""
say "worst difference by corner and arc"
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] difference port arc
  say [format "%-6s %-16s %+8.4f ns  (%s %s)" {*}$group $difference $port $arc]
}
foreach corner $corners {
  set values [lmap {group entry} $worst { expr {[lindex $group 0] eq $corner ? [lindex $entry 0] : [continue]} }]
  if {[llength $values]} {
    set largest [lindex [lsort -real -command {apply {{a b} { expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)} }}} $values] end]
    say [format "%-6s %-16s %+8.4f ns" $corner "worst" $largest]
  }
}

finish
