set report_name "hold eco"
source [file join [file dirname [info script]] report_setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_session hold_eco {HB_ECO_PLAN HB_HOLD_ECO_MARGIN_PS HB_HOLD_ECO_SETUP_MARGIN_PS}
note [format "margins      hold %.1f ps at FF, setup %.1f ps at SS" \
    $::env(HB_HOLD_ECO_MARGIN_PS) $::env(HB_HOLD_ECO_SETUP_MARGIN_PS)]

set plan {}

if {$corner eq "FF"} {
    note [format "before       hold %.1f ps" [eco_worst min]]
    set tried {}
    for {set round 1} {$round <= 6} {incr round} {
        # the bound is in the session's unit (ps), unlike the slacks of the paths
        set ends [sta::find_timing_paths -path_delay min -slack_max $::env(HB_HOLD_ECO_MARGIN_PS) -group_path_count 100000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            break
        }
        set swaps 0
        foreach end $ends {
            # data cells from the endpoint back, then the launch register
            incr swaps [eco_swap_first [eco_path_cells $end] R tried plan]
        }
        note [format "round %d      %d endpoints under the margin, %d cells swapped, hold %.1f ps" \
            $round [llength $ends] $swaps [eco_worst min]]
        if {$swaps == 0} {
            break
        }
    }
    note [format "after        hold %.1f ps, %d cells swapped" [eco_worst min] [llength $plan]]
} elseif {$corner eq "SS"} {
    note [format "before       setup %.1f ps" [eco_worst max]]
    set planned [eco_read_plan]
    foreach item $planned {
        lassign $item name from to
        eco_swap $name $to
    }
    set taken 0
    foreach item $planned {
        lassign $item name from to
        if {[eco_worst_through $name max] < $::env(HB_HOLD_ECO_SETUP_MARGIN_PS)} {
            eco_swap $name $from
            incr taken
        } else {
            lappend plan [list $name $from $to]
        }
    }
    note [format "after        setup %.1f ps, %d of %d swaps taken back" [eco_worst max] $taken [llength $planned]]
} else {
    stop "the ECO runs at FF, then at SS, not at $corner"
}

eco_finish $plan
