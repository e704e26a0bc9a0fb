# ENVIRONMENT
#   DESIGN        top module (decode_cluster)
#   PLATFORM_DIR  derived seven-layer platform (build/platform)
#   RESULTS_DIR   databases, DEF and reports (build/flow)
#   NETLIST       synthesized netlist (build/synth/decode_cluster.v)
#   SDC_FUNC      functional constraints (constraints/func_1g.sdc)
#   THREADS       worker threads (4)
#   ROUTE_THREADS detailed routing threads (4)
#   LAYOUT_FILE   outline, banks, pins, straps and spares of the layout
#                 (flow/layouts/decode_cluster.tcl)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design      [env_or DESIGN decode_cluster]
set platform    [file normalize [env_or PLATFORM_DIR build/platform]]
set results     [file normalize [env_or RESULTS_DIR build/flow]]
set netlist     [env_or NETLIST build/synth/decode_cluster.v]
set sdc_func    [env_or SDC_FUNC constraints/func_1g.sdc]
set threads     [env_or THREADS 4]
set reports     $results/reports
set layout_file [env_or LAYOUT_FILE flow/layouts/decode_cluster.tcl]

if {![file exists $layout_file]} {
  error "layout file $layout_file not found"
}
namespace eval layout [list source $layout_file]

file mkdir $results $reports
set_thread_count $threads

if {![file exists $platform/platform.tcl]} {
  error "no derived platform in $platform: run scripts/derive_platform.py first"
}
source $platform/platform.tcl

# LIBRARIES
# Stages up to placement time SS alone, where setup closes. From the clock
# tree on, a stage sets corners to {ss ff} before sourcing this file, so that
# repair sees hold at FF in the same session.
if {![info exists corners]} {
  set corners {ss}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set platform_libs_$corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [set platform_libs_[lindex $corners 0]] {
    read_liberty $lib
  }
}

# Scan flops stay out of repair, DFFHQx4 has no scan twin, and RVT is read
# only for the port drivers of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# HOLD MARGIN
# Repair after the tree and on global routes aims 8 ps past hold, in ps as the
# libraries give time. With no margin the first routed layout lost 3.5 ps of
# hold at FF between global route and extraction (+2.4 to -1.1 ps) and missed
# sign-off by 0.06 ps on one port path. With 5 ps, the layout of the window
# count fix lost 6.4 ps on a scan input path (+6.0 to -0.4 ps).
set hold_margin 8.0

# Options of the router's own repair that no OpenROAD command shares come
# from the tool settings in tools/. There the hold repair is told to add
# buffers only where a path misses the margin: by default it also pads paths
# that already meet it, which took 783 buffers in one repair on global
# routes where 31 were needed.
set hold_repair_options [env_or HOLD_REPAIR_OPTIONS ""]

# A repair of hold alone may also use the library's delay cells, which the
# ban on weak cells (*xp*) keeps from every other step. HB1xp67 takes 80% of
# the area of BUFx2 and gives more delay.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# SETUP MARGIN
# Setup is repaired to a margin of 45 ps at SS on global routes. Extraction
# after routing read 15 to 20 ps better than global routes, and sign-off
# about 15 ps better than extraction. Hold repair keeps the same margin
# wherever the session times SS, because at 1.0 GHz the delay cells that
# the ports' hold contract needs otherwise land on the setup paths that
# share their endpoints: the fill line's pin register took them on its
# D pins, behind the enable mux, and its enable path from fill_valid lost
# 60 ps.
set setup_margin 45.0

