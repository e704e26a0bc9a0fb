set step [expr {[info exists ::env(HANDOFF_STEP)] ? $::env(HANDOFF_STEP) : "views"}]
if {$step ni {views timing liberty constraints}} {
  error "HANDOFF_STEP must be views, timing, liberty or constraints"
}
if {$step in {timing constraints}} {
  if {![info exists ::env(HANDOFF_MODE)] || $::env(HANDOFF_MODE) ni {func func_900mhz shift}} {
    error "HANDOFF_MODE must be func, func_900mhz or shift"
  }
  set mode $::env(HANDOFF_MODE)
}

# The reference timing of a mode loads SS and FF together, as the final
# stage does, so that the reference registers of the port budgets are the
# same. Every other session loads one corner alone: a block view written with
# several corners loaded takes the slow clock-to-output at every corner,
# which hides hold at the top.
if {$step eq "timing"} {
  set corners {ss ff}
} else {
  if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni {ss tt ff}} {
    error "HANDOFF_CORNER must be ss, tt or ff"
  }
  set corner $::env(HANDOFF_CORNER)
  set corners [list $corner]
}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set handoff [file normalize [env_or HANDOFF_DIR build/handoff]]
set work $handoff/work
set reports $handoff/reports
file mkdir $handoff $work $reports

set lef_file $handoff/$design.lef
set netlist_file $handoff/$design.v
if {[info exists corner]} {
  set lib_file $handoff/${design}_$corner.lib
  set spef_file $handoff/${design}_$corner.spef
  set probe_file $work/probes_$corner.txt
}

# Ports whose paths are timed twice, flat and through the Liberty view
set probe_ports {
  fill_valid fill_data[0] fill_req_ready stall_mask[0] redirect_valid credit_return[0]
  axi_awvalid axi_bready
  fill_ready fill_req_valid issue_valid[0] issue_op[0] axi_rdata[0] axi_bvalid
}
# Flat and model times of one probe may differ by this much (ps)
set probe_tolerance 10.0

proc report_line {fp text} {
  puts $fp $text
  puts $text
}

# check_setup writes one report name in every session
proc keep_setup_report {name} {
  file rename -force $::reports/check_setup.rpt $::reports/check_setup_$name.rpt
}

# LIBERTY AGAINST FLAT TIMING
# The abstract and the Liberty view stand as one block in a small top with
# the probe ports wired out. The clocks are those of the hand-off
# constraints, propagated from the pins, so the block's insertion delay comes
# from its own arcs, and the outputs carry the constraints' load. The view's
# setup and hold arcs already hold the block's derates, and its delay arcs
# take the global derates of the constraints like any cell at the top. Each
# input gets the flat arrival at its pin and must show the flat slack, and
# each output must show the flat arrival.
if {$step eq "liberty"} {
  set sdc_file $handoff/${design}_func.sdc
  foreach path [list $lef_file $lib_file $probe_file $work/handoff_top.v $sdc_file] {
    if {![file exists $path]} {
      error "$path not found: write the views first"
    }
  }
  read_lef $platform_tech_lef
  read_lef $lef_file
  read_liberty $lib_file

  set probes {}
  set fp [open $probe_file]
  while {[gets $fp line] >= 0} {
    lappend probes $line
  }
  close $fp

  set wrapper $work/handoff_top.v
  read_verilog $wrapper
  link_design handoff_top

  set fp [open $sdc_file]
  foreach line [split [read $fp] "\n"] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock)\M} $line]} {
      eval $line
    } elseif {[regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
      eval $line
    } elseif {[regexp {^set_load .*\[get_ports \{([^\}]+)\}\]$} $line -> name] && [get_ports -quiet $name] ne {}} {
      eval $line
    }
  }
  close $fp

  foreach probe $probes {
    lassign $probe name direction side clock slack start_arrival end_arrival
    set port [get_ports $name]
    if {$direction eq "input"} {
      set_input_delay -$side -clock $clock $start_arrival $port
    } else {
      set_output_delay -$side -clock $clock 0 $port
    }
  }

  set fp [open $reports/handoff_liberty_$corner.rpt w]
  report_line $fp "liberty $corner tolerance_ps $probe_tolerance"
  set faults 0
  foreach probe $probes {
    lassign $probe name direction side clock flat_slack start_arrival flat_arrival
    set port [get_ports $name]
    set paths [find_timing_paths -path_delay $side [expr {$direction eq "input" ? "-from" : "-to"}] $port]
    if {$paths eq {}} {
      report_line $fp "$name $side no path through the Liberty view"
      incr faults
      continue
    }
    set path [lindex $paths 0]
    if {$direction eq "input"} {
      set kind slack
      set flat $flat_slack
      set model [get_property $path slack]
    } else {
      set kind arrival
      set flat $flat_arrival
      set model [get_property [lindex [get_property $path points] end] arrival]
    }
    set difference [expr {$model - $flat}]
    set verdict [expr {abs($difference) <= $probe_tolerance ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr faults
    }
    report_line $fp [format "%-16s %-6s %s %-8s flat %8.1f liberty %8.1f difference %6.1f %s" \
      $name $direction $side $kind $flat $model $difference $verdict]
  }
  close $fp
  if {$faults > 0} {
    error "$faults probe paths differ between the Liberty view and flat timing"
  }
  puts "Liberty view of $corner agrees with flat timing on [llength $probes] probe paths"
  exit
}

