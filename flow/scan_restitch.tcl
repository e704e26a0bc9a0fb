set block [current_block]

# CHAINS AS STITCHED
# Each chain is traced from its scan input through the flops, and must end
# on the flop whose output buffers lead to its scan output.
proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend loads $inst
    }
  }
  if {[llength $loads] > 1} {
    error "net [$net getName] feeds [llength $loads] scan inputs"
  }
  return [lindex $loads 0]
}

# Placement repair may buffer a flop's output, so that the next scan input
# hangs behind one or more buffers that may also drive functional loads. The
# trace goes through such buffers, up to four deep, and keeps them so that
# those left with no load after the restitch are removed.
proc next_scan_load {net depth} {
  set found {}
  set buffers {}
  set load [scan_load $net]
  if {$load ne ""} {
    lappend found $load
  }
  if {$depth < 4} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [next_scan_load $output [expr {$depth + 1}]] loads below
      if {$loads ne {}} {
        lappend found {*}$loads
        lappend buffers $inst {*}$below
      }
    }
  }
  if {[llength $found] > 1} {
    error "net [$net getName] leads to [llength $found] scan inputs"
  }
  return [list $found $buffers]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_buffers {}
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set chains {}
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {[scan_load $net] eq "" && $depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      error "scan_in\[$chain\] does not reach a scan flop through buffers"
    }
    set net [[[$buffer getInst] findITerm Y] getNet]
  }
  set head $net
  set members {}
  set seen {}
  set inst [scan_load $net]
  while {$inst ne ""} {
    if {[dict exists $seen $inst]} {
      error "chain $chain loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend members $inst
    lassign [next_scan_load [[$inst findITerm QN] getNet] 0] found buffers
    lappend chain_buffers {*}$buffers
    set inst [lindex $found 0]
  }
  if {$members eq {}} {
    error "chain $chain has no scan flops"
  }
  set spares [lsearch -all -inline -glob [lmap inst $members {$inst getName}] spare_*]
  if {$spares ne {}} {
    error "chain $chain holds spare flops: [join [lrange $spares 0 3] {, }]"
  }
  set tail [lindex $members end]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne $tail} {
    error "chain $chain does not end at the buffers of scan_out\[$chain\]"
  }
  dict set chains $chain [list $head $tail $members]
}

# Spare flops off the chains
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    incr spare_flops
  }
}
puts "scan restitch: $spare_flops spare flops left off the chains"

