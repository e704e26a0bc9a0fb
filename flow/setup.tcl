# ENVIRONMENT
#   DESIGN        top module (decode_cluster)
#   PLATFORM_DIR  derived seven-layer platform (build/platform)
#   RESULTS_DIR   databases, DEF and reports (build/flow)
#   NETLIST       synthesized netlist (build/synth/decode_cluster.v)
#   SDC_FUNC      functional constraints (constraints/func.sdc)
#   THREADS       worker threads (4)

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
set sdc_func    [env_or SDC_FUNC constraints/func.sdc]
set threads     [env_or THREADS 4]
set reports     $results/reports

file mkdir $results $reports
set_thread_count $threads

if {![file exists $platform/platform.tcl]} {
  error "no derived platform in $platform: run scripts/derive_platform.py first"
}
source $platform/platform.tcl

# LIBRARIES
# Timing is read at SS only, the corner where setup closes.
foreach lib $platform_libs_ss {
  read_liberty $lib
}

# Scan flops stay out of repair, DFFHQx4 has no scan twin, and RVT is read
# only for the port drivers of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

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

proc load_stage {name} {
  set path $::results/$name.odb
  if {![file exists $path]} {
    error "database $path not found"
  }
  read_db $path
  load_constraints
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_constraints {} {
  if {![file exists $::sdc_func]} {
    error "constraints $::sdc_func not found"
  }
  read_sdc $::sdc_func
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_stage {name} {
  write_db $::results/$name.odb
  puts "saved $::results/$name.odb"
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
