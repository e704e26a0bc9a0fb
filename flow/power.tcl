set corners {tt}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final

set block [current_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# ACTIVITY
# A stand-in for the workload: every input toggles in a fifth of the cycles,
# and the timer carries that through the logic. Clocks toggle every cycle.
set input_activity 0.2
set_power_activity -input -activity $input_activity
report_power -digits 4 > $reports/power.rpt

# SRAM POWER
# Each SRAM is taken at 3.5 mW, the figure that the block limits give it,
# in place of the lower power of its Liberty view.
set sram_power 0.0035
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    incr srams
  }
}

# STATIC DROP
# The grid is fed over its M7 pins, where the straps of the chip land.
set supply 0.7
set drop_limit 0.03
set fp [open $reports/ir.rpt w]
puts $fp "input_activity $input_activity"
puts $fp "sram_power_w $sram_power x $srams"
set faults {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  tee -variable ::grid_log [list analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv]
  if {![regexp {Worstcase IR drop:\s*([-+0-9.eE]+)} $::grid_log -> drop]} {
    error "no IR drop reported for $net"
  }
  puts $fp [format "worst_drop %s %.2f mV %.2f%%" $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}]]
  if {$drop > $drop_limit * $supply} {
    lappend faults "$net drops [format %.1f [expr {1000 * $drop}]] mV"
  }
}
close $fp
puts [exec cat $reports/ir.rpt]
if {$faults ne {}} {
  error "static drop over [expr {100 * $drop_limit}]% of the supply: [join $faults {, }]"
}
