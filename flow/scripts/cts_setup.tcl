source $::env(HB_SCRIPTS)/scan_stitch.tcl
source $::env(HB_SCRIPTS)/port_buffers.tcl

set block [ord::get_db_block]
detailed_placement

# the forwarded clock cells move onto their lane's branch after the tree
foreach inst [$block getInsts] {
  if { [regexp {^u_tx_lane[01]\.u_fclk\.u_} [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before their registers, so their clock pins are left off the tree and
# hung on its register leaves afterwards.
set ::hb_sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::hb_sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "Took [llength $::hb_sram_clock_pins] SRAM clock pins off the tree."

# clock wires are estimated on M5, where they are routed
set_wire_rc -clock -layer M5
