# Four rounds: both corners with the outputs held to the reference views,
# then SS alone and FF alone with the inputs held as well (see setup.tcl),
# where hold binds, and both corners again. The last round mends the slews
# at SS of the cells that the FF round sized down to delay cells, which that
# session cannot see: one such cell drove a 125 um scan hop at 367 ps.
set round [expr {[info exists ::env(HOLD_ECO_ROUND)] ? $::env(HOLD_ECO_ROUND) : 1}]
set corners [lindex {{ss ff} ss ff {ss ff}} [expr {$round - 1}]]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# The first round starts from the routed database: the route stage's, or
# the insertion ECO's on the released layout (ROUTED_STAGE)
set routed_stage [env_or ROUTED_STAGE 5_route]
load_stage [expr {$round == 1 ? $routed_stage : "5_[expr {$round - 1}]_hold_eco"}]

set block [current_block]

# CLOCK NETS AS SIGN-OFF READS THEM
# Sign-off's extractor keeps each straight run of wire as one resistor with
# its capacitance at the far end, where this one splits it. On the long runs
# from the tree to the SRAM clock buffers that reads the SRAM clock up to 3 ps
# later, which took up to 4.8 ps off the hold of their inputs (run 26). These
# rounds change no clock net, so the clock nets are timed on sign-off's
# extractor's reading of the routed database that they start from
# (flow/clock_parasitics.tcl).
proc read_clock_parasitics {} {
  set list $::results/5_route_clocks.list
  if {![file exists $list]} {
    error "clock parasitics $list not found"
  }
  set fp [open $list]
  set files [split [string trim [read $fp]] \n]
  close $fp
  if {$files eq {}} {
    error "no clock parasitics in $list"
  }
  foreach file $files {
    read_spef $file
  }
}

# HOLD ON EXTRACTED WIRES
# Hold is repaired before detailed routing on global routes, to the margin
# and no further. Legalizing, routing and extraction then move it by a few
# ps either way, so the paths that end below the margin on the extracted
# routed database get their buffers here. The buffers go beside their loads
# with every other cell locked, and only the nets whose pins changed are
# routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clock_parasitics
if {$round in {1 4}} {
  load_port_arcs
} else {
  load_port_arcs {output_min_delay input_hold}
}

set rpt $reports/hold_eco_$round.rpt

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set fp [open $rpt w]
puts $fp "before"
write_corner_slacks $fp
close $fp

# The last round aims 2 ps past the repair margin, because sign-off read
# hold at FF up to 2.3 ps below this extraction on the scan paths between
# thread PCs. Slew and load are repaired after each round with 10% of each
# limit in hand: delay cells at the end of long scan hops took scan inputs to
# 363 ps at SS in sign-off, over the 320 ps limit.
set extra_margin [expr {$round == 3 ? 2.0 : 0.0}]
global_route -start_incremental
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
set hold_margin [expr {$hold_margin + $extra_margin}]
repair_hold -max_buffer_percent 5 -warn_on_max_buffer_count
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
      && [lindex [dict get $insts_before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING OF CHANGED NETS
# A net whose pins changed loses its wires and is routed again.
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

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    incr added
    continue
  }
  lassign [dict get $insts_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}

set_thread_count [env_or ROUTE_THREADS 4]
detailed_route -output_drc $reports/hold_eco_${round}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $threads
set antennas [check_antennas -report_file $reports/hold_eco_${round}_antenna.rpt]

set fp [open $rpt a]
puts $fp "cells_added $added"
puts $fp "cells_resized $resized"
puts $fp "cells_moved $moved"
puts $fp "nets_rerouted $rerouted"
puts $fp "router_violations $violations"
puts $fp "antenna_violations $antennas"
close $fp

check_placement -verbose
check_supplies
check_port_buffers
save_stage 5_${round}_hold_eco
if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations left"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_clock_parasitics
set fp [open $rpt a]
puts $fp "extracted"
write_corner_slacks $fp
close $fp
puts [exec cat $rpt]
