# ----------------------------------------------------------------------------
# slice_views.tcl - slice insertion delay from its timing view
# ----------------------------------------------------------------------------

# A slice view folds the slice's own insertion delay into its check and
# output arcs, and states it once more as min_clock_tree_path and
# max_clock_tree_path on clk. The slice's registers are taken to see the
# clock at the pin's arrival plus the middle of the two rising values.
proc slice_clock_inside {role} {
  set file [open $::env(SLICE_VIEWS)/cbt_slice_$role.lib r]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "cbt_slice_$role.lib has no ${kind}_clock_tree_path on clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
