source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

set block [current_block]

# GLOBAL PLACEMENT
# Cells with scan take about 57% of the free core, so a target density of
# 0.65 leaves the placer room without spreading cells far from their nets.
# A layout file that names a placement seed has the placer start from it
# rather than from its own first solution (flow/placement_seed.tcl).
set density 0.65
if {[info exists layout::placement_seed]} {
  source [file join [file dirname [info script]] placement_seed.tcl]
  seed_placement $layout::placement_seed
  global_placement -timing_driven -density $density -skip_initial_place
} else {
  global_placement -timing_driven -density $density
}
source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
check_constraints
global_placement -incremental -density $density

# PORT BUFFERS
# Each buffer is inserted at its pin. test_mode and scan_en are left out under
# their case analysis, which is right because every mode holds them constant.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# The functional constraints hold scan_en and test_mode at 0, and repair
# leaves nets under case analysis alone. The case is lifted for repair_design
# so that scan_en, which reaches every flop, gets its buffer tree.
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
keep_port_buffers

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_port_buffers

# REPORTS
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set rpt $reports/place.rpt
set fp [open $rpt w]
puts $fp "placed_cells $cells"
puts $fp "cell_area_um2 [format %.1f $cell_area]"
close $fp
report_design_area >> $rpt
report_worst_slack -max -digits 1 >> $rpt
report_tns -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
puts [exec cat $rpt]

save_stage 3_place
