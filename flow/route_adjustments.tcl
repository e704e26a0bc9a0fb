# Without adjustment the global route has no overflow and uses 21% of M2,
# 29% of M3, 36% of M4, 21% of M5, 35% of M6 and 19% of M7. A flat 0.25
# overflows at 189 gcells, 151 of them on M6, whose straps already take 15%
# of the tracks, so M6 and M7 keep their full capacity. M2 and M4 overflowed
# at every cut tried (0.25 and 0.15 on M2, 0.15 and 0.10 on M4), always
# beside the SRAM pin edges in the channel, so they keep theirs too. M3 and
# M5 have room and keep some back for the router.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.10

# A layout may keep less back in the channel between the bank columns
# (channel_adjustments in its layout file), over the height of the array.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists layout::channel_adjustments]} {
  set west_edge 1e9
  set east_edge -1e9
  set array_bottom 1e9
  set array_top -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMax] / double($dbu))}]
    set east_edge [expr {max($east_edge, [$box xMin] / double($dbu))}]
    set array_bottom [expr {min($array_bottom, [$box yMin] / double($dbu))}]
    set array_top [expr {max($array_top, [$box yMax] / double($dbu))}]
  }
  if {abs($east_edge - $west_edge - $layout::channel) > 0.06} {
    error "channel from [format %.3f $west_edge] to [format %.3f $east_edge] um, layout file gives $layout::channel"
  }
  foreach {layer adjustment} $layout::channel_adjustments {
    set_global_routing_region_adjustment [list $west_edge $array_bottom $east_edge $array_top] \
      -layer $layer -adjustment $adjustment
  }
}
