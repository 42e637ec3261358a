set report_name clock
source [file join [file dirname [info script]] report_setup.tcl]

set report [open $out/clock_[string tolower $corner].txt w]
# report header
foreach {label value} [list corner $corner database $database parasitics $parasitics] {
    set line [format "%-12s %s" $label $value]
    puts $line
    puts $report $line
}

# the limits hold at SS, the FF figures are for information
set missed 0
proc figure {name value unit limit} {
    global report missed corner
    if {$corner ne "SS"} {
        set limit info
    }
    set shown [expr {[string is integer -strict $value] ? $value : [format %.1f $value]}]
    lassign $limit operator bound
    switch -- $operator {
        <= { set met [expr {$value <= $bound}] }
        info { set met 1 }
        default { error "unknown limit $limit" }
    }
    set line [format "%-40s %9s %-2s  %s" $name $shown $unit $limit]
    if {!$met} {
        append line "  missed"
        incr missed
    }
    puts $line
    puts $report $line
}

# Arrivals of the rising edge carry the derates of the constraints. Skew is
# the spread of the late arrivals, to avoid counting the derate twice.
proc clock_figures {name pins insertion_limit skew_limit} {
    if {![llength $pins]} {
        stop "no clock pins for $name"
    }
    set late {}
    set early {}
    foreach pin $pins {
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        foreach arrival [list $latest $earliest] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                stop "no clock arrival at [get_full_name $pin]"
            }
        }
        lappend late $latest
        lappend early $earliest
    }
    figure "$name sinks" [llength $pins] "" info
    figure "$name insertion latest" [tcl::mathfunc::max {*}$late] ps $insertion_limit
    figure "$name insertion earliest" [tcl::mathfunc::min {*}$early] ps info
    figure "$name skew" [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] ps $skew_limit
}

# clk_core over its registers and both clock pins of every register file
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne "fakeregfile_128x64"} {
        lappend core_pins $pin
    }
}
set macro_pins {}
foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} {
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} {
    stop "no register file clock pins"
}
figure "clk_core register file clock pins" [llength $macro_pins] "" info
# Slew at every register file clock pin, the worse of rise and fall. The
# registers' clock pins are held to 60 ps at TT by sign-off; the register files'
# clock pins, 25 fF each, are held here to 80 ps at SS.
set macro_slew 0.0
foreach pin $macro_pins {
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
            stop "no slew at [get_full_name $pin]"
        }
        set macro_slew [expr {max($macro_slew, $slew)}]
    }
}
figure "clk_core register file clock pin slew" $macro_slew ps "<= 80"
clock_figures clk_core [concat $core_pins $macro_pins] "<= 350" "<= 80"

# forwarded clocks, limited over the capture flops of their lane
foreach lane {0 1} {
    set all_pins [all_registers -clock rx_fclk$lane -clock_pins]
    set capture_pins {}
    foreach pin $all_pins {
        if {[string match "u_rx_lane$lane.capture_*" [get_full_name [$pin instance]]]} {
            lappend capture_pins $pin
        }
    }
    clock_figures "rx_fclk$lane capture" $capture_pins "<= 120" "<= 30"
    clock_figures "rx_fclk$lane tree" $all_pins info info
}

clock_figures ring_clk [all_registers -clock ring_clk -clock_pins] info info

if {$missed} {
    set line "clock report failed"
} else {
    set line "clock report passed"
}
puts $report $line
close $report
puts $line
exit [expr {$missed > 0}]
