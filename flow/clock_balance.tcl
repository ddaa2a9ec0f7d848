# ----------------------------------------------------------------------------
# clock_balance.tcl - slice clock arrival against the top's registers
# ----------------------------------------------------------------------------

# A slice view folds the slice's own insertion delay into its check and
# output arcs, and states it once more as min_clock_tree_path and
# max_clock_tree_path on clk. The slice's registers are taken to see the
# clock at the pin's arrival plus the middle of the two rising values.
set internal {}
foreach role {slow typical fast} {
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
  dict set internal $role [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

lassign [::clock_arrival::measure clk] name pins means
set report [open $build_dir/reports/$stage.balance.rpt w]
puts $report [format "%-12s %-8s %10s %10s %10s %10s %10s" slice corner pin_ps inside_ps flops_ps top_ps offset_ps]
foreach inst [get_cells -filter "ref_name == cbt_slice" *] {
  set pin [get_pins [get_full_name $inst]/clk]
  dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk] {
    set role [expr {$corner in {slow typical fast} ? $corner : $corner_role}]
    set arrival [sta::time_sta_ui $time]
    set flops [expr {$arrival + [dict get $internal $role]}]
    set top [sta::time_sta_ui [dict get $means $corner]]
    puts $report [format "%-12s %-8s %10.1f %10.1f %10.1f %10.1f %10.1f" [get_full_name $inst] $role \
                  $arrival [dict get $internal $role] $flops $top [expr {$flops - $top}]]
  }
}
close $report