proc repair_hold {args} {
  if {$::hold_cells ne {}} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  set setup [expr {"ss" in $::corners ? [list -setup_margin $::setup_margin] : {}}]
  repair_timing -hold -hold_margin $::hold_margin {*}$setup {*}$::hold_repair_options {*}$args
  if {$::hold_cells ne {}} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# LOADING
proc load_netlist {} {
  read_lef $::platform_tech_lef
  foreach lef [concat $::platform_cell_lefs $::platform_macro_lefs] {
    read_lef $lef
  }
  if {![file exists $::netlist]} {
    error "netlist $::netlist not found"
  }
  read_verilog $::netlist
  link_design $::design
  load_constraints
}

# PORT ARCS OF THE REFERENCE VIEWS
# The chip times the block with the Liberty views of release 1.1, so no
# output may reach its pin sooner after the clock, and no input may need to
# be held longer, than those views say. flow/port_arcs.tcl timed both on
# release 1.1's final database: each output's earliest arrival, and each
# input's hold requirement for rising and falling data at three pairs of
# data and clock transitions. The repair stages add them as minimum delays
# against a copy of each clock that carries no latency and no uncertainty,
# with a margin beyond the views, offset by the repair's hold margin, which
# repair adds on top. A session of one corner takes that corner's figures,
# inputs and outputs. A session of two takes the FF figures of the outputs
# alone, which are below their SS figures; an input needs more at SS than at
# FF.
#
# Repair times an input at its drivers' slews alone. The loader first times
# each input edge of the layout at every pair, and holds the edge at the
# drivers' slews to the figure that leaves it no worse than release 1.1 at
# any pair. The port buffer that takes the pin is kept from repair, which
# adds its buffers behind it, so the differences between pairs stay.
#
# The views' largest requirement lies at 0 ps data and the largest clock
# transition. There the flow's change between two layouts follows the
# views' within 1.3 ps, and scan_in[6] within 3.3 ps at FF, so core_clk
# carries 4 ps at both corners. The 9 ps at SS and 5 ps at FF that it carried
# before were set when the flow timed the drivers' slews alone, and release
# 2.0's views lay 6.6 to 9.2 ps beyond release 1.1's with them. The views give the reg_clk outputs up to 7.4 ps
# less at FF than this timing does (run a14), so reg_clk carries 12 ps, and
# 30 ps at SS.
#
# A layout with a hand-off contract of its own (PORT_ARCS none) is held to
# no reference views: its own views are what the chip is built against.
set port_arcs [env_or PORT_ARCS constraints/port_arcs_release_1_1_edges.tsv]
set view_margin {core_clk {ss 4.0 ff 4.0} reg_clk {ss 30.0 ff 12.0}}

proc reference_views {} {
  return [expr {$::port_arcs ne "none"}]
}

proc load_port_arcs {{kinds output_min_delay}} {
  if {![reference_views]} {
    puts "no reference views: port arcs not loaded"
    return
  }
  if {![file exists $::port_arcs]} {
    error "port arcs $::port_arcs not found"
  }
  if {[llength $::corners] == 1} {
    set corner $::corners
  } elseif {$kinds eq "output_min_delay"} {
    set corner ff
  } else {
    error "input hold arcs need a session of one corner"
  }
  foreach clock {core_clk reg_clk} {
    create_clock -name ${clock}_views -period [get_property [get_clocks $clock] period]
  }

  # TABLE
  # An input row ends with the transitions at the data and the clock pin,
  # each in ps or "driver".
  set outputs {}
  set inputs [dict create]
  set conditions {{driver driver}}
  set fp [open $::port_arcs]
  while {[gets $fp line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields pin kind clock value data_transition clock_transition
    if {[string match insertion_* $kind]} {
      continue
    }
    if {![regexp {^(output_min_delay|input_hold)(?:_(rise|fall))?_(ss|ff)$} $kind -> base edge row_corner]
        || ($base eq "input_hold") != ($edge ne "")} {
      error "port arcs: unknown kind $kind for $pin"
    }
    if {![string is double -strict $value] || [llength $fields] != ($base eq "input_hold" ? 6 : 4)} {
      error "port arcs: bad row for $pin $kind: $line"
    }
    if {$base ni $kinds || $row_corner ne $corner} {
      continue
    }
    if {[get_ports -quiet $pin] eq ""} {
      error "port arcs: no port $pin"
    }
    if {$base eq "output_min_delay"} {
      lappend outputs $pin $clock $value
      continue
    }
    foreach transition [list $data_transition $clock_transition] {
      if {$transition ne "driver" && ![string is double -strict $transition]} {
        error "port arcs: $pin $kind at transition '$transition'"
      }
    }
    set condition [list $data_transition $clock_transition]
    if {$condition ni $conditions} {
      lappend conditions $condition
    }
    dict set inputs $pin clock $clock
    dict set inputs $pin $edge $condition $value
  }
  close $fp
  foreach base $kinds {
    if {($base eq "output_min_delay" && $outputs eq {}) || ($base eq "input_hold" && [dict size $inputs] == 0)} {
      error "port arcs: no $base figures for $corner in $::port_arcs"
    }
  }
  dict for {pin entry} $inputs {
    foreach edge {rise fall} {
      foreach condition $conditions {
        if {![dict exists $entry $edge $condition]} {
          error "port arcs: $pin has no $edge figure at transitions $condition for $corner in $::port_arcs"
        }
      }
    }
  }

  # OUTPUTS
  foreach {pin clock value} $outputs {
    set margin [dict get $::view_margin $clock $corner]
    set_output_delay -clock ${clock}_views -min [expr {$::hold_margin - $value - $margin}] -add_delay [get_ports $pin]
  }
  if {"input_hold" ni $kinds} {
    puts "port arcs of the reference views at $corner from $::port_arcs: [expr {[llength $outputs] / 3}] outputs"
    return
  }

  # INPUTS AT EACH PAIR OF TRANSITIONS
  # Each edge is timed as flow/port_arcs.tcl timed the table. A transition
  # given to a pin replaces its driver's until the annotations are removed.
  set ports [get_ports [dict keys $inputs]]
  set clock_ports [get_ports {core_clk reg_clk}]
  dict for {pin entry} $inputs {
    set_input_delay -clock [dict get $entry clock]_views -min 0 -add_delay [get_ports $pin]
  }
  set timed [dict create]
  foreach condition $conditions {
    lassign $condition data_transition clock_transition
    if {$data_transition ne "driver"} {
      set_assigned_transition $data_transition $ports
    }
    if {$clock_transition ne "driver"} {
      set_assigned_transition $clock_transition $clock_ports
    }
    dict for {pin entry} $inputs {
      set clock [dict get $entry clock]
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] -path_delay min -group_path_count 1] 0]
        if {$path eq "" || [get_name [get_property $path startpoint_clock]] ne "${clock}_views"} {
          error "port arcs: no $edge path from $pin against ${clock}_views at $corner"
        }
        set data_driver [sta::time_sta_ui [[[$path path] start_path] arrival]]
        set clock_driver [sta::time_sta_ui [[[$path target_clk_path] start_path] arrival]]
        dict set timed $pin $edge $condition [expr {$data_driver - $clock_driver - [get_property $path slack]}]
        if {$condition eq {driver driver}} {
          dict set timed $pin $edge slack [get_property $path slack]
        }
      }
    }
    sta::remove_delay_slew_annotations
  }

  # INPUT FIGURES
  set held [dict create]
  dict for {pin entry} $inputs {
    set clock [dict get $entry clock]
    set port [get_ports $pin]
    set margin [dict get $::view_margin $clock $corner]
    unset_input_delay -clock ${clock}_views -min $port
    foreach edge {rise fall} {
      set gain ""
      foreach condition $conditions {
        set room [expr {[dict get $entry $edge $condition] - [dict get $timed $pin $edge $condition]}]
        if {$gain eq "" || $room < $gain} {
          set gain $room
          set bound $condition
        }
      }
      dict incr held $bound
      set figure [expr {$gain - [dict get $timed $pin $edge slack]}]
      set_input_delay -clock ${clock}_views -min -$edge [expr {$figure - $margin + $::hold_margin}] -add_delay $port
    }
  }
  puts "port arcs of the reference views at $corner from $::port_arcs: [expr {[llength $outputs] / 3}] outputs,\
    [dict size $inputs] inputs, edges held by the (data, clock) transitions\
    [join [lmap {bound count} $held {format "%s %d" "([join $bound {, }])" $count}] {, }]"
}

