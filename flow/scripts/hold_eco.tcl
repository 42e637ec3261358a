# Hold ECO by threshold swaps on the filled database, in two sessions of one
# corner each. At FF, each endpoint under HB_HOLD_ECO_MARGIN_PS of hold slack
# gets its data cell nearest the endpoint moved to the RVT twin of the same
# footprint, one cell an endpoint a round, the launch register last. At SS the
# plan is applied and each swap that leaves a path through the cell under
# HB_HOLD_ECO_SETUP_MARGIN_PS of setup slack is taken back. The plan (instance, old master, new master) is
# read and written at HB_ECO_PLAN. A swap keeps the cell's outline and pins,
# so the routes stand.
set report_name "hold eco"
source [file join [file dirname [info script]] report_setup.tcl]
foreach variable {HB_ECO_PLAN HB_HOLD_ECO_MARGIN_PS HB_HOLD_ECO_SETUP_MARGIN_PS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
# ring_clk has no common period with the core clocks
suppress_message STA 1010

source [file join [file dirname [info script]] eco_procs.tcl]
report_open $out/hold_eco_[string tolower $corner].txt
note [format "margins      hold %.1f ps at FF, setup %.1f ps at SS" \
    $::env(HB_HOLD_ECO_MARGIN_PS) $::env(HB_HOLD_ECO_SETUP_MARGIN_PS)]

# worst slack over the path groups
proc worst {side} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        stop "no $side path timed"
    }
    return [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]
}

proc swap {name to} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
}

set top [sta::top_instance]
set plan {}

if {$corner eq "FF"} {
    note [format "before       hold %.1f ps" [worst min]]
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
            # data cells from the endpoint back (the path lists its pins in
            # that order), then the launch register
            set start [get_property $end startpoint]
            set launch [get_full_name [$start instance]]
            set cells {}
            foreach pin [[$end path] pins] {
                if {[get_full_name $pin] eq [get_full_name $start]} {
                    break
                }
                if {[get_property -quiet $pin direction] ne "output"} {
                    continue
                }
                set inst [$pin instance]
                if {$inst ne $top && [get_full_name $inst] ne $launch} {
                    lappend cells $inst
                }
            }
            if {[$start instance] ne $top} {
                lappend cells [$start instance]
            }
            foreach inst $cells {
                set dbinst [sta::sta_to_db_inst $inst]
                set name [$dbinst getName]
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                set other [eco_twin [$dbinst getMaster] R]
                if {$other eq ""} {
                    continue
                }
                lappend plan [list $name [[$dbinst getMaster] getName] [$other getName]]
                replace_cell $inst [lindex [get_lib_cells */[$other getName]] 0]
                incr swaps
                break
            }
        }
        note [format "round %d      %d endpoints under the margin, %d cells swapped, hold %.1f ps" \
            $round [llength $ends] $swaps [worst min]]
        if {$swaps == 0} {
            break
        }
    }
    note [format "after        hold %.1f ps, %d cells swapped" [worst min] [llength $plan]]
} elseif {$corner eq "SS"} {
    note [format "before       setup %.1f ps" [worst max]]
    set file [open $::env(HB_ECO_PLAN)]
    set planned [split [string trim [read $file]] "\n"]
    close $file
    foreach line $planned {
        lassign [split $line " "] name from to
        swap $name $to
    }
    set taken 0
    foreach line $planned {
        lassign [split $line " "] name from to
        # pin slacks come in the session's unit (ps)
        set worst_through 1e30
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set worst_through [expr {min($worst_through, [get_property $pin slack_max])}]
        }
        if {$worst_through < $::env(HB_HOLD_ECO_SETUP_MARGIN_PS)} {
            swap $name $from
            incr taken
        } else {
            lappend plan [list $name $from $to]
        }
    }
    note [format "after        setup %.1f ps, %d of %d swaps taken back" [worst max] $taken [llength $planned]]
} else {
    stop "the ECO runs at FF, then at SS, not at $corner"
}

eco_write_plan $plan
note "hold eco planned"
close $report
exit 0
