# LAYOUT
read_lef $::env(PLATFORM_TECH_LEF)
read_lef $::env(PLATFORM_CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# Each cut layer takes its resistance from the technology LEF.
set layer ""
set file [open $::env(PLATFORM_TECH_LEF)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "extraction: $layer $ohms ohm a cut"
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $file

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_SPEF_PREFIX)_nominal.spef
write_spef $nominal

# CORNERS
# Sign-off times the slow corner with 12% more capacitance than the extraction and the fast
# corner with 12% less. Each corner's file carries its scale in the capacitance unit.
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} $::env(VIEW_CAP_SCALE) {
  set scaled $text
  if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
    puts "extraction: no *C_UNIT 1 PF line in $nominal"
    exit 1
  }
  set file [open $::env(EXTRACT_SPEF_PREFIX)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "extraction: $corner, capacitance scaled by $scale"
}
file delete $nominal
