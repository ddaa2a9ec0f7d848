# ----------------------------------------------------------------------------
# clock_balance.tcl - slice clock arrival against the top's registers
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/slice_views.tcl
set internal {}
foreach role {slow typical fast} {
  dict set internal $role [slice_clock_inside $role]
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
