source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

# Each pin is pushed onto the die edge, which the placer reports for every pin
suppress_message PPL 70

set block [current_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Pins keep 25 um clear of the monitor corner and 1 um of the other corners
set keepout 25.0
set corner_gap 1.0

proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[current_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track offset and pitch across each pin layer
set track {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}

# Spread pins evenly along one edge, from lo to hi, cycling through the layers
proc spread {names edge layers lo hi} {
  global die_width die_height track
  set count [llength $names]
  set step [expr {($hi - $lo) / max($count, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $track $layer] offset pitch
    set along [expr {$lo + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# WEST: FILL CHANNELS
# Requests at the north end, line data below them
set west [ports fill_req_valid fill_req_ready fill_req_thread* fill_req_addr* \
  fill_valid fill_ready fill_thread* fill_addr* fill_data*]
spread [lreverse $west] west {M4} $corner_gap [expr {$die_height - $corner_gap}]

# EAST: ISSUE AND RETURN
# Lane 0 is at the north end, under the keep-out, and the return bus at the
# south end. About 476 pins share 73 um, so they alternate between M4 and M6.
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend east "issue_valid\[$lane\]"
  for {set bit [expr {100 * $lane + 99}]} {$bit >= 100 * $lane} {incr bit -1} {
    lappend east "issue_op\[$bit\]"
  }
}
lappend east {*}[ports stall_mask* redirect_valid redirect_thread* redirect_pc* credit_return*]
foreach name $east {
  if {[$block findBTerm $name] eq "NULL"} {
    error "port $name not found"
  }
}
spread [lreverse $east] east {M4 M6} $corner_gap [expr {$die_height - $keepout - $corner_gap}]

# SOUTH: TEST, CLOCKS AND REGISTERS
# Clocks and resets near the middle, the register port under the thread table
# Each chain's input and output sit side by side
set test [ports scan_en test_mode]
foreach name [ports scan_in*] {
  lappend test $name [string map {scan_in scan_out} $name]
}
set clocks [ports core_clk core_rst_n reg_clk reg_rst_n]
set registers [ports axi_*]
spread $test south {M5} [expr {0.10 * $die_width}] [expr {0.40 * $die_width}]
spread $clocks south {M5} [expr {0.44 * $die_width}] [expr {0.48 * $die_width}]
spread $registers south {M5} [expr {0.52 * $die_width}] [expr {0.82 * $die_width}]

# CHECK
set placed [llength $west]
incr placed [llength $east]
incr placed [expr {[llength $test] + [llength $clocks] + [llength $registers]}]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "placed $placed of $signal_ports signal ports"
}
puts "pins: west [llength $west], east [llength $east], south [expr {$placed - [llength $west] - [llength $east]}]"

save_stage 2_2_pins