# REFERENCE TIMING AND CONSTRAINTS OF A MODE
# The mode's constraints are read on the final database as the final stage
# reads the functional ones, and the worst slacks of this session are the
# reference for the hand-off constraints. The timer then writes the
# constraints out, with every procedure and variable resolved.
if {$step eq "timing"} {
  # func is the 1.0 GHz grade at which the layout closes
  if {$mode eq "func_900mhz"} {
    set sdc_func constraints/func.sdc
  } elseif {$mode ne "func"} {
    set sdc_func constraints/$mode.sdc
  }
  load_stage 6_final
  keep_setup_report timing_$mode
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  set fp [open $reports/handoff_timing_$mode.rpt w]
  report_line $fp "timing $mode final database, corners $corners in one session"
  foreach corner $corners {
    report_line $fp [format "%s %s setup_wns %.2f hold_wns %.2f" $mode $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }

  set written $work/${design}_${mode}_written.sdc
  write_sdc -digits 3 $written
  set sdc [open $written]
  set sdc_text [read $sdc]
  close $sdc

  # write_sdc names the SS library in every set_driving_cell, and a session
  # of another corner has no library of that name. The name is taken out, so
  # that the driver is found by its cell in whichever corner is loaded.
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $sdc_text {\1 } sdc_text]
  if {[regexp -line {^\s*(source|read_sdc)\M.*$} $sdc_text line]} {
    error "the written constraints read another file: $line"
  }
  set sdc_file $handoff/${design}_$mode.sdc
  set sdc [open $sdc_file w]
  puts -nonewline $sdc $sdc_text
  close $sdc
  report_line $fp "constraints [file tail $sdc_file] lines [llength [split $sdc_text \n]] clocks [llength [all_clocks]] drivers $drivers"
  close $fp
  exit
}

