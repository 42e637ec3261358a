proc stop {reason} {
    set line "clock report failed: $reason"
    if {[info exists ::report]} {
        puts $::report $line
        close $::report
    }
    puts $line
    exit 1
}

foreach variable {HB_REPORT_CORNER HB_REPORT_DB HB_REPORT_DIR FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
}
set corner [string toupper $::env(HB_REPORT_CORNER)]
if {$corner ni {SS FF}} {
    stop "HB_REPORT_CORNER is SS or FF, not $::env(HB_REPORT_CORNER)"
}
set database $::env(HB_REPORT_DB)
if {![file readable $database]} {
    stop "cannot read $database"
}
set out $::env(HB_REPORT_DIR)
file mkdir $out

# one corner per session, because a generated clock's latency would mix corners
set kit $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $database

# every cell needs a timing model
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} {
        stop "[$inst getName] is a [$master getName], which no Liberty file read here describes"
    }
}

# parasitics
source $kit/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes, no [file tail $spef] found"
} else {
    # clock nets are routed on M5 and above
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no [file tail $spef] and no global routes found"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file dirname [info script]]/../../constraints/hatchettite_bert.sdc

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
