set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_4_hold_eco

set block [current_block]

# FILLER
# Plain filler only, in both Vt flavours so that each gap takes the implant
# of its neighbours: decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Taps stay where the floorplan put them.
set taps_before [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getType}] CORE_WELLTAP]]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

set fillers 0
set taps 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_SPACER { incr fillers }
    CORE_WELLTAP { incr taps }
  }
}
if {$taps != $taps_before} {
  error "taps changed from $taps_before to $taps"
}

# Every site of every row must be taken
set site_area 0
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set site_area [expr {$site_area + double([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {$row_area - $site_area}]

# CHECKS
check_placement -verbose
check_macros
check_supplies

set fp [open $reports/final.rpt w]
puts $fp "fillers $fillers"
puts $fp "taps $taps"
puts $fp "unfilled_row_area_um2 [format %.3f [expr {$gap / pow([$block getDbUnitsPerMicron], 2)}]]"
close $fp
if {$gap > 0} {
  error "rows are not filled: [format %.3f [expr {$gap / pow([$block getDbUnitsPerMicron], 2)}]] um2 left"
}

# OUTPUTS
save_stage 6_final
write_verilog $results/6_final.v

# FINAL TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set fp [open $reports/final.rpt a]
write_corner_slacks $fp
close $fp
report_design_area >> $reports/final.rpt
report_wire_length -summary -detailed_route >> $reports/final.rpt
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set fp [open $reports/final.rpt a]
puts $fp $electrical
close $fp
foreach corner $corners {
  foreach clock {core_clk reg_clk} {
    tee -file $reports/final_latency_${corner}_$clock.rpt -quiet "report_clock_latency -clock $clock -corner $corner"
  }
}
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/final_paths.rpt
puts [exec cat $reports/final.rpt]
if {[regexp {VIOLATED} $electrical]} {
  error "slew, load or fanout limits broken on the final database, see $reports/final.rpt"
}
