set report_name "tx eco"
source [file join [file dirname [info script]] report_setup.tcl]
# The ECO is planned in a session of SS alone, because with both corners loaded
# tx_fclk's latency mixes them.
if {$corner ne "SS"} {
    stop "the ECO is planned at SS, not $corner"
}
foreach variable {HB_ECO_PLAN HB_ECO_MARGIN_PS HB_ECO_HOLD_MARGIN_PS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set margin [expr {$::env(HB_ECO_MARGIN_PS) * 1e-12}]

# report_setup.tcl has read the constraints of mode func
# ring_clk has no common period with the core clocks, and no TX path involves it
suppress_message STA 1010

source [file join [file dirname [info script]] eco_procs.tcl]
report_open $out/tx_eco.txt
note [format "margins      setup %.1f ps, hold %.1f ps" $::env(HB_ECO_MARGIN_PS) $::env(HB_ECO_HOLD_MARGIN_PS)]

set ports [get_ports {tx0_* tx1_*}]
if {[llength $ports] != 2 * 142} {
    stop "found [llength $ports] TX pins, not 284"
}
set top [sta::top_instance]

proc tx_ends {side} {
    sta::find_timing_paths -to $::ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1
}

proc worst_slack {side} {
    set worst 1.0
    set count 0
    foreach end [tx_ends $side] {
        set worst [expr {min($worst, [$end slack])}]
        incr count
    }
    if {$count != [llength $::ports]} {
        stop "[llength $::ports] TX pins and $count timed $side ends"
    }
    return [expr {$worst * 1e12}]
}

# instances on a path's data side, from the port back to the launch flop
proc path_cells {end} {
    set cells {}
    foreach pin [[$end path] pins] {
        if {[get_property -quiet $pin direction] ne "output"} {
            continue
        }
        set inst [$pin instance]
        if {$inst ne $::top} {
            lappend cells $inst
        }
    }
    return $cells
}

proc swap {inst to} {
    replace_cell $inst [lindex [get_lib_cells */$to] 0]
}

note [format "before       setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]
# Each round swaps, on every pin under the setup margin, the cell nearest the
# port that is not yet tried, and takes back the swaps of the round that leave
# a pin under the hold margin. The steps are 6 to 35 ps, so the flop, the
# largest, comes last.
set hold_margin [expr {$::env(HB_ECO_HOLD_MARGIN_PS) * 1e-12}]
set tried {}
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
    set round_swaps {}
    set failing 0
    foreach end [tx_ends max] {
        if {[$end slack] >= $margin} {
            continue
        }
        incr failing
        foreach inst [path_cells $end] {
            set dbinst [sta::sta_to_db_inst $inst]
            set name [$dbinst getName]
            if {[dict exists $tried $name]} {
                continue
            }
            set other [eco_twin [$dbinst getMaster] SL]
            if {$other eq ""} {
                continue
            }
            dict set round_swaps $name [list $inst [[$dbinst getMaster] getName] [$other getName]]
            dict set tried $name 1
            break
        }
    }
    if {$failing == 0} {
        break
    }
    if {[dict size $round_swaps] == 0} {
        note "round $round   $failing pins under the setup margin and no cell left to swap"
        break
    }
    dict for {name item} $round_swaps {
        lassign $item inst from to
        swap $inst $to
    }
    set undone 0
    foreach end [tx_ends min] {
        if {[$end slack] >= $hold_margin} {
            continue
        }
        foreach inst [path_cells $end] {
            set name [[sta::sta_to_db_inst $inst] getName]
            if {[dict exists $round_swaps $name]} {
                lassign [dict get $round_swaps $name] inst from to
                swap $inst $from
                dict unset round_swaps $name
                incr undone
            }
        }
    }
    set swapped [dict merge $swapped $round_swaps]
    note [format "round %d      %d pins under the setup margin, %d cells swapped, %d taken back, setup %.1f ps, hold %.1f ps" \
        $round $failing [expr {[dict size $round_swaps] + $undone}] $undone [worst_slack max] [worst_slack min]]
}
set plan {}
dict for {name item} $swapped {
    lassign $item inst from to
    lappend plan [list $name $from $to]
}
set setup [worst_slack max]
set hold [worst_slack min]
note [format "after        setup %.1f ps, hold %.1f ps, %d cells swapped" $setup $hold [llength $plan]]

report_checks -to $ports -path_delay max -format full_clock_expanded > $out/tx_eco_paths.rpt
report_checks -to $ports -path_delay min -format full_clock_expanded >> $out/tx_eco_paths.rpt

eco_write_plan $plan
note "tx eco planned"
close $report
exit 0
