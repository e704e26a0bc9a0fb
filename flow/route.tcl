set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 4_2_port_hold
load_port_arcs

set block [current_block]

# LAYER ADJUSTMENTS
source [file join [file dirname [info script]] route_adjustments.tcl]

# GLOBAL ROUTE
proc route_overflow {log} {
  set overflow -1
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  return $overflow
}

tee -variable ::route_log [list global_route -congestion_report_file $reports/congestion.rpt -verbose]
set overflow [route_overflow $::route_log]
estimate_parasitics -global_routing

set fp [open $reports/route.rpt w]
puts $fp "global_route_overflow $overflow"
puts $fp "before repair"
write_corner_slacks $fp
close $fp
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.rpt

# REPAIR ON GLOBAL ROUTES
# The scan enable is freed as after the clock tree, so that shift paths keep
# their hold repair. The whole design is routed again afterwards, which takes
# seconds here and reports the overflow that an incremental route does not.
#
# Slew and load are repaired first on the global routes, with 10% of each
# limit kept in hand: a scan input at the end of a long hop between clock
# gates reached 323 ps at SS in sign-off, over its 320 ps limit, where the
# placement estimate of the clock tree stage had seen it within.
#
# Setup is repaired to the setup margin at SS (see setup.tcl). The slack
# beyond the margin is then given back for power and area (smaller cells
# and higher thresholds), and hold is repaired again for what that took.
set slew_margin 10
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options \
  -max_buffer_percent 20 -warn_on_max_buffer_count
repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
repair_hold -max_buffer_percent 20 -warn_on_max_buffer_count
set_case_analysis 0 $test_ports
detailed_placement
tee -variable ::route_log [list global_route -congestion_report_file $reports/congestion.rpt -verbose]
estimate_parasitics -global_routing

set overflow [route_overflow $::route_log]
set setup_ss [worst_slack -max -corner ss]
set fp [open $reports/route.rpt a]
puts $fp "after repair"
puts $fp "global_route_overflow $overflow"
write_corner_slacks $fp
close $fp

# The router starts only from a clean global route and a timing within 5%
# of the core period, because it cannot recover either.
if {$overflow != 0} {
  error "global route leaves $overflow gcells of overflow (-1: no report)"
}
if {$setup_ss < -55.0} {
  error "setup at SS is [format %.1f $setup_ss] ps after global route"
}

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  set antennas [check_antennas -report_file $reports/antenna_global.rpt]
}

# DETAILED ROUTE
set_thread_count [env_or ROUTE_THREADS 4]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $threads
set antennas_routed [check_antennas -report_file $reports/antenna.rpt]

set fp [open $reports/route.rpt a]
puts $fp "router_violations $violations"
puts $fp "antenna_violations_global $antennas"
puts $fp "antenna_violations $antennas_routed"
close $fp
report_wire_length -summary -detailed_route >> $reports/route.rpt

check_placement -verbose
check_supplies
check_port_buffers
save_stage 5_route
if {$violations > 0 || $antennas_routed > 0} {
  error "$violations router violations and $antennas_routed antenna violations left"
}

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it runs after the database is
# written.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set fp [open $reports/route.rpt a]
puts $fp "extracted"
write_corner_slacks $fp
close $fp
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/route_paths.rpt
puts [exec cat $reports/route.rpt]
