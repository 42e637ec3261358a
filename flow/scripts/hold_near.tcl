set report_name hold-near-$::env(HB_REPORT_MODE)
source [file join [file dirname [info script]] report_setup.tcl]
if {![info exists ::env(HB_HOLD_NEAR_PS)] || ![string is double -strict $::env(HB_HOLD_NEAR_PS)]} {
    stop "HB_HOLD_NEAR_PS is not set to a number"
}

# ring_clk has no common period with the core clocks
suppress_message STA 1010

report_open $out/hold_near_[string tolower $corner]_$report_mode.txt

# every endpoint within the bound of hold
set ends [sta::find_timing_paths -path_delay min -slack_max $::env(HB_HOLD_NEAR_PS) \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set line [format "%-6s %5d endpoints under %s ps" $report_mode [llength $ends] $::env(HB_HOLD_NEAR_PS)]
puts $line
puts $report $line
foreach end $ends {
    set line [format "%-6s %7.2f ps  %s from %s" $report_mode [expr {[$end slack] * 1e12}] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    puts $line
    puts $report $line
}

puts $report "$report_name report passed"
close $report
puts "$report_name report passed"
exit 0