# CONSTRAINTS AGAINST THE REFERENCE
# The hand-off constraints of a mode are read in a fresh session with the
# platform's libraries and nothing else from the project, on the hand-off
# netlist and the parasitics of one corner. They must read without a message,
# leave no endpoint unconstrained but the known ones, and give the reference
# slacks of that corner.
if {$step eq "constraints"} {
  set sdc_file $handoff/${design}_$mode.sdc
  set reference_file $reports/handoff_timing_$mode.rpt
  foreach path [list $sdc_file $netlist_file $spef_file $reference_file] {
    if {![file exists $path]} {
      error "$path not found: write the views and the reference timing first"
    }
  }

  # Slacks may differ from the reference by this much (ps)
  set slack_tolerance 5.0
  # Sign-off extracts and times with its own tools. Its setup slack at SS
  # was 26 ps above the flow's on this layout, so it is a coarse check.
  set signoff_tolerance {setup 30.0 hold 5.0}

  # Each mode is compared with the sign-off run of its grade. The report
  # keys the DEF by the path that the configuration gives.
  if {$mode eq "func_900mhz"} {
    set signoff_config [env_or HANDOFF_SIGNOFF_CONFIG_900MHZ ""]
    set signoff_report [env_or HANDOFF_SIGNOFF_REPORT_900MHZ ""]
    set signoff_mode func
  } else {
    set signoff_config [env_or HANDOFF_SIGNOFF_CONFIG ""]
    set signoff_report [env_or HANDOFF_SIGNOFF_REPORT ""]
    set signoff_mode $mode
  }
  if {![file exists $signoff_config]} {
    error "sign-off configuration '$signoff_config' of $mode not found"
  }
  set fp [open $signoff_config]
  set config_text [read $fp]
  close $fp
  if {![regexp -line {^def\s*=\s*"([^"]+)"} $config_text -> def_key]} {
    error "$signoff_config names no def"
  }
  if {[file normalize $def_key] ne [file normalize $results/6_final.def]} {
    error "$signoff_config signs off $def_key, not [file normalize $results/6_final.def]"
  }

  set fp [open $reference_file]
  set reference_text [read $fp]
  close $fp
  if {![regexp -line "^$mode $corner setup_wns (\\S+) hold_wns (\\S+)$" $reference_text -> reference_setup reference_hold]} {
    error "$reference_file has no slacks of $mode at $corner"
  }

  set fp [open $sdc_file]
  set sdc_text [read $fp]
  close $fp
  if {[regexp -line {^\s*(source|read_sdc)\M.*$} $sdc_text line]} {
    error "$sdc_file reads another file: $line"
  }

  read_lef $platform_tech_lef
  foreach lef [concat $platform_cell_lefs $platform_macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist_file
  link_design $design
  set sdc_func $sdc_file
  load_constraints
  keep_setup_report ${mode}_$corner
  read_spef $spef_file

  set fp [open $reports/handoff_constraints_${mode}_$corner.rpt w]
  report_line $fp "constraints $mode $corner: [file tail $sdc_file], [file tail $netlist_file], [file tail $spef_file]"
  set faults 0
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach {check slack reference} [list setup $setup $reference_setup hold $hold $reference_hold] {
    set difference [expr {round(100.0 * ($slack - $reference)) / 100.0}]
    set verdict [expr {abs($difference) <= $slack_tolerance ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
      incr faults
    }
    report_line $fp [format "%s_wns hand-off %8.2f reference %8.2f difference %6.2f tolerance_ps %.1f %s" \
      $check $slack $reference $difference $slack_tolerance $verdict]
  }
  foreach line [split [string trim [exec cat $reports/check_setup_${mode}_$corner.rpt]] \n] {
    report_line $fp "check_setup $line"
  }

  # The sign-off report counts only when it was made from this DEF
  set def_sum [lindex [exec sha256sum $def_key] 0]
  set def_pattern "\"[string map {. \\.} $def_key]\":\\s*\"(\[0-9a-f\]+)\""
  if {![file exists $signoff_report]} {
    report_line $fp "signoff report '$signoff_report' absent FAIL"
    incr faults
  } else {
    set json [exec cat $signoff_report]
    if {![regexp $def_pattern $json -> signoff_sum] || $signoff_sum ne $def_sum} {
      report_line $fp "signoff report $signoff_report is not of this $def_key FAIL"
      incr faults
    } else {
      report_line $fp "signoff compared: $signoff_report, made from this $def_key"
      set signoff_corner [string toupper $corner]
      foreach {check slack} [list setup $setup hold $hold] {
        set figure ${check}_slack_${signoff_mode}_${signoff_corner}_ns
        if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $json -> signoff_ns]} {
          report_line $fp "${check}_wns signoff figure $figure missing FAIL"
          incr faults
          continue
        }
        set signoff_ps [expr {1000.0 * $signoff_ns}]
        set difference [expr {round(100.0 * ($slack - $signoff_ps)) / 100.0}]
        set tolerance [dict get $signoff_tolerance $check]
        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
        if {$verdict ne "ok"} {
          incr faults
        }
        report_line $fp [format "%s_wns hand-off %8.2f signoff %8.2f difference %6.2f tolerance_ps %.1f %s" \
          $check $slack $signoff_ps $difference $tolerance $verdict]
      }
    }
  }
  close $fp
  if {$faults > 0} {
    error "$faults slacks of the hand-off constraints of $mode at $corner differ from the reference"
  }
  puts "hand-off constraints of $mode agree with the reference at $corner"
  exit
}

# CONSTRAINTS WITHOUT THE PORT DRIVER (flow/views_timing.tcl)
source [file join [file dirname [info script]] views_timing.tcl]
set model_sdc $work/func_${corner}_no_driver.sdc
set fp [open $model_sdc w]
puts -nonewline $fp [constraints_without_driver $sdc_func]
close $fp
set sdc_func $model_sdc