# The earliest or latest register arrival of a clock in the reference, by
# kind (insertion_min_ss, insertion_max_ss, insertion_min_ff, insertion_max_ff)
proc reference_insertion {clock kind} {
  set fp [open $::port_arcs]
  set found ""
  while {[gets $fp line] >= 0} {
    lassign [split $line "\t"] name row_kind row_clock value
    if {$row_kind eq $kind && $row_clock eq $clock} {
      set found $value
    }
  }
  close $fp
  if {$found eq ""} {
    error "no $kind of $clock in $::port_arcs"
  }
  return $found
}

# Clock arrival at the registers of a clock that capture an input or launch
# an output, late at SS and early at FF: the earliest and the latest. The
# clock, reset and test inputs reach every register and are left out.
proc interface_extremes {clock} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
    {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|test_mode)$}]
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set arrivals {ss {} ff {}}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins [get_full_name $cell]/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    dict lappend arrivals ss [get_property $clock_pin arrival_max_rise]
    dict lappend arrivals ff [get_property $clock_pin arrival_min_rise]
  }
  set extremes {}
  foreach corner {ss ff} {
    set values [lsort -real [dict get $arrivals $corner]]
    if {$values eq {}} {
      error "no register of $clock at a port"
    }
    dict set extremes min_$corner [lindex $values 0]
    dict set extremes max_$corner [lindex $values end]
  }
  return $extremes
}

