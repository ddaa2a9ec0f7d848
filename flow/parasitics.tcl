# ----------------------------------------------------------------------------
# parasitics.tcl - extracted SPEF and timing of one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT)/flow/open.tcl
set spef_file $build_dir/11_final_$corner_role.spef

# write_spef only reports, and writes nothing, where extraction found no wire
file delete -force $spef_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $spef_file
file delete -force $level.totCap
if {![file exists $spef_file]} {
  error "no SPEF written for $corner_role: extraction found no routed wire"
}

# The summary is timed on the SPEF as written. Timed on the extraction
# in the session itself, the routed slice read -200.3 ps at the slow corner
# where the written SPEF gives -851.7 ps (run slice-drt-2).
read_spef $spef_file

set report_parasitics extracted
source $::env(PROJECT)/flow/report.tcl
report_clock_skew > $build_dir/reports/$stage.clock.rpt
report_clock_latency >> $build_dir/reports/$stage.clock.rpt
if {$level eq "biggar_cbt"} {
  source $::env(PROJECT)/flow/clock_balance.tcl
}
