set report_name hold-census
if {[info exists ::env(HB_CENSUS_DUMP)] && $::env(HB_CENSUS_DUMP) ne ""} {
    # names only: no timer needed
    if {![info exists ::env(HB_REPORT_DB)] || ![file readable $::env(HB_REPORT_DB)]} {
        puts "hold-census report failed: cannot read HB_REPORT_DB"
        exit 1
    }
    read_db $::env(HB_REPORT_DB)
    set file [open $::env(HB_CENSUS_DUMP) w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            puts $file [$inst getName]
            incr count
        }
    }
    close $file
    puts "hold-census names $count"
    puts "hold-census report passed"
    exit 0
}
source [file join [file dirname [info script]] report_setup.tcl]
suppress_message STA 1010
set block [ord::get_db_block]

# stage of each buffer: the first earlier database that holds its name
# The names of an earlier stage come from a run of this script with
# HB_CENSUS_DUMP set, on that stage's database.
set stages {}
set first_stage [dict create]
if {[info exists ::env(HB_CENSUS_NAMES)]} {
    foreach {stage path} $::env(HB_CENSUS_NAMES) {
        if {![file readable $path]} {
            stop "cannot read the names of stage $stage in $path"
        }
        lappend stages $stage
        set file [open $path]
        foreach name [split [string trim [read $file]] "\n"] {
            if {$name ne "" && ![dict exists $first_stage $name]} {
                dict set first_stage $name $stage
            }
        }
        close $file
    }
}
set final_stage "later"
lappend stages $final_stage

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc register_class {inst pin} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        regsub {\[[0-9]+\]$} $pin {} bus
        return "SRAM $bus"
    }
    if {$pin eq "SI"} {
        return "scan input"
    }
    if {$pin eq "SE"} {
        return "scan enable"
    }
    if {[string match ICG* $master]} {
        return "clock gate enable"
    }
    switch -regexp -- $name {
        {^u_rx_lane[01]\.u_fifo\.entry_q} { return "RX FIFO entries" }
        {^u_rx_lane[01]\.} { return "RX lane, other" }
        {^u_tx_lane[01]\.} { return "TX pin registers" }
        {^u_engine[01]\.u_ana_pipe\.} { return "analyzer pipe" }
        {^u_engine[01]\.u_gen_pipe\.} { return "generator pipe" }
        {^u_engine[01]\.} { return "engine, other" }
        {^u_ring} { return "register ring" }
        default { return "other" }
    }
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}

