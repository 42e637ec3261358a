source $::env(HB_SCRIPTS)/hold_repair.tcl
source $::env(HB_SCRIPTS)/sram_clk_routes.tcl

# signal wires 25 nm from the short edges of the supply grid's M3 via pads
source $::env(HB_SCRIPTS)/pdn_gap_guard.tcl
utl::info FLW 1035 "Guarded [hb_pdn_gap_guard {M3}] M3 pads of the supply grid's vias."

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

# Layer adjustments from HB_GRT_ADJUST (layer or range, colon, derate), set
# after the kit's 25% on every layer. M5 to M7 are derated less: the first
# routes at 25% overflowed by one track in about 30 places, all at the inner
# edges of the macro rows, where the SRAM nets and the clock nets climb over
# the macros.
foreach item $::env(HB_GRT_ADJUST) {
  if { ![regexp {^(M[0-9](?:-M[0-9])?):([0-9.]+)$} $item -> layers derate] } {
    utl::error FLW 940 "HB_GRT_ADJUST item '$item' is not LAYER:DERATE or LAYER-LAYER:DERATE."
  }
  set_global_routing_layer_adjustment $layers $derate
}

# The stock script routes again after each repair without -allow_congestion and
# stops on a single overflow there, so those routes take it too and the
# overflow is left to the detailed router. SRAM clock routes over
# HB_SRAM_CLK_ROUTE_RATIO times their pins' distance stop the stage
# (sram_clk_routes.tcl).
if { [info commands ::hb_stock_global_route] eq "" } {
  rename ::global_route ::hb_stock_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    ::hb_stock_global_route {*}$args
    # The SRAM clock nets' routes are checked after the first route, before
    # the repairs spend their time, and again at the end (groute_finish.tcl).
    if { "-start_incremental" ni $args && "-end_incremental" ni $args && ![info exists ::hb_first_route_checked] &&
         ![info exists ::hb_skip_route_check] } {
      set ::hb_first_route_checked 1
      hb_sram_clk_route_check "after the first route"
      # make sram-clk-route-check ends the stage here
      if { [info exists ::env(HB_STOP_AFTER_FIRST_ROUTE)] && $::env(HB_STOP_AFTER_FIRST_ROUTE) eq "1" } {
        puts "sram-clk-route-check passed after the first route"
        exit 0
      }
    }
  }
}

# Port budgets count from the register nearest each clock's mean arrival. The
# tree step picks it on placement wires and writes it into the SDC, and on the
# global routes it can sit well off the mean: in run release-6 the pick for
# rx_fclk1 arrived 7.6 ps after the mean at FF, so the repair here judged
# scan_in[6] 7 ps safer than sign-off did, left it at 3 ps on these routes,
# and it missed hold by 2.6 ps on the extracted wires. The constraints are
# read again before the timing repair, which picks the registers again.
if { [info commands ::hb_stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::hb_stock_repair_timing_helper
  proc ::repair_timing_helper { args } {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(HB_SDC_FILE)]
    if { [llength $args] } {
      ::hb_stock_repair_timing_helper {*}$args
    } else {
      hb_repair_setup_then_hold ::hb_stock_repair_timing_helper
    }
  }
}

# hold repair on the global routes aims HB_GRT_HOLD_MARGIN inside (the stock
# script reads HOLD_SLACK_MARGIN when it repairs)
set ::env(HOLD_SLACK_MARGIN) $::env(HB_GRT_HOLD_MARGIN)
