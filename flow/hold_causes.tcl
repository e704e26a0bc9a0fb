set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The reports may go to a folder of their own, so that a finished build can
# be read without writing into it.
set reports [file normalize [env_or HOLD_CAUSES_DIR $results/reports]]
file mkdir $reports
set stage [env_or HOLD_CAUSES_STAGE 6_final]

# HOLD BUFFERS OF EACH STAGE
# Repair names every hold buffer hold<N> in every stage, so a buffer belongs
# to the first stage whose DEF holds its name. The ECO stage counts only
# where its DEF exists and the chosen database comes after it.
proc def_hold_buffers {path} {
  if {![file exists $path]} {
    error "DEF $path not found"
  }
  set names {}
  set fp [open $path]
  set in_components 0
  while {[gets $fp line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
      dict set names $name 1
    }
  }
  close $fp
  if {!$in_components} {
    error "$path has no COMPONENTS section"
  }
  return $names
}

# Release 1.1 went from the route stage to a functional ECO (5_eco);
# release 1.2 holds the ports after the tree (4_1) and repairs hold in three
# ECO rounds on the routed database (5_1 to 5_3), and release 2.0 holds the
# ports in two passes (4_1 at FF, 4_2 at SS). The stages whose DEF exists
# are counted, up to the chosen database.
set stage_buffers [dict create]
set stages {}
foreach {name def required} {clock_tree 4_cts 1 port_hold 4_1_port_hold 0 port_hold_ss 4_2_port_hold 0
  global_route 5_route 1 eco 5_eco 0
  eco_both 5_1_hold_eco 0 eco_ss 5_2_hold_eco 0 eco_ff 5_3_hold_eco 0 eco_last 5_4_hold_eco 0} {
  if {$stage eq "5_route" && $def ni {4_cts 4_1_port_hold 4_2_port_hold 5_route}} {
    continue
  }
  if {!$required && ![file exists $results/$def.def]} {
    continue
  }
  dict set stage_buffers $name [def_hold_buffers $results/$def.def]
  lappend stages $name
}

load_stage $stage
set block [current_block]

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {$hold_buffers eq {}} {
  error "no hold buffers (hold*) in $stage"
}

set stage_of {}
foreach name $hold_buffers {
  foreach candidate $stages {
    if {[dict exists $stage_buffers $candidate $name]} {
      dict set stage_of $name $candidate
      break
    }
  }
  if {![dict exists $stage_of $name]} {
    error "hold buffer $name of $stage is in none of the DEFs of [join $stages {, }]"
  }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# CLOCK TREE ABOVE EACH REGISTER
# A register hangs on its leaf, the leaf on its parent, and so on up to the
# clock pin. The nearest clock gate on the way is the register's gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_cells {inst} {
  global cells_above
  if {[dict exists $cells_above $inst]} {
    return [dict get $cells_above $inst]
  }
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  set net [$iterm getNet]
  set driver [expr {$net eq "NULL" || [$net getBTerms] ne {} ? "NULL" : [driver_of $net]}]
  set above [expr {$driver eq "NULL" ? {} : [concat [list $driver] [clock_cells $driver]]}]
  dict set cells_above $inst $above
  return $above
}

# The database keeps the escapes of bus indexes in its names, the timer not
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Rising edge arrival by corner
proc rise_arrival {pin clock scene} {
  tee -variable ::arrival_text -quiet [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $::arrival_text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}

# CLOCK SINKS
# Registers, clock gates and SRAMs, each with its clock, its arrivals and
# the cells above it. Only the registers count towards the means.
set cells_above {}
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    # spare flops have their clocks tied and are no sinks
    continue
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set kind register
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[[$inst getMaster] isBlock]} {
    set kind sram
  } else {
    continue
  }
  set iterm [expr {$kind eq "sram" ? [$inst findITerm clk] : [$inst findITerm CLK]}]
  set pin [get_pins "[sta_name $inst]/[[$iterm getMTerm] getName]"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set leaf [driver_of [$iterm getNet]]
  if {$leaf eq "NULL"} {
    error "[$inst getName] has no clock driver"
  }
  set tree [concat [list $leaf] [clock_cells $leaf]]
  set gate ""
  foreach cell $tree {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate $cell
      break
    }
  }
  dict set sinks [sta_name $inst] [dict create kind $kind inst $inst pin $pin clock $clock \
    ss [rise_arrival $pin $clock ss] ff [rise_arrival $pin $clock ff] tree $tree gate $gate]
}

