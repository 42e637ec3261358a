source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco1_start.odb 6_eco1_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco_scripts [file dirname [file normalize [info script]]]

# start cells, their places and their dont_touch marks
foreach inst [$block getInsts] {
    set start([$inst getName]) [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst isDoNotTouch]} {
        lappend kept_insts [$inst getName]
    }
}
set kept_insts [expr {[info exists kept_insts] ? $kept_insts : {}}]
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets [$net getName]
    }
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

# The stage's routing layers and adjustments, and global routes of every net.
# The detailed router keeps the wires of the untouched nets, but when it rips
# one up beside a new cell it needs that net's guides and pin access, or it
# stops with DRT-1231.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
foreach item $::env(HB_GRT_ADJUST) {
    regexp {^(M[0-9](?:-M[0-9])?):([0-9.]+)$} $item -> layers derate
    set_global_routing_layer_adjustment $layers $derate
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_eco1_congestion_start.rpt
global_route -start_incremental -allow_congestion

set new_cells {}
set new_registers {}
set new_synchronizers {}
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
proc eco_register {name master kind} {
    if {$kind eq "synchronizer"} {
        lappend ::new_synchronizers [new_inst $name $master]
    } else {
        lappend ::new_registers [new_inst $name SDFHx1_ASAP7_75t_L]
    }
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
    lappend ::old_d [$old getName]
    lappend ::changed_registers $::register($name)
}

# a removed scan flop's successor in its chain, with any hold buffers before
# it, takes its scan input
proc scan_successors {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            incr count
        } elseif {[regexp {^(HB|BUF)} [[[$iterm getInst] getMaster] getName]]} {
            set inner [scan_successors [[[$iterm getInst] findITerm Y] getNet]]
            if {$inner < 0} {
                return -1
            }
            incr count $inner
        } else {
            return -1
        }
    }
    return $count
}

proc eco_remove {name} {
    if {![info exists ::register($name)]} {
        utl::error FLW 1008 "ECO: no register $name in the start database"
    }
    set flop $::register($name)
    set scan_in [[$flop findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    set successors 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set reached 1
        } elseif {[regexp {^(HB|BUF)} [$master getName]]} {
            set reached [scan_successors [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            continue
        }
        if {$reached < 0} {
            continue
        }
        if {$reached != 1} {
            utl::error FLW 1009 "ECO: the scan path out of $name leads to $reached scan inputs"
        }
        $iterm disconnect
        $iterm connect $scan_in
        touch $scan_in
        incr successors
    }
    if {$successors != 1} {
        utl::error FLW 1009 "ECO: $name has $successors scan successors, not one"
    }
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
            lappend ::old_d [$net getName]
        }
    }
    lappend ::removed [$flop getName]
    odb::dbInst_destroy $flop
    unset ::register($name)
}

set old_d {}
set changed_registers {}
source $::env(ECO1_PLAN)
utl::info FLW 1010 "ECO: [llength $new_cells] cells created, [llength $new_registers] of them scan flops and\
    [llength $new_synchronizers] synchronizer stages"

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
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach name $inputs {
        set input [$::block findNet $name]
        if {$input ne "NULL"} {
            touch $input
            sweep $input
        }
    }
}
foreach name $old_d {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        touch $net
        sweep $net
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
utl::info FLW 1011 "ECO: [llength $removed] cells of the old cones removed"
set listing [open $::env(REPORTS_DIR)/6_eco1_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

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

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set rejoined 0
foreach ref [array names plan_net q:*] {
    set root $plan_net($ref)
    set choices {}
    foreach branch [branches $root] {
        set location [driver_location $branch]
        if {$location ne "" && [is_leaf $branch]} {
            lappend choices [list $branch {*}$location]
        }
    }
    if {[llength $choices] == 0 || ([llength $choices] == 1 && [lindex $choices 0 0] eq $root)} {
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

# A start net drives its new loads through new buffers when they are more than
# a branch would carry, a group of nearby loads a buffer, or when they lie far
# from its driver, one buffer beside the driver, so that its old loads keep
# their slew.
set group_size $::env(ECO1_BRANCH_LOADS)
set far [expr {round($::env(ECO1_FAR_UM) * $dbu)}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffers 0
proc new_buffer {net group x y} {
    set name eco1_buffer_$::buffers
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    set output [odb::dbNet_create $::block eco1_buffer_net_$::buffers]
    incr ::buffers
    lappend ::new_cells $buffer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    set driver ""
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getLocation]
        } elseif {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $loads] == 0 || $driver eq ""} {
        continue
    }
    lassign $driver driver_x driver_y
    set distance [expr {abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)}]
    if {$distance > $far && [llength $loads] <= $group_size} {
        new_buffer $net $loads $driver_x $driver_y
        continue
    }
    if {[llength $loads] <= $group_size} {
        continue
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        new_buffer $net $group [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }
}
utl::info FLW 1019 "ECO: $buffers buffers drive groups of new loads on start nets"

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

# the nearest scan flop on a leaf with room, whose leaf the new flop takes
proc take_leaf {flop} {
    global leaf_room
    set best NULL
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::new_registers $inst] >= 0} {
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
    return $best
}

foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    set best [take_leaf $flop]
    set clock [[$best findITerm CLK] getNet]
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

# synchronizer stages take a leaf and join no chain
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_synchronizers] {
    set best [take_leaf $flop]
    utl::info FLW 1028 "ECO: [$flop getName] on [[[$best findITerm CLK] getNet] getName]"
}

