set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(HB_SCRIPTS)/clock_procs.tcl
source $::env(HB_SCRIPTS)/hold_repair.tcl

proc flop_clock_net { inst } {
  [$inst findITerm CLK] getNet
}

# rx capture branch
# Each lane's capture flops hang on a few buffers straight off the clock pin's
# net, so their insertion does not follow the depth of the FIFO's tree.
set capture_group 36
set capture_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach lane {0 1} {
  set port_net [[$block findBTerm rx_fclk$lane] getNet]
  set capture {}
  foreach inst [$block getInsts] {
    if { [regexp "^u_rx_lane$lane\\.capture_" [$inst getName]] && [[$inst getMaster] getType] eq "CORE" &&
         [$inst findITerm CLK] != "NULL" } {
      lappend capture $inst
    }
  }
  set keyed [lsort -integer -index 0 [lmap inst $capture { list [lindex [center $inst] 1] $inst }]]
  set groups [expr { ([llength $keyed] + $capture_group - 1) / $capture_group }]
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $keyed] / $groups }]
    set last [expr { ($group + 1) * [llength $keyed] / $groups - 1 }]
    set members [lmap item [lrange $keyed $first $last] { lindex $item 1 }]
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set buffer [odb::dbInst_create $block $capture_master rx${lane}_capture_clkbuf_$group]
    $buffer setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block rx${lane}_capture_clk_$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $net
    }
  }
  utl::info FLW 921 "rx_fclk$lane: [llength $capture] capture flops on $groups buffers off the pin."
}

# clock buffers left without loads go
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|CLKBUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      continue
    }
    if { $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
utl::info FLW 922 "Removed $removed clock buffers left without loads."

# register leaves of clk_core
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] } {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops == 0 || [gated $net] } {
    continue
  }
  lappend leaves [list $net $driver [center $driver]]
}

set core_leaves {}
foreach leaf $leaves {
  if { [reaches [lindex $leaf 0] clk_core] } {
    lappend core_leaves $leaf
  }
}
if { ![llength $core_leaves] } {
  utl::error FLW 923 "No register leaf of clk_core found."
}

proc nearest_leaf { leaves x y } {
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [lindex $leaf 2] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Where an SRAM buffer stands: in the row nearest the SRAM's clock pins, if one
# lies within HB_SRAM_BUFFER_REACH_UM of them. The westmost macro of each row
# has open rows beside its pins; every other one has the short rows that
# channel_rows.tcl made at the pin end of its channel, under a placement
# blockage that kept the placers out, lifted here, and there the buffer goes
# between the endcaps, nearest the pins. Otherwise (no such rows) it stands in the first row inside the
# macro row's inner edge, HB_SRAM_BUFFER_INSET_UM inside the macro's pin edge,
# so that its net climbs over the macro on M5 and above rather than up the
# channel, whose M3 the SRAM's own nets fill (run release-10: sram_clk_0 had
# 120.8 um of guides for 36.1 um between its pins).
proc sram_buffer_place { block macro master x y } {
  set dbu [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set reach [expr { $::env(HB_SRAM_BUFFER_REACH_UM) * $dbu }]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set channel [string match HB_CHANNEL_ROW_* [$row getName]]
    # a channel row keeps an endcap of one site pair at each end
    set low [expr { [$row_box xMin] + ($channel ? 2 * $site_width : 0) }]
    set high [expr { [$row_box xMax] - ($channel ? 2 * $site_width : 0) - $width }]
    if { $high < $low } {
      continue
    }
    set spot [expr { min(max($x - $width / 2, $low), $high) }]
    set spot [expr { [$row_box xMin] + (($spot - [$row_box xMin]) / $site_width) * $site_width }]
    set distance [expr { abs($spot + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y) }]
    if { $distance <= $reach && ($best_distance eq "" || $distance < $best_distance) } {
      set best [list $spot [$row_box yMin] PLACED $channel]
      set best_distance $distance
    }
  }
  if { $best ne "" } {
    return $best
  }
  set inset [expr { round($::env(HB_SRAM_BUFFER_INSET_UM) * $dbu) }]
  set inner_x [expr { $x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] + $inset : [$box xMax] - $inset - $width }]
  # the macro row's inner edge faces the core's middle
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] > $inner_x || $inner_x + $width > [$row_box xMax] } {
      continue
    }
    if { [$box yMin] > $middle } {
      set distance [expr { [$box yMin] - [$row_box yMax] }]
    } else {
      set distance [expr { [$row_box yMin] - [$box yMax] }]
    }
    if { $distance >= 0 && ($best_distance eq "" || $distance < $best_distance) } {
      set best [list $inner_x [$row_box yMin] PLACED 0]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 929 "No row for the clock buffer of [$macro getName]."
  }
  return $best
}