load_stage 6_final
keep_setup_report views_$corner
set block [current_block]
set fp [open $reports/handoff_views_$corner.rpt w]
report_line $fp "views $corner"

# PARASITICS
# ASAP7 ships one set of extraction rules, so the three corners share the
# same wires and differ in their cells.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend signal_nets [string map {\\ {}} [$net getName]]
  }
}

set names {}
set spef_nets {}
set spef [open $spef_file]
while {[gets $spef line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    dict set spef_nets [dict get $names $index] 1
  }
}
close $spef
set missing {}
foreach name $signal_nets {
  if {![dict exists $spef_nets $name]} {
    lappend missing $name
  }
}
report_line $fp "spef_nets [dict size $spef_nets] connected_nets [llength $signal_nets] missing [llength $missing]"
if {$missing ne {}} {
  error "[llength $missing] connected nets have no parasitics, first [lrange $missing 0 9]"
}

# FLAT TIMING
report_line $fp [format "flat_without_driver setup_wns %.1f hold_wns %.1f" [worst_slack -max] [worst_slack -min]]
foreach clock {core_clk reg_clk} {
  report_line $fp [format "mean_register_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}

# Each probe keeps its slack (inputs) or arrival (outputs) and the arrival
# at the input pin, late and early, for the check against the Liberty view.
set probes [open $probe_file w]
foreach name $probe_ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side [expr {$direction eq "input" ? "-from" : "-to"}] $port]
    if {$paths eq {}} {
      error "no $side path at port $name"
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set clock [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]]
    puts $probes [list $name $direction $side $clock [get_property $path slack] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
  }
}
close $probes

# The top for that check wires out the whole bus of each probe port
set probe_buses [lsort -unique [concat core_clk reg_clk [lmap name $probe_ports {regsub {\[\d+\]$} $name {}}]]]
set buses {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(\w+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit] || $base ni $probe_buses} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  set msb [expr {$bit eq "" ? -1 : $bit}]
  if {[dict exists $buses $base]} {
    set msb [expr {max($msb, [lindex [dict get $buses $base] 1])}]
  }
  dict set buses $base [list $direction $msb]
}
set top [open $work/handoff_top.v w]
puts $top "module handoff_top ([join [dict keys $buses] {, }]);"
dict for {base entry} $buses {
  lassign $entry direction msb
  puts $top [expr {$msb < 0 ? "  $direction $base;" : "  $direction \[$msb:0\] $base;"}]
}
puts $top "  $design block ([join [lmap base [dict keys $buses] {format {.%s(%s)} $base $base}] {, }]);"
puts $top "endmodule"
close $top

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

# The writer heads the file with a comment that names itself and its build.
# That line is replaced by the project's own, which names no tool, date or
# path, so that the same layout gives the same file and a rebuilt view
# equals the committed one.
set lib [open $lib_file]
set lib_text [read $lib]
close $lib
regsub {^/\*[^\n]*\*/\n} $lib_text {} lib_text
set lib_text "/* Generated by flow/handoff.tcl */\n$lib_text"
set lib [open $lib_file w]
puts -nonewline $lib $lib_text
close $lib
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string first "pin(\"$name\")" $lib_text] < 0} {
    lappend bad $name
  }
}
if {$bad ne {}} {
  error "the Liberty view lacks [llength $bad] ports, first [lrange $bad 0 9]"
}
report_line $fp "liberty_ports [llength [regexp -all -inline {\n    pin\("} $lib_text]]"

# Insertion delay of each clock pin, at the rising edge, read from the
# table at the transition given below
set pin_transition 20.0
proc table_value {lib_text template values at} {
  regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $lib_text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$at <= [lindex $index $i] || $i == [llength $index] - 1} {
      break
    }
  }
  lassign [lrange $index [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

foreach clock {core_clk reg_clk} {
  set start [string first "pin(\"$clock\")" $lib_text]
  set end [string first "\n    pin(" $lib_text [expr {$start + 1}]]
  set pin_text [string range $lib_text $start $end]
  if {![regexp {clock : true;} $pin_text]} {
    error "$clock is not a clock pin in the Liberty view"
  }
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\((\\w+)\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> template values]} {
      error "$clock has no $type in the Liberty view"
    }
    lappend delays [format %.1f [table_value $lib_text $template $values $pin_transition]]
  }
  report_line $fp "insertion_delay $clock min [lindex $delays 0] max [lindex $delays 1] at_transition $pin_transition"
}

