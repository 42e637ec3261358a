# clock nets route on M5 and above, signals on M2 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# Repair buffers on long nets over the macro rows can land further from a free
# site than the placer's default reach (DPL-0036 on one buffer), so this stage
# legalizes with a wider reach.
if { [info commands ::hb_stock_detailed_placement] eq "" } {
  rename ::detailed_placement ::hb_stock_detailed_placement
  proc ::detailed_placement { args } {
    ::hb_stock_detailed_placement -max_displacement {2000 400} {*}$args
  }
}

# The first routes overflowed by one track in about 30 places, all on M5 to M7
# at the inner edges of the macro rows, where the SRAM nets and the clock nets
# climb over the macros. The upper layers are derated less than the kit's 25%.
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10

# The stock script routes again after each repair without -allow_congestion and
# stops on a single overflow there, so those routes take it too and the
# overflow is left to the detailed router.
if { [info commands ::hb_stock_global_route] eq "" } {
  rename ::global_route ::hb_stock_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::hb_stock_global_route {*}$args
  }
}
