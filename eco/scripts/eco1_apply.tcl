source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start cells and their places
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# registers by their name without the synthesis suffix
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF|ASYNC|DHLx|DLLx)} [[$inst getMaster] getName]]} {
        regsub {\$_\w+_$} [string map {\\ {}} [$inst getName]] {} base
        set register($base) $inst
    }
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# the stage's routing layers and adjustments, then global routes of the
# start database, which the incremental routes and the parasitics build on
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
foreach item $::env(HB_GRT_ADJUST) {
    regexp {^(M[0-9](?:-M[0-9])?):([0-9.]+)$} $item -> layers derate
    set_global_routing_layer_adjustment $layers $derate
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco1_congestion_start.rpt
global_route -start_incremental -allow_congestion

set new_cells {}
set new_registers {}
set touched {}
set removed {}
array set plan_net {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# net of a plan reference: n: a new driver's output, q: a start register's output
proc plan_net {ref} {
    if {[info exists ::plan_net($ref)]} {
        return $::plan_net($ref)
    }
    if {![regexp {^([nq]):(.*)/(\w+)$} $ref -> kind name pin]} {
        utl::error FLW 1001 "ECO plan reference $ref is not n: or q:"
    }
    if {$kind eq "q"} {
        if {![info exists ::register($name)]} {
            utl::error FLW 1002 "ECO: no register $name in the start database"
        }
        set net [[$::register($name) findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1003 "ECO: $name/$pin drives no net"
        }
        touch $net
    } else {
        set net [odb::dbNet_create $::block eco1_net_[array size ::plan_net]]
    }
    set ::plan_net($ref) $net
    return $net
}

proc new_inst {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 1004 "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1005 "ECO: cannot create $name"
    }
    lappend ::new_cells $inst
    return $inst
}

proc find_new {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1006 "ECO: $name was not created"
    }
    return $inst
}

# plan commands
proc eco_register {name master} {
    lappend ::new_registers [new_inst $name SDFHx1_ASAP7_75t_L]
}

proc eco_gate {name master} {
    new_inst $name $master
}

proc eco_pin {name pin ref} {
    [[find_new $name] findITerm $pin] connect [plan_net $ref]
}

proc eco_output {name pin ref} {
    [[find_new $name] findITerm $pin] connect [plan_net $ref]
}

proc eco_d {name ref} {
    if {![info exists ::register($name)]} {
        utl::error FLW 1007 "ECO: no register $name in the start database"
    }
    set iterm [$::register($name) findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [plan_net $ref]
    lappend ::old_d $old
}

set old_d {}
source $::env(ECO1_PLAN)
utl::info FLW 1010 "ECO: [llength $new_cells] cells created, [llength $new_registers] of them flops"

# old cones that now drive nothing
proc sweep {net} {
    if {[$net getBTerms] ne "" || [$net isSpecial]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || [regexp {^(SDF|DFF|ASYNC|DHL|DLL|ICG|fakeregfile|TIE)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
        touch $input
        sweep $input
    }
}
foreach net $old_d {
    touch $net
    sweep $net
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
utl::info FLW 1011 "ECO: [llength $removed] cells of the old cones removed"

# places from the placed cells that each new cell connects to
proc place_new {} {
    set pending $::new_cells
    for {set round 0} {[llength $pending] && $round < 50} {incr round} {
        set next {}
        foreach inst $pending {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
                        continue
                    }
                    lassign [$peer getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                lappend next $inst
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        set pending $next
    }
    if {[llength $pending]} {
        utl::error FLW 1012 "ECO: [llength $pending] new cells connect to no placed cell"
    }
}
place_new

# A start net that drives a buffer tree carries its value on every branch,
# so each new load joins the branch whose driver is nearest, as its old loads
# did, and leaves the root's slew alone.
proc branches {net} {
    set result [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend result {*}[branches [$output getNet]]
                }
            }
        }
    }
    return $result
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return ""
}

set rejoined 0
foreach ref [array names plan_net q:*] {
    set root $plan_net($ref)
    set choices {}
    foreach branch [branches $root] {
        set location [driver_location $branch]
        if {$location ne ""} {
            lappend choices [list $branch {*}$location]
        }
    }
    if {[llength $choices] < 2} {
        continue
    }
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $new_cells $inst] < 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        foreach choice $choices {
            lassign $choice branch bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $branch
                set best_distance $distance
            }
        }
        if {$best ne $root} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr rejoined
        }
    }
}
utl::info FLW 1018 "ECO: $rejoined new loads moved to a nearer branch of their start net's buffer tree"

