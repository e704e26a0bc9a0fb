set corners {ss ff}
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1

# START
# The routed, filled database of release 1.2. Nothing of it moves: the fixes
# only reconnect spare cells, and only the nets whose pins change are routed
# again.
set start [env_or ECO_START build/flow/6_final.odb]
set spares_used [env_or ECO_SPARES eco/spares_used.tsv]
read_db $start
load_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set block [current_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[current_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# The one buffer that an input port drives, and the net behind it
proc port_buffer_net {port} {
  set bterm [[current_block] findBTerm $port]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$port drives [llength $iterms] pins, not one buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  return [[$inst findITerm Y] getNet]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# A spare buffer taken into use: its input leaves its tie net for the driving
# net, and its output drives the given pins on a net of its own.
proc splice_spare_buffer {spare from_net to_pins net_name} {
  set inst [[current_block] findInst $spare]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    error "$spare is not a spare buffer"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL" || ![string match spare_* [[$input getNet] getName]]} {
    error "$spare is already in use"
  }
  # Spares and their tie nets are dont_touch from placement on, so that no
  # repair takes them
  set tie [$input getNet]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  $input connect $from_net
  set net [odb::dbNet_create [current_block] $net_name]
  $output connect $net
  foreach name $to_pins {
    set iterm [find_iterm $name]
    if {[$iterm getNet] ne $from_net} {
      error "$name is not on [$from_net getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }
  $inst setDoNotTouch 1
  puts "eco: $spare drives [join $to_pins {, }] from [$from_net getName] on $net_name"
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES TAKEN
# The list names each spare that a fix takes, with the fix.
set taken {}
set fp [open $spares_used]
while {[gets $fp line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] spare fix
  dict set taken $spare $fix
}
close $fp

# The sites of the FENCE.I fix are chosen by setup slack on the start's
# extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental

# PORT ARCS
# Each input's first net gets a spare buffer ahead of its loads, which delays
# the input's earliest arrival at every register and clock gate behind it and
# so lowers the hold requirement that the Liberty view gives the pin.
set redirect_net [port_buffer_net redirect_valid]
splice_spare_buffer spare_1_7_buf $redirect_net [input_pins $redirect_net] eco_redirect_valid

set credit_net [port_buffer_net credit_return\[0\]]
splice_spare_buffer spare_3_6_buf $credit_net [input_pins $credit_net] eco_credit_return_0

# FENCE.I END ON A REDIRECT
# The patch eco/rtl/fence_end_redirect_hit.patch clears each thread's
# eligible flag on the edge where its FENCE.I ends: the flag's next state
# becomes D & ~fence_end. The netlist keeps no name for fence_end, so
# eco/find_nets.py finds the net that carries it (the output of an AND3)
# and its complement where one exists. The selection paths into the flag's D
# pin have 105 to 160 ps of setup at SS, too little for a gate at D, so the
# gate goes on an input of the D pin's logic with hundreds of ps to spare:
# the factor that both products of an AO32 share, or one input of an AND,
# where the input becomes x & ~fence_end, or one input of a NOR, or of the
# OR5 or the single term of the AO221 behind an inverter, where it becomes
# x | fence_end. Each gate is made from the nearest island that holds the
# cells it needs.
set fence_nets [env_or ECO_FENCE_NETS $reports/fence_end_nets.tsv]
set fence_of {}
set fence_not_of {}
set fp [open $fence_nets]
while {[gets $fp line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] thread d_net d_driver d_cell net sense
  if {$sense eq "fence_end"} {
    dict set fence_of $thread $net
  } else {
    dict set fence_not_of $thread $net
  }
}
close $fp

proc pin_slack {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set path [lindex [find_timing_paths -through [get_pins $name] -path_delay max -corner ss -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  return [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
  }] ""]
}

# The input with the most setup slack among the given pins
proc loosest {iterms} {
  set best ""
  set best_slack -1e9
  foreach iterm $iterms {
    set slack [pin_slack $iterm]
    if {$slack > $best_slack} {
      set best $iterm
      set best_slack $slack
    }
  }
  return [list $best $best_slack]
}

# Where the fix of one thread goes: the pins whose net is gated, the gate
# (and: x & ~fence_end, or: x | fence_end) and the slack at those pins
proc fence_site {thread} {
  set block [current_block]
  set flag [$block findInst "u_threads.gen_thread\[$thread\].eligible_flag\$_DFF_P_"]
  set driver [driver_of [[$flag findITerm D] getNet]]
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set inputs [input_iterms $inst]
  switch -glob $cell {
    AO32* {
      # The factor shared by both products
      set first {}
      set second {}
      foreach iterm $inputs {
        set pin [[$iterm getMTerm] getName]
        if {[string match A* $pin]} {
          lappend first $iterm
        } else {
          lappend second $iterm
        }
      }
      foreach a $first {
        foreach b $second {
          if {[$a getNet] eq [$b getNet]} {
            return [list [list $a $b] and [pin_slack $a]]
          }
        }
      }
      error "thread $thread: the AO32 at the eligible flag has no shared factor"
    }
    AND* {
      lassign [loosest $inputs] iterm slack
      return [list [list $iterm] and $slack]
    }
    NOR* {
      lassign [loosest $inputs] iterm slack
      return [list [list $iterm] or $slack]
    }
    INV* {
      set inner [[driver_of [[lindex $inputs 0] getNet]] getInst]
      set inner_cell [[$inner getMaster] getName]
      set inner_inputs [input_iterms $inner]
      if {[string match OR* $inner_cell]} {
        lassign [loosest $inner_inputs] iterm slack
        return [list [list $iterm] or $slack]
      } elseif {[string match AO221* $inner_cell]} {
        set iterm [$inner findITerm C]
        return [list [list $iterm] or [pin_slack $iterm]]
      }
      error "thread $thread: no site behind the inverter $inner_cell at the eligible flag"
    }
  }
  error "thread $thread: no site at the eligible flag's $cell"
}

proc free_spare {island kind} {
  foreach suffix {"" _0 _1} {
    set inst [[current_block] findInst ${island}_$kind$suffix]
    if {$inst eq "NULL"} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
        set free 0
      }
    }
    if {$free && ![dict exists $::taken_now [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# The nearest island that holds the free cells that a gate needs, and its
# distance in database units
proc nearest_island {x y kinds} {
  set islands {}
  foreach inst [[current_block] getInsts] {
    if {[regexp {^(spare_\d+_\d+)_tielo$} [$inst getName] -> island]} {
      set box [$inst getBBox]
      lappend islands [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}] $island]
    }
  }
  foreach entry [lsort -integer -index 0 $islands] {
    lassign $entry distance island
    set ok 1
    set seen {}
    foreach kind $kinds {
      set inst [free_spare $island $kind]
      if {$inst eq "NULL"} {
        set ok 0
        break
      }
    }
    if {$ok} {
      return [list $distance $island]
    }
  }
  return [list 1e12 ""]
}

proc reserve {island kinds} {
  set cells {}
  foreach kind $kinds {
    set inst [free_spare $island $kind]
    if {$inst eq "NULL"} {
      error "$island has no free $kind"
    }
    dict set ::taken_now [$inst getName] 1
    lappend cells $inst
  }
  return $cells
}

proc take_spare {inst} {
  set inst_name [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}

proc release_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set ::taken_now {}
set fence_fixes {}
for {set thread 0} {$thread < 32} {incr thread} {
  lassign [fence_site $thread] iterms kind slack
  set source [[lindex $iterms 0] getNet]
  set fence [$block findNet [dict get $fence_of $thread]]
  set sites [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set box [[[lindex $iterms 0] getInst] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set net [odb::dbNet_create $block eco_fence_end_$thread]

  # and: x & ~fence_end as AO22 (x, ~fence_end) where the complement exists,
  # else as NOR2 (~x, fence_end); or: x | fence_end as NOR2 and INV
  set use_mux 0
  if {$kind eq "and" && [dict exists $fence_not_of $thread]} {
    # The AO22 takes one cell, the inverter and NOR2 two: the AO22 is
    # taken unless the pair lies nearer
    lassign [nearest_island $x $y mux] mux_distance mux_island
    lassign [nearest_island $x $y {inv nor}] pair_distance pair_island
    set use_mux [expr {$mux_distance <= $pair_distance}]
  }
  if {$use_mux} {
    lassign [reserve $mux_island mux] gate
    take_spare $gate
    connect_pin $gate A1 $source
    connect_pin $gate A2 [$block findNet [dict get $fence_not_of $thread]]
    connect_pin $gate Y $net
    set cells [list $gate]
  } elseif {$kind eq "and"} {
    lassign [nearest_island $x $y {inv nor}] distance island
    lassign [reserve $island {inv nor}] inverter gate
    take_spare $inverter
    take_spare $gate
    set middle [odb::dbNet_create $block eco_fence_source_$thread]
    connect_pin $inverter A $source
    connect_pin $inverter Y $middle
    connect_pin $gate A $middle
    connect_pin $gate B $fence
    connect_pin $gate Y $net
    set cells [list $inverter $gate]
  } else {
    lassign [nearest_island $x $y {nor inv}] distance island
    lassign [reserve $island {nor inv}] gate inverter
    take_spare $gate
    take_spare $inverter
    set middle [odb::dbNet_create $block eco_fence_source_$thread]
    connect_pin $gate A $source
    connect_pin $gate B $fence
    connect_pin $gate Y $middle
    connect_pin $inverter A $middle
    connect_pin $inverter Y $net
    set cells [list $gate $inverter]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach cell $cells {
    release_spare $cell
  }
  set names [lmap cell $cells {$cell getName}]
  lappend fence_fixes [list $thread $kind [format %.1f $slack] [join $sites ,] [$source getName] [join $names ,]]
  puts "eco: thread $thread $kind at [join $sites {, }] ([format %.1f $slack] ps), [$source getName] through [join $names {, }]"
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Every spare that was taken must be listed, and every listed one taken
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      lappend used $name
      break
    }
  }
}
if {[lsort $used] ne [lsort [dict keys $taken]]} {
  error "spares taken \{[lsort $used]\} differ from $spares_used \{[lsort [dict keys $taken]]\}"
}

# ROUTING OF CHANGED NETS
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental
set_thread_count [env_or ROUTE_THREADS 4]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set_thread_count $threads
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# METAL ONLY
# No cell may be added, removed, moved, turned or resized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $insts_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $insts_before]} {
  lappend changed "cells [dict size $insts_before] before, [llength [$block getInsts]] after"
}

set fp [open $reports/eco.rpt w]
puts $fp "start $start"
puts $fp "spares_taken [llength $used]"
foreach spare [lsort $used] {
  puts $fp "  $spare [dict get $taken $spare]"
}
puts $fp "fence_fixes [llength $fence_fixes]"
foreach fix $fence_fixes {
  puts $fp "  [join $fix { }]"
}
puts $fp "nets_with_new_pins [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $fp "  $name"
}
puts $fp "cells_changed [llength $changed]"
puts $fp "router_violations $violations"
puts $fp "antenna_violations $antennas"
close $fp

check_placement -verbose
check_supplies
check_port_buffers
if {$changed ne {}} {
  error "the ECO changed cells: [join $changed {; }]"
}
if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations left"
}

# OUTPUTS
# The scan chains are those of the start, since no spare flop is taken.
save_stage 6_final
write_verilog $results/6_final.v
file copy -force [env_or ECO_START_CHAINS build/flow/reports/scan_chains_cts.list] $reports/scan_chains_cts.list

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set fp [open $reports/eco.rpt a]
write_corner_slacks $fp
close $fp
foreach {port corner} {redirect_valid ff credit_return[0] ss} {
  foreach side {min max} {
    report_checks -from [get_ports $port] -path_delay $side -corner $corner -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $reports/eco_ports.rpt
  }
}
puts [exec cat $reports/eco.rpt]
