set corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# HOLD-SIDE PORT ARCS AT SS AND FF
# Each output's earliest arrival at its pin after the clock edge at the clock
# pin, timed as repair times it, so that a later layout can be held to it.
#
# Each input's hold requirement: the time after the clock edge at the clock
# pin for which the data at its pin must stay. It is the negative slack of a
# minimum input delay of 0 against a copy of the clock with no latency, less
# the delay of the constraints' driver at the clock pin and plus that at the
# data pin. The views keep rising and falling data apart, over the
# transitions at both pins, so each input edge is timed at three pairs of
# them (data, clock): at the drivers' slews, at 0 ps data with the driver's
# clock, and at 0 ps data with a 310 ps clock. There the views' hold tables
# have their largest value, their largest clock transition being 310 to
# 320 ps.
set out [env_or PORT_ARCS_OUT $reports/port_arcs.tsv]
foreach clock {core_clk reg_clk} {
  create_clock -name ${clock}_views -period [get_property [get_clocks $clock] period]
}

set rows {}
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "output"} {
    foreach corner {ss ff} {
      set paths [find_timing_paths -to $port -path_delay min -corner $corner -group_path_count 1]
      if {$paths eq {}} {
        continue
      }
      set path [lindex $paths 0]
      set clock [get_name [get_property $path startpoint_clock]]
      lappend rows [format "%s\toutput_min_delay_%s\t%s\t%.2f" $name $corner $clock [get_property $path arrival]]
    }
  } elseif {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1]
    if {$paths eq {}} {
      continue
    }
    set clock [get_name [get_property [lindex $paths 0] endpoint_clock]]
    if {$clock ni {core_clk reg_clk}} {
      continue
    }
    set_input_delay -clock ${clock}_views -min 0 -add_delay $port
    lappend inputs $name $clock
  }
}

set conditions {{driver driver} {0 driver} {0 310}}
set clock_ports [get_ports {core_clk reg_clk}]

proc input_rows {inputs data_transition clock_transition} {
  set rows {}
  foreach {name clock} $inputs {
    set port [get_ports $name]
    foreach corner {ss ff} {
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay min -corner $corner -group_path_count 1] 0]
        if {$path eq "" || [get_name [get_property $path startpoint_clock]] ne "${clock}_views"} {
          error "no $edge path from $name against ${clock}_views at $corner"
        }
        set data_driver [sta::time_sta_ui [[[$path path] start_path] arrival]]
        set clock_driver [sta::time_sta_ui [[[$path target_clk_path] start_path] arrival]]
        set figure [expr {$data_driver - $clock_driver - [get_property $path slack]}]
        lappend rows [format "%s\tinput_hold_%s_%s\t%s\t%.2f\t%s\t%s" $name $edge $corner $clock $figure \
          $data_transition $clock_transition]
      }
    }
  }
  return $rows
}

set input_ports [get_ports [dict keys $inputs]]
foreach condition $conditions {
  lassign $condition data_transition clock_transition
  foreach corner {ss ff} {
    if {$data_transition ne "driver"} {
      set_assigned_transition -scene $corner $data_transition $input_ports
    }
    if {$clock_transition ne "driver"} {
      set_assigned_transition -scene $corner $clock_transition $clock_ports
    }
  }
  lappend rows {*}[input_rows $inputs $data_transition $clock_transition]
  sta::remove_delay_slew_annotations
}
if {$rows eq {}} {
  error "no port arcs found"
}

# INSERTION DELAY
# The earliest and latest clock arrival, late at SS and early at FF, at the
# registers of each clock that capture an input or launch an output. The
# views' insertion delays are those of these registers.
foreach clock {core_clk reg_clk} {
  set extremes [interface_extremes $clock]
  foreach kind {min_ss max_ss min_ff max_ff} {
    lappend rows [format "%s\tinsertion_%s\t%s\t%.2f" $clock $kind $clock [dict get $extremes $kind]]
  }
}

set fp [open $out w]
puts $fp "# Written by flow/port_arcs.tcl from [env_or PORT_ARCS_SOURCE $results/6_final.odb]"
puts $fp [join [lsort $rows] "\n"]
close $fp
puts "[llength $rows] port arcs in $out"
