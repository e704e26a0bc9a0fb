source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_pins

set block [current_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# A strap takes every track whose minimum wire (0.032 um) would come within
# the wide-metal spacing (0.072 um) of it. On M6 and M7 (pitch 0.064 um) a
# 0.288 um strap centred on a track takes 7 tracks, a VDD and VSS pair 14.
# Pairs every 6.144 um (96 tracks) take 14.6% of the tracks, against the plan's
# 15% and the limit of 30%. The width 0.288 um matches the wide V6 rule, whose
# cut spans the M7 strap as the deck requires.
set track_offset 0.016
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# The layout file's offset must put a strap's centre line on the first track
# past the core edge, counted from the die origin, so that the M7 straps keep
# the chip grid's pitch whatever the core size.
proc strap_offset {core_edge pitch} {
  global track_offset
  set first [expr {$track_offset + ceil(($core_edge - $track_offset) / 0.064) * 0.064}]
  return [format %.3f [expr {fmod($first - $core_edge, $pitch)}]]
}

foreach {layer edge} [list M6 $core_y M7 $core_x] {
  set strap [dict get $layout::straps $layer]
  set rule [strap_offset $edge [dict get $strap pitch]]
  if {[format %.3f [dict get $strap offset]] ne $rule} {
    error "$layer strap offset [dict get $strap offset] in the layout file, the grid rule gives $rule"
  }
}
set m6 [dict get $layout::straps M6]
set m7 [dict get $layout::straps M7]

# CORE GRID
# M7 straps are the block's supply pins, where the chip's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width [dict get $m6 width] -pitch [dict get $m6 pitch] -offset [dict get $m6 offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7 width] -pitch [dict get $m7 pitch] -offset [dict get $m7 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Generated V6 arrays stand 34 nm apart where the deck wants 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAM supply pins run east to west on M4 under the M5 straps.
define_pdn_grid -name sram -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_macros
check_supplies 1

# Every SRAM supply pin needs vias from the M5 straps
set v4 [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] has no $net via"
    }
    puts "[$inst getName] $net: $vias M4-M5 vias"
  }
}

# Share of the M6 and M7 tracks that the straps take
set fp [open $reports/pdn.rpt w]
foreach layer {M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set reach [expr {[$tech_layer getWidth] / 2 + [dbu 0.072]}]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          lappend straps [expr {$horizontal ? [list [$wire yMin] [$wire yMax]] : [list [$wire xMin] [$wire xMax]]}]
        }
      }
    }
  }
  set lo [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set hi [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set total 0
  set taken 0
  foreach track $tracks {
    if {$track < $lo || $track > $hi} {
      continue
    }
    incr total
    foreach strap [lsort -unique $straps] {
      lassign $strap from to
      if {$track + $reach > $from && $track - $reach < $to} {
        incr taken
        break
      }
    }
  }
  set share [format %.3f [expr {double($taken) / $total}]]
  puts $fp "strap_share $layer $share $taken $total"
  puts "$layer: straps take $taken of $total tracks ($share)"
  if {$share > 0.30} {
    error "straps take over 30% of the $layer tracks"
  }
}
close $fp

save_stage 2_3_pdn
