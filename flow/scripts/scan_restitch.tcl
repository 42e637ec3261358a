proc hb_restitch_serpentine { items band } {
  # items: {x y payload}
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr { int(floor(double($y) / $band)) }]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $payload]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# The middle flops of each chain are reordered leaf by leaf once the tree is
# built, because the serpentine of scan_stitch.tcl often puts neighbours on
# different leaves. In run release-10, 1,975 of the 4,541 hold buffers stood on
# scan inputs, whose capture clock came a median 27 ps late at FF.
proc hb_restitch_chains { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaf_band [expr { round($::env(HB_SCAN_LEAF_BAND_UM) * $dbu) }]
  set flop_band [expr { round($::env(HB_SCAN_FLOP_BAND_UM) * $dbu) }]
  set chains 0
  set crossings_before 0
  set crossings_after 0
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    # walk the chain from its input buffer
    set net [$block findNet scan_in_$chain]
    if { $net == "NULL" } {
      utl::error FLW 915 "Scan restitch: no net scan_in_$chain."
    }
    set flops {}
    set buffered 0
    set seen [dict create]
    while { 1 } {
      set next {}
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
          lappend next [$iterm getInst]
        }
      }
      if { [llength $next] == 0 } {
        # a buffer that a hold repair put in the chain (none before the
        # repairs, where this runs in the flow)
        set through NULL
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]] } {
            set through [[[$iterm getInst] findITerm Y] getNet]
          }
        }
        if { $through != "NULL" } {
          incr buffered
          set net $through
          continue
        }
        break
      }
      if { [llength $next] > 1 } {
        utl::error FLW 916 "Scan restitch: net [$net getName] feeds [llength $next] scan inputs."
      }
      set flop [lindex $next 0]
      if { [dict exists $seen [$flop getName]] } {
        utl::error FLW 916 "Scan restitch: chain $chain loops at [$flop getName]."
      }
      dict set seen [$flop getName] 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        utl::error FLW 916 "Scan restitch: [$flop getName] has no QN net."
      }
    }
    if { [llength $flops] < 3 } {
      utl::error FLW 917 "Scan restitch: chain $chain has [llength $flops] flops."
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set middle [lrange $flops 1 end-1]
    # the middle flops by leaf
    set leaves [dict create]
    foreach flop $middle {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set leaf_items {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach flop $members {
        lassign [center $flop] fx fy
        incr x $fx
        incr y $fy
      }
      lappend leaf_items [list [expr { $x / [llength $members] }] [expr { $y / [llength $members] }] $leaf]
    }
    set order [list $first]
    foreach leaf [hb_restitch_serpentine $leaf_items $leaf_band] {
      set items [lmap flop [dict get $leaves $leaf] { concat [center $flop] [list $flop] }]
      lappend order {*}[hb_restitch_serpentine $items $flop_band]
    }
    lappend order $last
    if { [llength $order] != [llength $flops] } {
      utl::error FLW 918 "Scan restitch: chain $chain has [llength $flops] flops, reordered [llength $order]."
    }
    # leaf crossings before and after
    foreach list [list $flops $order] counter {crossings_before crossings_after} {
      foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
        if { [[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet] } {
          incr $counter
        }
      }
    }
    if { $buffered } {
      if { [info exists ::env(HB_SCAN_RESTITCH_DRY_RUN)] } {
        incr chains
        continue
      }
      utl::error FLW 913 "Scan restitch: chain $chain holds $buffered hold buffers."
    }
    # rewire every scan input after the first
    foreach flop [lrange $order 1 end] {
      [$flop findITerm SI] disconnect
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      [$b findITerm SI] connect [[$a findITerm QN] getNet]
    }
    incr chains
  }
  if { $chains == 0 } {
    utl::error FLW 919 "Scan restitch: no scan chain found."
  }
  utl::info FLW 914 "Scan restitch: $chains chains by clock leaf, leaf crossings $crossings_before before and $crossings_after after."
}

hb_restitch_chains