proc stats {values} {
  if {$values eq {}} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# Late at SS, early at FF and late at FF
proc arrival {name which} {
  set facts [dict get $::sinks $name]
  switch $which {
    ss_late { return [lindex [dict get $facts ss] 1] }
    ff_early { return [lindex [dict get $facts ff] 0] }
    ff_late { return [lindex [dict get $facts ff] 1] }
  }
}

# ARRIVAL BY CLOCK AND GATING
set arrival_rows {}
foreach clock {core_clk reg_clk} {
  foreach group {all gated ungated} {
    set ss_values {}
    set ff_values {}
    dict for {name facts} $sinks {
      if {[dict get $facts kind] ne "register"} {
        continue
      }
      set gated [expr {[dict get $facts gate] ne ""}]
      if {[dict get $facts clock] ne $clock || ($group eq "gated" && !$gated) || ($group eq "ungated" && $gated)} {
        continue
      }
      lappend ss_values [arrival $name ss_late]
      lappend ff_values [arrival $name ff_early]
    }
    if {$group eq "all" && $ss_values eq {}} {
      error "no $clock registers"
    }
    lappend arrival_rows [list $clock $group [llength $ss_values] {*}[stats $ss_values] {*}[stats $ff_values]]
    if {$group eq "all"} {
      dict set mean_arrival $clock ss [lindex [stats $ss_values] 0]
      dict set mean_arrival $clock ff [lindex [stats $ff_values] 0]
      dict set corner_ratio $clock [expr {[lindex [stats $ss_values] 0] / [lindex [stats $ff_values] 0]}]
    }
  }
}

# PATH FIGURES
# The delay of a hold buffer runs from the pin that drives its input to its
# output, so it takes its input wire along.
proc path_figures {end} {
  set delays {}
  set arrivals {}
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[^/]*)/Y$} [get_full_name [get_property $point pin]] -> name] && [llength $arrivals] >= 2} {
      dict set delays $name [expr {$arrival - [lindex $arrivals end-1]}]
    }
    lappend arrivals $arrival
  }
  return [list [get_property $end slack] $delays]
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_property $pin instance]]
}

# Instance names without bit and thread indexes
proc group_name {name} {
  regsub {\$_.*$} $name "" name
  regsub -all {\[\d+\]} $name "" name
  return $name
}

proc register_group {pin} {
  if {[get_property $pin is_port]} {
    regsub -all {\[\d+\]} [get_full_name $pin] "" name
    return "port:$name"
  }
  return [group_name [instance_of $pin]]
}

# The buffers that can go, where every path through them keeps the repair
# margin without them. Each record gives a path's gain in ps, its slack and
# its hold buffers with their delays, and a path gives up its smallest
# buffers first.
proc removable {records} {
  set kept {}
  set seen {}
  foreach record $records {
    lassign $record gain slack delays
    set room [expr {$slack + $gain - $::hold_margin}]
    foreach {name delay} [lsort -stride 2 -index 1 -real $delays] {
      dict set seen $name 1
      if {$delay <= $room} {
        set room [expr {$room - $delay}]
      } else {
        dict set kept $name 1
      }
    }
  }
  return [lmap name [dict keys $seen] {expr {[dict exists $kept $name] ? [continue] : $name}}]
}

set shifts {0 5 10 15 20 30}
set many 100000

