# ----------------------------------------------------------------------------
# extract.tcl - SPEF of a routed database, in a session of its own
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT)/flow/open.tcl
set spef_file $::env(SPEF_FILE)

# write_spef only reports, and writes nothing, where extraction found no wire
file delete -force $spef_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
file delete -force $level.totCap
if {![file exists $spef_file]} {
  error "no SPEF written to $spef_file: extraction found no routed wire"
}
