set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The reports may go to a folder of their own, so that a finished build can
# be read without writing into it.
set reports [file normalize [env_or CELL_REPORT_DIR $results/reports]]
file mkdir $reports

load_stage 6_final
set block [current_block]

# SPARES TAKEN
# An ECO takes a spare without renaming it, so the cells on the list of
# spares used are checked as functional cells.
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
    if {[$block findInst $name] eq "NULL"} {
      error "$name of $spares_used_file is not in the database"
    }
  }
}

# STAGE OF EACH HOLD BUFFER
# Repair names every hold buffer hold<N>, in every stage. A buffer belongs
# to the first stage whose DEF holds it. An ECO's folder has no stage DEFs,
# so STAGE_DEFS_DIR then names the folder of the release that it starts from.
set stage_dir [file normalize [env_or STAGE_DEFS_DIR $results]]
set stages {clock_tree 4_cts port_hold 4_1_port_hold port_hold_ss 4_2_port_hold global_route 5_route eco_both 5_1_hold_eco
  eco_ss 5_2_hold_eco eco_ff 5_3_hold_eco eco_last 5_4_hold_eco}
set stage_of {}
set stage_counts {}
foreach {stage name} $stages {
  set def $stage_dir/$name.def
  if {![file exists $def]} {
    error "DEF $def of stage $stage not found"
  }
  set fp [open $def]
  set in_components 0
  dict set stage_counts $stage 0
  while {[gets $fp line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(hold\S*)\s} $line -> buffer]} {
      dict incr stage_counts $stage
      if {![dict exists $stage_of $buffer]} {
        dict set stage_of $buffer $stage
      }
    }
  }
  close $fp
  if {!$in_components} {
    error "$def has no COMPONENTS section"
  }
}

# DEAD CELLS
# An output drives something if its net holds an input pin of another
# instance or a port. Filler, taps and decaps have no output to check, and
# tie cells are listed apart with their loads. Unused spare cells leave
# their outputs open, so they are counted apart too.
proc net_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && [$other getInst] ne [$iterm getInst]} {
      incr loads
    }
  }
  return $loads
}

set dead {}
set ties {}
set spares {}
set taken {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![dict exists $spares_used [$inst getName]]} {
    dict incr spares $master_name
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      incr loads [net_loads $iterm]
    }
  }
  if {[dict exists $spares_used [$inst getName]]} {
    lappend taken [list $master_name [$inst getName] $loads]
  }
  if {[string match TIE* $master_name]} {
    lappend ties [list $master_name [$inst getName] $loads]
  } elseif {$outputs > 0 && $loads == 0} {
    lappend dead [list $master_name [$inst getName]]
  }
}

set fp [open $reports/dead_cells.rpt w]
puts $fp [format "%-28s %s" master instance]
foreach entry [lsort -index 0 [lsort -dictionary -index 1 $dead]] {
  puts $fp [format "%-28s %s" {*}$entry]
}
puts $fp "dead_cells [llength $dead]"
puts $fp ""
set by_master {}
foreach entry $dead {
  dict incr by_master [lindex $entry 0]
}
puts $fp [format "%-28s %s" master count]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $by_master]] {
  puts $fp [format "%-28s %d" $master $count]
}
puts $fp ""
puts $fp [format "%-28s %-6s %s" tie_cell loads instance]
foreach entry [lsort -index 1 $ties] {
  lassign $entry master name loads
  puts $fp [format "%-28s %-6d %s" $master $loads $name]
}
puts $fp "tie_cells [llength $ties]"
puts $fp ""
puts $fp [format "%-28s %s" spare_cell count]
set spare_count 0
foreach {master count} [lsort -stride 2 $spares] {
  puts $fp [format "%-28s %d" $master $count]
  incr spare_count $count
}
puts $fp "spare_cells $spare_count"
puts $fp "spare_area_um2 [format %.2f $spare_area]"
if {$spares_used_file ne ""} {
  puts $fp ""
  puts $fp [format "%-28s %-6s %s" spare_used loads instance]
  foreach entry [lsort -dictionary -index 1 $taken] {
    lassign $entry master name loads
    puts $fp [format "%-28s %-6d %s" $master $loads $name]
  }
  puts $fp "spares_used [llength $taken] (list $spares_used_file)"
}
close $fp
set summary "dead cells: [llength $dead], tie cells: [llength $ties], spare cells: $spare_count ([format %.1f $spare_area] um2)"
if {$spares_used_file ne ""} {
  append summary ", spares used: [llength $taken]"
}
puts $summary

# TIMING AT FF
# The wires are extracted as at the end of the flow. The scan enable is
# freed as during repair, so that the paths into SI are timed as repair saw
# them.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]

# HOLD BUFFER CLASSES
# Each buffer takes the class of the worst hold path through its output,
# and the first class of the table that fits.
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

proc clock_name {clock} {
  return [expr {$clock eq "" ? "-" : [get_name $clock]}]
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    lappend buffers $inst
  }
}
if {$buffers eq {}} {
  error "no hold buffers (hold*) in the final database"
}

set counts {}
set endpoints {}
set lines {}
foreach inst $buffers {
  set name [$inst getName]
  if {![dict exists $stage_of $name]} {
    error "hold buffer $name is in no stage's DEF"
  }
  set stage [dict get $stage_of $name]
  set ends [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner ff \
    -group_path_count 1 -endpoint_path_count 1]
  lassign {unclassified - - - - -} class slack launch capture start finish
  if {$ends ne {}} {
    set end [lindex $ends 0]
    set class [path_class $end]
    set slack [format %.1f [get_property $end slack]]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    dict set endpoints $class $finish 1
    dict set endpoints total $finish 1
  }
  foreach key [list $class "$class $stage" total "total $stage"] {
    dict incr counts $key
  }
  lappend lines [format "%-14s %-20s %-12s %-12s %8s %-8s %-8s %s -> %s" $name \
    [[$inst getMaster] getName] $stage $class $slack $launch $capture $start $finish]
}

proc count_of {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

set total [llength $buffers]
set fp [open $reports/hold_buffers.rpt w]
set stage_names [dict keys $stages]
puts $fp [format "%-13s %6s %6s %10s %10s %12s %9s %7s %7s %9s" class count share {*}$stage_names endpoints]
foreach class [concat $classes total] {
  set count [count_of $class]
  set ends [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
  puts $fp [format "%-13s %6d %5.1f%% %10d %10d %12d %9d %7d %7d %9d" $class $count [expr {100.0 * $count / $total}] \
    {*}[lmap stage $stage_names {count_of "$class $stage"}] $ends]
}
puts $fp "hold buffers in each stage's DEF: [join [lmap stage $stage_names {string cat $stage " " [dict get $stage_counts $stage]}] {, }]"
puts $fp ""
puts $fp [format "%-14s %-20s %-12s %-12s %8s %-8s %-8s %s" buffer master stage class slack_ff launch capture "startpoint -> endpoint"]
foreach line [lsort -dictionary $lines] {
  puts $fp $line
}
close $fp
puts [exec head -n 9 $reports/hold_buffers.rpt]