proc worst_slack_of {ends} {
  if {$ends eq {}} {
    return -
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# MOVING A CLOCK BRANCH
# A later clock on some sinks costs setup on the paths that they launch and
# hold on the paths that they capture, an earlier one the reverse. Paths
# between two of the sinks move at both ends and are left out. Each hold
# endpoint counts once, at its worst path from outside.
proc inside {end members} {
  return [expr {[dict exists $members [instance_of [get_property $end startpoint]]] &&
    [dict exists $members [instance_of [get_property $end endpoint]]]}]
}

proc move_cost {names direction} {
  set members {}
  foreach name $names {
    dict set members $name 1
  }
  set pins [lmap name [dict keys $members] {dict get $::sinks $name pin}]
  set cells [get_cells -of_objects $pins]
  set from_members [list -from $pins]
  set to_members [list -to $cells]
  set setup_side [expr {$direction eq "later" ? $from_members : $to_members}]
  set hold_side [expr {$direction eq "later" ? $to_members : $from_members}]
  set setup {}
  foreach end [find_timing_paths {*}$setup_side -path_delay max -corner ss -group_path_count $::many -endpoint_path_count 4] {
    if {![inside $end $members]} {
      lappend setup [get_property $end slack]
    }
  }
  set hold {}
  foreach end [find_timing_paths {*}$hold_side -path_delay min -corner ff -group_path_count $::many -endpoint_path_count 4] {
    set key [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![inside $end $members] && (![dict exists $hold $key] || $slack < [dict get $hold $key])} {
      dict set hold $key $slack
    }
  }
  return [list [expr {$setup eq {} ? "-" : [tcl::mathfunc::min {*}$setup]}] [dict values $hold]]
}

# One row of a move table
proc move_row {label direction names records} {
  lassign [move_cost $names $direction] setup hold_slacks
  set clock [dict get $::sinks [lindex $names 0] clock]
  set allowed [expr {$setup eq "-" ? "-" : [format %.1f [expr {$setup / [dict get $::corner_ratio $clock]}]]}]
  set below [llength [lmap slack $hold_slacks {expr {$slack < $::hold_margin ? 1 : [continue]}}]]
  set cells {}
  foreach shift $::shifts {
    set removed [llength [removable [lmap record $records {concat $shift $record}]]]
    set pushed [llength [lmap slack $hold_slacks {expr {$slack - $shift < $::hold_margin ? 1 : [continue]}}]]
    lappend cells [format %9s $removed/[expr {$pushed - $below}]]
  }
  return [format "%-8s %7d %8s %8s %s  %s" $direction [llength [lsort -unique $names]] \
    [expr {$setup eq "-" ? "-" : [format %.1f $setup]}] $allowed [join $cells { }] $label]
}

proc move_header {} {
  return [format "%-8s %7s %8s %8s %s  %s" move sinks setup_ss at_ff \
    [join [lmap shift $::shifts {format %9s "${shift}ps"}] { }] group]
}

# Hold lacking without the buffers, median and worst
proc needs {records} {
  set needs {}
  foreach record $records {
    lassign $record slack delays
    if {$delays ne {}} {
      lappend needs [expr {$::hold_margin - ($slack - [tcl::mathop::+ {*}[dict values $delays]])}]
    }
  }
  if {$needs eq {}} {
    return {- -}
  }
  set needs [lsort -real $needs]
  return [list [format %.1f [lindex $needs [expr {[llength $needs] / 2}]]] [format %.1f [lindex $needs end]]]
}

# SRAM PATHS IN FUNC
set srams [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [sta_name $inst] : [continue]}
}]]
if {$srams eq {}} {
  error "no SRAM in $stage"
}
set sram_facts {}
foreach name $srams {
  set clock_pin [get_pins $name/clk]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]

  # The inputs fan in from too many paths to list them all, so each register
  # that feeds them is kept where one timed path leads from it.
  set launch_ends [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count $many -endpoint_path_count 1]
  set launchers {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set start_name [instance_of $start]
    if {[dict exists $sinks $start_name] && [find_timing_paths -from $start -to $inputs -path_delay max -corner ss \
        -group_path_count 1] ne {}} {
      dict set launchers $start_name 1
    }
  }
  set read_ends [find_timing_paths -through $outputs -path_delay max -corner ss -group_path_count $many \
    -endpoint_path_count 1]
  set capturers {}
  foreach end $read_ends {
    set finish [instance_of [get_property $end endpoint]]
    if {[dict exists $sinks $finish]} {
      dict set capturers $finish 1
    }
  }
  if {$launchers eq {} || $capturers eq {}} {
    error "$name: [dict size $launchers] launching and [dict size $capturers] capturing registers"
  }

  set hold_records {}
  foreach end [find_timing_paths -to $inputs -path_delay min -corner ff -group_path_count $many -endpoint_path_count 1] {
    lappend hold_records [path_figures $end]
  }
  dict set sram_facts $name [dict create launchers [dict keys $launchers] capturers [dict keys $capturers] \
    hold_records $hold_records setup_in [worst_slack_of $launch_ends] setup_read [worst_slack_of $read_ends] \
    hold_in [worst_slack_of [find_timing_paths -to $inputs -path_delay min -corner ff -group_path_count 1]] \
    hold_read [worst_slack_of [find_timing_paths -through $outputs -path_delay min -corner ff -group_path_count 1]]]
}

# PATHS BETWEEN THE CLOCKS IN FUNC
# One path an endpoint, the worst, grouped by its launching and capturing
# registers. The two clock trees share no cell, so no common path is given
# back, and capture late less launch early is the skew that hold sees.
set cross_groups {}
set cross_port_ends 0
foreach {launch capture} {reg_clk core_clk core_clk reg_clk} {
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -corner ff \
      -group_path_count $many -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    if {![dict exists $sinks [instance_of $start_pin]] || ![dict exists $sinks [instance_of $end_pin]]} {
      incr cross_port_ends
      continue
    }
    set key [list [register_group $start_pin] [register_group $end_pin]]
    dict update cross_groups $key group {
      dict set group direction "$launch->$capture"
      dict lappend group records [path_figures $end]
      dict lappend group launchers [instance_of $start_pin]
      dict lappend group capturers [instance_of $end_pin]
    }
  }
}
if {$cross_groups eq {}} {
  error "no paths between core_clk and reg_clk"
}
dict for {key facts} $cross_groups {
  set launch_pins [lmap name [lsort -unique [dict get $facts launchers]] {dict get $sinks $name pin}]
  set capture_cells [get_cells -of_objects [lmap name [lsort -unique [dict get $facts capturers]] {dict get $sinks $name pin}]]
  dict set cross_groups $key setup [worst_slack_of [find_timing_paths -from $launch_pins -to $capture_cells \
    -path_delay max -corner ss -group_path_count 1]]
}

# PORT PATHS IN FUNC
# The worst FF hold path of each register that captures an input port, and
# of each output port with the register that launches it.
set port_registers {}
foreach {side ends} [list input [find_timing_paths -from [all_inputs] -path_delay min -corner ff -group_path_count $many \
    -endpoint_path_count 1] output [find_timing_paths -to [all_outputs] -path_delay min -corner ff -group_path_count $many \
    -endpoint_path_count 1]] {
  foreach end $ends {
    set pin [expr {$side eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    set name [instance_of $pin]
    if {![dict exists $sinks $name] || [dict get $sinks $name kind] eq "sram"} {
      continue
    }
    dict lappend port_registers [list $name $side] [path_figures $end]
  }
}
if {$port_registers eq {}} {
  error "no registers on port paths"
}

# HOLD BUFFER CLASSES
# As in the cell report: the scan enable is freed as during repair, and each
# buffer takes the class of the worst FF hold path through its output, the
# first class of the list that fits.
set test_ports [get_ports scan_en]
unset_case_analysis $test_ports
set classes {scan sram cross_clock port functional unclassified}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set finish_master ""
  if {![get_property $finish is_port]} {
    set finish_master [get_property [get_cells -of_objects $finish] ref_name]
  }
  if {[string match */SI [get_full_name $finish]] && [string match SDF* $finish_master]} {
    return scan
  }
  if {[string match fakeram* $finish_master]} {
    return sram
  }
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    return unclassified
  }
  if {[get_name $launch] ne [get_name $capture]} {
    return cross_clock
  }
  if {[get_property $start is_port] || [get_property $finish is_port]} {
    return port
  }
  return functional
}

