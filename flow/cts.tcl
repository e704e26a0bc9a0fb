set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

set block [current_block]

# CLOCK WIRE ESTIMATE
# The platform prices clock wires at 51 ohm/um. Clock nets are routed on M4
# to M7, so the tree is planned with M5 values (19 ohm/um), which keeps the
# builder from adding levels for wire resistance that will not be there.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The builder puts macros on a tree of their own, which clocked the SRAMs
# well before their registers. Their pins are taken off before the tree and
# hung on a leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}

# TREE
# BUFx12f at the root and on the trunk, BUFx4 and BUFx8 at the leaves. With
# these the builder meets a 60 ps slew aim at the registers at SS (59 ps at
# worst), so the 60 ps limit at TT holds with room for routing, and one
# buffer family in both trees keeps their delays alike across corners.
# Skew is bounded so that the builder does not spend it on setup, because
# hold into the SRAMs and between the two clocks has little room.
set tree_buffer BUFx12f_ASAP7_75t_L
set max_skew 30
set max_slew 60
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L $tree_buffer] \
  -max_skew $max_skew -max_slew $max_slew -apply_ndr none
source [file join [file dirname [info script]] spares.tcl]
keep_spare_flops

# CLOCK GATE BRANCHES
# A gate that drives a few registers may be left without a buffer, and its
# registers then hang on the gate output alone. Each such branch gets one.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name [$inst getName]_branch -net_name [$inst getName]_branch
    incr gate_buffers
  }
}
puts "clock gate branches buffered: $gate_buffers"

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# above the nearest ungated core_clk leaf buffer. The SRAM needs about 50 ps
# of hold on every input, and clocked at the leaf level it took 754 hold
# buffers in release 1.1 while its input paths had 105 ps of setup to spare
# at SS. Fed from the net one level above the leaf, the SRAM is clocked
# about 20 ps at FF (40 ps at SS) before the registers that drive it, and
# its read data leaves that much earlier too. A BUFx4 there, smaller than
# the leaf buffers, keeps the SRAMs from setting an earliest arrival of
# core_clk more than 20 ps below release 1.1's.
set sram_levels_up 1
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ungated_core_leaf {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated_core_leaf $inst]} {
    lappend leaves $inst
  }
}
if {$leaves eq {}} {
  error "no ungated core_clk leaf buffer found"
}

foreach entry $sram_clock_pins {
  lassign $entry iterm old_name
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$sram getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$x + $side * [dbu 1.5]}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set source [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_levels_up} {incr level} {
    set driver [driver_of $source]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "no tree buffer $level levels above [$best getName]"
    }
    set source [[$driver findITerm A] getNet]
  }
  # An instance and a net of one name stop the netlist readers of sign-off
  set buffer [odb::dbInst_create $block $sram_buffer "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x - ($side < 0 ? [$sram_buffer getWidth] : 0)}] $y
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]/clk: [$sram_buffer getName] from [$source getName], $sram_levels_up above [$best getName] ([format %.1f [um $best_distance]] um)"
  set old [$block findNet $old_name]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# INSERTION DELAY MATCHING
# The two clock pins arrive within 20 ps, so paths between the clocks hold
# only if the trees inside are matched. Buffers are added at the root of the
# shorter tree until the mean latencies at the registers are within 15 ps,
# late at SS and early at FF. Nearly every path between the clocks launches
# from reg_clk, so reg_clk is matched at or behind core_clk.
set latency_bound 15.0
set balance_buffer BUFx12f_ASAP7_75t_L

proc mean_latencies {} {
  set sums {core_clk {0.0 0.0 0} reg_clk {0.0 0.0 0}}
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_full_name $clocks]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $sums $clock] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [dict get $sums $clock] late early count
    dict set sums $clock [list [expr {$late + [get_property $pin arrival_max_rise]}] \
      [expr {$early + [get_property $pin arrival_min_rise]}] [incr count]]
  }
  set means {}
  dict for {clock sum} $sums {
    lassign $sum late early count
    dict set means $clock [list [expr {$late / $count}] [expr {$early / $count}]]
  }
  return $means
}

proc root_net {clock} {
  set net [[[current_block] findBTerm $clock] getNet]
  return [$net getName]
}

# A root buffer moves a tree by about 17 ps at SS and 9 ps at FF, and the
# gaps of the two corners differ by a few ps, so a window that closes at
# zero can leave no setting between them. reg_clk may lead by up to 3 ps,
# which hold repair covers.
set latency_lead 3.0

