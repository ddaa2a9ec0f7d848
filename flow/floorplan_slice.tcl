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

# Placement blockage under each stack's inner corner. The read data of the
# lower SRAM turns south there from a column of pins on consecutive M4
# tracks, and the global route overflowed in that corner in runs
# slice-grt-14, slice-grt-15 and slice-grt-18 (x 33 to 50 um, y 107 to
# 130 um, 39 overflows of run slice-grt-18), with cells packed up to the
# halo. The blocked box keeps its tracks for those wires.
lassign $sram_corner_blockage blockage_width blockage_height
set corner_boxes {}
foreach name [list [lindex $srams 1] [lindex $srams 3]] {
  set box [[$block findInst $name] getBBox]
  set facing_east [expr {[[$block findInst $name] getOrient] eq "MY"}]
  set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  set inner [expr {round($blockage_width * $dbu)}]
  set outer [expr {round($blockage_width * $dbu / 3.0)}]
  set x0 [expr {$facing_east ? $edge - $outer : $edge - $inner}]
  set x1 [expr {$facing_east ? $edge + $inner : $edge + $outer}]
  set row_step [expr {round($row_height * $dbu)}]
  set core_bottom [expr {round($core_y0 * $dbu)}]
  set y1 [expr {$core_bottom + ([$box yMin] - $core_bottom) / $row_step * $row_step}]
  set y0 [expr {$y1 - round($blockage_height * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend corner_boxes [list $x0 $y0 $x1 $y1]
  puts [format "Placement blockage under %s: x %.3f to %.3f, y %.3f to %.3f um" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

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
# Rows are cut at the corner blockages, as at the SRAM halos, so that taps
# and end caps stay out of them
foreach box $corner_boxes {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set end_x  [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$origin_x + int(ceil(($x1 - $origin_x) / double($step))) * $step}]
    set right_sites [expr {($end_x - $right_x) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
  }
}

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Read data buffers
# ============================================================================
# The SRAM's Liberty gives its read data a fixed delay and a slew of at most
# 227 ps up to its 500 fF limit, so design repair never treats these nets as
# weak. They ran up to 100 um from a column of pins on consecutive M4
# tracks, and the routed rd_out[239] took 839 ps of wire in run slice-drt-4.
# Each read data pin now drives a buffer held in the row of its pin beside
# the SRAM, so that the long wire starts at a standard cell that repair can
# split. The buffers are don't-touch, because on the SRAM's ideal drive
# timing repair would gain by removing them.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set buffer_master [$db findMaster $read_buffer]
set width         [$buffer_master getWidth]
set row_step      [expr {round($row_height * $dbu)}]
set site_step     [expr {round($site_width * $dbu)}]
set buffer_gap    [expr {$read_buffer_gap * $site_step}]
set core_bottom   [expr {round($core_y0 * $dbu)}]
set buffers       0
foreach name $srams bank {0 1 2 3} {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$facing_east ? [$box xMax] + round($macro_halo * $dbu) : [$box xMin] - round($macro_halo * $dbu)}]
  set cursor {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set row_y [expr {$core_bottom + (($pin_y - $core_bottom) / $row_step) * $row_step}]

    # Row segment that starts at the halo on the pin side
    set segment {}
    foreach candidate [dict get $row_segments $row_y] {
      lassign $candidate x0 x1 orient
      if {($facing_east && $x0 >= $edge && $x0 < $edge + 2 * $row_step) ||
          (!$facing_east && $x1 <= $edge && $x1 > $edge - 2 * $row_step)} {
        set segment $candidate
      }
    }
    if {![llength $segment]} {
      error "no row beside [[$iterm getMTerm] getName] of $name at y [expr {$row_y / double($dbu)}]"
    }
    lassign $segment x0 x1 orient
    if {![dict exists $cursor $row_y]} {
      dict set cursor $row_y [expr {$facing_east ? $x0 : $x1}]
    }

    # Next free place in the row, away from the SRAM, past taps and endcaps
    set x [dict get $cursor $row_y]
    set moved 1
    while {$moved} {
      set moved 0
      set lo [expr {$facing_east ? $x : $x - $width}]
      set hi [expr {$lo + $width}]
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          lassign $span t0 t1
          if {$lo < $t1 && $hi > $t0} {
            set x [expr {$facing_east ? $t1 : $t0}]
            set moved 1
            break
          }
        }
      }
    }
    if {$lo < $x0 || $hi > $x1} {
      error "read data buffers of $name overrun the row at y [expr {$row_y / double($dbu)}]"
    }

    # Buffer between the pin and the net's loads
    regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
    set pin_net [odb::dbNet_create $block "read_pin_${bank}_${bit}"]
    set buffer  [odb::dbInst_create $block $buffer_master "read_buffer_${bank}_${bit}"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    $buffer setOrient $orient
    $buffer setLocation $lo $row_y
    $buffer setPlacementStatus FIRM
    dict lappend taken $row_y [list $lo $hi]
    dict set cursor $row_y [expr {$facing_east ? $hi + $buffer_gap : $lo - $buffer_gap}]
    incr buffers
  }
}
puts "Read data buffers beside the SRAM pins: $buffers"

# Later stages skip don't-touch cells in their supply connection, so the
# buffers are connected before they are marked
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match read_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

report_design_area
write_db $build_dir/2_floorplan.odb
