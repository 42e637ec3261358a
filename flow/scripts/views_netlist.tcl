# cells without signal pins (taps, fillers, decaps) stay out of the logical netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: wrote $::env(VIEWS_NETLIST)"

write_verilog -include_pwr_gnd $::env(VIEWS_SUPPLY_NETLIST)
puts "views: wrote $::env(VIEWS_SUPPLY_NETLIST)"