set balance_buffers 0
for {set round 0} {$round < 12} {incr round} {
  set means [mean_latencies]
  lassign [dict get $means core_clk] core_ss core_ff
  lassign [dict get $means reg_clk] reg_ss reg_ff
  puts [format "latency round %d: core_clk %.1f ps SS, %.1f ps FF; reg_clk %.1f ps SS, %.1f ps FF" \
    $round $core_ss $core_ff $reg_ss $reg_ff]
  set gap_ss [expr {$core_ss - $reg_ss}]
  set gap_ff [expr {$core_ff - $reg_ff}]
  if {$gap_ss <= $latency_lead && $gap_ss >= -$latency_bound && $gap_ff <= $latency_lead && $gap_ff >= -$latency_bound} {
    break
  }
  if {($gap_ss > 0.0 && $gap_ff < -$latency_bound) || ($gap_ff > 0.0 && $gap_ss < -$latency_bound)} {
    error "the clock trees differ in opposite directions at SS and FF"
  }
  set shorter [expr {$gap_ss > 0.0 || $gap_ff > 0.0 ? "reg_clk" : "core_clk"}]
  insert_buffer -net [root_net $shorter] -buffer_cell $balance_buffer \
    -buffer_name ${shorter}_balance -net_name ${shorter}_balance
  incr balance_buffers
  detailed_placement
  estimate_parasitics -placement
}
if {$gap_ss > $latency_lead || $gap_ss < -$latency_bound || $gap_ff > $latency_lead || $gap_ff < -$latency_bound} {
  error "clock trees still differ by [format %.1f $gap_ss] ps at SS and [format %.1f $gap_ff] ps at FF"
}
puts "clock trees matched with $balance_buffers buffers at the root"

# INSERTION DELAY OF THE VIEWS
# The chip balances its tree against the insertion delays in the views of
# release 1.1, which are the clock arrivals at the registers that capture an
# input or launch an output. Their earliest and latest stay within 15 ps of
# that release's (constraints/port_arcs_release_1_1_edges.tsv), which leaves
# 5 ps of the 20 ps allowed for what routing moves. A clock whose earliest
# such register lies further ahead gets a buffer at its root, as release
# 1.1's reg_clk had.
set insertion_bound 15.0
foreach clock {core_clk reg_clk} {
  for {set round 0} {[reference_views] && $round < 3} {incr round} {
    set extremes [interface_extremes $clock]
    set early 0
    foreach corner {ss ff} {
      if {[dict get $extremes min_$corner] < [reference_insertion $clock insertion_min_$corner] - $insertion_bound} {
        set early 1
      }
    }
    if {!$early} {
      break
    }
    insert_buffer -net [root_net $clock] -buffer_cell $balance_buffer \
      -buffer_name ${clock}_insertion -net_name ${clock}_insertion
    incr balance_buffers
    detailed_placement
    estimate_parasitics -placement
  }
  set extremes [interface_extremes $clock]
  puts [format "%s registers at the ports from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" $clock \
    [dict get $extremes min_ss] [dict get $extremes max_ss] [dict get $extremes min_ff] [dict get $extremes max_ff]]
}

# CONSTRAINTS FROM THE BUILT TREE
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives.
set ::clock_tree_built 1
load_constraints
load_port_arcs
estimate_parasitics -placement

# BRANCHES THAT LAUNCH ACROSS CLOCKS
# The trees share no path, so a path between the clocks carries the full
# early and late derates of both trees and 28 ps of uncertainty. START and
# the enables launch short paths into the thread PCs, which took two hold
# buffers an endpoint in release 1.1. Outputs that reach their pins sooner
# than the reference views allow are paths across clocks in the same sense,
# against the copy of their clock. A gated branch whose registers launch
# such paths is delayed instead, one buffer at a time, as long as that
# lowers the hold deficit of its registers: the ps by which each endpoint
# that they launch across clocks, or capture at a data pin, falls short of
# the aim, summed at SS and FF. Scan inputs are left out, because the chains
# are ordered again by the built tree below. The paths that the registers
# launch must keep 50 ps of setup at SS. No register of a delayed branch may
# arrive more than 18 ps after release 1.1's latest port register: at 25 ps
# the views of the 1.0 GHz layout gave reg_clk 21.5 ps more insertion at SS
# than release 1.1's, past the 20 ps that the chip allows.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_aim [expr {$hold_margin + 6.0}]
set skew_steps 2
set skew_setup_keep 50.0
set skew_insertion_bound 18.0

proc across_clocks {clock} {
  set other [expr {$clock eq "core_clk" ? "reg_clk" : "core_clk"}]
  if {![reference_views]} {
    return [get_clocks $other]
  }
  return [get_clocks [list $other ${clock}_views]]
}

