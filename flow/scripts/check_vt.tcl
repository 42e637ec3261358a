set limit [expr { [info exists ::env(HB_SLVT_LIMIT)] ? $::env(HB_SLVT_LIMIT) : 28.0 }]
if { ![string is double -strict $limit] } {
  puts "vt check failed: HB_SLVT_LIMIT '$limit' is not a number"
  exit 1
}

# the database comes from openroad -db or from HB_CHECK_DB
if { [ord::get_db_block] == "NULL" } {
  if { ![info exists ::env(HB_CHECK_DB)] || ![file readable $::env(HB_CHECK_DB)] } {
    puts "vt check failed: no database, give openroad -db or a readable HB_CHECK_DB"
    exit 1
  }
  read_db $::env(HB_CHECK_DB)
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "vt check failed: the database holds no block"
  exit 1
}

# flavour from the master suffix, physical-only cells and macros left out
set counts [dict create SLVT 0 LVT 0 RVT 0]
set unparsed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
       [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { lappend unparsed "[$inst getName] ($name)" }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if { $total == 0 } {
  puts "vt check failed: no standard cells in [$block getName]"
  exit 1
}
dict for {flavour count} $counts {
  puts [format "%-5s %7d cells %6.2f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
puts [format "total %7d cells" $total]

# A cell of another library would make the shares wrong, so it fails the check.
if { $unparsed != {} } {
  puts "vt check failed: [llength $unparsed] cells of no known flavour, first [lindex $unparsed 0]"
  exit 1
}
set share [expr { 100.0 * [dict get $counts SLVT] / $total }]
if { $share > $limit } {
  puts [format "vt check failed: SLVT share %.2f%% is above %s%%" $share $limit]
  exit 1
}
puts [format "vt check passed: SLVT share %.2f%%, limit %s%%" $share $limit]
