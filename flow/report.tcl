# ----------------------------------------------------------------------------
# report.tcl - timing, size and Vt figures of one stage
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(STAGE)

# Size
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
    dict incr vt_count $tag
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / max($cells, 1)}]

# Timing, on placement parasitics unless the stage names others
set parasitics [expr {[info exists report_parasitics] ? $report_parasitics : "placement"}]
if {$parasitics ne "extracted"} {
  estimate_parasitics -$parasitics
}
set wns      [sta::worst_slack_cmd max]
set tns      [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

set summary [open $build_dir/reports/$stage.summary w]
puts $summary [format "%-22s %s" stage $stage]
puts $summary [format "%-22s %.1f" wns_ps [sta::time_sta_ui $wns]]
puts $summary [format "%-22s %.1f" tns_ps [sta::time_sta_ui $tns]]
puts $summary [format "%-22s %.1f" hold_wns_ps [sta::time_sta_ui $hold_wns]]
puts $summary [format "%-22s %.1f" hold_tns_ps [sta::time_sta_ui $hold_tns]]
puts $summary [format "%-22s %s" parasitics $parasitics]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" taps $taps]
puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %.1f" core_area_um2 $core_area]
puts $summary [format "%-22s %.1f" utilization_pct $utilization]
puts $summary [format "%-22s %d / %d / %d" vt_rvt_lvt_slvt [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL]]
puts $summary [format "%-22s %.1f" slvt_pct $slvt_pct]
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/$stage.paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/$stage.hold.rpt
report_cell_usage -file $build_dir/reports/$stage.cells.rpt
