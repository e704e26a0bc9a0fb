set corners {tt}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set activity_file [env_or POWER_ACTIVITY ""]
set spef [env_or POWER_SPEF ""]
set out [file normalize [env_or POWER_REPORTS $reports]]
if {$activity_file eq "" || ![file exists $activity_file]} {
  error "no activity file: set POWER_ACTIVITY to the workload's activity ('$activity_file')"
}
if {$spef ne "" && ![file exists $spef]} {
  error "parasitics $spef not found"
}
file mkdir $out

# The load writes check_setup.rpt to the reports folder. It goes beside this
# report instead, so that a released layout is only read.
set reports $out
load_stage 6_final

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# CELLS
set sram_master fakeram7_128x64

proc plain {name} {
  return [string map {\\ {}} $name]
}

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
}

set cells {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} {
    dict set cells [plain [get_full_name $inst]] $inst
  }
}

# A spare flop counts as a register only once an ECO has taken it
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set name [plain [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {$cell eq $sram_master || [string match ICG* $cell]
      || ([string match spare_* $name] && ![dict exists $spares_used $name])} {
    continue
  }
  if {[dict exists $registers $name]} {
    error "register $name has more than one clock pin"
  }
  dict set registers $name $pin
}

# The timer's own view of the clock tree, as the power groups take it: every
# cell but a register, gate or SRAM with a clock on an output
set timed_tree {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    set inst [$pin instance]
    set name [plain [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {![dict exists $registers $name] && ![string match ICG* $cell] && $cell ne $sram_master
        && ![string match spare_* $name]} {
      dict set timed_tree $name 1
    }
  }
}

# CLOCK NETWORK
# Each clock net is walked down from its port through buffers, inverters and
# clock gates to the clock pins of the registers and SRAMs. Every node keeps
# the node above it, its clock, the nearest gate above it and its level
# below that gate or the port.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set kind {}
set parent {}
set clock_of {}
set gate_of {}
set level {}
set order {}
foreach clock {core_clk reg_clk} {
  set bterm [[current_block] findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $clock"
  }
  set queue [list [list [$bterm getNet] $clock "" 0]]
  while {$queue ne {}} {
    set queue [lassign $queue item]
    lassign $item net above gate depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set master [[$inst getMaster] getName]
      set port [[$iterm getMTerm] getName]
      if {$master eq $sram_master && $port eq "clk"} {
        set node sram
      } elseif {[string match ICG* $master] && $port eq "CLK"} {
        set node gate
      } elseif {[dict exists $registers $name]
                && $port eq [get_property [dict get $registers $name] lib_pin_name]} {
        set node register
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $port eq "A"} {
        set node buffer
      } else {
        error "$clock reaches $name/$port ($master), which is no buffer, gate, register or SRAM clock pin"
      }
      if {[dict exists $kind $name]} {
        error "$name is reached twice on the clock network"
      }
      dict set kind $name $node
      dict set parent $name $above
      dict set clock_of $name $clock
      dict set gate_of $name $gate
      dict set level $name [expr {$depth + 1}]
      lappend order $name
      if {$node eq "buffer" && [output_net $inst] ne "NULL"} {
        lappend queue [list [output_net $inst] $name $gate [expr {$depth + 1}]]
      } elseif {$node eq "gate" && [output_net $inst] ne "NULL"} {
        lappend queue [list [output_net $inst] $name $name 0]
      }
    }
  }
}

set unclocked [lmap name [dict keys $registers] {
  if {[dict exists $kind $name]} continue
  set name
}]
if {$unclocked ne {}} {
  error "[llength $unclocked] registers are not reached from a clock port: [lrange $unclocked 0 9]"
}
set gates [lsort -dictionary [lmap name $order {
  if {[dict get $kind $name] ne "gate"} continue
  set name
}]]
set buffers [lmap name $order {
  if {[dict get $kind $name] ne "buffer"} continue
  set name
}]
set srams [lsort -dictionary [lmap name $order {
  if {[dict get $kind $name] ne "sram"} continue
  set name
}]]
foreach name [dict keys $cells] {
  if {[get_property [dict get $cells $name] ref_name] eq $sram_master && $name ni $srams} {
    error "SRAM $name is not reached from a clock port"
  }
}
set missed [lmap name [dict keys $timed_tree] {
  if {[dict exists $kind $name] && [dict get $kind $name] eq "buffer"} continue
  set name
}]
set unseen [lmap name $buffers {
  if {[dict exists $timed_tree $name]} continue
  set name
}]
if {$missed ne {} || $unseen ne {}} {
  error "the walk and the timer differ on the clock tree: [llength $missed] cells only the timer sees\
    ([lrange $missed 0 4]), [llength $unseen] only the walk ([lrange $unseen 0 4])"
}

# FAN-OUT CONES
# Registers, SRAMs and gates below each node, summed up from the leaves, and
# for each node its loads on the SRAM side (an SRAM clock pin or a buffer that
# reaches SRAMs alone) and on the register side
proc sram_only {counts} {
  lassign $counts registers srams gates
  return [expr {$srams > 0 && $registers == 0 && $gates == 0}]
}

foreach name $order {
  set below($name) {0 0 0}
  set sram_loads($name) 0
  set register_loads($name) 0
}
foreach name [lreverse $order] {
  set above [dict get $parent $name]
  if {![dict exists $kind $above]} {
    continue
  }
  lassign $below($name) cone_registers cone_srams cone_gates
  switch [dict get $kind $name] {
    register {incr cone_registers}
    sram {incr cone_srams}
    gate {incr cone_gates}
  }
  if {[sram_only [list $cone_registers $cone_srams $cone_gates]]} {
    incr sram_loads($above)
  } elseif {$cone_registers + $cone_gates > 0} {
    incr register_loads($above)
  }
  lassign $below($above) above_registers above_srams above_gates
  set below($above) [list [expr {$above_registers + $cone_registers}] \
    [expr {$above_srams + $cone_srams}] [expr {$above_gates + $cone_gates}]]
}

# A buffer behind a gate belongs to that gate. Outside the gates, a buffer
# that reaches SRAMs alone feeds the SRAMs, and one that drives both the
# SRAM side and the register side is mixed. The SRAM clocks hang on leaves
# of the register tree, so their drivers are mixed.
set branch_of {}
foreach name $buffers {
  if {[dict get $gate_of $name] ne ""} {
    dict set branch_of $name gated
  } elseif {[sram_only $below($name)]} {
    dict set branch_of $name sram
  } elseif {$sram_loads($name) > 0 && $register_loads($name) > 0} {
    dict set branch_of $name mixed
  } else {
    dict set branch_of $name trunk
  }
}

# The timer keeps a defined clock at its own rate on the clock network, so
# the clocks are removed before the activity is read.
delete_clock [all_clocks]

# ACTIVITY
# The sign-off run's activity file sets ::so::activity(pin) to transitions a
# second and the share of time high, pins named by dots. Only those settings
# are read from it.
namespace eval ::so {}
set fp [open $activity_file]
while {[gets $fp line] >= 0} {
  if {[string match {set *::so::activity(*} $line]} {
    eval $line
  }
}
close $fp

proc activity_of {name port} {
  return $::so::activity($name.$port)
}

# Each gate's open share comes from its own pins, so a gate without them
# stops the run rather than read as closed
set missing {}
foreach gate $gates {
  foreach port {CLK GCLK} {
    if {![info exists ::so::activity($gate.$port)]} {
      lappend missing $gate.$port
    }
  }
}
foreach sram $srams {
  foreach port {clk ce_in we_in} {
    if {![info exists ::so::activity($sram.$port)]} {
      lappend missing $sram.$port
    }
  }
}
if {$missing ne {}} {
  error "no activity for [llength $missing] clock gate or SRAM pins in $activity_file: [lrange $missing 0 9]"
}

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

set pins 0
set annotated 0
foreach inst [dict values $cells] {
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

# POWER AT THE WORKLOAD
proc power_of {name} {
  return [lrange [sta::instance_power [dict get $::cells $name] [sta::cmd_scene]] 0 2]
}

proc pin_of {name port} {
  return [[dict get $::cells $name] find_pin $port]
}

# Density is in transitions per time unit of the timer
proc set_pin_activity {name port density duty} {
  set_power_activity -pins [pin_of $name $port] -density $density -duty $duty
}

proc internal_of {name} {
  return [lindex [power_of $name] 0]
}

set power {}
foreach name [concat [dict keys $registers] $gates $buffers $srams] {
  dict set power $name [power_of $name]
}

# SRAM CLOCK AND CHIP ENABLE
# The clock pin's share of each SRAM is the fall in its internal power with
# clk still, taken once with ce_in at its workload and once with ce_in held
# low. Every pin is set back to its workload afterwards.
set sram_rows {}
set sram_spread 0.0
foreach sram $srams {
  lassign [activity_of $sram clk] clock_rate clock_duty
  lassign [activity_of $sram ce_in] enable_rate enable_duty
  lassign [activity_of $sram we_in] write_rate write_duty
  lassign [dict get $power $sram] internal switching leakage

  set_pin_activity $sram clk 0 $clock_duty
  set clock_pin [expr {$internal - [internal_of $sram]}]

  set_pin_activity $sram clk [expr {$clock_rate * $per_unit}] $clock_duty
  set_pin_activity $sram ce_in 0 0
  set disabled [internal_of $sram]
  set_pin_activity $sram clk 0 $clock_duty
  set disabled_clock_pin [expr {$disabled - [internal_of $sram]}]

  set_pin_activity $sram clk [expr {$clock_rate * $per_unit}] $clock_duty
  set_pin_activity $sram ce_in [expr {$enable_rate * $per_unit}] $enable_duty
  if {abs([internal_of $sram] - $internal) > 1e-12} {
    error "$sram does not return to its workload power after the chip enable test"
  }
  set sram_spread [expr {max($sram_spread, abs($disabled_clock_pin - $clock_pin))}]
  lappend sram_rows [list $sram [dict get $clock_of $sram] $internal $clock_pin $switching $leakage \
    $enable_duty $enable_rate $write_duty $write_rate $disabled $disabled_clock_pin]
}

# REGISTER CLOCK PINS
# The internal power of each register's clock pin is the fall in that
# register's internal power when the pin stands still.
set by_duty {}
dict for {name pin} $registers {
  dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
}
dict for {duty clock_pins} $by_duty {
  set_power_activity -pins $clock_pins -density 0 -duty $duty
}
set clock_pin_power {}
dict for {name pin} $registers {
  dict set clock_pin_power $name [expr {[lindex [dict get $power $name] 0] - [internal_of $name]}]
}

# TABLES
# Each table goes to the report and, at full precision, to a TSV file beside
# it. A column is a heading and a format, and format mW takes watts.
proc table {file columns rows} {
  set formats [lmap column $columns {lindex $column 1}]
  set headings [lmap column $columns {lindex $column 0}]
  set tsv [open $::out/$file w]
  puts $tsv [join $headings \t]
  set text [list $headings]
  foreach row $rows {
    set full {}
    set short {}
    foreach value $row format $formats {
      if {$format eq "mW"} {
        lappend full [format %.6f [expr {1e3 * $value}]]
        lappend short [format %.3f [expr {1e3 * $value}]]
      } else {
        lappend full [format $format $value]
        lappend short [format $format $value]
      }
    }
    puts $tsv [join $full \t]
    lappend text $short
  }
  close $tsv
  set widths [lmap heading $headings {string length $heading}]
  foreach row $text {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  set lines {}
  foreach row $text {
    set cells [lmap value $row width $widths format $formats {
      format [expr {$format eq "%s" ? "%-${width}s" : "%${width}s"}] $value
    }]
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines "($file)" ""
  return [join $lines \n]
}

proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# REGISTERS BY UNIT AND GROUP
# The unit is the first level of the name, the group the name without bit
# indexes and without the suffix that synthesis adds.
set group_rows {}
set units {}
dict for {name pin} $registers {
  set unit [regsub -all {\[[0-9]+\]} [lindex [split $name .] 0] {}]
  set group [regsub {\$[^.]*$} [regsub -all {\[[0-9]+\]} $name {[]}] {}]
  set gate [dict get $gate_of $name]
  set key [list $unit $group [dict get $clock_of $name] [expr {$gate ne ""}]]
  lassign [dict get $power $name] internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  set clock_pin [dict get $clock_pin_power $name]
  if {![dict exists $group_rows $key]} {
    dict set group_rows $key {0 0.0 0.0 {}}
  }
  lassign [dict get $group_rows $key] count group_clock_pin group_total group_gates
  if {$gate ne "" && $gate ni $group_gates} {
    lappend group_gates $gate
  }
  dict set group_rows $key [list [incr count] [expr {$group_clock_pin + $clock_pin}] \
    [expr {$group_total + $total}] $group_gates]

  if {![dict exists $units $unit]} {
    dict set units $unit {0 0 0.0 0.0 0.0 {}}
  }
  lassign [dict get $units $unit] gated ungated gated_pin ungated_pin unit_total unit_gates
  if {$gate ne ""} {
    incr gated
    set gated_pin [expr {$gated_pin + $clock_pin}]
    if {$gate ni $unit_gates} {
      lappend unit_gates $gate
    }
  } else {
    incr ungated
    set ungated_pin [expr {$ungated_pin + $clock_pin}]
  }
  dict set units $unit [list $gated $ungated $gated_pin $ungated_pin [expr {$unit_total + $total}] $unit_gates]
}

set rows {}
foreach key [lsort -dictionary [dict keys $group_rows]] {
  lassign $key unit group clock behind
  lassign [dict get $group_rows $key] count clock_pin total group_gates
  lappend rows [list $unit $group $clock [expr {$behind ? [llength $group_gates] : "no"}] $count $clock_pin $total]
}
set register_table [table power_baseline_registers.tsv {
  {unit %s} {group %s} {clock %s} {gated %s} {registers %d} {clock_pin_mW mW} {total_mW mW}
} $rows]

set rows {}
set totals {0 0 0 0.0 0.0 0.0 0.0}
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] gated ungated gated_pin ungated_pin total unit_gates
  set row [list $unit [llength $unit_gates] $gated $ungated $gated_pin $ungated_pin \
    [expr {$gated_pin + $ungated_pin}] $total]
  lappend rows $row
  set totals [lmap sum $totals value [lrange $row 1 end] {expr {$sum + $value}}]
}
lappend rows [list total {*}$totals]
set unit_table [table power_baseline_units.tsv {
  {unit %s} {gates %d} {gated %d} {ungated %d} {gated_clock_pin_mW mW} {ungated_clock_pin_mW mW}
  {clock_pin_mW mW} {total_mW mW}
} $rows]

# CLOCK GATES
foreach gate $gates {
  set gate_registers($gate) {}
  set gate_buffers($gate) {}
}
dict for {name pin} $registers {
  set gate [dict get $gate_of $name]
  if {$gate ne ""} {
    lappend gate_registers($gate) $name
  }
}
foreach name $buffers {
  set gate [dict get $gate_of $name]
  if {$gate ne ""} {
    lappend gate_buffers($gate) $name
  }
}

set rows {}
set open_shares {}
foreach gate $gates {
  lassign [activity_of $gate CLK] clock_rate
  lassign [activity_of $gate GCLK] gated_rate gated_duty
  if {$clock_rate <= 0} {
    error "$gate: its CLK pin does not toggle in $activity_file"
  }
  set open [expr {$gated_rate / $clock_rate}]
  dict set open_shares $gate $open
  set by_level {}
  foreach name $gate_buffers($gate) {
    dict incr by_level [dict get $level $name]
  }
  set levels [join [lmap depth [lsort -integer [dict keys $by_level]] {dict get $by_level $depth}] /]
  set buffer_power [sum [lmap name $gate_buffers($gate) {sum [dict get $power $name]}]]
  set clock_pin [sum [lmap name $gate_registers($gate) {dict get $clock_pin_power $name}]]
  lappend rows [list $gate [dict get $clock_of $gate] [llength $gate_registers($gate)] \
    [llength $gate_buffers($gate)] [expr {$levels eq "" ? "-" : $levels}] $clock_rate $gated_rate $open \
    $gated_duty $clock_pin $buffer_power [sum [dict get $power $gate]]]
}
set gate_table [table power_baseline_gates.tsv {
  {gate %s} {clock %s} {registers %d} {buffers %d} {by_level %s} {clk_per_s %.4g} {gclk_per_s %.4g}
  {open %.3f} {gclk_duty %.3f} {clock_pin_mW mW} {buffers_mW mW} {gate_mW mW}
} $rows]

# CLOCK TREE BY BRANCH
set branches {trunk mixed sram gated}
foreach branch $branches {
  foreach clock {core_clk reg_clk} {
    set branch_sums($branch,$clock) {0 0.0 0.0 0.0}
  }
}
foreach name $buffers {
  set key [dict get $branch_of $name],[dict get $clock_of $name]
  lassign $branch_sums($key) count internal switching leakage
  lassign [dict get $power $name] buffer_internal buffer_switching buffer_leakage
  set branch_sums($key) [list [incr count] [expr {$internal + $buffer_internal}] \
    [expr {$switching + $buffer_switching}] [expr {$leakage + $buffer_leakage}]]
}
set rows {}
set totals {0 0.0 0.0 0.0 0.0}
foreach branch $branches {
  foreach clock {core_clk reg_clk} {
    lassign $branch_sums($branch,$clock) count internal switching leakage
    if {$count == 0} {
      continue
    }
    set row [list $branch $clock $count $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
    lappend rows $row
    set totals [lmap sum $totals value [lrange $row 2 end] {expr {$sum + $value}}]
  }
}
lappend rows [list total "" {*}$totals]
set tree_table [table power_baseline_tree.tsv {
  {branch %s} {clock %s} {buffers %d} {internal_mW mW} {switching_mW mW} {leakage_mW mW} {total_mW mW}
} $rows]
set tree_total [lindex $totals end]

set sram_table [table power_baseline_srams.tsv {
  {sram %s} {clock %s} {internal_mW mW} {clock_pin_mW mW} {switching_mW mW} {leakage_mW mW}
  {ce_duty %.4f} {ce_per_s %.4g} {we_duty %.4f} {we_per_s %.4g} {internal_ce_low_mW mW}
  {clock_pin_ce_low_mW mW}
} $sram_rows]

# REPORT
set register_sums {0.0 0.0 0.0}
dict for {name pin} $registers {
  set register_sums [lmap sum $register_sums value [dict get $power $name] {expr {$sum + $value}}]
}
lassign $register_sums register_internal register_switching register_leakage
set register_total [expr {$register_internal + $register_switching + $register_leakage}]
set clock_pin_total [sum [dict values $clock_pin_power]]
set gate_total [sum [lmap gate $gates {sum [dict get $power $gate]}]]
set sram_clock_pin_total [sum [lmap row $sram_rows {lindex $row 3}]]
set gated_registers [llength [lmap name [dict keys $registers] {
  if {[dict get $gate_of $name] eq ""} continue
  set name
}]]
set wide_open [lmap gate $gates {if {[dict get $open_shares $gate] <= 0.5} continue; set gate}]
set nearly_shut [lmap gate $gates {if {[dict get $open_shares $gate] >= 0.1} continue; set gate}]

set fp [open $out/power_baseline.rpt w]
puts $fp "database $results/6_final.odb"
puts $fp "activity $activity_file"
puts $fp "parasitics [expr {$spef eq "" ? "extracted" : $spef}]"
if {$spares_used_file ne ""} {
  puts $fp "spares used [join [lsort -dictionary [dict keys $spares_used]] {, }] ($spares_used_file)"
}
puts $fp "corner tt, clocks removed, ports' loads and drivers from $sdc_func"
puts $fp "annotated_pins $annotated of $pins"
puts $fp ""
puts $fp "The clock pin power of a register or SRAM is the fall in its internal power"
puts $fp "when that pin alone stands still. The switching power of a clock net is"
puts $fp "charged to the buffer or gate that drives it."
puts $fp ""

puts $fp "REGISTERS BY UNIT AND GROUP"
puts $fp "A register is gated when the first cell above its clock pin that is no"
puts $fp "buffer or inverter is a clock gate. Gated gives the number of gates."
puts $fp ""
puts $fp $register_table
puts $fp "REGISTERS BY UNIT"
puts $fp $unit_table

puts $fp "CLOCK GATES"
puts $fp "Open is the GCLK transitions over the CLK transitions. By level gives the"
puts $fp "buffers behind the gate at each level below it."
puts $fp ""
puts $fp $gate_table
puts $fp [format "%d gates, open share from %.3f to %.3f" [llength $gates] \
  [tcl::mathfunc::min {*}[dict values $open_shares]] [tcl::mathfunc::max {*}[dict values $open_shares]]]
puts $fp "open above 0.5: [llength $wide_open] gates, [llength [concat {*}[lmap gate $wide_open {set gate_registers($gate)}]]] registers"
puts $fp "open below 0.1: [llength $nearly_shut] gates, [llength [concat {*}[lmap gate $nearly_shut {set gate_registers($gate)}]]] registers"
puts $fp ""

puts $fp "CLOCK TREE BY BRANCH"
puts $fp "Trunk buffers are ungated and reach registers or gates. SRAM buffers reach"
puts $fp "SRAM clock pins alone. Mixed buffers drive both an SRAM buffer or clock pin"
puts $fp "and the register tree. Gated buffers lie between a gate and its registers."
puts $fp ""
puts $fp $tree_table
foreach name $buffers {
  if {[dict get $branch_of $name] eq "mixed"} {
    puts $fp [format "mixed %s, %d SRAM side and %d register side loads" $name $sram_loads($name) $register_loads($name)]
  }
}
puts $fp ""

puts $fp "SRAMS"
puts $fp "Duty is the share of time high, per_s the transitions a second. The last"
puts $fp "two columns hold ce_in low (duty 0, no transitions)."
puts $fp ""
puts $fp $sram_table
set enable_saving [sum [lmap row $sram_rows {expr {[lindex $row 2] - [lindex $row 10]}}]]
if {$sram_spread < 1e-12} {
  puts $fp "With ce_in held low the clock pin power of every SRAM stays the same (largest"
  puts $fp "change [format %.1e [expr {1e3 * $sram_spread}]] mW), so the Liberty view charges the clock whatever"
  puts $fp "the chip enable. The SRAMs' internal power falls by [mw $enable_saving] mW in all."
} else {
  puts $fp "With ce_in held low the clock pin power of an SRAM changes by up to"
  puts $fp "[mw $sram_spread] mW, so the Liberty view charges the clock by the chip enable."
}
puts $fp ""

puts $fp "CLOCK NETWORK"
puts $fp [format "%-34s %6s %9s" part cells total_mW]
puts $fp [format "%-34s %6d %9s" "clock tree buffers" [llength $buffers] [mw $tree_total]]
puts $fp [format "%-34s %6d %9s" "clock gates (ICG)" [llength $gates] [mw $gate_total]]
puts $fp [format "%-34s %6d %9s" "register clock pins, internal" [dict size $registers] [mw $clock_pin_total]]
puts $fp [format "%-34s %6d %9s" "SRAM clock pins, internal" [llength $srams] [mw $sram_clock_pin_total]]
puts $fp [format "%-34s %6s %9s" total "" [mw [expr {$tree_total + $gate_total + $clock_pin_total + $sram_clock_pin_total}]]]
puts $fp ""
puts $fp [format "registers %d, %d gated, %d ungated: internal %s, switching %s, leakage %s, total %s mW" \
  [dict size $registers] $gated_registers [expr {[dict size $registers] - $gated_registers}] \
  [mw $register_internal] [mw $register_switching] [mw $register_leakage] [mw $register_total]]
close $fp
puts [exec cat $out/power_baseline.rpt]
