set report_name "inner eco"
source [file join [file dirname [info script]] report_setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
eco_session inner_eco {HB_ECO_PLAN HB_INNER_ECO_MARGIN_PS HB_INNER_ECO_HOLD_MARGIN_PS}
note [format "margins      setup %.1f ps at SS, hold %.1f ps at FF" \
    $::env(HB_INNER_ECO_MARGIN_PS) $::env(HB_INNER_ECO_HOLD_MARGIN_PS)]

set launch_pins [all_registers -clock clk_core -clock_pins]
set capture_pins [all_registers -clock clk_core -data_pins]
if {![llength $launch_pins] || ![llength $capture_pins]} {
    stop "no register of clk_core found"
}

# inner paths of clk_core; the bound is in the session's unit (ps)
proc inner_ends {side {bound ""}} {
    set limit {}
    if {$bound ne ""} {
        set limit [list -slack_max $bound]
    }
    sta::find_timing_paths -path_delay $side -from $::launch_pins -to $::capture_pins {*}$limit \
        -group_path_count 100000 -endpoint_path_count 1
}

proc worst_inner {side} {
    set paths [inner_ends $side]
    if {![llength $paths]} {
        stop "no $side path of clk_core inside the block timed"
    }
    return [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]
}

# data cells of a path: hold buffers from the endpoint back, then the other
# cells from the endpoint back, then the launch register
# Hold buffers come first, because the RVT delay cells that the hold repair
# puts on paths short at FF take far more delay at SS than they add at FF.
proc path_cells {end} {
    set holds {}
    set others {}
    foreach inst [eco_path_cells $end] {
        if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
            lappend holds $inst
        } else {
            lappend others $inst
        }
    }
    return [concat $holds $others]
}

# With every swap of the plan in, each one that leaves a path through its cell
# under the hold margin is taken back (which can only raise the hold slack of
# the others); the swaps kept are returned.
proc hold_kept {plan} {
    set kept {}
    foreach item $plan {
        lassign $item name from to
        if {[eco_worst_through $name min] < $::env(HB_INNER_ECO_HOLD_MARGIN_PS)} {
            eco_swap $name $from
        } else {
            lappend kept $item
        }
    }
    return $kept
}

set plan {}

if {$corner eq "SS"} {
    note [format "before       inner setup %.1f ps, setup %.1f ps" [worst_inner max] [eco_worst max]]
    set tried {}
    for {set round 1} {$round <= 8} {incr round} {
        set ends [inner_ends max $::env(HB_INNER_ECO_MARGIN_PS)]
        if {![llength $ends]} {
            break
        }
        set swaps 0
        foreach end $ends {
            incr swaps [eco_swap_first [path_cells $end] L tried plan R]
        }
        note [format "round %d      %d paths under the margin, %d cells swapped, inner setup %.1f ps" \
            $round [llength $ends] $swaps [worst_inner max]]
        if {$swaps == 0} {
            break
        }
    }
    set swapped [llength $plan]
    set plan [hold_kept $plan]
    set taken [expr {$swapped - [llength $plan]}]
    note [format "after        inner setup %.1f ps, setup %.1f ps, hold %.1f ps, %d cells swapped, %d taken back for hold" \
        [worst_inner max] [eco_worst max] [eco_worst min] [llength $plan] $taken]
} elseif {$corner eq "FF"} {
    note [format "before       hold %.1f ps" [eco_worst min]]
    set planned [eco_read_plan]
    foreach item $planned {
        lassign $item name from to
        eco_swap $name $to
    }
    set plan [hold_kept $planned]
    set taken [expr {[llength $planned] - [llength $plan]}]
    note [format "after        hold %.1f ps, %d of %d swaps taken back" [eco_worst min] $taken [llength $planned]]
} else {
    stop "the ECO runs at SS, then at FF, not at $corner"
}

eco_finish $plan
