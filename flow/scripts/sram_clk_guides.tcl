# the stage's own check of the routes would stop the session first
set ::hb_skip_route_check 1
source $::env(HB_SCRIPTS)/groute_setup.tcl
source $::env(HB_SCRIPTS)/sram_clk_routes.tcl

proc hb_sram_clk_guides { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![string match sram_clk_* $name] } { continue }
    incr count
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        puts "sram-clk-guides: no place for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        exit 1
      }
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set manhattan [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) }]
    set guides [$net getGuides]
    if { [llength $guides] == 0 } {
      puts "sram-clk-guides: $name has no route guides"
      exit 1
    }
    set length 0.0
    set layers {}
    set upper 0.0
    foreach guide $guides {
      set box [$guide getBox]
      set piece [expr { max([$box dx], [$box dy]) / double($dbu) }]
      set length [expr { $length + $piece }]
      set layer [[$guide getLayer] getName]
      if { $layer ni $layers } { lappend layers $layer }
      if { [[$guide getLayer] getRoutingLevel] >= 5 } {
        set upper [expr { $upper + $piece }]
      }
    }
    # slew at the SRAM clock pins on the global routes, the worst corner
    set slew 0.0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { $pin ne "" } {
          set slew [expr { max($slew, [get_property $pin slew_max]) }]
        }
      }
    }
    puts [format "%-12s pins %2d  manhattan %6.1f um  guides %6.1f um  ratio %4.1f  M5 up %6.1f um  slew %5.1f ps  layers %s" \
      $name [llength $xs] $manhattan $length [expr { $length / max($manhattan, 1.0) }] $upper $slew [join [lsort $layers] ,]]
  }
  if { $count == 0 } {
    puts "sram-clk-guides: no net named sram_clk_*"
    exit 1
  }
  puts "sram-clk-guides report passed: $count nets after the stage's first global route"
}

# Wraps the project's global_route once more: the first plain call is the
# stage's first route; the report follows it and the session ends.
if { [info commands ::hb_guides_global_route] eq "" } {
  rename ::global_route ::hb_guides_global_route
  proc ::global_route { args } {
    ::hb_guides_global_route {*}$args
    if { "-start_incremental" ni $args && "-end_incremental" ni $args } {
      estimate_parasitics -global_routing
      foreach row [hb_sram_clk_routes] {
        lassign $row name pins manhattan route upper grid
        puts [format "%-12s route %6.1f um  grid %6.1f um  ratio %4.2f  M5 up %6.1f um" $name $route $grid \
          [expr { $route / max($grid, 0.001) }] $upper]
      }
      hb_sram_clk_guides
      exit 0
    }
  }
}