set class_counts {}
set buffer_facts {}
foreach name $hold_buffers {
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner ff -group_path_count 1 \
    -endpoint_path_count 1]
  set class unclassified
  set start ""
  set finish ""
  set record {}
  if {$ends ne {}} {
    set end [lindex $ends 0]
    set class [path_class $end]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set record [path_figures $end]
  }
  dict incr class_counts "$class [dict get $stage_of $name]"
  dict incr class_counts $class
  dict set buffer_facts $name [list $class $start $finish $record]
}

proc class_count {key} {
  return [expr {[dict exists $::class_counts $key] ? [dict get $::class_counts $key] : 0}]
}

# Buffers of one class with their path ends
proc buffers_of {class} {
  set found {}
  dict for {name facts} $::buffer_facts {
    lassign $facts buffer_class start finish
    if {$buffer_class eq $class} {
      lappend found $name $start $finish
    }
  }
  return $found
}

# SCAN HOPS
# Each scan input is traced back to the flop or port that drives it, through
# buffers and the inverter pairs that repair puts on flop outputs. The timer
# gives back the early to late spread of the clock cells that two flops
# share, so the skew of a hop is capture late less launch early at FF less
# that spread. Its tree part is capture early less launch early, and the
# rest comes from the derates on the branches that the two do not share.
proc trace_scan_input {inst} {
  set net [[$inst findITerm SI] getNet]
  set buffers {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list NULL $buffers]
    }
    if {[$net getBTerms] ne {}} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $buffers]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [list $driver $buffers]
    }
    if {[string match hold* [$driver getName]]} {
      lappend buffers [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan input of [$inst getName] is more than 64 cells from its driver"
}

# The shared cell gives the relation: one leaf, one parent, one clock gate,
# two gates (or one gated flop) under one clock, or ungated flops that share
# only the trunk.
set spread_at {}
proc hop_relation {launch capture clock} {
  global spread_at
  set tree [dict get $::sinks $launch tree]
  set shared ""
  set index 0
  foreach cell $tree {
    if {[lsearch -exact [dict get $::sinks $capture tree] $cell] >= 0} {
      set shared $cell
      break
    }
    incr index
  }
  set spread 0.0
  if {$shared ne ""} {
    if {![dict exists $spread_at $shared]} {
      set output [lindex [lmap iterm [$shared getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}
      }] 0]
      lassign [rise_arrival [get_pins "[sta_name $shared]/[$output getName]"] $clock ff] early late
      dict set spread_at $shared [expr {$late - $early}]
    }
    set spread [dict get $spread_at $shared]
  }
  set launch_gate [dict get $::sinks $launch gate]
  set capture_gate [dict get $::sinks $capture gate]
  if {$shared ne "" && $index == 0} {
    set relation leaf
  } elseif {$shared ne "" && $index == 1} {
    set relation parent
  } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
    set relation gate
  } elseif {$launch_gate eq "" && $capture_gate eq ""} {
    set relation clock
  } else {
    set relation other_gate
  }
  return [list $spread $relation [expr {$shared eq "" ? "-" : $index}]]
}

# Hops and chain heads
set hops {}
set next_flop {}
set chain_heads {}
set port_hop_buffers 0
dict for {name facts} $sinks {
  set inst [dict get $facts inst]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [trace_scan_input $inst] driver buffers
  if {[string match port:scan_in* $driver]} {
    dict set chain_heads [string range $driver 5 end] $name
    incr port_hop_buffers [llength $buffers]
    continue
  }
  if {$driver eq "NULL" || [string match port:* $driver] || ![dict exists $sinks [sta_name $driver]]} {
    continue
  }
  set launch [sta_name $driver]
  set clock [dict get $facts clock]
  if {[dict get $sinks $launch clock] ne $clock} {
    lassign {0.0 other_clock -} spread relation level
  } else {
    lassign [hop_relation $launch $name $clock] spread relation level
  }
  set skew [expr {[arrival $name ff_late] - [arrival $launch ff_early] - $spread}]
  set tree_skew [expr {[arrival $name ff_early] - [arrival $launch ff_early]}]
  set record {}
  if {$buffers ne {}} {
    set ends [find_timing_paths -to [get_pins $name/SI] -path_delay min -corner ff -group_path_count 1]
    if {$ends eq {}} {
      error "no timed hold path into $name/SI, which has [llength $buffers] hold buffers"
    }
    set record [path_figures [lindex $ends 0]]
  }
  dict set next_flop $launch $name
  lappend hops [dict create launch $launch capture $name relation $relation level $level skew $skew tree_skew $tree_skew \
    buffers $buffers record $record]
}
if {$hops eq {} || $chain_heads eq {}} {
  error "[llength $hops] scan hops between flops and [dict size $chain_heads] chains"
}
set hop_of {}
foreach hop $hops {
  dict set hop_of [dict get $hop capture] $hop
}

