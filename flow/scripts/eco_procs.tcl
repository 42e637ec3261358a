# Threshold-swap ECOs. The planners (tx_eco.tcl, hold_eco.tcl) run in a session
# of one corner on a copy of the database and write a plan, one swap a line
# (instance, old master, new master), which the flow's session then applies.
# A swap keeps the cell's outline and pins, so the routes stand.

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
