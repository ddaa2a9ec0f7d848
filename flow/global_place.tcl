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

if {$level eq "biggar_cbt"} {
  source $::env(PROJECT)/flow/port_clock.tcl
  set site_step [expr {round($site_width * $dbu)}]
  set row_step  [expr {round($row_height * $dbu)}]

  proc snap {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
  }

  # Flops on a grid in a box, as far apart as the box allows
  proc hold_box {flops x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch [expr {[[[lindex $flops 0] getMaster] getWidth] + 2 * $::site_step}]
    set per_row [expr {max(1, ($x1 - $x0) / $pitch)}]
    set rows [expr {([llength $flops] + $per_row - 1) / $per_row}]
    set stride [expr {max(1, min(4, (($y1 - $y0) / $::row_step) / $rows))}]
    set y0 [snap [expr {$y0 + $::row_step - 1}] [$core yMin] $::row_step]
    set index 0
    foreach inst $flops {
      set x [snap [expr {$x0 + ($index % $per_row) * $pitch}] [$core xMin] $::site_step]
      $inst setLocation $x [expr {$y0 + $stride * $::row_step * ($index / $per_row)}]
      $inst setPlacementStatus FIRM
      incr index
    }
    return $flops
  }

  # ==========================================================================
  # Port registers by their pins
  # ==========================================================================
  # Each port register is set beside its pin, in the pin's row on the west
  # edge and in the pin's column on the south edge, and stacked away from the
  # edge where pins lie closer than a flop's width. The report port's
  # registers belong to the west station and are taken from its box.
  proc site_taken {used x y width} {
    for {set step 0} {$step <= $width} {incr step $::site_step} {
      if {[dict exists $used [list [expr {$x + $step}] $y]]} {
        return 1
      }
    }
    return 0
  }

  set used {}
  set port_held 0
  dict for {port registers} [port_registers $port_clock_skip] {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    foreach inst $registers {
      set width [[$inst getMaster] getWidth]
      if {$pin_y <= [$core yMin]} {
        set x [snap [expr {$pin_x - $width / 2}] [$core xMin] $site_step]
        set y [$core yMin]
        while {[site_taken $used $x $y $width]} {
          incr y $row_step
        }
        for {set step 0} {$step <= $width} {incr step $site_step} {
          dict set used [list [expr {$x + $step}] $y] 1
        }
      } else {
        set x [expr {[$core xMin] + 4 * $site_step}]
        set y [snap [expr {$pin_y - $row_step / 2}] [$core yMin] $row_step]
        while {[site_taken $used $x $y $width]} {
          incr x $site_step
        }
        for {set step 0} {$step <= $width} {incr step $site_step} {
          dict set used [list [expr {$x + $step}] $y] 1
        }
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      incr port_held
    }
  }
  puts "Port registers: $port_held held beside their pins"

  # ==========================================================================
  # Bus stations
  # ==========================================================================
  # Boxes at the spine: the broadcast launch in the west strip, the
  # broadcast station of columns 2 and 3 and the status stations in the hub,
  # and the reset registers of each slice beside its reset pins
  set spine_y0 [[$block findInst u_slice_4] getBBox]
  set spine_y1 [[$block findInst u_slice_0] getBBox]
  set spine_middle [expr {([$spine_y0 yMax] + [$spine_y1 yMin]) / 2}]
  set hub_x0 [expr {[$north_west xMax] + 2 * $dbu}]
  set hub_x1 [expr {[$north_east xMin] - 2 * $dbu}]
  set hub_middle [expr {($hub_x0 + $hub_x1) / 2}]
  set strip_x0 [expr {[$core xMin] + 6 * $dbu}]
  set strip_x1 [expr {[$south_0 xMin] - 2 * $dbu}]
  set launch [flops_named {u_broadcast.near_* u_broadcast.launch_valid*}]
  set held [concat $held [hold_box $launch $strip_x0 [expr {$spine_middle - 10 * $dbu}] \
                                           $strip_x1 [expr {$spine_middle + 10 * $dbu}]]]

  # With the command registers at their pins, the session match went east
  # after the table copy, whose inputs come from the hub, and missed by
  # 193 ps. The copy, the match registers and the allocation registers are
  # held north of the launch instead.
  set match [flops_named {u_intake.nsid_q* u_intake.lba_4k_q* u_intake.active_q* u_intake.match_* u_ack/alloc_*}]
  set held [concat $held [hold_box $match $strip_x0 [expr {$spine_middle + 11 * $dbu}] \
                                          $strip_x1 [expr {$spine_middle + 60 * $dbu}]]]

  # The report port's acceptances are registered beside the west station,
  # because rpt_tready leaves them less than half the period. Without this
  # box timing-driven global placement put one of them 2.4 ns behind a
  # buffer that it had placed by column 3.
  set accept [flops_named {u_drain_merge/accept_*}]
  set held [concat $held [hold_box $accept $strip_x0 [expr {[$core yMin] + round($report_station_height * $dbu)}] \
                                           $strip_x1 [expr {[$core yMin] + round(($report_station_height + 8) * $dbu)}]]]

  set hub_broadcast [flops_named {u_broadcast.far_* u_broadcast.hub_valid*}]
  set held [concat $held [hold_box $hub_broadcast $hub_x0 [expr {$spine_middle - 12 * $dbu}] \
                                                  $hub_middle [expr {$spine_middle + 12 * $dbu}]]]
  set hub_status [flops_named {u_ack/near_valid_q* u_ack/near_status_q* u_ack/status_valid_q* u_ack/status_q* hub_rst_n*}]
  set held [concat $held [hold_box $hub_status $hub_middle [expr {$spine_middle - 12 * $dbu}] \
                                               $hub_x1 [expr {$spine_middle + 12 * $dbu}]]]

  # The session table, whose copy is held in the west strip, stays at the
  # hub beside the control unit's read mux. Drawn west by its copy, it took
  # the read mux along and the control read data from columns 2 and 3
  # missed by 245 ps.
  set table [flops_named {u_control/session_*}]
  set held [concat $held [hold_box $table $hub_x0 [expr {$spine_middle + 13 * $dbu}] \
                                          $hub_x1 [expr {$spine_middle + 60 * $dbu}]]]

  foreach {name column row} $slice_sites {
    set slice [$block findInst $name]
    set resets {}
    foreach pin_name {rst_n cfg_rst_n} {
      set resets [concat $resets [pin_registers [$slice findITerm $pin_name]]]
    }
    lassign [[$slice findITerm rst_n] getAvgXY] found pin_x pin_y
    if {$row == 0} {
      set box [list [expr {$pin_y - 4 * $dbu}] [expr {$pin_y - $dbu}]]
    } else {
      set box [list [expr {$pin_y + $dbu}] [expr {$pin_y + 4 * $dbu}]]
    }
    set held [concat $held [hold_box $resets [expr {$pin_x - 6 * $dbu}] [lindex $box 0] \
                                             [expr {$pin_x + 6 * $dbu}] [lindex $box 1]]]
  }
  puts "Bus stations: [llength $launch] launch, [llength $match] session match, [llength $accept] acceptance,\
        [llength $table] session table, [llength $hub_broadcast] hub broadcast, [llength $hub_status] hub status flops held"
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
