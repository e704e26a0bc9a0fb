# Worst path of each path class at one corner, on the sign-off run's final
# database and parasitics. Run with openroad -exit, one corner a session:
#   EXCERPT_LIBS     file listing the corner's Liberty files
#   EXCERPT_ODB      final database of the sign-off run
#   EXCERPT_SPEF     its parasitics at this corner
#   EXCERPT_SDC      mode constraints
#   EXCERPT_SIDE     max (setup) or min (hold)
#   EXCERPT_FACTS    the sign-off run's endpoint slacks (sta.tsv) of this mode and corner,
#                    or "none" for a layout that no sign-off run has timed
#   EXCERPT_OUT      report file
# Each class lists its worst slack, its failing endpoints and their total
# negative slack.
foreach name {EXCERPT_LIBS EXCERPT_ODB EXCERPT_SPEF EXCERPT_SDC EXCERPT_SIDE EXCERPT_FACTS EXCERPT_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {EXCERPT_LIBS EXCERPT_ODB EXCERPT_SPEF EXCERPT_SDC EXCERPT_FACTS} {
  if {$name eq "EXCERPT_FACTS" && $::env($name) eq "none"} {
    continue
  }
  if {![file exists $::env($name)]} {
    error "$::env($name) not found"
  }
}
set side $::env(EXCERPT_SIDE)
if {$side ni {max min}} {
  error "EXCERPT_SIDE must be max or min"
}

# DESIGN
set fp [open $::env(EXCERPT_LIBS)]
foreach lib [split [string trim [read $fp]] "\n"] {
  read_liberty $lib
}
close $fp
read_db $::env(EXCERPT_ODB)
read_spef $::env(EXCERPT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(EXCERPT_SDC)

# SIGN-OFF SLACKS
# Endpoint slack as the sign-off run reported it, in ns
set facts {}
if {$::env(EXCERPT_FACTS) ne "none"} {
  set fp [open $::env(EXCERPT_FACTS)]
  while {[gets $fp line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      dict set facts [lindex $fields 5] [lindex $fields 4]
    }
  }
  close $fp
  if {[dict size $facts] == 0} {
    error "no $side slack in $::env(EXCERPT_FACTS)"
  }
}

# CLASSES
proc port_group {name} {
  foreach {pattern group} {
    fill_* fill stall_* return redirect_* return credit_* return issue_* issue
    axi_* axi *_rst_n reset scan_* scan test_mode scan
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc on_sram {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match fakeram* [get_property $cell ref_name]]
}

# The unit of a register is its first level of hierarchy, with the index of
# a generated copy dropped (gen_slot[2] is gen_slot).
proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {$first eq $name} {
    return top
  }
  regsub {\[[0-9]+\]$} $first {} first
  return $first
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return unclocked
  }
  return [get_full_name $clock]
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  if {[$start is_top_level_port]} {
    return "port [port_group [get_full_name $start]] in"
  }
  if {[$end is_top_level_port]} {
    return "port [port_group [get_full_name $end]] out"
  }
  if {[on_sram $end]} {
    return "into SRAM"
  }
  if {[on_sram $start]} {
    return "out of SRAM"
  }
  if {[string match */SI [get_full_name $end]]} {
    return "scan hop into SI"
  }
  if {$start_clock ne $end_clock} {
    return "$start_clock to $end_clock"
  }
  return "$end_clock register to register, [unit_of [get_full_name $end]]"
}

proc dict_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Paths are kept by the names of their ends, since a report frees the
# path objects found before it.
proc keep_worst {class path} {
  set slack [get_property $path slack]
  if {$slack < 0 && [info exists ::counting]} {
    dict incr ::failing $class
    dict set ::tns $class [expr {[dict_or $::tns $class 0.0] + $slack}]
  }
  if {![dict exists $::worst $class] || $slack < [lindex [dict get $::worst $class] 0]} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    dict set ::worst $class [list $slack [$start is_top_level_port] [get_full_name $start] \
      [$end is_top_level_port] [get_full_name $end]]
  }
}

set worst {}
set failing {}
set tns {}
set count 0
set counting 1
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
  incr count
  keep_worst [path_class $path] $path
}
unset counting

# The worst endpoint of a read data register may start elsewhere, so the
# paths out of the SRAMs are searched on their own.
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach path [find_timing_paths -path_delay $side -from $srams -group_path_count 1] {
  keep_worst "out of SRAM" $path
}

proc pin_object {is_port name} {
  if {$is_port} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# REPORT
set out [open $::env(EXCERPT_OUT) w]
puts $out "# written by make timing-excerpts (scripts/timing_excerpts.tcl) from $::env(EXCERPT_ODB)"
puts $out "# [file tail $::env(EXCERPT_SDC)], [expr {$side eq "max" ? "setup" : "hold"}], $count endpoints, slack in ps"
puts $out [format "%-44s %9s %9s %8s %10s  %s" class slack sign-off failing tns endpoint]
set classes [lsort [dict keys $worst]]
foreach class $classes {
  lassign [dict get $worst $class] slack start_port start end_port end
  set reported [expr {[dict exists $facts $end] ? [format %.1f [expr {1000.0 * [dict get $facts $end]}]] : "none"}]
  puts $out [format "%-44s %9.1f %9s %8d %10.1f  %s" $class $slack $reported \
    [dict_or $failing $class 0] [dict_or $tns $class 0.0] $end]
}
close $out
foreach class $classes {
  lassign [dict get $worst $class] slack start_port start end_port end
  set out [open $::env(EXCERPT_OUT) a]
  puts $out "\n## $class"
  close $out
  report_checks -path_delay $side -from [pin_object $start_port $start] -to [pin_object $end_port $end] \
    -format full_clock_expanded -digits 1 >> $::env(EXCERPT_OUT)
}
puts "wrote $::env(EXCERPT_OUT)"
