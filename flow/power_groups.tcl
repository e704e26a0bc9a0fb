set corners {tt}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set activity_file [env_or POWER_ACTIVITY ""]
set spef [env_or POWER_SPEF ""]
set out [file normalize [env_or POWER_REPORTS $reports]]
if {$activity_file eq "" || ![file exists $activity_file]} {
  error "no activity file: set POWER_ACTIVITY to the workload's activity ('$activity_file')"
}
file mkdir $out
load_stage 6_final

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# GROUPS
# The clock network is found while the clocks are still defined: every cell
# with an output on a clock net that is neither a register nor a clock gate.
set sram_master fakeram7_128x64

proc plain {name} {
  return [string map {\\ {}} $name]
}

set registers {}
set register_clock_pins {}
foreach inst [all_registers -cells] {
  set cell [get_property $inst ref_name]
  if {$cell ne $sram_master && ![string match ICG* $cell]} {
    dict set registers [plain [get_full_name $inst]] 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $registers [plain [get_full_name [$pin instance]]]]} {
    lappend register_clock_pins $pin
  }
}
set tree {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set tree [plain [get_full_name [$pin instance]]] 1
  }
}
set port_buffers {}
foreach {bterm insts} [port_cells] {
  foreach inst $insts {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      dict set port_buffers [plain [$inst getName]] 1
    }
  }
}

# SPARES TAKEN
# An ECO takes a spare without renaming it, so the cells on the list of
# spares used join the group of their function.
set spares_used_file [env_or SPARES_USED ""]
set spares_used {}
if {$spares_used_file ne ""} {
  set fp [open $spares_used_file]
  while {[gets $fp line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      dict set spares_used [lindex [split $line "\t"] 0] 1
    }
  }
  close $fp
  foreach name [dict keys $spares_used] {
    if {[[current_block] findInst $name] eq "NULL"} {
      error "$name of $spares_used_file is not in the database"
    }
  }
}

proc group_of {name cell} {
  if {[string match spare_* $name] && ![dict exists $::spares_used $name]} {
    return spare
  } elseif {$cell eq $::sram_master} {
    return sram
  } elseif {[string match ICG* $cell]} {
    return clock_gate
  } elseif {[dict exists $::registers $name]} {
    return register
  } elseif {[dict exists $::tree $name]} {
    return clock_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffer
  } elseif {[dict exists $::port_buffers $name] || [regexp {^(input|output)[0-9]+$} $name]} {
    # hold repair can leave a port's own buffer behind a hold buffer, known then by name alone
    return port_buffer
  } elseif {[regexp {^(rebuffer|load_slew|split|max_cap|max_length|wire)[0-9]+$} $name]
            && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    return repair_buffer
  }
  return combinational
}

# The sign-off command times power with the ports' loads and drivers alone.
# A defined clock keeps its own rate on the clock network, whatever the
# workload gives there, so the clocks are removed before the activity is read.
delete_clock [all_clocks]

# ACTIVITY
# The sign-off run leaves the workload's activity as a Tcl file that sets
# ::so::activity(pin) to transitions a second and the share of time high,
# with pins named by dots. Only those settings are read from it, and each
# pin and port is given them here.
namespace eval ::so {}
set fp [open $activity_file]
while {[gets $fp line] >= 0} {
  if {[string match {set *::so::activity(*} $line]} {
    eval $line
  }
}
close $fp

set per_unit [sta::time_ui_sta 1.0]
set values {}
foreach pin [get_pins -hierarchical *] {
  set key [string map {/ .} [plain [get_full_name $pin]]]
  if {[info exists ::so::activity($key)]} {
    dict lappend values $::so::activity($key) $pin
  }
}
dict for {value pins} $values {
  lassign $value rate duty
  set_power_activity -pins $pins -density [expr {$rate * $per_unit}] -duty $duty
}
foreach port [get_ports *] {
  set key [plain [get_full_name $port]]
  if {[info exists ::so::activity($key)]} {
    lassign $::so::activity($key) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * $per_unit}] -duty $duty
  }
}

# Nearly every signal pin must take its activity from the workload, else the
# figures would stand for the timer's defaults
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
set annotated_share [expr {$pins ? double($annotated) / $pins : 0.0}]
puts [format "activity: %d of %d pins annotated (%.2f%%)" $annotated $pins [expr {100 * $annotated_share}]]
if {$annotated_share < 0.95} {
  error "only [format %.1f [expr {100 * $annotated_share}]]% of the pins take activity from $activity_file"
}

