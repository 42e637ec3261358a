set report_name inner-setup
source [file join [file dirname [info script]] report_setup.tcl]
if {![info exists ::env(HB_INNER_SETUP_LIMIT_PS)] || ![string is double -strict $::env(HB_INNER_SETUP_LIMIT_PS)]} {
    stop "HB_INNER_SETUP_LIMIT_PS is not set to a number"
}
if {$report_mode ne "func"} {
    stop "the report is made in mode func, not $report_mode"
}
# ring_clk has no common period with the core clocks
suppress_message STA 1010

report_open $out/inner_setup_[string tolower $corner].txt

set launch_pins [all_registers -clock clk_core -clock_pins]
set capture_pins [all_registers -clock clk_core -data_pins]
if {![llength $launch_pins] || ![llength $capture_pins]} {
    stop "no register of clk_core found"
}
set ends [sta::find_timing_paths -path_delay max -from $launch_pins -to $capture_pins \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
    stop "no clk_core path inside the block timed"
}
set end [lindex $ends 0]
set slack [expr {[$end slack] * 1e12}]
set failed 0
if {$corner eq "SS"} {
    set bound [format ">= %.1f" $::env(HB_INNER_SETUP_LIMIT_PS)]
    if {$slack < $::env(HB_INNER_SETUP_LIMIT_PS)} {
        append bound "  missed"
        set failed 1
    }
} else {
    set bound info
}
foreach line [list [format "clk_core inner setup %7.1f ps  %s" $slack $bound] \
                  [format "clk_core inner path from %s to %s" [get_full_name [get_property $end startpoint]] \
                       [get_full_name [$end pin]]]] {
    puts $line
    puts $report $line
}
set result [expr {$failed ? "failed" : "passed"}]
puts $report "$report_name report $result"
close $report
puts "$report_name report $result"
exit $failed
