set report_name interface
if {[info exists ::env(HB_REPORT_MODE)] && $::env(HB_REPORT_MODE) ne ""} {
    set report_name interface-$::env(HB_REPORT_MODE)
}
source [file join [file dirname [info script]] report_setup.tcl]

# ring_clk has no common period with the core clocks
suppress_message STA 1010

report_open $out/interface_[string tolower $corner]_$report_mode.txt
proc put {line} {
    puts $line
    puts $::report $line
}
put [format "%-12s %s" mode $report_mode]

set short 0
proc figure {name value unit {notes {}}} {
    set line [format "%-40s %9.1f %s" $name $value $unit]
    foreach note $notes {
        append line "  $note"
    }
    put [string trimright $line]
}

proc count {name value} {
    put [format "%-40s %7d" $name $value]
}

set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    dict set macros [get_full_name $cell] 1
}
if {![dict size $macros]} {
    stop "no fakeregfile_128x64 instances"
}

# a path through a register file rests on its typical-only model
proc through_macro {end} {
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0 && [dict exists $::macros [string range $name 0 [expr {$slash - 1}]]]} {
            return 1
        }
    }
    return 0
}

# worst path of one side from an input port or to an output port, against its expected clock
proc port_path {group port side clock} {
    set name [get_full_name $port]
    set inward [expr {[get_property $port direction] eq "input"}]
    set ends [sta::find_timing_paths [expr {$inward ? "-from" : "-to"}] $port -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        stop "$group has no $side path [expr {$inward ? "from" : "to"}] $name"
    }
    set end [lindex $ends 0]
    if {[get_name [$end target_clk]] ne $clock} {
        stop "$group $side path of $name is timed against [get_name [$end target_clk]], not $clock"
    }
    return $end
}

proc group_ports {group pattern expected} {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] != $expected} {
        stop "$group has [llength $ports] ports, not $expected"
    }
    count "$group ports" [llength $ports]
    return $ports
}

proc notes {estimate margin} {
    set notes {}
    if {$estimate} {
        lappend notes estimate
    }
    if {$margin < 0} {
        lappend notes short
        incr ::short
    }
    return $notes
}

# Inputs are stated against the capturing clock's rising edge at the block's
# clock pin. Given is what the constraints allow the sender, needed is what
# the block takes, and their difference is the slack.
proc input_group {group pattern expected clock} {
    set ports [group_ports $group $pattern $expected]
    set setup_margin Inf
    set hold_margin Inf
    set estimate 0
    foreach port $ports {
        set end [port_path $group $port max $clock]
        set arrival [[[$end path] start_path] arrival]
        set slack [$end slack]
        if {$slack < $setup_margin} {
            set setup_margin $slack
            set setup_given [expr {[[$end target_clk] period] - $arrival}]
        }
        set estimate [expr {$estimate || [through_macro $end]}]

        set end [port_path $group $port min $clock]
        set slack [$end slack]
        if {$slack < $hold_margin} {
            set hold_margin $slack
            set hold_given [[[$end path] start_path] arrival]
        }
        set estimate [expr {$estimate || [through_macro $end]}]
    }
    # rounded first, so that the three figures add up as printed
    foreach side {setup hold} {
        set given [expr {round([set ${side}_given] * 1e13) / 10.0}]
        set margin [expr {round([set ${side}_margin] * 1e13) / 10.0}]
        set word [expr {$side eq "setup" ? "before" : "after"}]
        figure "$group $side given $word $clock" $given ps
        figure "$group $side needed $word $clock" [expr {$given - $margin}] ps [notes $estimate 0]
        figure "$group $side margin" $margin ps [notes $estimate $margin]
    }
    port_drive $group $ports
}

# Outputs are stated from the launching clock's rising edge at the block's clock pin.
proc output_group {group pattern expected clock} {
    set ports [group_ports $group $pattern $expected]
    set latest -Inf
    set earliest Inf
    set setup_margin Inf
    set hold_margin Inf
    set estimate 0
    foreach port $ports {
        set end [port_path $group $port max $clock]
        set latest [expr {max($latest, [$end data_arrival_time])}]
        set setup_margin [expr {min($setup_margin, [$end slack])}]
        set estimate [expr {$estimate || [through_macro $end]}]

        set end [port_path $group $port min $clock]
        set earliest [expr {min($earliest, [$end data_arrival_time])}]
        set hold_margin [expr {min($hold_margin, [$end slack])}]
        set estimate [expr {$estimate || [through_macro $end]}]
    }
    figure "$group latest change after $clock" [expr {$latest * 1e12}] ps [notes $estimate 0]
    figure "$group earliest change after $clock" [expr {$earliest * 1e12}] ps [notes $estimate 0]
    figure "$group setup margin" [expr {$setup_margin * 1e12}] ps [notes $estimate [expr {$setup_margin * 1e12}]]
    figure "$group hold margin" [expr {$hold_margin * 1e12}] ps [notes $estimate [expr {$hold_margin * 1e12}]]
    port_drive $group $ports
}

