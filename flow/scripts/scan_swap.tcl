source $::env(HB_SCRIPTS)/sync_stages.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [synchronizer_stages $block]

set scan_enable [[$block findBTerm scan_en] getNet]

# SI pins wait for the chains on one tie net, which the floorplan step splits into one tie a flop
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie_cell]
[$tie_inst findITerm $tie_port] connect $tie_net

set swapped 0
set kept {}
set other {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
      lappend other "$name $master_name"
    }
    continue
  }

  # synchronizer stages stay plain flops
  if { [lsearch -exact $synchronizers $inst] >= 0 || [regexp {(^|[./])u_rst[A-Za-z0-9_]*sync} $name] } {
    lappend kept "$name $master_name"
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "No scan flop for $master_name ($name)."
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "swapped to SDFH: $swapped"
puts $report "kept as synchronizer stages: [llength $kept]"
puts $report "other sequential cells (no scan twin or asynchronous reset): [llength $other]"
puts $report ""
foreach line [concat $kept $other] {
  puts $report $line
}
close $report
utl::info FLW 902 "Scan swap: $swapped flops to SDFH, [llength $kept] synchronizer stages kept,\
  [llength $other] other sequential cells left."

# The swap replaces instances and drops them from the exceptions that named
# them, so the constraints are read again onto the new flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