# POWER BY INSTANCE
set groups {sram clock_tree clock_gate register hold_buffer port_buffer repair_buffer combinational spare}
foreach group $groups {
  set sums($group) {0 0.0 0.0 0.0}
}
set register_insts {}
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr physical
    continue
  }
  set name [plain [get_full_name $inst]]
  set group [group_of $name [get_property $inst ref_name]]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
  lassign $sums($group) count group_internal group_switching group_leakage
  set sums($group) [list [incr count] [expr {$group_internal + $internal}] \
    [expr {$group_switching + $switching}] [expr {$group_leakage + $leakage}]]
  if {$group eq "register"} {
    lappend register_insts $inst
  }
}

# REGISTER CLOCK PINS
# The internal power of a register's clock pin is found as the fall in the
# register's internal power when that pin alone stands still. The clock nets'
# switching power is counted at the cells that drive them.
set by_duty {}
foreach pin $register_clock_pins {
  dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
}
dict for {duty clock_pins} $by_duty {
  set_power_activity -pins $clock_pins -density 0 -duty $duty
}
set still_internal 0.0
foreach inst $register_insts {
  set still_internal [expr {$still_internal + [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]}]
}
set clock_pin_internal [expr {[lindex $sums(register) 1] - $still_internal}]

# The block limits add this to each SRAM, as the sign-off command does
set sram_added 0.0035
set srams [lindex $sums(sram) 0]

# REPORT
proc mw {watts} {
  return [format %8.3f [expr {1e3 * $watts}]]
}
set labels {
  sram          "SRAMs, Liberty at the workload"
  clock_tree    "clock tree buffers"
  clock_gate    "clock gates (ICG)"
  register      "registers"
  hold_buffer   "hold buffers"
  port_buffer   "port buffers"
  repair_buffer "repair buffers"
  combinational "combinational logic"
  spare         "spare cells"
}
set total {0.0 0.0 0.0}
set fp [open $out/power_groups.rpt w]
puts $fp "database $results/6_final.odb"
puts $fp "activity $activity_file"
puts $fp "parasitics [expr {$spef eq "" ? "extracted" : $spef}]"
if {$spares_used_file ne ""} {
  set taken [lmap name [lsort -dictionary [dict keys $spares_used]] {
    string cat $name " " [group_of $name [[[[current_block] findInst $name] getMaster] getName]]
  }]
  puts $fp "spares used [join $taken {, }] ($spares_used_file)"
}
puts $fp "corner tt, clocks removed, ports' loads and drivers from $sdc_func"
puts $fp ""
puts $fp [format "%-32s %7s %8s %8s %8s %8s" group cells internal switching leakage total]
puts $fp [format "%-32s %7s %8s %8s %8s %8s" "" "" mW mW mW mW]
foreach group $groups {
  lassign $sums($group) count internal switching leakage
  puts $fp [format "%-32s %7d %s %s %s %s" [dict get $labels $group] $count \
    [mw $internal] [mw $switching] [mw $leakage] [mw [expr {$internal + $switching + $leakage}]]]
  set total [list [expr {[lindex $total 0] + $internal}] [expr {[lindex $total 1] + $switching}] \
    [expr {[lindex $total 2] + $leakage}]]
}
set added [expr {$srams * $sram_added}]
puts $fp [format "%-32s %7d %8s %8s %8s %s" "SRAMs, added by the limits" $srams "" "" "" [mw $added]]
lassign $total internal switching leakage
puts $fp [format "%-32s %7s %s %s %s %s" total "" [mw $internal] [mw $switching] [mw $leakage] \
  [mw [expr {$internal + $switching + $leakage + $added}]]]
puts $fp ""

# Clock network with the registers' clock pins
proc group_total {group} {
  lassign $::sums($group) count internal switching leakage
  return [expr {$internal + $switching + $leakage}]
}
set network [expr {[group_total clock_tree] + [group_total clock_gate] + $clock_pin_internal}]
puts $fp [format "%-32s %7s %8s" "clock network" cells total]
puts $fp [format "%-32s %7d %s" "clock tree buffers" [lindex $sums(clock_tree) 0] [mw [group_total clock_tree]]]
puts $fp [format "%-32s %7d %s" "clock gates (ICG)" [lindex $sums(clock_gate) 0] [mw [group_total clock_gate]]]
puts $fp [format "%-32s %7d %s" "register clock pins, internal" [llength $register_clock_pins] [mw $clock_pin_internal]]
puts $fp [format "%-32s %7s %s" total "" [mw $network]]
puts $fp [format "%-32s %7d %s" "registers without clock pins" [lindex $sums(register) 0] \
  [mw [expr {[group_total register] - $clock_pin_internal}]]]
puts $fp ""
puts $fp "cells_without_liberty $physical (filler and tap)"
puts $fp "annotated_pins $annotated of $pins"
close $fp
puts [exec cat $out/power_groups.rpt]
