proc stop {reason} {
    set line "$::report_name report failed: $reason"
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

# The kit's clock gates qualify the falling arc from CLK to GCLK with
# (ENA) + (!ENA * SE). With scan_en held at 1 in mode shift the timer then
# drops that arc, and every register behind a gate loses its clock, so the
# sequential libraries are read from a copy without the condition.
proc liberty_view {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        return $path
    }
    file mkdir $::out/liberty
    set copy $::out/liberty/[file tail $path]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# one corner per session, because a generated clock's latency would mix corners
set kit $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $kit/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
        if {[string match SEQ_* $pattern]} {
            set library [liberty_view $library]
        }
        read_liberty $library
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
} elseif {[llength [lsearch -all -inline -not [lmap net [$block getNets] {$net getWire}] NULL]]} {
    # detailed routes and no SPEF yet: extract, as the final report does
    if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
        stop "$database is routed and has no SPEF, and RCX_RULES names no readable rules file"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    # the extraction reaches the timer only through a SPEF, as in the final report
    set extracted $out/[file rootname [file tail $database]]_extracted_[string tolower $corner].spef
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from detailed routes with [file tail $::env(RCX_RULES)], no [file tail $spef] found"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes, no [file tail $spef] found"
} else {
    # clock nets are routed on M5 and above
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no [file tail $spef] and no global routes found"
}

# one mode per session, func unless HB_REPORT_MODE names another
set report_mode func
if {[info exists ::env(HB_REPORT_MODE)] && $::env(HB_REPORT_MODE) ne ""} {
    set report_mode $::env(HB_REPORT_MODE)
}
if {$report_mode ni {func shift}} {
    stop "HB_REPORT_MODE is func or shift, not $report_mode"
}
set ::env(SIGNOFF_MODE) $report_mode
set ::clock_tree_built 1
source [file dirname [info script]]/../../constraints/hatchettite_bert.sdc

# report file, opened with the session's header, which goes to the log as well
proc report_open {path} {
    set ::report [open $path w]
    foreach {label value} [list corner $::corner database $::database parasitics $::parasitics] {
        set line [format "%-12s %s" $label $value]
        puts $line
        puts $::report $line
    }
}