# endpoints that a hold buffer delays: forward through hold buffers and
# through logic, up to registers, macros and ports
proc buffer_endpoints {buffer} {
    set found {}
    set queue [list [[$buffer findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 2000} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list "output port" [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_endpoint $inst]} {
                lappend found [list [register_class $inst $pin] "[$inst getName]/$pin"]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

# class of each buffer: that of most of its endpoints
set buffer_class [dict create]
set endpoints [dict create]
set buffers 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr buffers
    set votes [dict create]
    foreach item [buffer_endpoints $inst] {
        lassign $item class pin
        dict incr votes $class
        dict set endpoints $pin $class
    }
    if {![dict size $votes]} {
        set class "no endpoint"
    } else {
        set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set stage [expr {[dict exists $first_stage [$inst getName]] ? [dict get $first_stage [$inst getName]] : $final_stage}]
    dict incr buffer_class "$class\t$stage"
}

report_open $out/hold_census_[string tolower $corner]_$report_mode.txt
proc line {text} {
    puts $text
    puts $::report $text
}
line [format "mode         %s" $report_mode]
line [format "buffers      %d" $buffers]

# table 1: buffers by class and stage
set classes [lsort -unique [lmap key [dict keys $buffer_class] {lindex [split $key "\t"] 0}]]
set header [format "%-22s" "buffers by class"]
foreach stage $stages {
    append header [format " %8s" $stage]
}
line "$header    total"
foreach class $classes {
    set text [format "%-22s" $class]
    set total 0
    foreach stage $stages {
        set count [expr {[dict exists $buffer_class "$class\t$stage"] ? [dict get $buffer_class "$class\t$stage"] : 0}]
        append text [format " %8d" $count]
        incr total $count
    }
    line "$text [format %8d $total]"
}

# table 2: the hold check at each endpoint whose worst hold path runs
# through a hold buffer, by class. Times in ps:
# slack; the hold buffers' delay on the worst path; the library's hold time
# (margin); clock skew (the capture clock's late arrival, with its derate,
# less the launch clock's early arrival at the starting register); launch
# clock to data at the endpoint without the buffers. Medians, and the largest buffer delay.
proc median {values} {
    set values [lsort -real $values]
    set n [llength $values]
    if {!$n} { return 0.0 }
    expr {$n % 2 ? [lindex $values [expr {$n / 2}]] : ([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}
}
set rows [dict create]
set untimed [dict create]
set unserved [dict create]
dict for {pin class} $endpoints {
    set sta_pin [sta::find_pin $pin]
    set ends {}
    # a check that case analysis disables has no finite hold slack
    if {$sta_pin ne "NULL" && $sta_pin ne ""} {
        set pin_slack [get_property $sta_pin slack_min]
        if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e6} {
            set ends [sta::find_timing_paths -path_delay min -to $sta_pin -group_path_count 1 -endpoint_path_count 1]
        }
    }
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_check]} {
        dict incr untimed $class
        continue
    }
    set end [lindex $ends 0]
    # a check that case analysis disables has no path and no finite slack
    if {![string is double -strict [$end slack]] || abs([$end slack]) > 1e-6} {
        dict incr untimed $class
        continue
    }
    # Everything the path end holds is read before any pin's arrival, since
    # asking for arrivals can free the path ends that the search returned.
    set slack [expr {[$end slack] * 1e12}]
    set margin [expr {[$end margin] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set start [get_full_name [get_property $end startpoint]]
    set buffers_on_path {}
    foreach path_pin [[$end path] pins] {
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $path_pin] -> buffer]} {
            lappend buffers_on_path $buffer
        }
    }
    # the hold buffers' delay on the path, from the early arrivals at their pins
    set buffer_delay 0.0
    foreach buffer $buffers_on_path {
        set output [sta::find_pin $buffer/Y]
        set input [sta::find_pin $buffer/A]
        set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
        set buffer_delay [expr {$buffer_delay + min($rise, $fall)}]
    }
    # launch: the clock's early arrival at the clock pin of the register or
    # macro that starts the path (none for an input port)
    set launch 0.0
    if {[regexp {^(.*)/[A-Za-z_]+$} $start -> start_inst]} {
        foreach clock_pin {CLK rclk wclk} {
            set found [sta::find_pin $start_inst/$clock_pin]
            if {$found ne "NULL" && $found ne ""} {
                set launch [get_property $found arrival_min_rise]
                break
            }
        }
    }
    if {![string is double -strict $launch] || abs($launch) > 1e6} {
        set launch 0.0
    }
    set skew [expr {$capture - $launch}]
    set data [expr {$arrival - $launch - $buffer_delay}]
    # only endpoints whose worst hold path runs through a hold buffer
    if {![llength $buffers_on_path]} {
        dict incr unserved $class
        continue
    }
    dict lappend rows $class [list $slack $buffer_delay $margin $skew $data]
}
line [format "%-22s %6s %7s %7s %7s %7s %7s %7s" "endpoints by class" count slack buffers "max buf" "lib hold" skew data]
foreach class [lsort [dict keys $rows]] {
    set list [dict get $rows $class]
    set columns {}
    foreach index {0 1 2 3 4} {
        lappend columns [median [lmap row $list {lindex $row $index}]]
    }
    set largest [tcl::mathfunc::max {*}[lmap row $list {lindex $row 1}]]
    lassign $columns slack buffer margin skew data
    line [format "%-22s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $class [llength $list] $slack $buffer $largest $margin $skew $data]
}
dict for {class count} $unserved {
    line [format "%-22s %6d with no hold buffer on the worst path" $class $count]
}
dict for {class count} $untimed {
    line [format "%-22s %6d untimed in mode %s" $class $count $report_mode]
}
puts $report "$report_name report passed"
close $report
puts "$report_name report passed"
exit 0
