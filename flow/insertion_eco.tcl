# INSERTION DELAY ECO (released layout)
# The chip's tree was balanced against the insertion delays of release 1.1's
# views: each clock's earliest and latest register, at the rising edge,
# within 20 ps at SS and FF. The views time the routed block at one corner,
# without the driver of the clock pin and without derates, over every
# register and SRAM clock pin. This stage reads the routed database the same
# way at SS. Where a clock's latest register arrives more than
# insertion_aim ps before release 1.1's latest, the gated branch of the
# clock's latest port register (one that captures an input or launches an
# output) is delayed by clock buffers at the gate's output. The number of
# buffers is the shortfall over the delay of one buffer, as this session
# times it on the extracted wires, rounded up. The changed nets are routed
# again, and the hold ECO rounds that follow mend the hold of the delayed
# registers. The latest register may then not pass release 1.1's latest by
# more than insertion_aim ps, and the paths that the delayed registers
# launch must keep skew_setup_keep ps of setup at SS.
set corners {ss}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] views_timing.tcl]
set ::clock_tree_built 1

if {![reference_views]} {
  error "the insertion ECO holds the layout to reference views, and PORT_ARCS is none"
}
if {![info exists layout::views_latest_insertion_ss]} {
  error "$layout_file sets no views_latest_insertion_ss"
}
set reference $layout::views_latest_insertion_ss

# 5 ps of the 20 ps that the chip allows are left for what the hold ECO
# rounds and the views' own extraction move.
set insertion_aim 15.0
set insertion_bound 20.0
set skew_buffer BUFx4_ASAP7_75t_L
set skew_setup_keep 50.0
set max_steps 3

set work $results/insertion_eco
file mkdir $work
set model_sdc $work/func_ss_no_driver.sdc
set fp [open $model_sdc w]
puts -nonewline $fp [constraints_without_driver $sdc_func]
close $fp
set sdc_func $model_sdc

load_stage 5_route
set block [current_block]
set rpt $reports/insertion_eco.rpt

# The views' reading: extracted wires written out and read back, as the
# views session does, and no derates.
proc views_parasitics {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::work/$name.spef
  read_spef $::work/$name.spef
  unset_timing_derate
}

# Every register and SRAM clock pin of a clock, as instance and pin
proc clock_sinks {clock} {
  set sinks {}
  foreach inst [[current_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock} {
      lappend sinks [list [$inst getName] $pin]
    }
  }
  if {$sinks eq {}} {
    error "no register of $clock"
  }
  return $sinks
}

# Earliest and latest rising arrival over the sinks, each with its instance,
# as the views' min_clock_tree_path and max_clock_tree_path take them
proc clock_extremes {clock {names {}}} {
  set early {1e9 ""}
  set late {-1e9 ""}
  foreach sink [clock_sinks $clock] {
    lassign $sink name pin
    if {$names ne {} && ![dict exists $names $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $late 0]} {
      set late [list $arrival $name]
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival < [lindex $early 0]} {
      set early [list $arrival $name]
    }
  }
  return [list $early $late]
}

