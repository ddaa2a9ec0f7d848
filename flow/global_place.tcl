# ----------------------------------------------------------------------------
# global_place.tcl - global placement and scan stitching
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# ============================================================================
# Report stations
# ============================================================================
# The flops of the hub station, the channel station and the port station are
# set in boxes at the south end of the hub, in the report channel between
# columns 0 and 1, and at the south end of the west strip, and held there
# through global placement, so that the report stream takes the channel
# instead of the spine.
proc hold_station {station x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set row_step  [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set site_step [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first "u_drain_merge/$station." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "no flops of u_drain_merge/$station found"
  }

  # Rows of flops on the site grid, as far apart as the box allows
  set pitch [expr {[[[lindex $flops 0] getMaster] getWidth] + 8 * $site_step}]
  set per_row [expr {($x1 - $x0) / $pitch}]
  set rows [expr {([llength $flops] + $per_row - 1) / $per_row}]
  set stride [expr {min(8, (($y1 - $y0) / $row_step) / $rows)}]
  if {$stride < 1} {
    error "$station does not fit its box"
  }
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
  set index 0
  foreach inst $flops {
    set x [expr {$x0 + ($index % $per_row) * $pitch}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
    set y [expr {$y0 + $stride * $row_step * ($index / $per_row)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "$station: [llength $flops] flops held, $per_row a row, every $stride rows"
  return $flops
}

if {$level eq "biggar_cbt"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set box_top [expr {[$core yMin] + round($report_station_height * $dbu)}]
  set north_west [[$block findInst u_slice_1] getBBox]
  set north_east [[$block findInst u_slice_2] getBBox]
  set south_0    [[$block findInst u_slice_4] getBBox]
  set south_1    [[$block findInst u_slice_5] getBBox]
  set held [concat \
    [hold_station u_hub_station [expr {[$north_west xMax] + 2 * $dbu}] [$core yMin] \
                                [expr {[$north_east xMin] - 2 * $dbu}] $box_top] \
    [hold_station u_channel_station [expr {[$south_0 xMax] - 40 * $dbu}] [$core yMin] \
                                    [expr {[$south_1 xMin] + 40 * $dbu}] [expr {[$south_0 yMin] - $dbu}]] \
    [hold_station u_west_station [$core xMin] [$core yMin] [expr {[$south_0 xMin] - 2 * $dbu}] $box_top]]
}

# The pre-placement repair moved the slice's LVT logic to RVT wholesale
# (87,449 LVT cells before it, 9,304 after, run slice-place-10), so RVT is
# barred while it runs
if {[dict get $pre_place_buffers $level]} {
  set rvt_cells [get_lib_cells */*_ASAP7_75t_R]
  set_dont_use $rvt_cells
  repair_design -pre_placement
  unset_dont_use $rvt_cells
  set_dont_use $dont_use
}

set density [dict get $place_density $level]
if {[dict get $timing_driven $level]} {
  global_placement -timing_driven -density $density
} else {
  global_placement -density $density
}

if {$level eq "biggar_cbt"} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

source $::env(PROJECT)/flow/clock_gates.tcl
source $::env(PROJECT)/flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/5_global_place.odb
