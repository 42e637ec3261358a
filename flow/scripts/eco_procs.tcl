# planner session
proc eco_plan {script corner database plan log settings} {
    if {[catch {
        exec env HB_REPORT_CORNER=$corner HB_REPORT_DB=$database HB_REPORT_DIR=$::env(REPORTS_DIR) \
            HB_ECO_PLAN=$plan {*}$settings \
            openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(HB_SCRIPTS)/$script \
            > $log 2>@1
    } message]} {
        utl::error FLW 950 "ECO planning by $script at $corner failed, see $log: $message"
    }
    if {![file readable $plan]} {
        utl::error FLW 951 "ECO planning by $script at $corner wrote no plan, see $log"
    }
}

# plan into the flow's database
# The routes are left as they are, because every twin keeps the cell's outline
# and pins.
proc eco_apply {plan} {
    set block [ord::get_db_block]
    set count 0
    set file [open $plan]
    while {[gets $file line] >= 0} {
        # names keep their escapes, so the line is split, not read as a list
        set fields [split $line " "]
        if {[llength $fields] != 3} {
            utl::error FLW 952 "ECO plan line '$line' is not instance, old master, new master"
        }
        lassign $fields name from to
        set inst [$block findInst $name]
        if {$inst == "NULL" || [[$inst getMaster] getName] ne $from} {
            utl::error FLW 953 "ECO: $name is not a $from here"
        }
        set master [[ord::get_db] findMaster $to]
        if {$master == "NULL" || ![$inst swapMaster $master]} {
            utl::error FLW 954 "ECO: cannot swap $name to $to"
        }
        incr count
    }
    close $file
    return $count
}

# twin of a standard cell at another threshold (SL, L or R) with the same
# outline and pins, or nothing
proc eco_twin {master vt} {
    if {![regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] "_ASAP7_75t_$vt" name] || $name eq [$master getName]} {
        return ""
    }
    set other [[ord::get_db] findMaster $name]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        if {[$other findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $other
}

# planner report line, written to the log as well
proc note {line} {
    puts $line
    puts $::report $line
}

proc eco_write_plan {plan} {
    set file [open $::env(HB_ECO_PLAN) w]
    foreach item $plan {
        puts $file [join $item " "]
    }
    close $file
}

# plan at HB_ECO_PLAN as a list of {instance old-master new-master}
proc eco_read_plan {} {
    set file [open $::env(HB_ECO_PLAN)]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return [lmap line $lines { split $line " " }]
}

# worst slack over the path groups, in ps
proc eco_worst {side} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        stop "no $side path timed"
    }
    return [expr {[tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] * 1e12}]
}

# planner session: an instance to another master, by name
proc eco_swap {name to} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
}

# planner session: the first of the cells (timer instances) not yet tried
# whose master, at threshold from (any if empty), has a twin at threshold vt is
# swapped to it and added to the plan; every cell looked at counts as tried.
# The caller's variables named by tried and plan hold a dict and a list.
# Returns 1 if a cell was swapped.
proc eco_swap_first {cells vt tried_name plan_name {from ""}} {
    upvar 1 $tried_name tried $plan_name plan
    foreach inst $cells {
        set dbinst [sta::sta_to_db_inst $inst]
        set name [$dbinst getName]
        if {[dict exists $tried $name]} {
            continue
        }
        dict set tried $name 1
        set master [$dbinst getMaster]
        if {$from ne "" && ![string match *_ASAP7_75t_$from [$master getName]]} {
            continue
        }
        set other [eco_twin $master $vt]
        if {$other eq ""} {
            continue
        }
        lappend plan [list $name [$master getName] [$other getName]]
        replace_cell $inst [lindex [get_lib_cells */[$other getName]] 0]
        return 1
    }
    return 0
}

# worst slack (max or min) of the paths through a cell; pin slacks come in the
# session's unit (ps)
proc eco_worst_through {name side} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

# planner session: every variable set (a margin, *_PS, to a number), and the
# report of this corner opened
proc eco_session {name variables} {
    foreach variable $variables {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} {
            stop "$variable is not set"
        }
        if {[string match *_PS $variable] && ![string is double -strict $::env($variable)]} {
            stop "$variable is not a number"
        }
    }
    # ring_clk has no common period with the core clocks
    suppress_message STA 1010
    report_open $::out/${name}_[string tolower $::corner].txt
}

# flow session: one ECO planned by script in a session of each corner in
# turn, on a copy of the database, then applied here; returns the swaps made
proc eco_round {script corners plan stem settings} {
    set database $::env(RESULTS_DIR)/[file rootname [file tail $plan]]_db.odb
    write_db $database
    file delete $plan
    foreach corner $corners {
        eco_plan $script $corner $database $plan $::env(LOG_DIR)/${stem}_[string tolower $corner].log $settings
    }
    set count [eco_apply $plan]
    file delete $database
    return $count
}

# planner session: a path's data cells from the endpoint back (the path lists
# its pins in that order), then the launch register
proc eco_path_cells {end} {
    set top [sta::top_instance]
    set start [get_property $end startpoint]
    set launch [get_full_name [$start instance]]
    set cells {}
    foreach pin [[$end path] pins] {
        if {[get_full_name $pin] eq [get_full_name $start]} {
            break
        }
        if {[get_property -quiet $pin direction] ne "output"} {
            continue
        }
        set inst [$pin instance]
        if {$inst ne $top && [get_full_name $inst] ne $launch} {
            lappend cells $inst
        }
    }
    if {[$start instance] ne $top} {
        lappend cells [$start instance]
    }
    return $cells
}

# planner session: the plan written, the report closed, the session ended
proc eco_finish {plan} {
    eco_write_plan $plan
    note "$::report_name planned"
    close $::report
    exit 0
}