# Fillers are lifted for each legalization and put back, under their own
# names, wherever no new cell took their sites. Only the new cells move.
proc legalize_new {} {
    set block $::block
    set fillers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[info exists ::start([$inst getName])]} {
            set status([$inst getName]) [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -instances [get_cells -quiet [lmap inst $::new_cells {$inst getName}]] -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        if {[info exists status([$inst getName])]} {
            $inst setPlacementStatus $status([$inst getName])
        }
    }

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![info exists ::start([$inst getName])]} {
            set box [$inst getBBox]
            lappend taken([expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box xMax]]
        }
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master location orient placement
        lassign $location x y
        set width [[$::db findMaster $master] getWidth]
        set row [expr {$y / $row_height}]
        set free 1
        foreach span [expr {[info exists taken($row)] ? $taken($row) : {}}] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set free 0
                break
            }
        }
        if {!$free} {
            if {[info exists ::start($name)]} {
                lappend ::removed $name
            }
            continue
        }
        set inst [odb::dbInst_create $block [$::db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $placement
        incr restored
    }
    utl::info FLW 1015 "ECO: [expr {[llength $fillers] - $restored}] fillers under new cells removed, $restored put back"
    source $::env(HB_SCRIPTS)/supply_connect.tcl
}

proc check_moved {} {
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[info exists ::start($name)] && [lindex $::start($name) 0] ne [$inst getLocation]} {
            incr moved
        }
    }
    if {$moved} {
        utl::error FLW 1016 "ECO: legalization moved $moved start cells"
    }
}
legalize_new
check_moved
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Pins that the detailed router found without access point when it ripped up
# their untouched nets (DRT-1231) are routed again from the start.
foreach pin $::env(ECO1_REROUTE_PINS) {
    regexp {^(.*)/(\w+)$} $pin -> name terminal
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 1022 "ECO: no instance for $pin"
    }
    set iterm [$inst findITerm $terminal]
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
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

# Repair reaches only the new nets and cells: every start net and start cell
# is set dont_touch for it. Start nets that took many new loads were buffered
# above.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}

# The changed registers stay open to the repair, which can only buffer a new
# net before a dont_touch load (RSZ-3006 on the u_sync_ready first stage in
# trial eco1-t27), and the stage stops if the repair resized one.
foreach inst $changed_registers {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    $inst setDoNotTouch 0
}
source $::env(HB_SCRIPTS)/hold_repair.tcl
repair_design
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN_PS) -skip_pin_swap -skip_gate_cloning
unset_dont_use [hb_hold_cells]
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN_PS)
set_dont_use [hb_hold_cells]
foreach inst $changed_registers {
    if {[[$inst getMaster] getName] ne $master_before([$inst getName])} {
        utl::error FLW 1029 "ECO: the repair resized [$inst getName]"
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach name $kept_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
    [$block findNet $name] setDoNotTouch 1
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists start([$inst getName])]} {
        lappend new_cells $inst
    }
}
global_route -start_incremental -allow_congestion
legalize_new
check_moved
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
unroute_touched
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
orfs_write_db $::env(RESULTS_DIR)/6_eco1_groute.odb

