global hb_leaf_block hb_leaf_target
source $::env(HB_SCRIPTS)/clock_procs.tcl
set ::hb_leaf_block [ord::get_db_block]
# Leaves are upsized here because the tree builder sizes them for fanout alone.
# The target is checked at SS on placement parasitics, which in run release-3
# came close to a leaf's slew at TT on the extracted wires (73 ps against
# sign-off's 60 ps).
set ::hb_leaf_target $::env(HB_CLOCK_LEAF_SLEW_PS)

proc hb_worst_sink { net } {
  set worst 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}

proc hb_slow_leaves { } {
  set found {}
  foreach net [$::hb_leaf_block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match clkbuf_leaf_* [$driver getName]] } {
      continue
    }
    set worst [hb_worst_sink $net]
    if { $worst > $::hb_leaf_target } {
      lappend found [list $driver $worst]
    }
  }
  return $found
}

set upsized 0
foreach size {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  set slow [hb_slow_leaves]
  set worst [tcl::mathfunc::max 0 {*}[lmap item $slow { lindex $item 1 }]]
  utl::info FLW 970 "Clock leaves over $::hb_leaf_target ps at SS: [llength $slow], worst [format %.1f $worst] ps."
  if { ![llength $slow] } {
    break
  }
  foreach item $slow {
    replace_cell [get_cells [[lindex $item 0] getName]] $size
  }
  incr upsized [llength $slow]
  estimate_parasitics -placement
}
set slow [hb_slow_leaves]
utl::info FLW 971 "Upsized clock leaves $upsized times, [llength $slow] still over $::hb_leaf_target ps,\
  worst [format %.1f [tcl::mathfunc::max 0 {*}[lmap item $slow { lindex $item 1 }]]] ps."
