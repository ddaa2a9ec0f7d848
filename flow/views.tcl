# ----------------------------------------------------------------------------
# views.tcl - abstract and timing model for one corner
# ----------------------------------------------------------------------------

# The timing model is written without a driver on clk (see the slice SDC)
set ::cbt_views 1
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
source $::env(PROJECT)/flow/open.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Parasitics of the corner's SPEF where the source is routed
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner_role -cell_name $level $views_dir/${level}_$corner_role.lib
if {$corner_role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# The slice's abstract blocks M1 to M6 over the whole outline, and allows the
# mirrored orientations used at the top
if {$corner_role eq "slow" && $level eq "cbt_slice"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set outline [format "0 0 %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set file [open $views_dir/cbt_slice.lef r]
  set text [read $file]
  close $file
  set obs_start [string first "  OBS" $text]
  set head [string range $text 0 $obs_start-1]
  set tail [string range $text $obs_start end]
  regsub -all {RECT +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ ;} $tail "RECT  $outline ;" tail
  regsub {CLASS BLOCK ;} $head "CLASS BLOCK ;\n  SYMMETRY X Y ;" head
  set file [open $views_dir/cbt_slice.lef w]
  puts -nonewline $file "$head$tail"
  close $file
}
