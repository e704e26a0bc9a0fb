set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_route

set block [current_block]
set eco_dir $results/eco
file mkdir $eco_dir

# FUNCTIONAL PATCH
# The routed netlist is compared with the netlist of the changed RTL, and
# only the cones of the endpoints that differ are copied in.
write_verilog $eco_dir/routed.v
set eco_netlist [env_or ECO_NETLIST build/synth/decode_cluster.v]
exec python3 [file join [file dirname [info script]] .. scripts eco_patch.py] \
  --routed $eco_dir/routed.v --new $eco_netlist --liberty {*}$platform_libs_ss \
  --out $eco_dir/edits.tcl --report $reports/eco_patch.rpt >@ stdout 2>@ stderr

# Every cell already placed stays where it is, with its wires, unless the
# patch removes it.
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

global_route -start_incremental

source $eco_dir/edits.tcl
puts "eco: [llength $eco_added] cells added, [llength $eco_removed] removed"
if {$eco_added eq {} && $eco_removed eq {}} {
  set fp [open $reports/eco.rpt w]
  puts $fp "no change"
  close $fp
  save_stage 5_eco
  exit
}

# PLACEMENT OF NEW CELLS
# Each new cell starts at the centre of the placed cells that it connects
# to, twice over so that chains of new cells follow their neighbours, and
# legalization then moves only new cells.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2} {
  foreach inst $eco_added {
    set centre [neighbour_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] connects to no placed cell"
  }
}

set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added $inst] < 0} {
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
proc reroute_changed {} {
  set changed 0
  foreach net [[current_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}
set rerouted [reroute_changed]
global_route -end_incremental
estimate_parasitics -global_routing

set fp [open $reports/eco.rpt w]
puts $fp "cells_added [llength $eco_added]"
puts $fp "cells_removed [llength $eco_removed]"
puts $fp "nets_rerouted_patch $rerouted"
puts $fp "after patch"
write_corner_slacks $fp
close $fp

# REPAIR
# Slew, setup and hold are repaired on the patch alone, to the hold margin
# of the route stage, because estimates on a routed database read hold on
# paths all over the block below that margin (585 buffers at the first
# try). Every other cell and net is marked dont_touch for the repair.
set eco_nets {}
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_added $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -max_buffer_percent 1 -warn_on_max_buffer_count
foreach object $held {
  $object setDoNotTouch 0
}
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
set rerouted [reroute_changed]
global_route -end_incremental
estimate_parasitics -global_routing

# Cells of the start that moved, were resized or went
set moved 0
set resized 0
set removed 0
dict for {name facts} $insts_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[lindex $facts 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[lindex $facts 1] ne [$inst getLocation]} {
    incr moved
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    incr added
  }
}

set fp [open $reports/eco.rpt a]
puts $fp "after repair"
puts $fp "cells_added_total $added"
puts $fp "cells_removed_total $removed"
puts $fp "cells_resized $resized"
puts $fp "cells_moved $moved"
puts $fp "nets_rerouted $rerouted"
write_corner_slacks $fp
close $fp

# DETAILED ROUTE
set_thread_count [env_or ROUTE_THREADS 4]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $threads
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

set fp [open $reports/eco.rpt a]
puts $fp "router_violations $violations"
puts $fp "antenna_violations $antennas"
close $fp

check_placement -verbose
check_supplies
check_port_buffers
save_stage 5_eco
if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations left"
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set fp [open $reports/eco.rpt a]
puts $fp "extracted"
write_corner_slacks $fp
close $fp
report_checks -path_delay max -corner ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/eco_paths.rpt
puts [exec cat $reports/eco.rpt]