# SRAM clock pins
# Each SRAM gets a buffer at its clock pins, fed two levels above the nearest
# register leaf, so that the SRAM is clocked with the registers without loading
# their leaf. Once the tree is timed, sram_retap.tcl moves each buffer's input
# to the tree net that brings the SRAM nearest its target arrival.
set sram_master [$db findMaster BUFx8_ASAP7_75t_SL]
# the channel rows come back on their rails (channel_rows.tcl), and their
# placement blockages go, so that the buffers can stand there
source $::env(HB_SCRIPTS)/channel_rows.tcl
hb_channel_rows
set channel_boxes {}
foreach row [$block getRows] {
  if { [string match HB_CHANNEL_ROW_* [$row getName]] } {
    lappend channel_boxes [$row getBBox]
  }
}
set lifted [hb_lift_channel_blockages $channel_boxes]
utl::info FLW 931 "Lifted $lifted placement blockages over [llength $channel_boxes] channel rows."
set farthest 0
set srams {}
foreach entry $::hb_sram_clock_pins {
  dict lappend srams [lindex $entry 0] [lindex $entry 1]
}
set index 0
dict for {name pins} $srams {
  set inst [$block findInst $name]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$inst findITerm $pin] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  lassign [nearest_leaf $core_leaves $x $y] leaf distance
  set feed [[[lindex $leaf 1] findITerm A] getNet]
  set upper [net_driver $feed]
  if { $upper != "NULL" && [$upper findITerm A] != "NULL" } {
    set feed [[$upper findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $sram_master sram_clkbuf_$index]
  lassign [sram_buffer_place $block $inst $sram_master $x $y] buffer_x buffer_y status channel
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  if { $channel } {
    # In a channel the buffer at the pins (sram_clkpin_N) is fed by a second
    # buffer (sram_clkbuf_N, the one that sram_retap.tcl moves between tree
    # nets) over the net sram_clk_feed_N. The second buffer is set down at the
    # pins' height west of the macro, where release 1.1's buffer was set down
    # and legalized to the channel's mouth; with the channel rows there, the
    # detailed placer puts it in the channel row beside sram_clkpin_N (run
    # r12-c: sram_clk_feed_N 0.4 um long), so that the tree net's wire runs up
    # the channel to it. With one buffer at the pins fed from the tree (run
    # r12-b), the taps came out 35 ps off their target and the SRAM clock pins
    # up to 23 ps ahead of every register, against 289.2 to 316.8 ps for a
    # target of 303.2 ps with the two (r12-c); why the second buffer helps the
    # taps' model was not measured.
    set pin_buffer [odb::dbInst_create $block $sram_master sram_clkpin_$index]
    $pin_buffer setLocation $buffer_x $buffer_y
    $pin_buffer setPlacementStatus $status
    set box [$inst getBBox]
    set mouth_x [expr { $x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 4 * [$sram_master getWidth] : [$box xMax] + [$sram_master getWidth] }]
    $buffer setLocation $mouth_x $y
    $buffer setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block sram_clk_feed_$index]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $feed_net
    [$pin_buffer findITerm A] connect $feed_net
    [$pin_buffer findITerm Y] connect $net
  } else {
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus $status
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
  }
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set farthest [expr { max($farthest, $distance) }]
  incr index
}
utl::info FLW 924 "Hung [llength $::hb_sram_clock_pins] SRAM clock pins on $index buffers fed two levels above\
  the nearest register leaf, farthest leaf [format %.1f [expr { double($farthest) / $dbu }]] um."

# forwarded clocks
# Each lane's inverter takes the leaf that clocks most of the lane's TX registers,
# so tx_fclk and the TX data share the clock path up to that leaf.
proc launch_flop { net } {
  for { set hops 0 } { $hops < 16 } { incr hops } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] || [string match DFF* $master] } {
      return $driver
    }
    if { [$driver findITerm A] == "NULL" } {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
foreach lane {0 1} {
  set counts {}
  foreach bterm [$block getBTerms] {
    if { ![regexp "^tx${lane}_" [$bterm getName]] } {
      continue
    }
    set flop [launch_flop [$bterm getNet]]
    if { $flop == "NULL" } {
      utl::error FLW 925 "No launch flop found for [$bterm getName]."
    }
    set net [flop_clock_net $flop]
    if { [gated $net] } {
      continue
    }
    dict incr counts [$net getName]
  }
  if { ![dict size $counts] } {
    utl::error FLW 926 "No free-running leaf clocks the TX registers of lane $lane."
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  # the tree step renames the inverter when it clones it, so it is found from the delay cell
  set inverter [net_driver [[[$block findInst u_tx_lane$lane.u_fclk.u_delay] findITerm A] getNet]]
  if { $inverter == "NULL" || ![string match INV* [[$inverter getMaster] getName]] } {
    utl::error FLW 928 "No inverter drives the delay cell of tx_fclk$lane."
  }
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect [$block findNet $leaf]
  foreach inst [$block getInsts] {
    if { [regexp "^u_tx_lane$lane\\.u_fclk\\.u_" [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 927 "tx_fclk$lane: inverter on $leaf, which clocks [dict get $counts $leaf]\
    of [tcl::mathfunc::max 0 {*}[dict values $counts]] TX registers there."
}

# scan chains by clock leaf
source $::env(HB_SCRIPTS)/scan_restitch.tcl

# legalize, then time with the tree and repair
detailed_placement
source $::env(HB_SCRIPTS)/supply_connect.tcl
set ::clock_tree_built 1
source $::env(HB_SDC_FILE)
estimate_parasitics -placement
source $::env(HB_SCRIPTS)/clock_leaves.tcl
source $::env(HB_SCRIPTS)/sram_retap.tcl
repair_clock_nets

# With both corners loaded, tx_fclk takes the slow corner's latency at the fast
# one too, which showed every TX pin 175 ps short for setup and hold at once.
# The flow leaves the TX ports out of its repairs, and they are timed one
# corner a session by the lane report and at sign-off.
set_false_path -to [get_ports {tx0_* tx1_*}]

estimate_parasitics -placement
hb_repair_setup_then_hold
detailed_placement
source $::env(HB_SCRIPTS)/supply_connect.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