# Back to the functional case for the moves below
set_case_analysis 0 $test_ports

# REPORT
set rpt $reports/hold_causes.rpt
set fp [open $rpt w]
puts $fp "hold_causes $stage of $results"
puts $fp "hold_buffers [llength $hold_buffers]"
puts $fp "hold_margin $hold_margin"
puts $fp ""

puts $fp "1. CLOCK ARRIVAL AT REGISTER CLOCK PINS (ps, SS late, FF early)"
puts $fp [format "%-9s %-8s %6s %8s %8s %8s %8s %8s %8s" clock group count ss_mean ss_min ss_max ff_mean ff_min ff_max]
foreach row $arrival_rows {
  puts $fp [format "%-9s %-8s %6d %8s %8s %8s %8s %8s %8s" {*}$row]
}
dict for {clock ratio} $corner_ratio {
  puts $fp [format "ss_to_ff_ratio %s %.2f" $clock $ratio]
}
puts $fp ""

# A buffer is surplus where the worst FF hold path through it keeps the
# repair margin without it, as the layout stands.
puts $fp "2. HOLD BUFFERS BY CLASS AND STAGE, AND THOSE SURPLUS ON THE EXTRACTED LAYOUT"
puts $fp [format "%-13s %7s [join [lmap stage $stages {format %12s $stage}] { }] %8s" class total surplus]
set records {}
dict for {name facts} $buffer_facts {
  if {[lindex $facts 3] ne {}} {
    lappend records [concat 0 [lindex $facts 3]]
  }
}
set surplus {}
foreach name [removable $records] {
  dict incr surplus [lindex [dict get $buffer_facts $name] 0]
  dict incr surplus total
}
foreach class [concat $classes total] {
  set row [lmap stage $stages {
    tcl::mathop::+ {*}[lmap each [expr {$class eq "total" ? $classes : [list $class]}] {class_count "$each $stage"}]
  }]
  puts $fp [format "%-13s %7d [join [lmap count $row {format %12d $count}] { }] %8d" $class [tcl::mathop::+ {*}$row] \
    [expr {[dict exists $surplus $class] ? [dict get $surplus $class] : 0}]]
}
set gone [llength [lmap name [dict keys [dict get $stage_buffers clock_tree]] {
  expr {[dict exists $stage_of $name] ? [continue] : $name}
}]]
puts $fp "clock_tree_buffers_removed_later $gone"
puts $fp ""

puts $fp "Moves below: a shift in ps at FF; setup_ss is the worst setup slack at SS that the move eats into,"
puts $fp "at_ff that slack over the clock's SS to FF ratio. Each shift gives buffers removable / hold endpoints"
puts $fp "taken below the repair margin. A buffer is removable where its path keeps the margin without it."
puts $fp "need is the hold that a buffered endpoint lacks without its buffers, to the margin (ps)."
puts $fp ""

puts $fp "3. SRAMS"
puts $fp "3a. Clock arrival at the SRAM clk pin and at the registers that launch into it and capture from it (ps)"
puts $fp [format "%-36s %-10s %5s %8s %8s %8s %8s %8s %8s" sram pins count ss_mean ss_min ss_max ff_mean ff_min ff_max]
dict for {name facts} $sram_facts {
  puts $fp [format "%-36s %-10s %5d %8.1f %8s %8s %8.1f %8s %8s" $name clk 1 [arrival $name ss_late] - - \
    [arrival $name ff_early] - -]
  foreach role {launchers capturers} {
    set members [dict get $facts $role]
    puts $fp [format "%-36s %-10s %5d %8s %8s %8s %8s %8s %8s" "" $role [llength $members] \
      {*}[stats [lmap member $members {arrival $member ss_late}]] {*}[stats [lmap member $members {arrival $member ff_early}]]]
  }
}
puts $fp ""
puts $fp "3b. Slack, hold buffers and lag of the SRAM clock behind its launching registers at FF (ps)"
puts $fp [format "%-36s %7s %7s %8s %8s %8s %8s %7s %8s %8s" sram buffers on_path setup_in setup_rd hold_in hold_rd \
  lag_ff need_med need_max]
set sram_buffers {}
foreach {name start finish} [buffers_of sram] {
  dict incr sram_buffers [instance_of $finish]
}
set all_records {}
dict for {name facts} $sram_facts {
  set records [dict get $facts hold_records]
  lappend all_records {*}$records
  set on_path [lsort -unique [concat {*}[lmap record $records {dict keys [lindex $record 1]}]]]
  set launch_ff [lindex [stats [lmap member [dict get $facts launchers] {arrival $member ff_early}]] 0]
  puts $fp [format "%-36s %7d %7d %8s %8s %8s %8s %7.1f %8s %8s" $name \
    [expr {[dict exists $sram_buffers $name] ? [dict get $sram_buffers $name] : 0}] [llength $on_path] \
    [dict get $facts setup_in] [dict get $facts setup_read] [dict get $facts hold_in] [dict get $facts hold_read] \
    [expr {[arrival $name ff_early] - $launch_ff}] {*}[needs $records]]
}
set on_paths [lsort -unique [concat {*}[lmap record $all_records {dict keys [lindex $record 1]}]]]
puts $fp "sram_buffers [class_count sram] on_input_paths [llength $on_paths]"
puts $fp ""
puts $fp "3c. The SRAM clock earlier"
puts $fp [move_header]
dict for {name facts} $sram_facts {
  puts $fp [move_row $name earlier [list $name] [dict get $facts hold_records]]
}
puts $fp [move_row "all eight" earlier $srams $all_records]
puts $fp ""