# fill, then the stage's result
proc route_detail {} {
    pin_access
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

proc wire_ops {wire} {
    set ops {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend ops [list [$wire getOpcode $i] [$wire getData $i]]
    }
    return $ops
}

# the wire of a net written again op for op, each path with the given type
proc recode_wire {net type} {
    set wire [$net getWire]
    set before [wire_ops $wire]
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set steps {}
    while {[set op [$dec next]] != $odb::dbWireDecoder_END_DECODE} {
        set id [$dec getJunctionId]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set rule [expr {[$dec peek] == $odb::dbWireDecoder_RULE}]
                lappend steps [list path [$dec getLayer] $rule]
            } $odb::dbWireDecoder_JUNCTION {
                set rule [expr {[$dec peek] == $odb::dbWireDecoder_RULE}]
                lappend steps [list junction [$dec getJunctionValue] $rule]
            } $odb::dbWireDecoder_SHORT {
                lappend steps [list short [$dec getJunctionValue] [$dec getLayer]]
            } $odb::dbWireDecoder_VWIRE {
                lappend steps [list vwire [$dec getJunctionValue] [$dec getLayer]]
            } $odb::dbWireDecoder_POINT {
                lappend steps [list point $id {*}[$dec getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend steps [list point_ext $id {*}[$dec getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend steps [list via $id [$dec getVia]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list tech_via $id [$dec getTechVia]]
            } $odb::dbWireDecoder_RECT {
                # four entries from the opcode on, as the encoder writes them
                set raw [expr {$id}]
                lappend steps [list rect {*}[lmap j {0 1 2 3} {lindex $before [expr {$raw + $j}] 1}]]
            } $odb::dbWireDecoder_ITERM {
                lappend steps [list iterm [$dec getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [$dec getBTerm]]
            } $odb::dbWireDecoder_RULE {
                lappend steps [list rule [$dec getRule]]
            } default {
                error "recode_wire: opcode $op of [$net getName] not handled"
            }
    }
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    set ids [dict create]
    set pending {}
    for {set k 0} {$k < [llength $steps]} {incr k} {
        set step [lindex $steps $k]
        set next [lindex $steps [expr {$k + 1}]]
        switch -- [lindex $step 0] {
            path {
                if {[lindex $step 2]} {
                    $enc newPath [lindex $step 1] $type [lindex $next 1]
                    incr k
                } else {
                    $enc newPath [lindex $step 1] $type
                }
            }
            junction {
                set jct [dict get $ids [lindex $step 1]]
                if {[lindex $step 2]} {
                    $enc newPath $jct $type [lindex $next 1]
                    incr k
                } else {
                    $enc newPath $jct $type
                }
            }
            short { $enc newPathShort [dict get $ids [lindex $step 1]] [lindex $step 2] $type }
            vwire { $enc newPathVirtualWire [dict get $ids [lindex $step 1]] [lindex $step 2] $type }
            point { dict set ids [lindex $step 1] [$enc addPoint [lindex $step 2] [lindex $step 3]] }
            point_ext { dict set ids [lindex $step 1] [$enc addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]] }
            via { dict set ids [lindex $step 1] [$enc addVia [lindex $step 2]] }
            tech_via { dict set ids [lindex $step 1] [$enc addTechVia [lindex $step 2]] }
            rect { $enc addRect {*}[lrange $step 1 4] }
            iterm { $enc addITerm [lindex $step 1] }
            bterm { $enc addBTerm [lindex $step 1] }
            rule { error "recode_wire: a rule of [$net getName] not after a path" }
        }
    }
    $enc end
    set after [wire_ops $wire]
    if {[llength $before] != [llength $after]} {
        error "recode_wire: [$net getName] has [llength $after] ops, had [llength $before]"
    }
    foreach a $before b $after {
        if {([lindex $a 0] & 0x1F) != ([lindex $b 0] & 0x1F) || [lindex $a 1] != [lindex $b 1]} {
            error "recode_wire: [$net getName] differs after recoding ($a, $b)"
        }
    }
}

# The clock nets that the ECO does not touch are FIXED for the detailed
# router, which in eco1-t19 rerouted clk_core's root and ring_clk's root.
proc kept_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && ![dict exists $::touched [$net getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

proc fix_nets {type} {
    set count 0
    foreach net $::kept {
        recode_wire $net $type
        incr count
    }
    return $count
}

# Touched signal nets that run beside untouched clock wires on the clock layers
# (M5 up) are routed again with empty tracks beside them there. In eco1-t20
# such runs raised the clk_core branch above the slot_state[0] leaf by 0.6 fF,
# and that leaf's clock-pin slew over 60 ps at TT. One empty track on every
# touched net (eco1-t22) made the router three times as slow, and the rule on
# M3 too (eco1-t23) left 3,600 spacing violations there.
proc space_rule {tracks} {
    set spacing_rule [odb::dbTechNonDefaultRule_create $::block eco1_spacing]
    foreach layer [[$::db getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set rule [odb::dbTechLayerRule_create $spacing_rule $layer]
        $rule setWidth [$layer getWidth]
        if {[$layer getRoutingLevel] >= 5} {
            $rule setSpacing [expr {($tracks + 1) * [$layer getPitch] - [$layer getWidth]}]
        } else {
            $rule setSpacing [$layer getSpacing]
        }
    }
    return $spacing_rule
}

proc space_coupled {tracks min_um} {
    set def $::env(RESULTS_DIR)/6_eco1_route1.def
    write_def $def
    # beside the nets whose tracks were kept empty, where there are such
    set clocks [open $::env(RESULTS_DIR)/6_eco1_clocks.txt w]
    if {[info exists ::reserved_names]} {
        puts $clocks [join $::reserved_names \n]
    } else {
        foreach net $::kept {
            puts $clocks [$net getName]
        }
    }
    close $clocks
    set signals [open $::env(RESULTS_DIR)/6_eco1_signals.txt w]
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            puts $signals $name
        }
    }
    close $signals
    set pitches {}
    foreach layer [[$::db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 5} {
            lappend pitches [$layer getName]:[$layer getPitch]
        }
    }
    set found [exec python3 $::eco_scripts/eco1_adjacent.py --def $def \
        --clocks $::env(RESULTS_DIR)/6_eco1_clocks.txt --nets $::env(RESULTS_DIR)/6_eco1_signals.txt \
        --pitch {*}$pitches --min-length [expr {round($min_um * $::dbu)}]]
    file delete $def
    set rule [space_rule $tracks]
    set count 0
    foreach {name run} $found {
        set net [$::block findNet $name]
        odb::dbWire_destroy [$net getWire]
        $net setNonDefaultRule $rule
        incr count
    }
    return $count
}

# The clock net that feeds a clock buffer, inverter or gate, or NULL at a port
proc clock_parent {net} {
    if {[llength [$net getBTerms]]} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach pin {A CLK} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [$input getNet]
                }
            }
        }
    }
    return NULL
}

proc clock_root {net} {
    for {set hops 0} {$hops < 40 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set net [clock_parent $net]
    }
    return ""
}

# Untouched clock nets whose tracks are kept empty while the ECO routes: the
# clk_core leaves at or over ECO1_RESERVE_SLEW_PS at TT on release 1.2's
# extracted wires (ECO1_LEAVES) with every net above them, and each untouched
# net of the clocks in ECO1_RESERVE_CLOCKS.
proc reserved_clocks {} {
    set names [dict create]
    set kept [dict create]
    foreach net $::kept {
        dict set kept [$net getName] $net
    }
    set leaves [open $::env(ECO1_LEAVES)]
    set count 0
    while {[gets $leaves line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign $line name driver x y sinks worst
        if {$worst < $::env(ECO1_RESERVE_SLEW_PS)} {
            continue
        }
        incr count
        set net [$::block findNet $name]
        for {set hops 0} {$hops < 40 && $net ne "NULL"} {incr hops} {
            if {[dict exists $kept [$net getName]]} {
                dict set names [$net getName] 1
            }
            set net [clock_parent $net]
        }
    }
    close $leaves
    utl::info FLW 1026 "ECO: $count clk_core leaves at or over $::env(ECO1_RESERVE_SLEW_PS) ps at TT"
    foreach net $::kept {
        if {[lsearch -exact $::env(ECO1_RESERVE_CLOCKS) [clock_root $net]] >= 0} {
            dict set names [$net getName] 1
        }
    }
    return [dict keys $names]
}

# Obstructions on the empty tracks beside those nets' wires on M5 and up, one
# wire wide on each track's centre line, found by eco1_reserve.py on a DEF of
# the block with the touched nets unrouted. In eco1-t24 the tracks were freed
# only after a first route, by routing the nets found beside them again, and
# the second route put another net there.
proc reserve_tracks {tracks} {
    set names [reserved_clocks]
    set ::reserved_names $names
    set def $::env(RESULTS_DIR)/6_eco1_reserve.def
    write_def $def
    set list $::env(RESULTS_DIR)/6_eco1_reserved_clocks.txt
    set out [open $list w]
    puts $out [join $names \n]
    close $out
    set layers {}
    set margin 0
    foreach layer [[$::db getTech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 5} {
            set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
            lappend layers [$layer getName]:$direction:[$layer getPitch]:[$layer getWidth]:[$layer getSpacing]
            set margin [expr {max($margin, 2 * [$layer getPitch])}]
        }
    }
    set rects [exec python3 $::eco_scripts/eco1_reserve.py --def $def --clocks $list --layer {*}$layers \
        --tracks $tracks --end-margin $margin --min-length [expr {2 * $margin}]]
    file delete $def
    set obstructions {}
    set length 0
    foreach {name xlo ylo xhi yhi} $rects {
        set layer [[$::db getTech] findLayer $name]
        lappend obstructions [odb::dbObstruction_create $::block $layer $xlo $ylo $xhi $yhi]
        set length [expr {$length + max($xhi - $xlo, $yhi - $ylo)}]
    }
    utl::info FLW 1027 [format "ECO: %d obstructions, %.1f um, on empty tracks beside %d untouched clock nets" \
        [llength $obstructions] [expr {double($length) / $::dbu}] [llength $names]]
    return $obstructions
}

proc finish_eco {} {
    set ::kept [kept_nets]
    foreach net $::kept {
        set ::kept_wires([$net getName]) [wire_ops [$net getWire]]
    }
    utl::info FLW 1023 "ECO: [fix_nets FIXED] untouched clock nets fixed for detailed routing"
    set obstructions {}
    if {$::env(ECO1_RESERVE_TRACKS) > 0} {
        set obstructions [reserve_tracks $::env(ECO1_RESERVE_TRACKS)]
    }
    route_detail
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        route_detail
    }
    if {$::env(ECO1_SPACING_TRACKS) > 0} {
        set spaced [space_coupled $::env(ECO1_SPACING_TRACKS) $::env(ECO1_SPACING_MIN_UM)]
        utl::info FLW 1025 "ECO: $spaced touched signal nets beside untouched clock wires routed again with $::env(ECO1_SPACING_TRACKS) empty tracks"
        if {$spaced} {
            route_detail
            for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
                repair_antennas
                route_detail
            }
        }
    }
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    fix_nets ROUTED
    set changed 0
    foreach net $::kept {
        if {[wire_ops [$net getWire]] ne $::kept_wires([$net getName])} {
            incr changed
        }
    }
    if {$changed} {
        utl::error FLW 1024 "ECO: $changed untouched clock nets changed in detailed routing"
    }
    orfs_write_db $::env(RESULTS_DIR)/6_eco1_route.odb

    # The filler placer takes the fillers that were put back for free sites
    # (87,981 overlaps in run eco1-t16), so the rows are filled afresh.
    remove_fillers
    filler_placement $::env(FILL_CELLS)
    source $::env(HB_SCRIPTS)/supply_connect.tcl
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_eco1_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
if {$::env(ECO1_STOP) eq "route"} {
    exit
}
finish_eco
