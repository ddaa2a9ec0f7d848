# ----------------------------------------------------------------------------
# floorplan_top.tcl - top outline, slices, keep-out, pins and taps
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Outline
# ============================================================================
set slice [$db findMaster cbt_slice]
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# Columns from west to east: strip, 0, channel, 1, hub, 2, channel, 3, margin
set column_x [list $west_strip_width]
lappend column_x [expr {[lindex $column_x 0] + $slice_width + $channel_width}]
lappend column_x [expr {[lindex $column_x 1] + $slice_width + $hub_width}]
lappend column_x [expr {[lindex $column_x 2] + $slice_width + $channel_width}]
set hub_x0 [expr {[lindex $column_x 1] + $slice_width}]
set hub_x1 [lindex $column_x 2]
set die_width [expr {[lindex $column_x 3] + $slice_width + $east_margin_width}]

# Rows from south to north: report channel, row 1, spine, row 0, edge. The
# report stream runs from the hub's south end along the south edge to the
# west strip, which keeps its 155 signals off the spine.
set row_y [list [expr {$report_channel_width + $slice_height + $spine_width}] $report_channel_width]
set die_height [expr {$report_channel_width + 2 * $slice_height + $spine_width + $north_edge_width}]
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "Top die %.3f x %.3f um, ratio %.3f, hub %.3f to %.3f um" \
      $die_width $die_height [expr {$die_width / $die_height}] $hub_x0 $hub_x1]

set core_box [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Slices
# ============================================================================
foreach {name column row} $slice_sites {
  if {[$block findInst $name] eq "NULL"} {
    error "slice instance $name not found"
  }
  set orient [dict get $slice_orient [list $column $row]]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] -orientation $orient
}

# ============================================================================
# Keep-out
# ============================================================================
# The monitor site is centred on the north edge inside the hub. It takes no
# cells and no wires below M8.
set keepout_x0 [expr {($hub_x0 + $hub_x1 - $keepout_size) / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set keepout_y1 $die_height
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Rows are cut at the keep-out, so that no tap or filler lands in it
set cut_x0 [expr {round($keepout_x0 * $dbu)}]
set cut_x1 [expr {round($keepout_x1 * $dbu)}]
set cut_y0 [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y0 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set site    [$row getSite]
  set step    [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set x_start [$box xMin]
  set x_end   [$box xMax]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $x_start) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x_start $y $orient HORIZONTAL $west_sites $step
  }
  set east_start [expr {int(ceil(double($cut_x1 - $x_start) / $step)) * $step + $x_start}]
  set east_sites [expr {($x_end - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
  }
}
set tech [$db getTech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# ============================================================================
# Pins
# ============================================================================
# The APB port, pclk, presetn and the scan ports are on the south edge, APB
# and the pclk chain under the hub next to the control unit. The clk chains'
# ports lie under column 0, where the chains enter the first slice and leave
# the last one. The report port
# enters the west edge at its south end, beside its station. The command and
# acknowledge ports, clk and rst_n take the rest of the west edge.
set apb_pins {}
set scan_pins {}
set report_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(p[a-z]+|scan_in\[4\]|scan_out\[4\])} $name]} {
    lappend apb_pins $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend scan_pins $name
  } elseif {[regexp {^rpt_} $name]} {
    lappend report_pins $name
  } else {
    lappend west_pins $name
  }
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-*" $report_station_height]
set_io_pin_constraint -pin_names $report_pins -region [format "left:0-%.3f" $report_station_height]
set_io_pin_constraint -pin_names $apb_pins -region [format "bottom:%.3f-%.3f" $hub_x0 $hub_x1]
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.3f-%.3f" \
  [lindex $column_x 0] [expr {[lindex $column_x 0] + $slice_width}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/2_floorplan.odb
