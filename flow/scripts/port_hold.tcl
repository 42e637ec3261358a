set report_name port-hold-$::env(HB_REPORT_MODE)
source [file join [file dirname [info script]] report_setup.tcl]
if {![info exists ::env(HB_PORT_HOLD_MARGIN_PS)] || ![string is double -strict $::env(HB_PORT_HOLD_MARGIN_PS)]} {
    stop "HB_PORT_HOLD_MARGIN_PS is not set to a number"
}
set margin $::env(HB_PORT_HOLD_MARGIN_PS)

# ring_clk has no common period with the core clocks
suppress_message STA 1010

report_open $out/port_hold_[string tolower $corner]_$report_mode.txt

# worst hold slack from each scan input and to each scan output
set ports [get_ports {scan_in[*] scan_out[*]}]
if {[llength $ports] != 16} {
    stop "found [llength $ports] scan ports, not 16"
}
set missed 0
foreach port [lsort -dictionary [lmap item $ports {get_full_name $item}]] {
    set side [expr {[string match scan_in* $port] ? "-from" : "-to"}]
    set ends [sta::find_timing_paths $side [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} {
        stop "no hold path [string range $side 1 end] $port"
    }
    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
    set line [format "%-6s %-12s %7.1f ps  >= %s" $report_mode $port $slack $margin]
    if {$slack < $margin} {
        append line "  missed"
        incr missed
    }
    puts $line
    puts $report $line
}

set verdict [expr {$missed ? "failed" : "passed"}]
puts $report "$report_name report $verdict"
close $report
puts "$report_name report $verdict"
exit [expr {$missed ? 1 : 0}]
