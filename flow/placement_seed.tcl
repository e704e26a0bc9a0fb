# PLACEMENT SEED
# A layout file may name a seed (layout::placement_seed): each register's and
# clock gate's centre from an earlier placement, by instance name, written
# by scripts/placement_seed.py. Names are compared without the escapes that
# the database keeps before brackets. Global placement then starts from the seed
# rather than from its own first solution. Every other movable cell starts
# at the mean place of the seeded or already started cells that it shares a
# net with, in rounds outward from the seeded ones; a cell that none reaches
# starts at the core's centre. Nets of more than 16 pins (resets, enables,
# scan enable) place nothing, since their mean is the core's middle.
proc seed_placement {file} {
  set block [ord::get_db_block]
  set seed [dict create]
  set fp [open $file]
  while {[gets $fp line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]} {
      error "placement seed $file: unparsed line: $line"
    }
    dict set seed [lindex $fields 0] [lrange $fields 1 2]
  }
  close $fp

  set core [$block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set dbu [$block getDbUnitsPerMicron]
  set place [dict create]
  set pending {}
  set seeded 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    if {[dict exists $seed $key]} {
      lassign [dict get $seed $key] x y
      dict set place $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      incr seeded
    } else {
      lappend pending $inst
    }
  }

  set round 0
  while {[llength $pending] > 0 && $round < 12} {
    incr round
    set next {}
    set started {}
    foreach inst $pending {
      set sx 0
      set sy 0
      set n 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] > 16} {
          continue
        }
        foreach other $iterms {
          set other_name [[$other getInst] getName]
          if {[dict exists $place $other_name]} {
            lassign [dict get $place $other_name] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
          } elseif {[[$other getInst] isFixed]} {
            set box [$other getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
            incr n
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
          set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
          incr n
        }
      }
      if {$n > 0} {
        lappend started [list [$inst getName] [expr {$sx / $n}] [expr {$sy / $n}]]
      } else {
        lappend next $inst
      }
    }
    # A round's cells are placed together, so that the order of the list
    # does not matter.
    foreach entry $started {
      lassign $entry name x y
      dict set place $name [list $x $y]
    }
    set pending $next
  }

  set unreached [llength $pending]
  foreach inst $pending {
    dict set place [$inst getName] $centre
  }
  dict for {name xy} $place {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign $xy x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  puts "placement seed: $seeded cells seeded from $file, [expr {[dict size $place] - $seeded - $unreached}] started from their nets in $round rounds, $unreached at the core's centre"
}