puts $fp "4. BETWEEN THE CLOCKS"
puts $fp "4a. Groups by launching and capturing registers, worst FF hold path an endpoint (ps)"
puts $fp "launch is FF early, capture FF late, diff capture less launch, of which the tree gives capture FF early"
puts $fp "less launch; setup_ss is that of the group's own paths."
set cross_buffers {}
foreach {name start finish} [buffers_of cross_clock] {
  dict incr cross_buffers [list [register_group $start] [register_group $finish]]
}
set rows {}
dict for {key facts} $cross_groups {
  set buffers [expr {[dict exists $cross_buffers $key] ? [dict get $cross_buffers $key] : 0}]
  lappend rows [list $key $buffers $facts]
}
set rows [lsort -index 1 -integer -decreasing $rows]
puts $fp [format "%-17s %5s %7s %8s %8s %6s %6s %8s %8s %8s %8s  %s" direction ends buffers launch capture diff tree \
  setup_ss hold_ff need_med need_max "launch -> capture"]
set direction_buffers {}
foreach row $rows {
  lassign $row key buffers facts
  set records [dict get $facts records]
  set launch_mean [lindex [stats [lmap member [dict get $facts launchers] {arrival $member ff_early}]] 0]
  set capture_mean [lindex [stats [lmap member [dict get $facts capturers] {arrival $member ff_late}]] 0]
  set capture_early [lindex [stats [lmap member [dict get $facts capturers] {arrival $member ff_early}]] 0]
  puts $fp [format "%-17s %5d %7d %8.1f %8.1f %6.1f %6.1f %8s %8.1f %8s %8s  %s -> %s" [dict get $facts direction] \
    [llength $records] $buffers $launch_mean $capture_mean [expr {$capture_mean - $launch_mean}] \
    [expr {$capture_early - $launch_mean}] \
    [dict get $facts setup] [tcl::mathfunc::min {*}[lmap record $records {lindex $record 0}]] \
    {*}[needs $records] {*}$key]
  dict incr direction_buffers [dict get $facts direction] $buffers
}
puts $fp "cross_clock_buffers [class_count cross_clock] grouped [tcl::mathop::+ 0 {*}[dict values $direction_buffers]]"
puts $fp "cross_clock_endpoints_with_a_port_end $cross_port_ends"
dict for {direction count} $direction_buffers {
  puts $fp "buffers $direction $count"
}
puts $fp ""
puts $fp "4b. Moving the launching registers later or the capturing registers earlier, groups with buffers"
puts $fp [move_header]
foreach row $rows {
  lassign $row key buffers facts
  if {$buffers == 0} {
    continue
  }
  puts $fp [move_row "[lindex $key 0] (launch)" later [dict get $facts launchers] [dict get $facts records]]
  puts $fp [move_row "[lindex $key 1] (capture)" earlier [dict get $facts capturers] [dict get $facts records]]
}
puts $fp ""

puts $fp "5. SCAN HOPS"
puts $fp "Skew is capture FF late less launch FF early less the spread of the shared clock cells, tree skew"
puts $fp "capture FF early less launch FF early (ps). Scan inputs are timed with scan_en freed."
set relations {leaf parent gate other_gate clock other_clock}
puts $fp "5a. Hops by the clock cells that the two flops share"
puts $fp [format "%-12s %7s %9s %8s %9s %9s %9s %9s" shared hops buffered buffers skew_mean skew_min skew_max tree_mean]
set hop_buffers 0
foreach relation $relations {
  set members [lmap hop $hops {expr {[dict get $hop relation] eq $relation ? $hop : [continue]}}]
  set buffered [llength [lmap hop $members {expr {[dict get $hop buffers] ne {} ? 1 : [continue]}}]]
  set buffers [tcl::mathop::+ 0 {*}[lmap hop $members {llength [dict get $hop buffers]}]]
  incr hop_buffers $buffers
  puts $fp [format "%-12s %7d %9d %8d %9s %9s %9s %9s" $relation [llength $members] $buffered $buffers \
    {*}[stats [lmap hop $members {dict get $hop skew}]] [lindex [stats [lmap hop $members {dict get $hop tree_skew}]] 0]]
}
puts $fp "scan_buffers [class_count scan] on_hops $hop_buffers on_scan_inputs_from_ports $port_hop_buffers"
puts $fp ""

