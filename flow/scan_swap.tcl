source [file join [file dirname [info script]] setup.tcl]
load_stage 2_3_pdn

set block [current_block]
set db [ord::get_db]

# SCAN TWINS
# DFFHQN and SDFH both give QN = D in function, so the swap keeps logic. The
# DFFHQx4 drives Q = D and takes SDFHx4 with its output pin renamed.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
    return [list SDFHx${size}_ASAP7_75t_$vt {CLK CLK D D QN QN}]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(L|SL)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt {CLK CLK D D Q QN}]
  }
  return {}
}

proc is_synchronizer {name} {
  return [regexp {(^|[./])u_(core|reg)_reset[./]} $name]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SWAP
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    lappend kept $name
    continue
  }
  if {[string match SDF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq {}} {
    error "$name ($master_name) has no scan twin"
  }
  lassign $twin twin_name pin_map
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan cell $twin_name not in the libraries"
  }

  # Rebuild the instance on the scan cell under its own name
  set nets {}
  foreach {old_pin new_pin} $pin_map {
    set iterm [$inst findITerm $old_pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend nets $new_pin [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Each is
# moved to scan_en, so that shift clocks every register behind it.
set gates_opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no test enable"
  }
  if {[$net getName] eq "scan_en"} {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
    error "test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $iterm disconnect
  $iterm connect $scan_enable
  incr gates_opened
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

if {[llength $kept] != 4} {
  error "expected 4 reset synchronizer flops, found [llength $kept]: $kept"
}
global_connect
puts "scan swap: $swapped flops to scan flops, kept [join $kept {, }], $gates_opened gate test enables to scan_en"

set fp [open $reports/scan_swap.rpt w]
puts $fp "swapped $swapped"
puts $fp "gate test enables $gates_opened"
foreach name $kept {
  puts $fp "kept $name"
}
close $fp

save_stage 2_floorplan