# slew at the pins with the constraints' driver and load, and what the pins present
proc port_drive {group ports} {
    set slew 0
    set load 0
    set drivers {}
    foreach port $ports {
        set slew [expr {max($slew, [get_property $port slew_max])}]
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            sta::redirect_string_begin
            report_net $name
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                stop "cannot read the capacitance of net $name"
            }
            set load [expr {max($load, $high eq "" ? $low : $high)}]
        } else {
            set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
            if {[llength $driver] != 1} {
                stop "$name has [llength $driver] driver pins"
            }
            dict set drivers [get_property [$driver instance] ref_name] 1
        }
    }
    figure "$group slew at pins" $slew ps
    if {[dict size $drivers]} {
        put [format "%-40s %s" "$group pin drivers" [lsort [dict keys $drivers]]]
    } else {
        figure "$group load at pins" $load fF
    }
}

# clock pins
proc clock_pin {clock pins} {
    if {![llength $pins]} {
        stop "no register clock pins on $clock"
    }
    set late {}
    set early {}
    foreach pin $pins {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    foreach arrival [concat $late $early] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            stop "$clock has a register clock pin with no arrival"
        }
    }
    count "$clock sinks" [llength $pins]
    figure "$clock insertion min" [tcl::mathfunc::min {*}$early] ps
    figure "$clock insertion mean" [mean_clock_arrival $clock] ps
    figure "$clock insertion max" [tcl::mathfunc::max {*}$late] ps
}

# clk_core counts both clock pins of every register file, as the clock report does
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "fakeregfile_128x64"} {
        lappend core_pins $pin
    }
}
foreach pin [get_pins -of_objects [get_cells [dict keys $macros]]] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
        lappend core_pins $pin
    }
}
clock_pin clk_core $core_pins
foreach clock {rx_fclk0 rx_fclk1 ring_clk} {
    clock_pin $clock [all_registers -clock $clock -clock_pins]
}

# tx_fclk falls at its pin after each rising edge of clk_core at the clk_core pin
foreach lane {0 1} {
    set port [get_ports -quiet tx_fclk$lane]
    if {[llength $port] != 1} {
        stop "no tx_fclk$lane port"
    }
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {min max} {
        set times [dict values [::clock_arrival::edges $vertex fall $side]]
        if {[llength $times] != 1} {
            stop "tx_fclk$lane has [llength $times] $side arrivals of its falling edge"
        }
        figure "tx_fclk$lane pin delay $side" [expr {[lindex $times 0] * 1e12}] ps
    }
}

# scan_en is held by case analysis in both modes
set scan_en [get_ports -quiet scan_en]
if {[llength $scan_en] != 1} {
    stop "no scan_en port"
}
set held [sta::pin_case_logic_value [sta::get_port_pin_error port $scan_en]]
if {$held ni {0 1}} {
    stop "scan_en is not held by case analysis"
}
foreach side {max min} {
    if {[llength [sta::find_timing_paths -from $scan_en -path_delay $side -group_path_count 1]]} {
        stop "scan_en is held at $held and still timed"
    }
}
put [format "%-40s %7d" "scan_en held at" $held]

if {$report_mode eq "func"} {
    foreach lane {0 1} {
        input_group rx$lane rx${lane}_* 142 rx_fclk$lane
    }
    foreach engine {0 1} {
        input_group req$engine req${engine}_* 15 clk_core
    }
    input_group ring_in ring_in_* 9 ring_clk
    foreach engine {0 1} {
        output_group lop$engine lop${engine}_* 11 clk_core
    }
    output_group ring_out ring_out_* 9 ring_clk

    # TX margins carry the derates, uncertainty and reconvergence pessimism of the constraints
    foreach lane {0 1} {
        set ports [group_ports tx$lane tx${lane}_* 142]
        foreach side {max min} {
            set margin Inf
            foreach port $ports {
                set end [port_path tx$lane $port $side tx_fclk$lane]
                set margin [expr {min($margin, [$end slack] * 1e12)}]
                if {[through_macro $end]} {
                    stop "tx$lane path to [get_full_name $port] runs through a register file"
                }
            }
            figure "tx$lane [expr {$side eq "max" ? "setup" : "hold"}] margin" $margin ps [notes 0 $margin]
        }
        port_drive tx$lane $ports
    }

    # The TX window is taken without derates, so that the common clock path
    # cancels, from tx_fclk's falling edge at its own pin.
    unset_timing_derate
    foreach lane {0 1} {
        set offsets {}
        foreach port [get_ports tx${lane}_*] {
            foreach side {max min} {
                set end [port_path tx$lane $port $side tx_fclk$lane]
                set offset [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
                if {abs($offset) > [[$end target_clk] period] / 2} {
                    stop "tx$lane path to [get_full_name $port] is not checked against the tx_fclk edge of its own launch"
                }
                lappend offsets [expr {$offset * 1e12}]
            }
        }
        figure "tx$lane latest change after tx_fclk$lane" [tcl::mathfunc::max {*}$offsets] ps
        figure "tx$lane earliest change after tx_fclk$lane" [tcl::mathfunc::min {*}$offsets] ps
    }
} else {
    foreach chain {0 1 2 3 4 5 6 7} {
        switch $chain {
            5 { set clock rx_fclk0 }
            6 { set clock rx_fclk1 }
            7 { set clock ring_clk }
            default { set clock clk_core }
        }
        input_group scan_in\[$chain\] scan_in\[$chain\] 1 $clock
        output_group scan_out\[$chain\] scan_out\[$chain\] 1 $clock
    }
}

if {$short} {
    count "margins short" $short
}
put "$report_name report passed"
close $report
exit 0
