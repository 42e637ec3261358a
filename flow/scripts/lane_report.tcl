set report_name lane
source [file join [file dirname [info script]] report_setup.tcl]

# ring_clk has no common period with the core clocks, and no lane path involves it
suppress_message STA 1010

set report [open $out/lane_[string tolower $corner].txt w]
set paths $out/lane_[string tolower $corner]_paths.rpt
file delete $paths
# report header
foreach {label value} [list corner $corner database $database parasitics $parasitics] {
    set line [format "%-12s %s" $label $value]
    puts $line
    puts $report $line
}

# figures against their limits
set missed 0
proc figure {name value unit limit} {
    global report missed
    set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
    lassign $limit operator bound
    switch -- $operator {
        >= { set met [expr {$value >= $bound}] }
        = { set met [expr {$value == $bound}] }
        info { set met 1 }
        default { error "unknown limit $limit" }
    }
    set line [format "%-32s %9s %-2s  %s" $name $shown $unit $limit]
    if {!$met} {
        append line "  missed"
        incr missed
    }
    puts $line
    puts $report $line
}

# worst path to each endpoint of a lane
# The path ends are read at once, because the next search frees them.
proc lane_paths {lane ports side clock end_pattern} {
    set receive [string match rx* $lane]
    set ends [sta::find_timing_paths [expr {$receive ? "-from" : "-to"}] $ports -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
    set found {}
    foreach end $ends {
        set end_name [get_full_name [$end pin]]
        if {![string match $end_pattern $end_name]} {
            stop "$lane $side path ends at $end_name"
        }
        if {[get_name [$end target_clk]] ne $clock} {
            stop "$lane $side path to $end_name is timed against [get_name [$end target_clk]], not $clock"
        }
        set offset [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
        if {$receive} {
            set offset [expr {$offset - [[[$end path] start_path] arrival]}]
        } elseif {abs($offset) > [[$end target_clk] period] / 2} {
            stop "$lane $side path to $end_name is not checked against the tx_fclk edge of its own launch"
        }
        lappend found [list [expr {[$end slack] * 1e12}] [expr {$offset * 1e12}]]
    }
    if {[llength $found] != [llength $ports]} {
        stop "$lane has [llength $ports] ports and [llength $found] timed $side endpoints"
    }
    return $found
}

proc worst {paths index function} {
    tcl::mathfunc::$function {*}[lmap path $paths { lindex $path $index }]
}

# slacks with the derates and uncertainties of the constraints
foreach lane {0 1} {
    set ports [get_ports rx${lane}_*]
    if {![llength $ports]} {
        stop "no rx$lane ports"
    }
    set setup [lane_paths rx$lane $ports max rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    set hold [lane_paths rx$lane $ports min rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    figure "rx$lane capture flops" [llength $setup] "" "= [llength $ports]"
    figure "rx$lane capture setup slack" [worst $setup 0 min] ps ">= 0"
    figure "rx$lane capture hold slack" [worst $hold 0 min] ps ">= 0"
    report_checks -from $ports -path_delay max -format full_clock_expanded >> $paths
    report_checks -from $ports -path_delay min -format full_clock_expanded >> $paths
}
foreach lane {0 1} {
    set ports [get_ports tx${lane}_*]
    if {![llength $ports]} {
        stop "no tx$lane ports"
    }
    set setup [lane_paths tx$lane $ports max tx_fclk$lane "tx${lane}_*"]
    set hold [lane_paths tx$lane $ports min tx_fclk$lane "tx${lane}_*"]
    figure "tx$lane pins" [llength $setup] "" "= [llength $ports]"
    figure "tx$lane setup slack" [worst $setup 0 min] ps ">= 0"
    figure "tx$lane hold slack" [worst $hold 0 min] ps ">= 0"
    report_checks -to $ports -path_delay max -format full_clock_expanded >> $paths
    report_checks -to $ports -path_delay min -format full_clock_expanded >> $paths
}

# Offsets are taken without derates, so the common clock path cancels. An rx
# offset is the data arrival after the clock at the capture flop, each counted
# from its own pin.
unset_timing_derate

foreach lane {0 1} {
    set ports [get_ports rx${lane}_*]
    set latest [worst [lane_paths rx$lane $ports max rx_fclk$lane "u_rx_lane$lane.capture_*/D"] 1 max]
    set earliest [worst [lane_paths rx$lane $ports min rx_fclk$lane "u_rx_lane$lane.capture_*/D"] 1 min]
    figure "rx$lane data after clock latest" $latest ps info
    figure "rx$lane data after clock earliest" $earliest ps info
}
foreach lane {0 1} {
    set ports [get_ports tx${lane}_*]
    set latest [worst [lane_paths tx$lane $ports max tx_fclk$lane "tx${lane}_*"] 1 max]
    set earliest [worst [lane_paths tx$lane $ports min tx_fclk$lane "tx${lane}_*"] 1 min]
    figure "tx$lane latest pin after fclk" $latest ps info
    figure "tx$lane earliest pin after fclk" $earliest ps info
    figure "tx$lane pin spread" [expr {$latest - $earliest}] ps info
}

if {$missed} {
    set line "lane report failed"
} else {
    set line "lane report passed"
}
puts $report $line
close $report
puts $line
exit [expr {$missed > 0}]
