set report_name lane
source [file join [file dirname [info script]] report_setup.tcl]

# ring_clk has no common period with the core clocks, and no lane path involves it
suppress_message STA 1010

set lane_dir $out
if {[info exists ::env(HB_LANE_REPORT_DIR)] && $::env(HB_LANE_REPORT_DIR) ne ""} {
    set lane_dir $::env(HB_LANE_REPORT_DIR)
}
file mkdir $lane_dir
set report [open $lane_dir/hatchettite_bert_lanes_[string tolower $corner].txt w]
puts $report "lane report by flow/scripts/lane_report.tcl on $database at $corner"
set paths $out/lane_[string tolower $corner]_paths.rpt
file delete $paths

# report header
foreach {label value} [list corner $corner database $database parasitics $parasitics] {
    set line [format "%-12s %s" $label $value]
    puts $line
    puts $report $line
}

# lane budgets of the specification
set lane_signals 142
set insertion_limit 120
set skew_limit 30
set tx_window 70

# figures against their limits
set missed 0
proc figure {name value unit limit} {
    global report missed
    set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
    lassign $limit operator bound
    switch -- $operator {
        >= { set met [expr {$value >= $bound}] }
        <= { set met [expr {$value <= $bound}] }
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

# one row per flop or pin, in the file, and in the log as well when it misses
proc row {port instance values met} {
    global report missed
    set line [format "%-18s %-52s" $port $instance]
    foreach value $values {
        append line [format " %9s" [expr {$value eq "" ? "-" : [format %.1f $value]}]]
    }
    if {!$met} {
        append line "  missed"
        incr missed
        puts $line
    }
    puts $report $line
}

# worst path to each endpoint of a lane, keyed by lane signal
# The path ends are read at once, because the next search frees them.
proc lane_paths {lane ports side clock end_pattern} {
    set receive [string match rx* $lane]
    set ends [sta::find_timing_paths [expr {$receive ? "-from" : "-to"}] $ports -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
    set found [dict create]
    foreach end $ends {
        set end_name [get_full_name [$end pin]]
        if {![string match $end_pattern $end_name]} {
            stop "$lane $side path ends at $end_name"
        }
        if {[get_name [$end target_clk]] ne $clock} {
            stop "$lane $side path to $end_name is timed against [get_name [$end target_clk]], not $clock"
        }
        set start [[$end path] start_path]
        set start_name [get_full_name [$start pin]]
        set offset [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
        if {$receive} {
            set signal $start_name
            set instance [get_full_name [[$end pin] instance]]
            set data [expr {[$end data_arrival_time] - [$start arrival]}]
            set offset [expr {$offset - [$start arrival]}]
        } else {
            if {abs($offset) > [[$end target_clk] period] / 2} {
                stop "$lane $side path to $end_name is not checked against the tx_fclk edge of its own launch"
            }
            set signal $end_name
            set instance [get_full_name [[$start pin] instance]]
            set data [$end data_arrival_time]
        }
        if {[dict exists $found $signal]} {
            stop "$lane signal $signal reaches both [dict get $found $signal instance] and $instance"
        }
        dict set found $signal [dict create instance $instance slack [expr {[$end slack] * 1e12}] \
            clock [expr {[$end target_clk_delay] * 1e12}] data [expr {$data * 1e12}] \
            offset [expr {$offset * 1e12}]]
    }
    return $found
}

proc field {paths signal key} {
    if {[dict exists $paths $signal]} {
        return [dict get $paths $signal $key]
    }
    return ""
}

proc extreme {function paths key} {
    set values [lmap signal [dict keys $paths] { dict get $paths $signal $key }]
    if {![llength $values]} {
        stop "no timed lane paths"
    }
    tcl::mathfunc::$function {*}$values
}

proc signal_names {ports} {
    lsort -dictionary [lmap port $ports { get_full_name $port }]
}

# slacks with the derates and uncertainties of the constraints
foreach lane {0 1} {
    set ports [get_ports rx${lane}_*]
    if {![llength $ports]} {
        stop "no rx$lane ports"
    }
    set rx_setup($lane) [lane_paths rx$lane $ports max rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    set rx_hold($lane) [lane_paths rx$lane $ports min rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    report_checks -from $ports -path_delay max -format full_clock_expanded >> $paths
    report_checks -from $ports -path_delay min -format full_clock_expanded >> $paths
}
foreach lane {0 1} {
    set ports [get_ports tx${lane}_*]
    if {![llength $ports]} {
        stop "no tx$lane ports"
    }
    set tx_setup($lane) [lane_paths tx$lane $ports max tx_fclk$lane "tx${lane}_*"]
    set tx_hold($lane) [lane_paths tx$lane $ports min tx_fclk$lane "tx${lane}_*"]
    report_checks -to $ports -path_delay max -format full_clock_expanded >> $paths
    report_checks -to $ports -path_delay min -format full_clock_expanded >> $paths
}

# Offsets are taken without derates, so the common clock path cancels. An rx
# offset is the data arrival after the clock at the capture flop, each counted
# from its own pin.
unset_timing_derate

foreach lane {0 1} {
    set ports [get_ports rx${lane}_*]
    set rx_late($lane) [lane_paths rx$lane $ports max rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    set rx_early($lane) [lane_paths rx$lane $ports min rx_fclk$lane "u_rx_lane$lane.capture_*/D"]
    set ports [get_ports tx${lane}_*]
    set tx_late($lane) [lane_paths tx$lane $ports max tx_fclk$lane "tx${lane}_*"]
    set tx_early($lane) [lane_paths tx$lane $ports min tx_fclk$lane "tx${lane}_*"]
}

# capture flops
# The clock is the late arrival at the flop (the one its hold check sees) and
# the data the late delay from the pin, both with derates as in the slacks.
foreach lane {0 1} {
    puts $report ""
    puts $report [format "%-18s %-52s %9s %9s %9s %9s" "rx$lane port" "capture flop" "clock ps" "data ps" "setup ps" "hold ps"]
    set insertions {}
    foreach signal [signal_names [get_ports rx${lane}_*]] {
        set flop [field $rx_setup($lane) $signal instance]
        if {$flop eq ""} {
            set flop [field $rx_hold($lane) $signal instance]
        }
        set clock [field $rx_hold($lane) $signal clock]
        set setup [field $rx_setup($lane) $signal slack]
        set hold [field $rx_hold($lane) $signal slack]
        set met [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0
            && $clock <= $insertion_limit}]
        if {$clock ne ""} {
            lappend insertions $clock
        }
        row $signal $flop [list $clock [field $rx_setup($lane) $signal data] $setup $hold] $met
    }
    if {![llength $insertions]} {
        stop "rx$lane has no timed capture flop"
    }
    puts $report ""
    figure "rx$lane ports" [llength [get_ports rx${lane}_*]] "" "= $lane_signals"
    figure "rx$lane capture flops" [dict size $rx_setup($lane)] "" "= $lane_signals"
    figure "rx$lane capture setup slack" [extreme min $rx_setup($lane) slack] ps ">= 0"
    figure "rx$lane capture hold slack" [extreme min $rx_hold($lane) slack] ps ">= 0"
    set latest [tcl::mathfunc::max {*}$insertions]
    set earliest [tcl::mathfunc::min {*}$insertions]
    figure "rx$lane insertion latest" $latest ps "<= $insertion_limit"
    figure "rx$lane insertion earliest" $earliest ps info
    figure "rx$lane insertion skew" [expr {$latest - $earliest}] ps "<= $skew_limit"
    figure "rx$lane data after clock latest" [extreme max $rx_late($lane) offset] ps info
    figure "rx$lane data after clock earliest" [extreme min $rx_early($lane) offset] ps info
}

# tx pins, offsets from the falling edge of tx_fclk at the pins
foreach lane {0 1} {
    puts $report ""
    puts $report [format "%-18s %-52s %9s %9s %9s %9s" "tx$lane pin" "register" "latest ps" "early ps" "setup ps" "hold ps"]
    foreach signal [signal_names [get_ports tx${lane}_*]] {
        set register [field $tx_setup($lane) $signal instance]
        set latest [field $tx_late($lane) $signal offset]
        set earliest [field $tx_early($lane) $signal offset]
        set setup [field $tx_setup($lane) $signal slack]
        set hold [field $tx_hold($lane) $signal slack]
        set met [expr {$setup ne "" && $hold ne "" && $latest ne "" && $earliest ne ""
            && $setup >= 0 && $hold >= 0 && $latest <= $tx_window && $earliest >= -$tx_window}]
        row $signal $register [list $latest $earliest $setup $hold] $met
    }
    puts $report ""
    figure "tx$lane pins" [llength [get_ports tx${lane}_*]] "" "= $lane_signals"
    figure "tx$lane timed pins" [dict size $tx_setup($lane)] "" "= $lane_signals"
    figure "tx$lane setup slack" [extreme min $tx_setup($lane) slack] ps ">= 0"
    figure "tx$lane hold slack" [extreme min $tx_hold($lane) slack] ps ">= 0"
    set latest [extreme max $tx_late($lane) offset]
    set earliest [extreme min $tx_early($lane) offset]
    figure "tx$lane latest pin after fclk" $latest ps "<= $tx_window"
    figure "tx$lane earliest pin after fclk" $earliest ps ">= -$tx_window"
    figure "tx$lane pin spread" [expr {$latest - $earliest}] ps info
}

puts $report ""
if {$missed} {
    set line "lane report failed"
} else {
    set line "lane report passed"
}
puts $report $line
close $report
puts $line
exit [expr {$missed > 0}]
