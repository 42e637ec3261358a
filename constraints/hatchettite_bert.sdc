# with no SIGNOFF_MODE, as in the flow, the mode is func and scan_en stays free
set mode func
set scan_held 0
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set scan_held 1
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is func or shift, not $mode"
}
if {$mode eq "shift"} {
    set core_period 10000.0
    set ring_period 10000.0
} else {
    set core_period 1071.674
    set ring_period 8000.0
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# rx lane clocks
create_clock -name rx_fclk0 -period $core_period [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period $core_period [get_ports rx_fclk1]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# tx lane clocks
create_generated_clock -name tx_fclk0 -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports clk_core] -divide_by 1 -invert [get_ports tx_fclk1]

# uncertainty and variation
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file macros have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan enable
if {$mode eq "shift"} {
    # shift mode holds every scan flop on its scan input and every clock gate open
    set_case_analysis 1 [get_ports scan_en]
} elseif {$scan_held} {
    # functional mode runs with scan off, so only the data inputs of the scan flops are live
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# the limit stays under the 320 ps end of the kit's delay tables, so no delay is extrapolated
set_max_transition 250 [current_design]

# port budgets count from the mean clock arrival at the registers once the tree is built,
# so this file is sourced again after clock tree synthesis
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival ring_clk]
set rx_outside(0) [at_mean_arrival rx_fclk0]
set rx_outside(1) [at_mean_arrival rx_fclk1]

# shift mode gives every port 30% of its 10 ns period
set shift_budget 3000

# request ports
set request_ports [get_ports {req0_* req1_*}]
set request_budget [expr {$mode eq "shift" ? $shift_budget : 520}]
set_input_delay {*}$core_outside -max $request_budget $request_ports
set_input_delay {*}$core_outside -min 0 $request_ports

# rx lanes
foreach lane {0 1} {
    set rx_ports [get_ports rx${lane}_*]
    if {$mode eq "shift"} {
        set_input_delay {*}$rx_outside($lane) -max $shift_budget $rx_ports
        set_input_delay {*}$rx_outside($lane) -min 0 $rx_ports
    } else {
        set_input_delay -clock rx_fclk$lane -max 901.67 $rx_ports
        set_input_delay -clock rx_fclk$lane -min 170 $rx_ports
    }
}

# tx lanes
foreach lane {0 1} {
    set tx_ports [get_ports tx${lane}_*]
    if {$mode eq "shift"} {
        set_output_delay {*}$core_outside -max $shift_budget $tx_ports
        set_output_delay {*}$core_outside -min 0 $tx_ports
        continue
    }
    set_output_delay -clock tx_fclk$lane -clock_fall -max -70 $tx_ports
    set_output_delay -clock tx_fclk$lane -clock_fall -min 70 $tx_ports

    # each tx pin is checked against the tx_fclk edge made from the same clk_core edge,
    # so the 70 ps either side of that edge is both the setup and the hold requirement.
    # tx_fclk is clk_core inverted with no divider or mux, which the bench asserts every
    # cycle (tx_fclk0/1 the inverse of clk_core, one rise per cycle)
    set_multicycle_path -setup 0 -to $tx_ports
    set_multicycle_path -hold -1 -to $tx_ports
}

# alarms
set alarm_ports [get_ports {lop0_* lop1_*}]
set alarm_budget [expr {$mode eq "shift" ? $shift_budget : 430}]
set_output_delay {*}$core_outside -max $alarm_budget $alarm_ports
set_output_delay {*}$core_outside -min 0 $alarm_ports

# ring
set ring_in_ports [get_ports ring_in_*]
set ring_out_ports [get_ports ring_out_*]
set ring_budget [expr {$mode eq "shift" ? $shift_budget : 3600}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports
set_output_delay {*}$ring_outside -max $ring_budget $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# scan chains
set scan_budget [expr {$mode eq "shift" ? $shift_budget : 300}]
foreach chain {0 1 2 3 4 5 6 7} {
    switch $chain {
        5 { set outside $rx_outside(0) }
        6 { set outside $rx_outside(1) }
        7 { set outside $ring_outside }
        default { set outside $core_outside }
    }
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max $scan_budget [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# every register below is read only after a synchronizer has passed its qualifier, so its
# setup check becomes a 1 ns bound without clock latency and its hold check is dropped
set crossing_bound 1000

# synchronizer first stages
set sync_first [get_cells *.u_sync_*.stage1_q*]
# the first stage of each two-flop synchronizer samples a signal of another clock
set_max_delay -ignore_clock_latency $crossing_bound -to $sync_first
set_false_path -hold -to $sync_first

# rx fifo entries
set fifo_entries [get_cells *.u_fifo.entry_q*]
# clk_core reads an entry only after the gray write pointer has crossed
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# ring handshake data
set held_access [get_cells {u_ring_handshake.acc_cmd* u_ring_handshake.acc_channel* u_ring_handshake.acc_wdata*}]
# the ring side holds the access stable from its request until the acknowledge returns
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $held_access
set_false_path -hold -from [get_clocks ring_clk] -to $held_access

set held_response [get_cells {u_ring_handshake.rsp_status_q* u_ring_handshake.rsp_rdata_q*}]
# the core side holds the response stable while its acknowledge crosses to the ring side
set_max_delay -ignore_clock_latency $crossing_bound -from $held_response -to [get_clocks ring_clk]
set_false_path -hold -from $held_response -to [get_clocks ring_clk]

# resets
set reset_ports [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_ring_n}]
# reset pins assert asynchronously and are released through a reset synchronizer in each domain
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# scan enable in the flow
if {!$scan_held} {
    set_input_delay {*}$core_outside -max 300 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

    set foreign_clocks [get_clocks {rx_fclk0 rx_fclk1 ring_clk}]
    # scan_en changes only while the clocks are stopped, so its paths into the other domains keep a bound alone
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports scan_en] -to $foreign_clocks
    set_false_path -hold -from [get_ports scan_en] -to $foreign_clocks
}