puts $fp "5b. Hops by the levels from the launching flop up to the shared clock cell (0: the leaf)"
puts $fp [format "%-6s %7s %9s %8s %9s %9s" levels hops buffered buffers skew_mean tree_mean]
foreach level [lsort -dictionary [lsort -unique [lmap hop $hops {dict get $hop level}]]] {
  set members [lmap hop $hops {expr {[dict get $hop level] eq $level ? $hop : [continue]}}]
  puts $fp [format "%-6s %7d %9d %8d %9s %9s" $level [llength $members] \
    [llength [lmap hop $members {expr {[dict get $hop buffers] ne {} ? 1 : [continue]}}]] \
    [tcl::mathop::+ 0 {*}[lmap hop $members {llength [dict get $hop buffers]}]] \
    [lindex [stats [lmap hop $members {dict get $hop skew}]] 0] [lindex [stats [lmap hop $members {dict get $hop tree_skew}]] 0]]
}
puts $fp ""

puts $fp "5c. Hops by skew and by tree skew, with and without hold buffers"
set edges {-20 -15 -10 -5 0 5 10 15 20 25 30 40}
puts $fp [format "%-12s | %10s %9s %8s | %10s %9s %8s" ps unbuffered buffered buffers unbuffered buffered buffers]
set bins {}
foreach hop $hops {
  foreach measure {skew tree_skew} {
    set bin [llength $edges]
    set index 0
    foreach edge $edges {
      if {[dict get $hop $measure] < $edge} {
        set bin $index
        break
      }
      incr index
    }
    dict incr bins "$measure $bin [expr {[dict get $hop buffers] ne {}}]"
    dict incr bins "$measure $bin buffers" [llength [dict get $hop buffers]]
  }
}
for {set bin 0} {$bin <= [llength $edges]} {incr bin} {
  set label [expr {$bin == 0 ? "< [lindex $edges 0]" : ($bin == [llength $edges] ? ">= [lindex $edges end]" : \
    "[lindex $edges $bin-1] to [lindex $edges $bin]")}]
  set counts {}
  foreach measure {skew tree_skew} {
    foreach key [list "$measure $bin 0" "$measure $bin 1" "$measure $bin buffers"] {
      lappend counts [expr {[dict exists $bins $key] ? [dict get $bins $key] : 0}]
    }
  }
  puts $fp [format "%-12s | %10d %9d %8d | %10d %9d %8d" $label {*}$counts]
}
puts $fp ""

puts $fp "5d. Buffers removable on scan hops"
foreach {label measure} {"with no change" none "no hop captures later than it launches, early arrivals" tree_skew
    "no hop has skew, as on one leaf" skew} {
  set records {}
  foreach hop $hops {
    if {[dict get $hop record] ne {}} {
      set gain [expr {$measure eq "none" ? 0.0 : max(0.0, [dict get $hop $measure])}]
      lappend records [concat $gain [dict get $hop record]]
    }
  }
  puts $fp "[llength [removable $records]] of $hop_buffers: $label"
}
puts $fp ""

