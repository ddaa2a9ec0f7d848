# ----------------------------------------------------------------------------
# floorplan_slice.tcl - slice outline, SRAMs, pins and taps
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Outline
# ============================================================================
# Standard-cell area counts every flop as the scan flop it becomes
set swap_area {}
foreach {plain scan} $scan_flop_swap {
  set master [$db findMaster ${scan}_ASAP7_75t_R]
  dict set swap_area ${plain}_ASAP7_75t_R [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $swap_area [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $swap_area [$master getName]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The slice is taller than wide by the amount that makes the die 2:1
set height_excess [expr {($west_strip_width + 2 * $channel_width + $hub_width + $east_margin_width \
                          - 2 * $spine_width - 2 * $south_edge_width - 2 * $north_edge_width) / 4.0}]

# Core area at the target utilization after repair, with taps every
# tap_distance in each row
set core_area [expr {($cell_area + $macro_area) * $slice_repair_growth / $slice_utilization}]
set core_width [expr {(-$height_excess + sqrt($height_excess ** 2 + 4 * $core_area)) / 2.0}]
set tap_area [expr {($core_width + $height_excess) / $row_height * ($core_width / $tap_distance + 2) * 0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area + $tap_area) * $slice_repair_growth / $slice_utilization}]
set core_width [expr {(-$height_excess + sqrt($height_excess ** 2 + 4 * $core_area)) / 2.0}]

# Die sides: an odd multiple of half the macro step, so that mirrored copies
# keep their pins on the top's tracks
set die_width  [expr {ceil(($core_width + 2 * $slice_core_margin - $macro_step_x / 2) / $macro_step_x) * $macro_step_x + $macro_step_x / 2}]
set die_height [expr {round(($die_width + $height_excess - $macro_step_y / 2) / $macro_step_y) * $macro_step_y + $macro_step_y / 2}]
puts [format "Outline at the target utilization %.3f x %.3f um" $die_width $die_height]

# The outline is frozen at RTL freeze, and later RTL fills it at a higher
# utilization
lassign $slice_die_size die_width die_height
set core_box [list $slice_core_margin $slice_core_margin \
                   [expr {$die_width - $slice_core_margin}] [expr {$die_height - $slice_core_margin}]]
puts [format "Cell area %.1f um2, macro area %.1f um2, tap area %.1f um2" $cell_area $macro_area $tap_area]
puts [format "Slice die %.3f x %.3f um, synthesized utilization %.1f%%, %.1f%% after repair growth" $die_width $die_height \
      [expr {100.0 * ($cell_area + $macro_area + $tap_area) / (($die_width - 2 * $slice_core_margin) * ($die_height - 2 * $slice_core_margin))}] \
      [expr {100.0 * ($cell_area + $macro_area + $tap_area) * $slice_repair_growth / (($die_width - 2 * $slice_core_margin) * ($die_height - 2 * $slice_core_margin))}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# SRAMs
# ============================================================================
# Two stacks against the north edge, pins facing the logic between them
lassign $core_box core_x0 core_y0 core_x1 core_y1
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_master, found [llength $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width  [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set upper_y [expr {floor(($core_y1 - $sram_height) / $macro_step_y) * $macro_step_y}]
set lower_y [expr {$upper_y - $sram_height - $sram_stack_gap}]
set west_x  $core_x0
set east_x  [expr {floor(($core_x1 - $sram_width) / $site_width) * $site_width}]
place_macro -macro_name [lindex $srams 0] -location [list $west_x $upper_y] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list $west_x $lower_y] -orientation MY
place_macro -macro_name [lindex $srams 2] -location [list $east_x $upper_y] -orientation R0
place_macro -macro_name [lindex $srams 3] -location [list $east_x $lower_y] -orientation R0
set sram_bottom $lower_y

# ============================================================================
# Pins
# ============================================================================
# Drain and feedthrough links on the east edge, the feedthrough input on the
# west edge at the same heights, so that a link crosses a channel straight.
# The links start 16 um from the spine side and use every tenth M4 track, so
# that the 536 link wires reach the hub spread over 70 um of each edge and
# leave its corner with the spine to the buses that turn there.
set link_pitch 0.48
set m4_pitch   0.048
set m4_offset  0.012
set link_y0 [expr {$m4_offset + ceil(($core_y0 + 16.0) / $m4_pitch) * $m4_pitch}]
proc link_pins {prefix} {
  set names [list ${prefix}_valid ${prefix}_ready ${prefix}_last]
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "${prefix}_data\[$bit\]"
  }
  return $names
}
set index 0
foreach drain [link_pins drn] feed_in [link_pins fti] {
  set y [expr {$link_y0 + $index * $link_pitch}]
  place_pin -pin_name $drain   -layer M4 -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
  place_pin -pin_name $feed_in -layer M4 -location [list 0 $y]          -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
set feed_y0 [expr {$link_y0 + ($index + 4) * $link_pitch}]
set index 0
foreach feed_out [link_pins fto] {
  set y [expr {$feed_y0 + $index * $link_pitch}]
  place_pin -pin_name $feed_out -layer M4 -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
  incr index
}
if {$y > $sram_bottom - 2.0} {
  error "link pins reach the SRAMs"
}

# Broadcast, status, control, clock, reset and scan toward the spine
set south_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(drn|fti|fto)_} [$bterm getName]]} {
    lappend south_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.192

# ============================================================================
# Rows and taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build_dir/2_floorplan.odb
