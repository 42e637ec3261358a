set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { !$routed } {
  error "the database has no detailed routing to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_KIT)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
file delete [[ord::get_db_block] getName].totCap
puts "views: wrote $::env(VIEWS_SPEF)"
