# ----------------------------------------------------------------------------
# global_place.tcl - global placement and scan stitching
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# ============================================================================
# Report stations
# ============================================================================
# The flops of the hub station and of the port station are set in boxes at
# the south ends of the hub and of the west strip, and held there through
# global placement, so that the report stream between them takes the report
# channel instead of the spine.
if {$level eq "biggar_cbt"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set row_step [expr {round($row_height * $dbu)}]
  set site_step [expr {round($site_width * $dbu)}]
  set box_top [expr {[$core yMin] + round($report_station_height * $dbu)}]
  set station_boxes [list \
    u_hub_station  [[$block findInst u_slice_1] getBBox] [[$block findInst u_slice_2] getBBox] \
    u_west_station {} [[$block findInst u_slice_4] getBBox]]
  set held {}
  foreach {station west_box east_box} $station_boxes {
    set x0 [expr {$west_box eq "" ? [$core xMin] : [$west_box xMax] + 2 * $dbu}]
    set x1 [expr {[$east_box xMin] - 2 * $dbu}]
    set flops {}
    foreach inst [$block getInsts] {
      if {[string first "u_drain_merge/$station." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      error "no flops of u_drain_merge/$station found"
    }

    # Rows of flops four cell rows apart, on the site grid
    set pitch [expr {[[[lindex $flops 0] getMaster] getWidth] + 8 * $site_step}]
    set per_row [expr {($x1 - $x0) / $pitch}]
    set index 0
    foreach inst $flops {
      set x [expr {$x0 + ($index % $per_row) * $pitch}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
      set y [expr {[$core yMin] + 8 * $row_step * ($index / $per_row)}]
      if {$y + $row_step > $box_top} {
        error "$station does not fit its box"
      }
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr index
    }
    puts "$station: [llength $flops] flops held at the south end"
  }
}

if {[dict get $timing_driven $level]} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

if {$level eq "biggar_cbt"} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

source $::env(PROJECT)/flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/5_global_place.odb
