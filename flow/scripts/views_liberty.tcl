source $::env(VIEWS_KIT)/liberty_suppressions.tcl
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
source [file join [file dirname [info script]] views_parasitics.tcl]

# The project SDC is read without its set_driving_cell, because write_timing_model
# would add the driver's delay to every arc from a port, the clock ports included.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set skipped_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {
  incr ::skipped_drivers
}
source $::env(VIEWS_PROJECT_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $skipped_drivers set_driving_cell commands of the project SDC left out"

# The model's arcs are scalars, valid at one input slew, so each input port is
# given the slew that the left-out driving cell gives there on the flat design
# (from the flat timing of this corner); the clock insertion and the first
# stages behind each port are then timed at the slew of the SDC's context.
set slewed 0
set in [open $::env(VIEWS_FLAT_TIMING)]
while { [gets $in line] >= 0 } {
  if { [lindex $line 0] ne "slew" } {
    continue
  }
  lassign $line - port rise_max fall_max rise_min fall_min
  set port [get_ports $port]
  set_input_transition -rise -max $rise_max $port
  set_input_transition -fall -max $fall_max $port
  set_input_transition -rise -min $rise_min $port
  set_input_transition -fall -min $fall_min $port
  incr slewed
}
close $in
if { $slewed != [llength [all_inputs]] } {
  error "the flat timing gives the slew of $slewed of [llength [all_inputs]] inputs"
}
puts "views: $slewed inputs given the slew of the SDC's driving cell on the flat design"

# The SDC sets the output loads after the parasitics were read, which OpenSTA
# times wrongly until the SPEF is read again (as in the flat timing).
source [file join [file dirname [info script]] views_parasitics.tcl]

write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) $::env(VIEWS_LIB)

# OpenSTA sets the derates aside while it writes the model, so the setup and hold
# arcs of each input are worked out again from the derated paths of this session,
# with the same margin as write_timing_model: data delay from the pin, less the
# capture clock's latency, plus the check.
proc input_margins { port } {
  set margins {}
  foreach rf {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
        if { ![$end is_check] || [$end is_path_delay] } {
          continue
        }
        set path [$end path]
        set data [expr { [$path arrival] - [[$path start_path] arrival] }]
        set latency [$end target_clk_delay]
        if { $side eq "max" } {
          set check setup
          set margin [expr { $data - $latency + [$end margin] }]
        } else {
          set check hold
          set margin [expr { $latency - $data + [$end margin] }]
        }
        set margin [sta::time_sta_ui $margin]
        set key [list [get_name [$end target_clk]] $check $rf]
        if { ![dict exists $margins $key] || $margin > [dict get $margins $key] } {
          dict set margins $key $margin
        }
      }
    }
  }
  return $margins
}

proc derated_group { lines margins } {
  set text [join $lines "\n"]
  if { ![regexp -line {^\s*related_pin\s*:\s*"([^"]+)";} $text -> related]
       || ![regexp -line {^\s*timing_type\s*:\s*(setup|hold)_rising;} $text -> check] } {
    return $lines
  }
  set result {}
  set rf ""
  foreach line $lines {
    regexp {^\s*(rise|fall)_constraint\(} $line -> rf
    if { $rf ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] } {
      set key [list $related $check $rf]
      if { [dict exists $margins $key] } {
        set line [format "%s%.5f%s" $head [dict get $margins $key] $tail]
        incr ::derated
      } else {
        incr ::undetermined
      }
    }
    lappend result $line
  }
  return $result
}

# every path search warns again that clk_core and ring_clk share no period
suppress_message STA 1010

# The writer orders the timing groups of a pin differently from run to run, so
# they are sorted by related pin and type to keep the file the same for the same
# layout. The generated clocks on tx_fclk0 and tx_fclk1 give each of those
# outputs two arcs from itself, which readers ignore, so those are left out.
set in [open $::env(VIEWS_LIB)]
set lines [split [read $in] "\n"]
close $in
set kept {}
set pin ""
set group {}
set groups {}
set dropped 0
set derated 0
set undetermined 0
foreach line $lines {
  if { [llength $group] } {
    lappend group $line
    if { $line eq "      \}" } {
      set text [join $group "\n"]
      set related ""
      set type ""
      regexp -line {^\s*related_pin\s*:\s*"([^"]+)";} $text -> related
      regexp -line {^\s*timing_type\s*:\s*(\S+);} $text -> type
      if { $related eq $pin } {
        incr dropped
      } else {
        lappend groups [list "$related $type" $group]
      }
      set group {}
    }
    continue
  }
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  if { $line eq "      timing() \{" } {
    set group [list $line]
    continue
  }
  if { $line eq "    \}" } {
    if { [lsearch -regexp [lmap item $groups { lindex $item 0 }] { (setup|hold)_rising$}] >= 0 } {
      set margins [input_margins [get_ports $pin]]
      set groups [lmap item $groups { list [lindex $item 0] [derated_group [lindex $item 1] $margins] }]
    }
    foreach item [lsort -index 0 $groups] {
      lappend kept {*}[lindex $item 1]
    }
    set groups {}
  }
  lappend kept $line
}
if { [llength $groups] } {
  error "timing groups after the last pin of $::env(VIEWS_LIB)"
}
puts "views: $dropped timing groups from an output to itself left out"
puts "views: $derated input checks derated, $undetermined left as written"

# the generator goes in the library's comment, which the sign-off comparison skips
set text [join $kept "\n"]
set comment "generated by flow/scripts/views_liberty.tcl (make views) from $::env(VIEWS_RUN)"
if { [regsub -line {^(\s*comment\s*:\s*)"";} $text "\\1\"$comment\";" text] != 1 } {
  error "no empty library comment in $::env(VIEWS_LIB)"
}
set out [open $::env(VIEWS_LIB) w]
puts -nonewline $out $text
close $out
puts "views: wrote $::env(VIEWS_LIB)"
