set block [current_block]

# ISLAND CONTENTS
# Two rows of cells, west to east. The 7.5-track library has no 2:1 mux, so
# an ECO builds one from the AO22, with one of the island inverters making
# the complement of the select.
set spare_rows {
  {tielo TIELOx1_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L}
  {tiehi TIEHIx1_ASAP7_75t_L nand_0 NAND2x1_ASAP7_75t_L nand_1 NAND2x1_ASAP7_75t_L nor_0 NOR2x1_ASAP7_75t_L
   nor_1 NOR2x1_ASAP7_75t_L aoi AOI21x1_ASAP7_75t_L oai OAI21x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L}
}

# Release 1.3's fix took 56 spares, all but two of them the inverters, NOR2
# and AO22 of the islands over the thread table, and left those islands
# nearly empty of them. An island whose grid cell holds mostly thread table
# cells gets a third row of those kinds. Release 2.0 had 11 such islands, so
# the 11 grid cells with the largest share of thread table cells get one,
# which keeps the count and mix wherever the placer puts the table.
set thread_table_row {
  mux_1 AO22x1_ASAP7_75t_L inv_2 INVx1_ASAP7_75t_L inv_3 INVx1_ASAP7_75t_L nor_2 NOR2x1_ASAP7_75t_L
  nor_3 NOR2x1_ASAP7_75t_L mux_2 AO22x1_ASAP7_75t_L
}
set thread_table_islands 11

# The database refuses to move any pin of a dont_touch instance (ODB-0370),
# and the tree builder moves the clock pins of flops, so the spare flops are
# marked only once the tree is built.
proc keep_spare_flops {} {
  set kept 0
  foreach inst [[current_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  if {$kept == 0} {
    error "no spare flops to keep"
  }
  puts "spare flops: $kept kept from repair"
}

# The islands are built once, after the first global placement. A later
# stage sources this file for its procs and finds them in place.
set spare_count [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
if {$spare_count > 0} {
  puts "spare cells: $spare_count in place"
  return
}

# BANK ARRAY
set macro_boxes {}
set west_centre 1e18
set east_centre -1e18
set stack_bottom 1e18
set stack_top -1e18
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set west_centre [expr {min($west_centre, $centre)}]
  set east_centre [expr {max($east_centre, $centre)}]
  set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
  set stack_top [expr {max($stack_top, [$box yMax])}]
}
if {$macro_boxes eq {}} {
  error "no macros to lay the spare islands out by"
}
set channel_west -1e18
set channel_east 1e18
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  if {($x1 + $x2) / 2 == $west_centre} {
    set channel_west [expr {max($channel_west, $x2)}]
  } else {
    set channel_east [expr {min($channel_east, $x1)}]
  }
}

# ISLAND GRID
# From the layout file. The bank_columns rule sets columns at half the
# spacing of the bank columns, so that one column lies on each bank column
# and one west of the array, and the one on the channel is dropped; its rows
# run from the band south of the array to the band north of it. The pitch
# rule gives the first grid point and the pitches in um.
set core [$block getCoreArea]
set grid_rule [dict get $layout::spare_grid rule]
set island_rows [dict get $layout::spare_grid rows]
switch $grid_rule {
  bank_columns {
    set pitch_x [expr {($east_centre - $west_centre) / 2.0}]
    set first_x [expr {$west_centre - floor(($west_centre - [$core xMin]) / $pitch_x) * $pitch_x}]
    set south [expr {([$core yMin] + $stack_bottom) / 2.0}]
    set north [expr {($stack_top + [$core yMax]) / 2.0}]
    set pitch_y [expr {($north - $south) / ($island_rows - 1)}]
  }
  pitch {
    lassign [dict get $layout::spare_grid first] first_x south
    lassign [dict get $layout::spare_grid pitch] pitch_x pitch_y
    set first_x [expr {double([dbu $first_x])}]
    set south [expr {double([dbu $south])}]
    set pitch_x [expr {double([dbu $pitch_x])}]
    set pitch_y [expr {double([dbu $pitch_y])}]
  }
  default {
    error "unknown spare grid rule $grid_rule"
  }
}

# Islands keep 3 um beyond the macros, off the whole height of the channel,
# whose mouths carry the bank wiring out of it, and off the monitor keep-out.
set clearance [dbu 3.0]
set excluded {}
foreach box $macro_boxes {
  lassign $box x1 y1 x2 y2
  lappend excluded [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
}
lappend excluded [list [expr {$channel_west - $clearance}] [$core yMin] [expr {$channel_east + $clearance}] [$core yMax]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend excluded [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# ROWS AND FIXED CELLS
set db [ord::get_db]
set row_width 0
foreach row_cells [concat $spare_rows [list $thread_table_row]] {
  set width 0
  foreach {kind master_name} $row_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name not in the libraries"
    }
    dict set spare_masters $master_name $master
    incr width [$master getWidth]
  }
  set row_width [expr {max($row_width, $width)}]
}

set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_at {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The row of y that holds x1 to x2 clear of fixed cells, or NULL
proc free_row {x1 x2 y} {
  global rows_at fixed_at
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} {
      continue
    }
    if {[dict exists $fixed_at $y]} {
      foreach span [dict get $fixed_at $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
          return NULL
        }
      }
    }
    return $row
  }
  return NULL
}

