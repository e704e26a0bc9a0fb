# Two passes after the clock tree, each in a session of one corner, since
# an input's figure differs by corner: FF, where hold binds, then SS, whose
# hold repair keeps the setup margin (see setup.tcl).
set pass [expr {[info exists ::env(PORT_HOLD_PASS)] ? $::env(PORT_HOLD_PASS) : "ff"}]
set corners [list $pass]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage [dict get {ff 4_cts ss 4_1_port_hold} $pass]
estimate_parasitics -placement

# HOLD OF THE PORTS AGAINST THE REFERENCE VIEWS
# Each input edge is held to release 1.1's views at every pair of data and
# clock transitions in the table (see setup.tcl), the outputs to their
# earliest arrival, and every other hold path too, timed on the placement
# parasitics. Hold repair keeps the setup margin (see setup.tcl).
load_port_arcs {output_min_delay input_hold}
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
set before [llength [lsearch -all -glob [lmap inst [[current_block] getInsts] {$inst getName}] hold*]]
repair_hold -max_buffer_percent 20 -warn_on_max_buffer_count
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
set after [llength [lsearch -all -glob [lmap inst [[current_block] getInsts] {$inst getName}] hold*]]

check_placement -verbose
set fp [open $reports/port_hold_$pass.rpt w]
puts $fp "hold_buffers_added [expr {$after - $before}]"
write_corner_slacks $fp
close $fp
puts [exec cat $reports/port_hold_$pass.rpt]

save_stage [dict get {ff 4_1_port_hold ss 4_2_port_hold} $pass]