proc gate_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend registers [$inst getName]
    } elseif {[string match BUF* $master]} {
      lappend registers {*}[gate_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

# The loads of a buffer go back to its input net, and the buffer and its
# output net are removed.
proc undo_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc worst_setup {args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner ss {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc hold_deficit {args} {
  set deficit 0.0
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -corner $corner {*}$args -slack_max $::skew_aim \
      -group_path_count 100000 -endpoint_path_count 1] {
      set deficit [expr {$deficit + $::skew_aim - [get_property $path slack]}]
    }
  }
  return $deficit
}

proc branch_deficit {registers data_pins clock} {
  return [expr {[hold_deficit -from $registers -to [across_clocks $clock]] + [hold_deficit -to $data_pins]}]
}

set skew_buffers 0
set skew_names 0
set skew_report {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set registers [get_cells [gate_registers $net]]
  if {$registers eq {}} {
    continue
  }
  set clock [get_name [get_property [get_pins [get_full_name [lindex $registers 0]]/CLK] clocks]]
  set across [hold_deficit -from $registers -to [across_clocks $clock]]
  if {$across == 0.0} {
    continue
  }
  set data_pins [get_pins [lmap register $registers {string cat [get_full_name $register] /D}]]
  set deficit [branch_deficit $registers $data_pins $clock]
  set before $deficit
  set launched [worst_setup -from $registers]
  set steps 0
  while {$steps < $skew_steps && $deficit > 0.0} {
    set name branch_skew[incr skew_names]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $skew_buffer \
      -buffer_name $name -net_name $name]]
    estimate_parasitics -placement
    set new_deficit [branch_deficit $registers $data_pins $clock]
    set new_launched [worst_setup -from $registers]
    set late 0
    foreach {corner side} [expr {[reference_views] ? {ss arrival_max_rise ff arrival_min_rise} : {}}] {
      foreach register $registers {
        if {[get_property [get_pins [get_full_name $register]/CLK] $side] >
            [reference_insertion $clock insertion_max_$corner] + $skew_insertion_bound} {
          set late 1
        }
      }
    }
    if {$new_deficit >= $deficit || $late || ($new_launched < $skew_setup_keep && $new_launched < $launched)} {
      undo_buffer $buffer
      estimate_parasitics -placement
      break
    }
    lassign [list $new_deficit $new_launched] deficit launched
    set net [[$buffer findITerm Y] getNet]
    incr steps
    incr skew_buffers
  }
  lappend skew_report [format "%-45s %-8s %4d %10.1f %10.1f %8.1f %2d" [$gate getName] $clock \
    [llength $registers] $before $deficit $launched $steps]
}
detailed_placement
estimate_parasitics -placement
set fp [open $reports/cts_skew_branches.rpt w]
puts $fp "hold deficit in ps below [format %.1f $skew_aim] ps, summed over endpoints at SS and FF"
puts $fp [format "%-45s %-8s %4s %10s %10s %8s %2s" gate clock regs before after setup steps]
puts $fp [join $skew_report "\n"]
close $fp
puts "branches delayed for paths across clocks: [llength [lsearch -all -regexp $skew_report { [1-9]$}]], $skew_buffers buffers"

# SCAN CHAINS BY THE TREE
source [file join [file dirname [info script]] scan_restitch.tcl]

# TIMING REPAIR
# Setup at SS, then hold at FF, in one session. The scan enable is freed for
# repair so that the shift paths into SI get hold buffers too; it has no
# input delay, so its own paths stay untimed.
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
repair_timing -setup
repair_hold -max_buffer_percent 20 -warn_on_max_buffer_count
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constraints
check_port_buffers

# REPORTS
set rpt $reports/cts.rpt
set fp [open $rpt w]
set cells 0
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[string match hold* $name]} {
    incr hold_buffers
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}
puts $fp "cells $cells"
puts $fp "clock_buffers $clock_buffers"
puts $fp "hold_buffers $hold_buffers"
puts $fp "balance_buffers $balance_buffers"
puts $fp "skew_buffers $skew_buffers"
set means [mean_latencies]
foreach clock {core_clk reg_clk} {
  lassign [dict get $means $clock] late early
  puts $fp [format "mean_latency %s ss_late %.1f ff_early %.1f" $clock $late $early]
}
close $fp
report_design_area >> $rpt
foreach corner $corners {
  foreach clock {core_clk reg_clk} {
    tee -file $reports/cts_latency_${corner}_$clock.rpt -quiet "report_clock_latency -clock $clock -corner $corner"
  }
  tee -file $reports/cts_skew_$corner.rpt -quiet "report_clock_skew -corner $corner"
  tee -file $reports/cts_${corner}_setup.rpt -quiet "report_checks -path_delay max -corner $corner -group_path_count 5 -format end"
  tee -file $reports/cts_${corner}_hold.rpt -quiet "report_checks -path_delay min -corner $corner -group_path_count 5 -format end"
}
set fp [open $rpt a]
write_corner_slacks $fp
close $fp
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.rpt
puts [exec cat $rpt]

save_stage 4_cts