proc load_stage {name} {
  set path $::results/$name.odb
  if {![file exists $path]} {
    error "database $path not found"
  }
  read_db $path
  load_constraints
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# CONSTRAINTS
# Any message while the SDC is read is an error, because a name that matches
# nothing is only a warning to the timer and would drop the constraint. The
# one message allowed is a clock redefined when the SDC is read again after
# the clock tree.
set sdc_allowed_messages {{clock .* redefined} {redefining clock}}

proc load_constraints {} {
  if {![file exists $::sdc_func]} {
    error "constraints $::sdc_func not found"
  }
  tee -variable ::sdc_messages [list read_sdc $::sdc_func]
  set bad {}
  foreach line [split $::sdc_messages "\n"] {
    if {![regexp {^\[(WARNING|ERROR)} $line]} {
      continue
    }
    set allowed 0
    foreach pattern $::sdc_allowed_messages {
      if {[regexp -nocase $pattern $line]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend bad $line
    }
  }
  if {$bad ne {}} {
    error "reading $::sdc_func gave [llength $bad] message(s):\n[join $bad \n]"
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  check_constraints
}

# Address bits [1:0] of both AXI4-Lite channels are unread, because the
# registers are word aligned. The timer lists an unread input port among its
# unconstrained endpoints, so these four are taken out of that list by name,
# and only after the database shows that nothing reads them.
set unread_inputs {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1]}

proc port_loads {name} {
  set bterm [[current_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Before the chains are stitched after global placement, every scan input is
# unread too. Once one chain is stitched, all must be.
proc unread_allowed {} {
  set allowed $::unread_inputs
  set scan_inputs {}
  foreach bterm [[current_block] getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      lappend scan_inputs [$bterm getName]
    }
  }
  set stitched 0
  foreach name $scan_inputs {
    if {[port_loads $name] > 0} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    lappend allowed {*}$scan_inputs
  } elseif {$stitched != [llength $scan_inputs]} {
    error "only $stitched of [llength $scan_inputs] scan inputs are stitched"
  }
  return $allowed
}

# The functional constraints hold scan_en at 0, which leaves the scan input
# of every scan flop untimed. Those paths are timed by the shift constraints,
# so an SI pin whose SE pin is fed from scan_en is not a fault here.
proc is_scan_input {name} {
  if {![regexp {^(.*)/SI$} $name -> inst_name]} {
    return 0
  }
  set inst [[current_block] findInst $inst_name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A spare flop keeps its clock pin on the island's low tie until an ECO takes
# it, so the timer lists that pin as unclocked. Only such pins are let pass.
proc is_spare_clock {name} {
  if {![regexp {^(spare_[^/]+)/CLK$} $name -> inst_name]} {
    return 0
  }
  set inst [[current_block] findInst $inst_name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# check_setup must be clean but for the unread inputs and spare clocks above
proc check_constraints {} {
  tee -variable ::setup_report -quiet {check_setup -verbose}
  set allowed [unread_allowed]
  set faults {}
  set unread {}
  set scan_inputs 0
  set spare_clocks 0
  set section ""
  foreach line [split $::setup_report "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set section $line
      if {![regexp {unconstrained endpoints|unclocked register/latch pins} $line]} {
        lappend faults $line
      }
      continue
    }
    set name [string trim $line]
    if {[regexp {unclocked register/latch pins} $section]} {
      if {[is_spare_clock $name]} {
        incr spare_clocks
      } else {
        lappend faults "$section $name"
      }
    } elseif {![regexp {unconstrained endpoints} $section]} {
      lappend faults "$section $name"
    } elseif {$name in $allowed && [port_loads $name] == 0} {
      lappend unread $name
    } elseif {[is_scan_input $name]} {
      incr scan_inputs
    } else {
      lappend faults "$section $name"
    }
  }
  set fp [open $::reports/check_setup.rpt w]
  puts $fp "unread_inputs [llength $unread] [lsort -dictionary $unread]"
  puts $fp "scan_inputs_held $scan_inputs"
  puts $fp "spare_clocks_tied $spare_clocks"
  puts $fp "unconstrained_endpoints [llength $faults]"
  foreach fault $faults {
    puts $fp "  $fault"
  }
  close $fp
  if {$faults ne {}} {
    error "check_setup is not clean:\n[join [lrange $faults 0 19] \n]"
  }
  puts "check_setup: clean, [llength $unread] unread inputs ([join [lsort -dictionary $unread] {, }]), $scan_inputs scan inputs held by scan_en, $spare_clocks spare flop clocks tied"
}

# MACRO CHECKS
# Each macro must be fixed in place, inside the core, on the manufacturing
# grid, and clear of the other macros and of placement blockages.
proc check_macros {} {
  set block [current_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ([um $x], [um $y]) is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] fixed, inside the core, on grid, no overlap"
}

# SUPPLY CHECKS
# Every supply pin of every instance must be on VDD or VSS, and each grid
# must be connected.
proc check_supplies {{floorplanning 0}} {
  global_connect
  set faults {}
  foreach inst [[current_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  if {$faults ne {}} {
    error "[llength $faults] unconnected supply pins:\n[join [lrange $faults 0 19] \n]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "supplies: every supply pin on its net, VDD and VSS grids connected"
}

# PORT BUFFERS
# Every port that switches must meet buffers alone: an input drives only
# buffers, and an output net holds nothing but its driving buffer. The clocks
# go to their trees, and the test pins are constant in every mode.
set unbuffered_ports {core_clk reg_clk test_mode scan_en}

# Ports that switch, each with the cells on its net
proc port_cells {} {
  set ports {}
  foreach bterm [[current_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::unbuffered_ports || $net eq "NULL"} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    if {$insts eq {} || ([llength $insts] == 1 && [string match TIE* [[[lindex $insts 0] getMaster] getName]])} {
      continue
    }
    lappend ports $bterm $insts
  }
  return $ports
}

# Timing repair takes out buffers that gain it no slack, port buffers among
# them, so these are marked dont_touch once placement has sized them.
proc keep_port_buffers {} {
  set kept 0
  foreach {bterm insts} [port_cells] {
    foreach inst $insts {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers: $kept kept from repair"
}

proc check_port_buffers {} {
  set faults {}
  set buffered 0
  foreach {bterm insts} [port_cells] {
    set cells [lmap inst $insts {[$inst getMaster] getName}]
    set bare [lsearch -all -inline -not -regexp $cells {^(BUF|HB)}]
    if {$bare ne {} || ([$bterm getIoType] eq "OUTPUT" && [llength $cells] != 1)} {
      lappend faults "[$bterm getName] meets [lsort -unique $cells]"
    } else {
      incr buffered
    }
  }
  if {$faults ne {}} {
    error "[llength $faults] ports meet more than a buffer:\n[join [lrange $faults 0 19] \n]"
  }
  puts "port buffers: $buffered ports meet buffers alone"
}

# Worst and total negative slack of setup and hold at each corner
proc write_corner_slacks {fp} {
  foreach corner $::corners {
    set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach {check side} {setup -max hold -min} {
      puts $fp [format "%s_%s wns %.1f tns %.1f" $check $corner \
        [worst_slack $side {*}$scene] [total_negative_slack $side {*}$scene]]
    }
  }
}

# Each stage leaves a DEF beside its database
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "saved $::results/$name.odb and $::results/$name.def"
}

proc current_block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[current_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[current_block] getDbUnitsPerMicron])}]
}
