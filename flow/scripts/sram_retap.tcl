# Hook scripts run inside a procedure, so what the procedures here share is global.
global hb_block hb_dbu hb_register_arrivals hb_target hb_sram_buffers hb_first hb_last hb_samples hb_round \
  hb_best_score hb_best_taps
source $::env(HB_SCRIPTS)/clock_procs.tcl
set ::hb_block [ord::get_db_block]
set ::hb_dbu [$::hb_block getDbUnitsPerMicron]

# a clock buffer's output pin in the timer (tree buffers have plain names)
proc hb_sta_pin { inst mterm } {
  get_pins -quiet [$inst getName]/$mterm
}

proc hb_arrival { pin } {
  get_property $pin arrival_max_rise
}


# target: the lower quartile of the late arrivals at clk_core's registers,
# which keeps the SRAMs inside the registers' spread and early among them,
# where their 50 ps of hold at the inputs costs fewer buffers
set ::hb_register_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { [get_property [$pin instance] ref_name] ne "fakeregfile_128x64" } {
    lappend ::hb_register_arrivals [hb_arrival $pin]
  }
}
if { [llength $hb_register_arrivals] < 100 } {
  utl::error FLW 960 "SRAM taps: only [llength $hb_register_arrivals] clk_core register clock pins timed."
}
set hb_register_arrivals [lsort -real $hb_register_arrivals]
set hb_target [lindex $hb_register_arrivals [expr { [llength $hb_register_arrivals] / 4 }]]

# the SRAM buffers and the pins that they clock
set ::hb_sram_buffers {}
foreach inst [$::hb_block getInsts] {
  if { [regexp {^sram_clkbuf_([0-9]+)$} [$inst getName] -> number] } {
    # through the buffer at the pins, where a channel has one
    set clocked [[$inst findITerm Y] getNet]
    set pin_buffer [$::hb_block findInst sram_clkpin_$number]
    if { $pin_buffer != "NULL" } {
      set clocked [[$pin_buffer findITerm Y] getNet]
    }
    set pins [get_pins -of_objects [get_nets [$clocked getName]] -filter "direction == input"]
    if { [llength $pins] < 2 } {
      utl::error FLW 965 "SRAM taps: [$inst getName] clocks [llength $pins] pins."
    }
    lappend ::hb_sram_buffers [list $inst $pins]
  }
}
if { [llength $hb_sram_buffers] != 24 } {
  utl::error FLW 961 "SRAM taps: found [llength $hb_sram_buffers] SRAM clock buffers, not 24."
}

# candidate taps: every net of the free-running register tree of clk_core
proc hb_candidates { } {
  set found {}
  foreach net [$::hb_block getNets] {
    if { [$net getSigType] ne "CLOCK" || [string match sram_clk_* [$net getName]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] ||
         [string match sram_clkbuf_* [$driver getName]] } {
      continue
    }
    if { [gated $net] || ![reaches $net clk_core] } {
      continue
    }
    set pin [hb_sta_pin $driver Y]
    if { $pin eq "" } {
      continue
    }
    lappend found [list $net [hb_arrival $pin] [center $driver]]
  }
  return $found
}

proc hb_distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc hb_sram_arrival { pins } {
  tcl::mathfunc::max {*}[lmap pin $pins { hb_arrival $pin }]
}

proc hb_spread { } {
  set arrivals [lmap entry $::hb_sram_buffers { hb_sram_arrival [lindex $entry 1] }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

lassign [hb_spread] hb_first hb_last
utl::info FLW 962 [format "SRAM taps: target %.1f ps (lower quartile of %d registers), SRAM clock pins at %.1f to %.1f ps before." \
  $hb_target [llength $hb_register_arrivals] $hb_first $hb_last]

# Each round measures every SRAM's delay past its tap, fits the model over all
# measurements so far, keeps each SRAM's own residual, and moves a buffer only
# where the model promises at least 3 ps nearer the target. The taps of the
# best round (least worst distance from the target) are kept.
proc hb_score { } {
  tcl::mathfunc::max {*}[lmap entry $::hb_sram_buffers { expr { abs([hb_sram_arrival [lindex $entry 1]] - $::hb_target) } }]
}
proc hb_taps { } {
  lmap entry $::hb_sram_buffers { [[lindex $entry 0] findITerm A] getNet }
}
set ::hb_samples {}
set ::hb_best_score [hb_score]
set ::hb_best_taps [hb_taps]
for { set ::hb_round 1 } { $::hb_round <= 6 } { incr ::hb_round } {
  set measured {}
  foreach entry $::hb_sram_buffers {
    lassign $entry buffer pins
    set tap_driver [net_driver [[$buffer findITerm A] getNet]]
    set distance [expr { double([hb_distance [center $tap_driver] [center $buffer]]) / $::hb_dbu }]
    set arrival [hb_sram_arrival $pins]
    set delay [expr { $arrival - [hb_arrival [hb_sta_pin $tap_driver Y]] }]
    lappend ::hb_samples [list $distance $delay]
    lappend measured [list $distance $delay $arrival]
  }
  # least squares of delay on distance
  set n [llength $::hb_samples]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach sample $::hb_samples {
    lassign $sample x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    set sxx [expr { $sxx + $x * $x }]
    set sxy [expr { $sxy + $x * $y }]
  }
  set denominator [expr { $n * $sxx - $sx * $sx }]
  set slope [expr { $denominator > 0 ? max(0.0, ($n * $sxy - $sx * $sy) / $denominator) : 0.0 }]
  set offset [expr { ($sy - $slope * $sx) / $n }]

  set candidates [hb_candidates]
  set moved 0
  foreach entry $::hb_sram_buffers sample $measured {
    lassign $entry buffer pins
    lassign $sample tap_distance delay arrival
    set residual [expr { $delay - ($offset + $slope * $tap_distance) }]
    set here [center $buffer]
    set best ""
    set best_error [expr { abs($arrival - $::hb_target) - 3.0 }]
    foreach candidate $candidates {
      lassign $candidate net net_arrival place
      set distance [expr { double([hb_distance $place $here]) / $::hb_dbu }]
      if { $distance > 120.0 } {
        continue
      }
      set error [expr { abs($net_arrival + $offset + $slope * $distance + $residual - $::hb_target) }]
      if { $error < $best_error } {
        set best $net
        set best_error $error
      }
    }
    if { $best ne "" } {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  lassign [hb_spread] ::hb_first ::hb_last
  set score [hb_score]
  utl::info FLW 964 [format "SRAM taps round %d: model %.1f ps + %.3f ps/um, %d buffers moved, SRAM clock pins at %.1f to %.1f ps." \
    $::hb_round $offset $slope $moved $::hb_first $::hb_last]
  if { $score < $::hb_best_score } {
    set ::hb_best_score $score
    set ::hb_best_taps [hb_taps]
  }
  if { $moved == 0 } {
    break
  }
}
foreach entry $::hb_sram_buffers net $::hb_best_taps {
  set input [[lindex $entry 0] findITerm A]
  if { [[$input getNet] getName] ne [$net getName] } {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
lassign [hb_spread] ::hb_first ::hb_last
utl::info FLW 966 [format "SRAM taps: kept the best round, SRAM clock pins at %.1f to %.1f ps against %.1f ps." \
  $::hb_first $::hb_last $::hb_target]