# clock and scan: each new flop goes into the clk_core chain just ahead of
# the nearest scan flop on an ungated leaf with room, and takes that flop's
# leaf, so the new shift paths match their neighbours' clock arrival
set leaves [open $::env(ECO1_LEAVES)]
while {[gets $leaves line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line net driver x y sinks slew ungated
    if {$ungated && $slew <= $::env(ECO1_LEAF_SLEW_PS)} {
        set leaf_room($net) $::env(ECO1_LEAF_SINKS)
    }
}
close $leaves

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    set best NULL
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![info exists leaf_room([$clock getName])] || $leaf_room([$clock getName]) == 0} {
            continue
        }
        if {$best eq "NULL" || [distance $flop $inst] < [distance $flop $best]} {
            set best $inst
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 1013 "ECO: no clk_core leaf with room for [$flop getName]"
    }
    set clock [[$best findITerm CLK] getNet]
    incr leaf_room([$clock getName]) -1
    [$flop findITerm CLK] connect $clock
    touch $clock
    set enable [[$best findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    touch $enable
    set scan_in [$best findITerm SI]
    set before [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $before
    touch $before
    $scan_in connect [[$flop findITerm QN] getNet]
    utl::info FLW 1014 "ECO: [$flop getName] ahead of [$best getName] on [$clock getName]"
}

# Fillers are lifted for the legalization and put back, under their own
# names, wherever no new cell took their sites.
set fillers {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}

# legalize the new cells alone
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])]} {
        set status([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend taken([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master location orient placement
    lassign $location x y
    set width [[$db findMaster $master] getWidth]
    set free 1
    foreach span [expr {[info exists taken([expr {$y / $row_height}])] ? $taken([expr {$y / $row_height}]) : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
            set free 0
            break
        }
    }
    if {!$free} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $placement
    incr restored
}
utl::info FLW 1015 "ECO: [expr {[llength $fillers] - $restored}] fillers under the new cells removed, $restored put back"

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] && [lindex $start($name) 0] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 1016 "ECO: legalization moved $moved start cells"
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# touched nets lose their wires and take new global routes
proc unroute_touched {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
unroute_touched
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco1_congestion.rpt

# Repair reaches only the touched nets and the new cells: every other net and
# every start cell is set dont_touch for it.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        $inst setDoNotTouch 1
    }
}
# The resizer cannot follow the incremental global routes of the nets that it
# changes (RSZ-0074), so it works on placement estimates.
source $::env(HB_SCRIPTS)/hold_repair.tcl
estimate_parasitics -placement
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use [hb_hold_cells]
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN_PS)
set_dont_use [hb_hold_cells]
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco1_congestion_repair.rpt

# the ECO's endpoints at each corner
estimate_parasitics -global_routing
set endpoints {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [lsearch -exact {D SI} [[$iterm getMTerm] getName]] >= 0 && $net ne "NULL"
            && ([dict exists $touched [$net getName]] || ![info exists start([$inst getName])])} {
            lappend endpoints [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
utl::info FLW 1017 "ECO: [llength $endpoints] new and touched endpoints"
foreach name {slow fast} {
    report_checks -path_delay max -to $endpoints -corner $name -format end -group_path_count 5
    report_checks -path_delay min -to $endpoints -corner $name -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -violators
if {$::env(ECO1_STOP) eq "route"} {
    orfs_write_db $::env(RESULTS_DIR)/6_eco1_groute.odb
}

# fill, then the stage's result
proc finish_eco {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) \
            -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_eco1_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
if {$::env(ECO1_STOP) eq "route"} {
    exit
}
finish_eco
