# clk_core leaves at TT on release 1.2's extracted wires, for the new flops' clocks
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach pattern {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                     SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
    }
}
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO1_START_ODB)
read_sdc $::env(ECO1_START_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO1_START_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a leaf is ungated when only buffers and inverters lie between it and clk_core
proc ungated {net} {
    for {set hops 0} {$hops < 40} {incr hops} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk_core"}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set out [open $::env(ECO1_LEAVES) w]
puts $out "# net driver x_um y_um sinks worst_slew_ps ungated"
foreach net [$block getNets] {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [$driver getName]] || [llength $sinks] == 0} {
        continue
    }
    set worst 0.0
    foreach iterm $sinks {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    lassign [[$driver getBBox] xMin] x
    set box [$driver getBBox]
    puts $out [format "%s %s %.3f %.3f %d %.2f %d" [$net getName] [$driver getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [llength $sinks] $worst [ungated $net]]
}
close $out
puts "eco1 leaves written"
