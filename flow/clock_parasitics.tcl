set platform [file normalize $::env(PLATFORM_DIR)]
set results [file normalize $::env(RESULTS_DIR)]
source $platform/platform.tcl

# DESIGN
foreach lib $platform_libs_ff {
  read_liberty $lib
}
read_lef $platform_tech_lef
foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
  read_lef $lef
}
# The routed database that the hold ECO rounds start from
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne "" ? $::env(ROUTED_STAGE) : "5_route"}]
read_def $results/$routed_stage.def

# EXTRACTION
# This extractor is sign-off's. It keeps each straight run of wire as one
# resistor with its capacitance at the far end, so its clock nets are the
# ones that sign-off times.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
if {$clock_nets eq {}} {
  error "no clock nets in $results/$routed_stage.def"
}

# CLOCK NETS
# write_spef crashes on a list of several hundred nets, so they go out in
# files of 100, which the list names.
file delete {*}[glob -nocomplain $results/5_route_clocks_*.spef]
set files {}
set chunk 100
for {set first 0} {$first < [llength $clock_nets]} {incr first $chunk} {
  set file [format "%s/5_route_clocks_%02d.spef" $results [expr {$first / $chunk}]]
  write_spef -nets [join [lrange $clock_nets $first [expr {$first + $chunk - 1}]]] $file
  lappend files $file
}
set fp [open $results/5_route_clocks.list w]
puts $fp [join $files \n]
close $fp
puts "wrote [llength $clock_nets] clock nets to [llength $files] files"