proc overlaps_any {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

# THREAD TABLE CELLS
# Placed standard cells, as points, with whether each is the thread table's
proc thread_table_share {x1 y1 x2 y2} {
  global cell_points
  set all 0
  set table 0
  foreach {x y table_cell} $cell_points {
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      incr all
      incr table $table_cell
    }
  }
  return [expr {$all == 0 ? 0.0 : double($table) / $all}]
}

set cell_points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [string match u_threads.* [$inst getName]]
}

# BUILD
# An island is centred on its grid point, then moved east a site at a time
# until no tap sits in its way. Its cells are placed FIRM on the row sites,
# so that the placer and the legalizer move the other cells around them.
# Every input is tied, the NAND2 inputs high and all others low, so that
# both tie cells carry loads. Outputs stay open.
set shares {}
for {set grid_row 0} {$grid_row < $island_rows} {incr grid_row} {
  set centre_y [expr {$south + $grid_row * $pitch_y}]
  for {set column 0} {$first_x + $column * $pitch_x < [$core xMax]} {incr column} {
    set centre_x [expr {$first_x + $column * $pitch_x}]
    set island_height [expr {([llength $spare_rows] + 1) * $row_height}]
    set y [expr {[$core yMin] + round(($centre_y - $island_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + round(($centre_x - $row_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    if {[overlaps_any [list $x $y [expr {$x + $row_width}] [expr {$y + $island_height}]] $excluded]} {
      continue
    }
    set share [thread_table_share [expr {$centre_x - $pitch_x / 2}] [expr {$centre_y - $pitch_y / 2}] \
      [expr {$centre_x + $pitch_x / 2}] [expr {$centre_y + $pitch_y / 2}]]
    lappend shares [list $grid_row $column $share]
  }
}
if {[llength $shares] < $thread_table_islands} {
  error "only [llength $shares] grid cells for $thread_table_islands thread table islands"
}
set table_grid {}
foreach entry [lrange [lsort -real -decreasing -index 2 $shares] 0 [expr {$thread_table_islands - 1}]] {
  dict set table_grid [lindex $entry 0],[lindex $entry 1] 1
}

set islands {}
set table_islands 0
set spare_cells 0
set spare_area 0.0
for {set grid_row 0} {$grid_row < $island_rows} {incr grid_row} {
  set centre_y [expr {$south + $grid_row * $pitch_y}]
  for {set column 0} {$first_x + $column * $pitch_x < [$core xMax]} {incr column} {
    set centre_x [expr {$first_x + $column * $pitch_x}]
    set share [thread_table_share [expr {$centre_x - $pitch_x / 2}] [expr {$centre_y - $pitch_y / 2}] \
      [expr {$centre_x + $pitch_x / 2}] [expr {$centre_y + $pitch_y / 2}]]
    set island_rows_cells $spare_rows
    if {[dict exists $table_grid $grid_row,$column]} {
      lappend island_rows_cells $thread_table_row
    }
    set island_height [expr {[llength $island_rows_cells] * $row_height}]
    set y [expr {[$core yMin] + round(($centre_y - $island_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    set x [expr {[$core xMin] + round(($centre_x - $row_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    if {[overlaps_any [list $x $y [expr {$x + $row_width}] [expr {$y + $island_height}]] $excluded]} {
      continue
    }
    set rows {}
    for {set step 0} {$step < 100} {incr step} {
      set rows {}
      for {set index 0} {$index < [llength $island_rows_cells]} {incr index} {
        lappend rows [free_row $x [expr {$x + $row_width}] [expr {$y + $index * $row_height}]]
      }
      if {"NULL" ni $rows} {
        break
      }
      incr x $site_width
    }
    if {"NULL" in $rows} {
      error "no room for spare island $grid_row $column near ([um $x], [um $y])"
    }

    set prefix spare_${grid_row}_$column
    set ties {}
    foreach level {low high} {
      dict set ties $level [odb::dbNet_create $block ${prefix}_$level]
    }
    foreach row_cells $island_rows_cells row $rows {
      set cell_x $x
      foreach {kind master_name} $row_cells {
        set master [dict get $spare_masters $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $cell_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr cell_x [$master getWidth]
        incr spare_cells
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[string match TIE* $master_name] && [$iterm isOutputSignal]} {
            $iterm connect [dict get $ties [expr {$kind eq "tiehi" ? "high" : "low"}]]
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties [expr {[string match nand_* $kind] ? "high" : "low"}]]
          }
        }
        if {![string match SDF* $master_name]} {
          $inst setDoNotTouch 1
        }
      }
    }
    dict for {level net} $ties {
      $net setDoNotTouch 1
    }
    lappend islands [list $prefix [um $x] [um $y] [llength $island_rows_cells] [format %.2f $share]]
    incr table_islands [expr {[llength $island_rows_cells] > [llength $spare_rows]}]
  }
}
global_connect

# REPORT
set fp [open $reports/spares.rpt w]
puts $fp "spare_islands [llength $islands]"
puts $fp "thread_table_islands $table_islands"
puts $fp "spare_cells $spare_cells"
puts $fp "spare_area_um2 [format %.2f $spare_area]"
puts $fp "pitch_um [format %.3f [um $pitch_x]] [format %.3f [um $pitch_y]]"
foreach island $islands {
  puts $fp [format "island %-12s %8.3f %8.3f rows %d thread_table_share %s" {*}$island]
}
close $fp
puts "spare islands: [llength $islands] at [format %.2f [um $pitch_x]] x [format %.2f [um $pitch_y]] um, $spare_cells cells, [format %.1f $spare_area] um2"
if {[llength $islands] == 0} {
  error "no spare island fits the core"
}
