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

global_route -start_incremental

# PORT ARCS
# Each input's first net gets a spare buffer ahead of its loads, which delays
# the input's earliest arrival at every register and clock gate behind it and
# so lowers the hold requirement that the Liberty view gives the pin.
set redirect_net [port_buffer_net redirect_valid]
splice_spare_buffer spare_1_7_buf $redirect_net [input_pins $redirect_net] eco_redirect_valid

set credit_net [port_buffer_net credit_return\[0\]]
splice_spare_buffer spare_3_6_buf $credit_net [input_pins $credit_net] eco_credit_return_0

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
