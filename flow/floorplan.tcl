source [file join [file dirname [info script]] setup.tcl]
load_netlist

# AREA FROM THE NETLIST
set block [current_block]
set sram_master fakeram7_128x64
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] ([$master getName])"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# OUTLINE
set margin $layout::margin
set site_width 0.054
lassign $layout::die die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan -site $platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# BANK ARRAY
# The SRAM pins sit on its west edge, so a bank whose pins face east is
# mirrored (MY). Banks of a column stand 0.48 um (ten M4 tracks) apart,
# which keeps their pins on the tracks. The lowest read data pin lies
# 0.048 um above the macro edge, and with abutted banks its M4 access wire
# broke the wide-metal spacing to the obstruction of the bank below. A gap
# of 2.16 um crowded the routes around the ends of the columns into
# overflow.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[([0-7])\\?\]} $name -> bank]} {
    error "macro $name has no bank index"
  }
  if {![dict exists $layout::banks $bank]} {
    error "layout file gives no place for bank $bank"
  }
  lassign [dict get $layout::banks $bank] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# The two columns and the channel between them
set west_x 1e9
set east_x -1e9
foreach inst $macros {
  set x [um [[$inst getBBox] xMin]]
  set west_x [expr {min($west_x, $x)}]
  set east_x [expr {max($east_x, $x)}]
}
set channel [expr {$east_x - $west_x - $sram_width}]
if {abs($channel - $layout::channel) > 0.06} {
  error "channel [format %.3f $channel] um, layout file gives $layout::channel"
}

# MONITOR KEEP-OUT
# The process and thermal monitor takes the north-east 25 x 25 um. Rows are
# cut back from it before the taps go in, so that no endcap lands inside.
set keepout $layout::keepout
set kx1 [expr {$die_width - $keepout}]
set ky1 [expr {$die_height - $keepout}]
set kx2 $die_width
set ky2 $die_height
odb::dbBlockage_create $block [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $kx1] [dbu $ky1] [dbu $kx2] [dbu $ky2]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $ky1] || [$box xMax] <= [dbu $kx1]} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set x0 [lindex $origin 0]
  set sites [expr {([dbu $kx1] - $x0) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

check_macros

# TAPS
# Halos of 1.08 um leave row pieces of 15.8 um in the channel and 16.9 um in
# the west strip, above the 14 um under which a row piece gets no tap.
set halo 1.08
tapcell -distance 25 -tapcell_master $platform_tap_cell -endcap_master $platform_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set shortest [expr {min($shortest, [um [expr {[$box xMax] - [$box xMin]}]])}]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
if {$untapped > 0} {
  error "$untapped rows have no tap"
}

# REPORT
set core_area [expr {$core_width * $core_height}]
set fp [open $reports/floorplan.rpt w]
puts $fp "die_um $die_width $die_height"
puts $fp "core_um $margin $margin [format %.3f [expr {$die_width - $margin}]] [format %.3f [expr {$die_height - $margin}]]"
puts $fp "cell_area_um2 [format %.1f $cell_area]"
puts $fp "macro_area_um2 [format %.1f $macro_area]"
puts $fp "start_utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $fp "channel_um [format %.3f [expr {$east_x - $west_x - $sram_width}]]"
puts $fp "west_strip_um [format %.3f [expr {$west_x - $margin}]]"
puts $fp "keepout_um $kx1 $ky1 $kx2 $ky2"
puts $fp "shortest_row_um [format %.3f $shortest]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $fp "macro [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $fp
puts [exec cat $reports/floorplan.rpt]

save_stage 2_1_floorplan
