foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_liberty $::env(VIEWS_MODEL)

# flat figures of the same corner
set flat {}
set reference {}
set in [open $::env(VIEWS_FLAT_TIMING)]
while { [gets $in line] >= 0 } {
  switch -- [lindex $line 0] {
    reference {
      lassign $line - clock - early late
      dict set reference $clock [list $early $late]
    }
    group {
      lassign $line - group setup hold
      dict set flat $group [list $setup $hold]
    }
    slew {
    }
    default {
      error "unparsed line in $::env(VIEWS_FLAT_TIMING): $line"
    }
  }
}
close $in

# wrapper with the block's ports, the model as its one instance
set in [open $::env(VIEWS_NETLIST)]
set declarations {}
while { [gets $in line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name] } {
    lappend declarations [list $direction $range $name]
  } elseif { [regexp {^\s*(wire|endmodule)\M} $line] || [llength $declarations] > 0 && [regexp {^\s*\w+\s+\S+\s*\(} $line] } {
    break
  }
}
close $in
if { [llength $declarations] == 0 } {
  error "no port declarations in $::env(VIEWS_NETLIST)"
}
set wrapper [file join [pwd] liberty_wrapper_$::env(VIEWS_CORNER).v]
set out [open $wrapper w]
puts $out "module hb_model_top ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $out "  $direction $range$name;"
}
puts $out "  hatchettite_bert u_block ([join [lmap item $declarations { string cat ".[lindex $item 2]([lindex $item 2])" }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design hb_model_top

# The project SDC is read as the chip would read it, but for two things.
# Exceptions name cells inside the block, which the model hides, so they are
# left out. Budgets that count from the mean clock arrival at the block's
# registers are moved by that arrival, taken from the flat timing, because the
# model's clock pins are at the block's edge.
source /opt/signoff/sdc.tcl
proc at_mean_arrival { clock } {
  return [list -clock $clock -reference_pin views_mean_arrival]
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  proc $command { args } {}
}
rename set_input_delay views_set_input_delay
rename set_output_delay views_set_output_delay
proc set_input_delay { args } {
  views_port_delay input $args
}
proc set_output_delay { args } {
  views_port_delay output $args
}
proc views_port_delay { direction words } {
  set index [lsearch -exact $words -reference_pin]
  if { $index < 0 } {
    return [views_set_${direction}_delay {*}$words]
  }
  set words [lreplace $words $index [expr { $index + 1 }]]
  set clock [lindex $words [expr { [lsearch -exact $words -clock] + 1 }]]
  if { ![dict exists $::reference $clock] } {
    error "the flat timing gives no reference arrival of $clock"
  }
  lassign [dict get $::reference $clock] early late
  set delay [lindex $words end-1]
  if { ![string is double -strict $delay] } {
    error "cannot read the delay of $direction delay $words"
  }
  set arrival [expr { "-min" in $words ? $early : $late }]
  if { $direction eq "input" } {
    set delay [expr { $delay + $arrival }]
  } else {
    set delay [expr { $delay - $arrival }]
  }
  views_set_${direction}_delay {*}[lreplace $words end-1 end-1 $delay]
}

set ::env(SIGNOFF_MODE) func
set sdc [open $::env(VIEWS_PROJECT_SDC)]
set text [read $sdc]
close $sdc
if { [regsub -line {^\s*source /opt/signoff/sdc.tcl\s*$} $text {} text] != 1 } {
  error "$::env(VIEWS_PROJECT_SDC) does not source /opt/signoff/sdc.tcl on a line of its own"
}
namespace eval :: $text
set_propagated_clock [all_clocks]

# model against flat, group by group
source [file join [file dirname [info script]] views_groups.tcl]
set tolerance $::env(VIEWS_LIBERTY_TOLERANCE)
set failed {}
set out [open $::env(VIEWS_LIBERTY_CHECK) w]
puts $out "# $::env(VIEWS_CORNER): worst slack in ps of the Liberty model and of the flat timing, tolerance $tolerance ps"
puts $out "# group check model flat difference result"
dict for { group slacks } [group_slacks] {
  foreach check {setup hold} model $slacks flat_slack [dict get $flat $group] {
    if { $group in $::env(VIEWS_UNMODELLED) || "$group:$check" in $::env(VIEWS_UNMODELLED) } {
      set result "not modelled"
      set line [format "%-9s %-5s %8s %8.1f %8s  %s" $group $check - $flat_slack - $result]
    } elseif { $model eq "" } {
      set result "not timed"
      lappend failed "$group $check"
      set line [format "%-9s %-5s %8s %8.1f %8s  %s" $group $check - $flat_slack - $result]
    } else {
      set difference [expr { $model - $flat_slack }]
      set result [expr { abs($difference) <= $tolerance ? "pass" : "fail" }]
      if { $result eq "fail" } {
        lappend failed "$group $check"
      }
      set line [format "%-9s %-5s %8.1f %8.1f %+8.1f  %s" $group $check $model $flat_slack $difference $result]
    }
    puts $out $line
    puts "views: $line"
  }
}
close $out

if { [llength $failed] } {
  error "the $::env(VIEWS_CORNER) model misses the flat timing on [join $failed {, }]"
}
puts "views: wrote $::env(VIEWS_LIBERTY_CHECK)"
