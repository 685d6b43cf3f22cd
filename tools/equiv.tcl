array set option {-includes {} -defines {} -threads 4 -wall 3600 -golden {}}
array set option $argv
foreach key {-top -rtl -libs -clocks -hints -netlist -out} {
    if {![info exists option($key)]} {
        puts stderr "equiv.tcl: $key is missing"
        exit 5
    }
}
foreach file [concat [list $option(-netlist) $option(-hints)] $option(-golden)] {
    if {![file exists $file]} {
        puts stderr "equiv.tcl: $file does not exist"
        exit 5
    }
}

proc run {args} {
    if {[catch {exec {*}$args >@ stdout 2>@ stderr} message details]} {
        set code [lindex [dict get $details -errorcode] 0]
        if {$code eq "CHILDSTATUS"} {
            return [lindex [dict get $details -errorcode] 2]
        }
        puts stderr $message
        return 5
    }
    return 0
}

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder and reads copies one level below.
file mkdir $option(-out)
set work [exec realpath $option(-out)]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in
file copy $option(-hints) $work/in/hints

# REFERENCE
# The scan outputs are driven low in the RTL and by the chains in the layout, so they are compared nowhere.
set include_options {}
foreach folder $option(-includes) {
    lappend include_options -I $folder
}
set define_options {}
foreach define $option(-defines) {
    lappend define_options -D $define
}
set library_options {}
foreach liberty $option(-libs) {
    lappend library_options --lib $liberty
}
set status [run gatesyn ref --top $option(-top) {*}$library_options {*}$include_options {*}$define_options \
    --remove-port scan_out --findings $work/in/ref.found -o $work/in/ref.v {*}$option(-rtl)]
if {$status != 0} {
    puts stderr "equiv.tcl: the reference was not written"
    exit 5
}

# CANDIDATE
# A copy of a netlist without the scan outputs, which become plain wires.
proc copy_without_scan_out {top source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set header_end [string first ";" $text [string first "module $top" $text]]
    if {$header_end < 0} {
        puts stderr "equiv.tcl: no module $top in $source"
        exit 5
    }
    set header [string range $text 0 $header_end]
    set removed [regsub -all {([(,]\s*)scan_out(\s*)(?=[,)])} $header {\1\2} header]
    regsub -all {,\s*,} $header {,} header
    regsub -all {\(\s*,} $header {(} header
    regsub -all {,(\s*)\)} $header {\1)} header
    set body [string range $text [expr {$header_end + 1}] end]
    set declared [regsub {output(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]
    if {$removed != 1 || $declared != 1} {
        puts stderr "equiv.tcl: scan_out was not found once in the port list and declarations of $source"
        exit 5
    }
    set channel [open $target w]
    puts -nonewline $channel "$header$body"
    close $channel
}
copy_without_scan_out $option(-top) $option(-netlist) $work/in/net.v

# GOLDEN
# The reference from the RTL, or a netlist given in its place. The boxes of the reference
# serve both.
set golden in/ref.v
set coarse_cells true
if {$option(-golden) ne ""} {
    copy_without_scan_out $option(-top) $option(-golden) $work/in/golden.v
    set golden in/golden.v
    set coarse_cells false
}

# JOB
# An x of the RTL may take any value only where the reference says that the RTL leaves one.
set channel [open $work/in/ref.found]
set findings [read $channel]
close $channel
set golden_x free
if {$golden eq "in/ref.v" && [regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
    set golden_x dont_care
}
set quoted_libs [lmap liberty $option(-libs) { format '%s' [exec realpath $liberty] }]
set quoted_clocks [lmap clock $option(-clocks) { format '%s' $clock }]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['$golden', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$option(-top)'"
puts $channel "verilog_design2_top: '$option(-top)'"
puts $channel "liberty_files: \[[join $quoted_libs {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: $coarse_cells"
puts $channel "clock: \[[join $quoted_clocks {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: $option(-threads)"
puts $channel "budget_wall_s: $option(-wall)"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# PROOF
# Only a proof passes: a difference, no answer or a refused input all end non-zero.
cd $work
set status [run eqcheck --config job.yaml]
puts "equivalence: exit $status ([expr {$status == 0 ? {proved} : {not proved}}])"
exit $status
