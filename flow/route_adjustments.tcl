# Without adjustment the global route has no overflow and uses 21% of M2,
# 29% of M3, 36% of M4, 21% of M5, 35% of M6 and 19% of M7. A flat 0.25
# overflows at 189 gcells, 151 of them on M6, whose straps already take 15%
# of the tracks, so M6 and M7 keep their full capacity. M2 and M4 overflowed
# at every cut tried (0.25 and 0.15 on M2, 0.15 and 0.10 on M4), always
# beside the SRAM pin edges in the channel, so they keep theirs too. M3 and
# M5 have room and keep some back for the router. A layout file may give
# its own cuts (layer_adjustments).
set layer_adjustments {M3 0.20 M5 0.10}
if {[info exists layout::layer_adjustments]} {
  set layer_adjustments $layout::layer_adjustments
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
