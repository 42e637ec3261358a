set corner $::env(HB_STUDY_CORNER)
set study_lane $::env(HB_STUDY_LANE)
set out $::env(HB_STUDY_OUT)
set tree_db $::env(HB_STUDY_TREE)
set sdc [file normalize [file dirname [info script]]/../../constraints/hatchettite_bert.sdc]
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# one corner only
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

set have_tree [file exists $tree_db]
read_db [expr {$have_tree ? $tree_db : $::env(HB_STUDY_DB)}]
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(SIGNOFF_MODE) func
source $sdc
estimate_parasitics -placement

set report [open $out/lane_study_$corner.txt w]
proc figure {name value {unit ps}} {
    upvar report report
    set line [format "%-34s %10.1f %s" $name $value $unit]
    puts $line
    puts $report $line
}

# rx_fclk wire estimate before the tree
set block [ord::get_db_block]
set wire_r [est::wire_clk_resistance [sta::cmd_scene]]
set wire_c [est::wire_clk_capacitance [sta::cmd_scene]]
set units [$block getDbUnitsPerMicron]
foreach rx_lane {0 1} {
    set pin_box [[lindex [[$block findBTerm rx_fclk$rx_lane] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sinks [all_registers -clock rx_fclk$rx_lane -clock_pins]
    foreach group {capture all} {
        set xs {}
        set ys {}
        foreach pin $sinks {
            set instance [sta::sta_to_db_inst [$pin instance]]
            if {$group eq "capture" && ![string match "*.capture_*" [$instance getName]]} continue
            set box [$instance getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {![llength $xs]} {
            error "no $group register of rx_fclk$rx_lane found"
        }
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        set reach [expr {(max(abs($x_high - $pin_x), abs($x_low - $pin_x)) + max(abs($y_high - $pin_y), abs($y_low - $pin_y))) / double($units)}]
        set elmore [expr {0.5 * $wire_r * $wire_c * pow($reach * 1e-6, 2) * 1e12}]
        figure "rx$rx_lane $group sinks" [expr {[llength $xs] / 2}] ""
        figure "rx$rx_lane $group box width" [expr {($x_high - $x_low) / double($units)}] um
        figure "rx$rx_lane $group box height" [expr {($y_high - $y_low) / double($units)}] um
        figure "rx$rx_lane $group farthest from pin" $reach um
        figure "rx$rx_lane $group unbuffered wire" $elmore
    }
}

# trial clock trees
if {!$have_tree} {
    # the forwarded clock cells must hang on the tree like any other clk_core load
    unset_dont_touch [get_cells u_tx_lane*.u_fclk*.u_*]

    # SLVT buffers in clusters of 40 sinks leave three levels over the 1,300 sinks of each rx
    # lane, where LVT buffers in the default clusters took four levels and about 150 ps at SS
    # the tree builder runs once a session, so clk_core gets the same buffers
    set cluster_size [expr {[info exists ::env(HB_STUDY_CLUSTER)] ? $::env(HB_STUDY_CLUSTER) : 40}]
    set buffers [expr {[info exists ::env(HB_STUDY_BUFFERS)] ? $::env(HB_STUDY_BUFFERS) : {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}}]
    clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size
    write_db $tree_db
}
set ::clock_tree_built 1
source $sdc
estimate_parasitics -placement

# rx_fclk insertion on the trial tree
foreach rx_lane {0 1} {
    lassign [::clock_arrival::measure rx_fclk$rx_lane] name pins means
    foreach group {capture all} {
        set times {}
        dict for {pin corners} $pins {
            if {$group eq "capture" && ![string match "*.capture_*" [get_full_name $pin]]} continue
            lappend times [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
        figure "rx$rx_lane $group insertion max" [tcl::mathfunc::max {*}$times]
        figure "rx$rx_lane $group insertion min" [tcl::mathfunc::min {*}$times]
        figure "rx$rx_lane $group skew" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
}
foreach rx_lane {0 1} {
    set rx_ports [get_ports rx${rx_lane}_*]
    foreach side {max min} name {setup hold} {
        set ends [sta::find_timing_paths -from $rx_ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        figure "rx$rx_lane capture $name slack" [tcl::mathfunc::min {*}[lmap end $ends { expr {[$end slack] * 1e12} }]]
    }
}
set capture [lindex [get_cells u_rx_lane0.capture_data_q*] 0]
report_checks -to [get_pins [get_full_name $capture]/D] -path_delay max -format full_clock_expanded > $out/lane_study_${corner}_rx0.rpt

# tx lane slack per pin
set tx_ports [get_ports tx${study_lane}_*]
proc lane_slacks {ports side} {
    set found {}
    foreach end [sta::find_timing_paths -to $ports -path_delay $side -endpoint_path_count 1 -group_path_count 100000] {
        dict set found [get_full_name [$end pin]] [list [expr {[$end slack] * 1e12}] \
            [expr {([$end data_arrival_time] - [$end target_clk_delay]) * 1e12}]]
    }
    return $found
}
proc worst {slacks index op} {
    tcl::mathfunc::$op {*}[lmap {pin values} $slacks { lindex $values $index }]
}
proc at {slacks pin} {
    lindex [dict get $slacks $pin] 0
}

set setup [lane_slacks $tx_ports max]
set hold [lane_slacks $tx_ports min]
set setup_pin [lindex [lsort -real -index 1 [lmap {pin values} $setup { list $pin [lindex $values 0] }]] 0 0]
set hold_pin [lindex [lsort -real -index 1 [lmap {pin values} $hold { list $pin [lindex $values 0] }]] 0 0]

# pessimism removal is switched off once to see its credit on the shared clk_core path
sta::set_crpr_enabled 0
set setup_no_crpr [lane_slacks $tx_ports max]
set hold_no_crpr [lane_slacks $tx_ports min]
sta::set_crpr_enabled 1

# with the derates removed, the remaining slack change is the variation of the unshared cells
unset_timing_derate
set setup_nominal [lane_slacks $tx_ports max]
set hold_nominal [lane_slacks $tx_ports min]

set ocv_setup [expr {[at $setup_nominal $setup_pin] - [at $setup $setup_pin]}]
set ocv_hold [expr {[at $hold_nominal $hold_pin] - [at $hold $hold_pin]}]
figure "tx$study_lane pins" [dict size $setup] ""
figure "tx$study_lane crpr credit setup" [expr {[at $setup $setup_pin] - [at $setup_no_crpr $setup_pin]}]
figure "tx$study_lane crpr credit hold" [expr {[at $hold $hold_pin] - [at $hold_no_crpr $hold_pin]}]
figure "tx$study_lane unshared ocv setup" $ocv_setup
figure "tx$study_lane unshared ocv hold" $ocv_hold
figure "tx$study_lane window left late" [expr {70 - 25 - $ocv_setup}]
figure "tx$study_lane window left early" [expr {70 - 8 - $ocv_hold}]
figure "tx$study_lane latest pin after fclk" [worst $setup_nominal 1 max]
figure "tx$study_lane earliest pin after fclk" [worst $hold_nominal 1 min]
figure "tx$study_lane pin spread" [expr {[worst $setup_nominal 1 max] - [worst $hold_nominal 1 min]}]
figure "tx$study_lane setup slack" [at $setup $setup_pin]
figure "tx$study_lane hold slack" [at $hold $hold_pin]
close $report

# worst pins in full, with the derates back
source $sdc
report_checks -to [get_ports $setup_pin] -path_delay max -format full_clock_expanded > $out/lane_study_${corner}_setup.rpt
report_checks -to [get_ports $hold_pin] -path_delay min -format full_clock_expanded > $out/lane_study_${corner}_hold.rpt
