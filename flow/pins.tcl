source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

# Each pin is pushed onto the die edge, which the placer reports for every pin
suppress_message PPL 70

set block [current_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Pins keep clear of the monitor corner by the keep-out's size
set keepout $layout::keepout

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
set track {
  M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}
}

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
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Issue lanes: each lane's valid, then its operation bits from the top
proc issue_lanes {} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend names "issue_valid\[$lane\]"
    for {set bit [expr {100 * $lane + 99}]} {$bit >= 100 * $lane} {incr bit -1} {
      lappend names "issue_op\[$bit\]"
    }
  }
  foreach name $names {
    if {[[current_block] findBTerm $name] eq "NULL"} {
      error "port $name not found"
    }
  }
  return $names
}

# Each chain's input and output side by side
proc scan_pairs {} {
  set names {}
  foreach name [ports scan_in*] {
    lappend names $name [string map {scan_in scan_out} $name]
  }
  return $names
}

# GROUPS
# Each group of the layout file is spread over its stretch of an edge
set placed 0
set by_edge {}
foreach group $layout::pins {
  lassign $group edge layers from to order patterns
  set names {}
  foreach pattern $patterns {
    switch $pattern {
      @issue_lanes { lappend names {*}[issue_lanes] }
      @scan_pairs  { lappend names {*}[scan_pairs] }
      default      { lappend names {*}[ports $pattern] }
    }
  }
  if {$order eq "reverse"} {
    set names [lreverse $names]
  } elseif {$order ne "forward"} {
    error "pin group order $order is neither forward nor reverse"
  }
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set lo [expr {[lindex $from 0] * $length + [lindex $from 1]}]
  set hi [expr {[lindex $to 0] * $length + [lindex $to 1]}]
  spread $names $edge $layers $lo $hi
  incr placed [llength $names]
  dict incr by_edge $edge [llength $names]
}

# CHECK
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "placed $placed of $signal_ports signal ports"
}
puts "pins: [join [lmap {edge count} $by_edge {string cat "$edge $count"}] {, }]"

save_stage 2_2_pins