# Registers that capture an input or launch an output, as in
# interface_extremes (setup.tcl)
proc port_registers {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|test_mode)$}]
  set names {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock gate above a register, through the tree's buffers
proc gate_above {name} {
  set net [[[[current_block] findInst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc branch_registers {net} {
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
      lappend registers {*}[branch_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

views_parasitics before
set port_names [port_registers]
set fp [open $rpt w]
puts $fp "views reading at SS: no clock driver, no derates, extracted wires"
set plans {}
foreach clock {core_clk reg_clk} {
  if {![dict exists $reference $clock]} {
    error "views_latest_insertion_ss names no figure for $clock"
  }
  set figure [dict get $reference $clock]
  lassign [clock_extremes $clock] early late
  lassign [lindex [clock_extremes $clock $port_names] 1] port_late port_name
  puts $fp [format "%s before: earliest %.2f (%s) latest %.2f (%s), latest port register %.2f (%s), release 1.1 latest %.2f" \
    $clock {*}$early {*}$late $port_late $port_name $figure]
  set shortfall [expr {$figure - $insertion_aim - [lindex $late 0]}]
  if {$shortfall <= 0.0} {
    puts $fp "$clock: latest within $insertion_aim ps of release 1.1's, no change"
    continue
  }
  set gate [gate_above $port_name]
  if {$gate eq "NULL"} {
    error "$clock: the latest port register $port_name hangs on no clock gate"
  }
  dict set plans $clock [list $gate $port_name $port_late $shortfall]
}

# ONE BUFFER, TIMED
# The first buffer of each branch is timed on the extracted wires of the
# other nets, its own two nets without wires, which reads its delay a few
# ps short and so errs towards one buffer more.
global_route -start_incremental
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [$inst getLocation]
}

set added {}
set count 0
dict for {clock plan} $plans {
  lassign $plan gate port_name port_late shortfall
  set net [[$gate findITerm GCLK] getNet]
  set registers [branch_registers $net]
  set name insertion_delay[incr count]
  set name [[sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $skew_buffer \
    -buffer_name $name -net_name $name]] getName]
  lappend added $name
  set step [expr {[get_property [sta::db_to_sta_pin [[$block findInst $port_name] findITerm CLK]] arrival_max_rise] - $port_late}]
  if {$step <= 1.0} {
    error "$clock: one $skew_buffer moved [$gate getName]'s branch by [format %.2f $step] ps"
  }
  set steps [expr {min($max_steps, int(ceil($shortfall / $step)))}]
  set buffers [list $name]
  for {set i 1} {$i < $steps} {incr i} {
    set net [[[$block findInst $name] findITerm Y] getNet]
    set name insertion_delay[incr count]
    set name [[sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell $skew_buffer \
      -buffer_name $name -net_name $name]] getName]
    lappend added $name
    lappend buffers $name
  }
  puts $fp [format "%s: branch of %s (%d registers), short by %.2f ps, one %s %.2f ps, %d buffers" \
    $clock [$gate getName] [llength $registers] $shortfall $skew_buffer $step $steps]
  dict set plans $clock [list $gate $port_name $port_late $shortfall $registers $buffers]
}

# PLACEMENT AND ROUTING
# Each buffer goes beside the gate with every other cell locked, and the nets
# whose pins changed are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {clock plan} $plans {
  lassign [[lindex $plan 0] getLocation] x y
  foreach name [lindex $plan 5] {
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental
set_thread_count [env_or ROUTE_THREADS 4]
detailed_route -output_drc $reports/insertion_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $threads
set antennas [check_antennas -report_file $reports/insertion_eco_antenna.rpt]
puts $fp "cells_added [llength $added]"
puts $fp "nets_rerouted $rerouted"
puts $fp "router_violations $violations"
puts $fp "antenna_violations $antennas"

check_placement -verbose
check_supplies
check_port_buffers
save_stage 5_0_insertion_eco
if {$violations > 0 || $antennas > 0} {
  close $fp
  error "$violations router violations and $antennas antenna violations left"
}

# RESULT
# Extraction drops the router's patches, so it runs after the database is
# written.
views_parasitics after
set faults {}
foreach clock {core_clk reg_clk} {
  set figure [dict get $reference $clock]
  lassign [clock_extremes $clock] early late
  set change [expr {[lindex $late 0] - $figure}]
  puts $fp [format "%s after: earliest %.2f (%s) latest %.2f (%s), %+.2f ps against release 1.1's latest" \
    $clock {*}$early {*}$late $change]
  if {abs($change) > $insertion_bound} {
    lappend faults [format "%s latest %+.2f ps" $clock $change]
  } elseif {abs($change) > $insertion_aim && [dict exists $plans $clock]} {
    puts $fp [format "%s: latest past the aim of %.0f ps, within the %.0f ps allowed" $clock $insertion_aim $insertion_bound]
  }
}

# Setup of the paths that the delayed registers launch, with the derates of
# the constraints
load_constraints
dict for {clock plan} $plans {
  set registers [lindex $plan 4]
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -from [get_cells $registers] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $fp [format "%s: worst setup at SS launched by the delayed registers %.1f ps" $clock $worst]
  if {$worst < $skew_setup_keep} {
    lappend faults [format "%s: setup launched by the delayed branch %.1f ps" $clock $worst]
  }
}
close $fp
puts [exec cat $rpt]
if {$faults ne {}} {
  error "insertion ECO: [join $faults {; }]"
}
