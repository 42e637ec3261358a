# The V7 enclosure check of the supply grid (pdn_via_enclosure.tcl) on the grid
# database, then on bad inputs made from it: the check must pass as the grid
# stands, fail once the pieces that lengthen the M7 straps are removed, and pass
# again once the mend has put them back.
source $::env(HB_SCRIPTS)/pdn_via_enclosure.tcl
read_db $::env(RESULTS_DIR)/2_4_floorplan_pdn.odb
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set failures {}

if { [catch { hb_v7_enclosure_check } message] } {
  lappend failures "the grid as built fails: $message"
}

# pieces one cut and two enclosures long, the mend's own
set piece [expr { round(0.054 * [$block getDbUnitsPerMicron]) }]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m7 && [$box getDY] == $piece } {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if { $removed == 0 } {
  lappend failures "no lengthening piece found to remove"
}
if { ![catch { hb_v7_enclosure_check } message] } {
  lappend failures "the check passes with $removed lengthening pieces removed"
} else {
  puts "bad input: $removed pieces removed, the check fails: $message"
}
set added [hb_v7_enclosure]
if { $added != $removed } {
  lappend failures "the mend added $added pieces where $removed were removed"
}
if { [catch { hb_v7_enclosure_check } message] } {
  lappend failures "the mended grid fails: $message"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "V7 cases: $failure"
  }
  puts "V7 cases failed"
  exit 1
}
puts "V7 cases passed"