# A chain must cross from one clock gate to the next at least once for each
# gate it holds beyond the first.
puts $fp "5e. Chains: hops that leave a clock gate or the ungated trunk now, and at least, and the spread of"
puts $fp "the groups' mean FF early arrival (ps)"
puts $fp [format "%-12s %6s %6s %9s %9s %9s %8s %7s" chain flops groups crossings at_least buffered buffers spread]
foreach port [lsort -dictionary [dict keys $chain_heads]] {
  set flop [dict get $chain_heads $port]
  set groups {}
  lassign {0 0 0 0} flops crossings buffered buffers
  while {$flops <= [llength $hops]} {
    set gate [dict get $sinks $flop gate]
    dict lappend groups [expr {$gate eq "" ? "ungated" : $gate}] [arrival $flop ff_early]
    incr flops
    if {![dict exists $next_flop $flop]} {
      break
    }
    set flop [dict get $next_flop $flop]
    set hop [dict get $hop_of $flop]
    if {[dict get $hop relation] in {other_gate clock other_clock}} {
      incr crossings
      incr buffered [expr {[dict get $hop buffers] ne {}}]
    }
    incr buffers [llength [dict get $hop buffers]]
  }
  set means [lmap values [dict values $groups] {lindex [stats $values] 0}]
  puts $fp [format "%-12s %6d %6d %9d %9d %9d %8d %7.1f" $port $flops [dict size $groups] $crossings \
    [expr {[dict size $groups] - 1}] $buffered $buffers [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
puts $fp ""

puts $fp "5f. Buffered hops (ps)"
puts $fp [format "%-10s %7s %8s %8s %7s %7s %7s %7s  %s" shared buffers launch capture skew tree slack need "launch -> capture"]
foreach hop [lsort -command {apply {{a b} {expr {[dict get $b skew] > [dict get $a skew] ? 1 : -1}}}} $hops] {
  if {[dict get $hop buffers] eq {}} {
    continue
  }
  lassign [dict get $hop record] slack delays
  puts $fp [format "%-10s %7d %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f  %s -> %s" [dict get $hop relation] \
    [llength [dict get $hop buffers]] [arrival [dict get $hop launch] ff_early] [arrival [dict get $hop capture] ff_late] \
    [dict get $hop skew] [dict get $hop tree_skew] $slack [lindex [needs [list [dict get $hop record]]] 0] \
    [dict get $hop launch] [dict get $hop capture]]
}
puts $fp ""

puts $fp "6. PORT REGISTERS"
puts $fp "Offsets are a register's arrival less its clock's mean register arrival, SS late and FF early (ps)."
puts $fp "A clock gate counts where its enable captures an input (gating icg)."
set port_buffers {}
foreach {name start finish} [buffers_of port] {
  if {[get_property $start is_port] && ![get_property $finish is_port]} {
    dict lappend port_buffers [list [instance_of $finish] input] $name
  } elseif {[get_property $finish is_port] && ![get_property $start is_port]} {
    dict lappend port_buffers [list [instance_of $start] output] $name
  }
}
set port_rows {}
dict for {key records} $port_registers {
  lassign $key name side
  set clock [dict get $sinks $name clock]
  set ss_offset [expr {[arrival $name ss_late] - [dict get $mean_arrival $clock ss]}]
  set ff_offset [expr {[arrival $name ff_early] - [dict get $mean_arrival $clock ff]}]
  set buffers [expr {[dict exists $port_buffers $key] ? [llength [dict get $port_buffers $key]] : 0}]
  set gating [expr {[dict get $sinks $name kind] eq "gate" ? "icg" : ([dict get $sinks $name gate] eq "" ? "ungated" : "gated")}]
  lappend port_rows [list $name $side $clock $ss_offset $ff_offset $gating $buffers $records]
}
puts $fp "port_buffers [class_count port] on_registers [tcl::mathop::+ 0 {*}[lmap row $port_rows {lindex $row 6}]]"
puts $fp ""

puts $fp "6a. Port buffers by how far their register arrives from its clock's mean at FF"
puts $fp [format "%-8s %-7s %10s %8s %12s %8s" offset side later_regs buffers earlier_regs buffers]
foreach limit {5 10 20} {
  foreach side {input output} {
    set counts {0 0 0 0}
    foreach row $port_rows {
      lassign $row name row_side clock ss_offset ff_offset gating buffers
      if {$row_side ne $side} {
        continue
      }
      set column [expr {$ff_offset > $limit ? 0 : ($ff_offset < -$limit ? 2 : -1)}]
      if {$column >= 0} {
        lset counts $column [expr {[lindex $counts $column] + 1}]
        lset counts $column+1 [expr {[lindex $counts $column+1] + $buffers}]
      }
    }
    puts $fp [format "%-8s %-7s %10d %8d %12d %8d" "> $limit" $side {*}$counts]
  }
}
puts $fp ""

puts $fp "6b. Port buffers by side and gating (ps)"
puts $fp [format "%-8s %-8s %9s %9s %8s %9s %9s %9s" side gating registers buffered buffers ss_off ff_off ff_late_off]
foreach side {input output} {
  foreach gating {gated ungated icg} {
    set members [lmap row $port_rows {
      expr {[lindex $row 1] eq $side && [lindex $row 5] eq $gating ? $row : [continue]}
    }]
    set late_offsets [lmap row $members {
      expr {[arrival [lindex $row 0] ff_late] - [dict get $mean_arrival [lindex $row 2] ff]}
    }]
    puts $fp [format "%-8s %-8s %9d %9d %8d %9s %9s %9s" $side $gating [llength $members] \
      [llength [lsearch -all -not -index 6 $members 0]] [tcl::mathop::+ 0 {*}[lmap row $members {lindex $row 6}]] \
      [lindex [stats [lmap row $members {lindex $row 3}]] 0] [lindex [stats [lmap row $members {lindex $row 4}]] 0] \
      [lindex [stats $late_offsets] 0]]
  }
}
puts $fp ""

puts $fp "6c. Port registers with buffers, by group, moved earlier (inputs) or later (outputs)"
puts $fp [move_header]
set port_groups {}
foreach row $port_rows {
  lassign $row name side clock ss_offset ff_offset gating buffers records
  if {$buffers > 0} {
    dict update port_groups [list [group_name $name] $side] group {
      dict lappend group names $name
      dict lappend group records {*}$records
      dict incr group buffers $buffers
    }
  }
}
set all_inputs {}
set all_input_records {}
foreach {key group} [lsort -stride 2 -index {1 end} -integer -decreasing $port_groups] {
  lassign $key label side
  puts $fp [move_row "$label ([dict get $group buffers])" [expr {$side eq "input" ? "earlier" : "later"}] \
    [dict get $group names] [dict get $group records]]
  if {$side eq "input"} {
    lappend all_inputs {*}[dict get $group names]
    lappend all_input_records {*}[dict get $group records]
  }
}
if {$all_inputs ne {}} {
  puts $fp [move_row "all input registers with buffers" earlier $all_inputs $all_input_records]
}
puts $fp ""

puts $fp "6d. Registers on port paths"
puts $fp [format "%-8s %-9s %8s %8s %-8s %7s %7s  %s" side clock ss_off ff_off gating buffers hold_ff register]
foreach row [lsort -index 4 -real -decreasing $port_rows] {
  lassign $row name side clock ss_offset ff_offset gating buffers records
  puts $fp [format "%-8s %-9s %8.1f %8.1f %-8s %7d %7.1f  %s" $side $clock $ss_offset $ff_offset \
    $gating $buffers [tcl::mathfunc::min {*}[lmap record $records {lindex $record 0}]] $name]
}
close $fp
puts "wrote $rpt"