# CLOCK LEAVES
# A flop belongs to the cell that drives its clock pin, and that cell to the
# one that drives its own clock input.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# The gate of a leaf is the first clock gate above it, or the clock port for
# a leaf of the ungated tree.
proc gate_above {cell} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[clock_input $cell] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set cell [driver_of $net]
    if {$cell eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

set leaf_of {}
set parent_of {}
set gate_of {}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 2] {
    set leaf [driver_of [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
      error "[$inst getName] has no clock driver"
    }
    dict set leaf_of $inst $leaf
    if {![dict exists $parent_of $leaf]} {
      set net [[clock_input $leaf] getNet]
      dict set parent_of $leaf [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      dict set gate_of $leaf [gate_above $leaf]
    }
  }
}

# ORDER BY THE TREE
# Nearest neighbour, with a cost added to a hop that leaves the leaf and a
# larger one to a hop that also leaves the parent. After the stitch by
# location, hops within a leaf took no hold buffers, hops to a sibling leaf
# 0.02 each and hops under another parent 0.3 to 0.8 each. With 10 um on the
# parent each buffer saved costs 8 um of scan wire or less, and a higher
# figure costs over 20 um a buffer.
#
# A hop onto the branch of another clock gate costs 30 um more. Where a hop
# crosses between gates, the skew of the trees averaged 0 ps in release 1.1
# but hold saw 13.7 ps of derates on the paths that the two do not share, and
# the chains crossed 785 times where 348 would have done. With the cost a
# chain takes a gate's flops in one run before it moves on.
#
# A hop that leaves the leaf also pays for the clock skew against it: each
# ps by which the capturing flop is clocked later than the launching one,
# plus the derates of the paths that the two no longer share, costs 2 um.
# A hop from a later branch to an earlier one costs nothing more, so the
# chains run down the arrivals where they cross between branches.
set leaf_penalty [dbu 1.0]
set parent_penalty [dbu 10.0]
set gate_penalty [dbu 30.0]
set skew_penalty [dbu 2.0]
set leaf_skew 6.0

set arrival_of {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  dict set arrival_of $inst [get_property $pin arrival_min_rise]
}
dict for {chain entry} $chains {
  foreach inst [lindex $entry 2] {
    if {![dict exists $arrival_of $inst]} {
      error "[$inst getName] has no clock arrival"
    }
  }
}

proc walk {start members} {
  global leaf_of parent_of gate_of leaf_penalty parent_penalty gate_penalty skew_penalty leaf_skew arrival_of
  set left {}
  foreach inst $members {
    set leaf [dict get $leaf_of $inst]
    lappend left [list $inst {*}[location $inst] $leaf [dict get $parent_of $leaf] [dict get $arrival_of $inst] \
      [dict get $gate_of $leaf]]
  }
  lassign $start x y
  set leaf ""
  set parent ""
  set arrival 0.0
  set gate ""
  set order {}
  while {$left ne {}} {
    set best 0
    set best_cost ""
    set index 0
    foreach entry $left {
      lassign $entry inst cx cy cleaf cparent carrival cgate
      set cost [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$leaf ne "" && $cleaf ne $leaf} {
        incr cost $leaf_penalty
        if {$cparent ne $parent} {
          incr cost $parent_penalty
        }
        if {$cgate ne $gate} {
          incr cost $gate_penalty
        }
        set skew [expr {$arrival - $carrival + $leaf_skew}]
        if {$skew > 0} {
          incr cost [expr {round($skew * $skew_penalty)}]
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $left $best] inst x y leaf parent arrival gate
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# The walk runs back from the last flop, which keeps its place and the
# buffers that lead from it to the scan output. The scan input buffer then
# drives whichever flop the walk ends on.
set orders {}
dict for {chain entry} $chains {
  lassign $entry head tail members
  set order [lreverse [walk [location $tail] $members]]
  if {[lindex $order end] ne $tail || [lsort $order] ne [lsort $members]} {
    error "chain $chain changed its members or its last flop"
  }
  if {[regexp {u_(core|reg)_reset[./]first_stage} [$tail getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
  dict set orders $chain $order
}

# WIRE AND LEAF FIGURES
# Wire runs from the scan input buffer to the last flop, centre to centre.
proc chain_figures {head order} {
  global leaf_of parent_of gate_of
  set wire 0
  set same_leaf 0
  set siblings 0
  set gate_changes 0
  lassign [location [driver_of $head]] x y
  set previous ""
  foreach inst $order {
    lassign [location $inst] next_x next_y
    incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$previous ne ""} {
      set leaf [dict get $leaf_of $inst]
      set previous_leaf [dict get $leaf_of $previous]
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      } elseif {[dict get $parent_of $leaf] eq [dict get $parent_of $previous_leaf]} {
        incr siblings
      }
      if {[dict get $gate_of $leaf] ne [dict get $gate_of $previous_leaf]} {
        incr gate_changes
      }
    }
    lassign [list $next_x $next_y $inst] x y previous
  }
  return [list $same_leaf $siblings $gate_changes $wire]
}

# RESTITCH
dict for {chain entry} $chains {
  lassign $entry head tail members
  set order [dict get $orders $chain]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
}

# Buffers that led only to scan inputs now drive nothing. A removed buffer
# may leave the one before it with no load, so the list is passed over until
# nothing changes.
proc unloaded {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set buffer_names [lsort -unique [lmap inst $chain_buffers {$inst getName}]]
set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach name $buffer_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![unloaded $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    puts "removed $name, which led only to scan inputs"
    incr removed_buffers
    set changed 1
  }
}
# The new order moves loads between flop outputs, and a removed buffer
# leaves its driver with the loads it shared.
estimate_parasitics -placement
repair_design

# REPORTS
set fp [open $reports/scan_restitch.rpt w]
set list_file [open $reports/scan_chains_cts.list w]
set columns {flops hops same_leaf_before same_leaf_after sibling_before sibling_after gate_changes_before
  gate_changes_after wire_um_before wire_um_after}
puts $fp [format "%-6s %6s %6s %16s %15s %14s %13s %19s %18s %14s %13s" chain {*}$columns]
set line "%-6s %6d %6d %16d %15d %14d %13d %19d %18d %14.1f %13.1f"
set totals [lrepeat 10 0]
dict for {chain entry} $chains {
  lassign $entry head tail members
  set order [dict get $orders $chain]
  lassign [chain_figures $head $members] leaf_before sibling_before gates_before wire_before
  lassign [chain_figures $head $order] leaf_after sibling_after gates_after wire_after
  set row [list [llength $order] [expr {[llength $order] - 1}] $leaf_before $leaf_after \
    $sibling_before $sibling_after $gates_before $gates_after [um $wire_before] [um $wire_after]]
  puts $fp [format $line $chain {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
  foreach inst $order {
    puts $list_file "$chain [$inst getName]"
  }
}
puts $fp [format $line total {*}$totals]
puts $fp "clock_leaves [llength [lsort -unique [dict values $leaf_of]]]"
puts $fp "penalty_um leaf [um $leaf_penalty] parent [um $parent_penalty] gate [um $gate_penalty] skew_per_ps [um $skew_penalty] leaf_skew_ps $leaf_skew"
puts $fp "chain_buffers [llength $buffer_names] removed $removed_buffers"
puts $fp "spare_flops $spare_flops"
close $list_file
close $fp
puts [exec cat $reports/scan_restitch.rpt]

estimate_parasitics -placement