# CORNER-FREE VIEWS
# The netlists and the abstract do not change with the corner. They are
# written in the SS session, where setup is closed.
if {$corner eq "ss"} {
  # NETLISTS
  # The timing netlist leaves out filler, taps and any other cell without
  # logic. The LVS netlist keeps them and connects every supply pin.
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $netlist_file
  write_verilog -include_pwr_gnd $handoff/${design}_lvs.v

  set netlist [open $netlist_file]
  set netlist_text [read $netlist]
  close $netlist
  set bad {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    regsub {\[\d+\]$} [$bterm getName] {} base
    if {![regexp "\n\\s*(input|output)\\s+(\\\[\\d+:\\d+\\\]\\s+)?$base;" $netlist_text]} {
      lappend bad $base
    }
  }
  if {$bad ne {}} {
    error "the netlist declares no port [lsort -unique $bad]"
  }

  # ABSTRACT
  # Every layer in use is blocked over the whole outline, and the supply
  # pins are the M7 straps.
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The monitor corner is a placement blockage with M1 to M3 blocked. Those
  # layers and the implants are opened there in the abstract, so that the
  # monitor can be placed and wired at the top. The block's own M4 to M7
  # stay blocked over it.
  set die [$block getDieArea]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout $box
    }
  }
  if {$keepout eq {}} {
    error "no placement blockage at the north-east corner"
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
      error "[$inst getName] lies in the monitor keep-out"
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M1 M2 M3}} {
          continue
        }
        if {[$wire xMax] > [$keepout xMin] && [$wire yMax] > [$keepout yMin]} {
          error "$net has an [[$wire getTechLayer] getName] shape in the monitor keep-out"
        }
      }
    }
  }

  set width [format %g [um [$die xMax]]]
  set height [format %g [um [$die yMax]]]
  set kx [format %g [um [$keepout xMin]]]
  set ky [format %g [um [$keepout yMin]]]
  set lef [open $lef_file]
  set lef_text [read $lef]
  close $lef
  set opened 0
  set in_obs 0
  set layer ""
  set lines {}
  foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obs && $layer ni {M4 M5 M6 M7} && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;} $line -> indent x y]} {
      if {$x != $width || $y != $height} {
        error "$layer obstruction in the abstract is not the outline: $line"
      }
      lappend lines "${indent}RECT  0 0 $width $ky ;" "${indent}RECT  0 $ky $kx $height ;"
      incr opened
      continue
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    lappend lines $line
  }
  if {$opened == 0} {
    error "no obstruction of the abstract was opened at the monitor corner"
  }
  # Generator line in place of the writer's
  while {[string match #* [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set lines [linsert $lines 0 "# Generated by flow/handoff.tcl"]
  set lef [open $lef_file w]
  puts -nonewline $lef [join $lines "\n"]
  close $lef
  report_line $fp "lef_monitor_keepout $kx $ky $width $height opened_layers $opened"

  # Every signal port is a pin, and both supplies are M7 straps at one pitch
  set lef_text [join $lines "\n"]
  set bad {}
  foreach bterm [$block getBTerms] {
    if {![regexp "\n  PIN [regsub -all {[][]} [$bterm getName] {\\\0}]\n" $lef_text]} {
      lappend bad [$bterm getName]
    }
  }
  if {$bad ne {}} {
    error "the abstract lacks [llength $bad] pins, first [lrange $bad 0 9]"
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n\\s+DIRECTION INOUT ;\n\\s+USE $use ;\n\\s+PORT\n\\s+LAYER M7 ;\n((?:\\s+RECT\[^\n\]*\n)+)\\s+END\n" $lef_text -> rects]} {
      error "$net is not a pin of M7 straps in the abstract"
    }
    set xs [lsort -real [lmap {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+)} $rects] {set x0}]]
    set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {format %.3f [expr {$b - $a}]}]]
    if {[llength $pitches] != 1} {
      error "$net straps in the abstract are not at one pitch: $pitches"
    }
    report_line $fp "lef_pin $net straps [llength $xs] pitch_um $pitches first_x_um [lindex $xs 0]"
  }
  report_line $fp "lef_pins [llength [regexp -all -inline {\n  PIN } $lef_text]] ports [llength [$block getBTerms]]"
}

close $fp
puts "hand-off views of $corner written to $handoff"
