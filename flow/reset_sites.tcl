# ----------------------------------------------------------------------------
# reset_sites.tcl - top reset registers held at their sites
# ----------------------------------------------------------------------------

# The scan swap rebuilds every plain flop, and a rebuilt flop loses its place
# and status, so the reset registers are held here, after it. Held in the
# floorplan, report_rst_n came out of global placement in the hub, 160 um
# from the channel station that it was meant to sit beside, and missed the
# hub station by 36.1 ps (run top-grt-23).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Port reset synchronizers
# ============================================================================
# Each gated handshake port has a reset synchronizer of its own, which is
# fixed here beside its pin. Its inputs rst_n and test_mode span the die,
# and global placement set the three synchronizers about 200 um from the
# ports that they gate (run top-place-21).
set core      [$block getCoreArea]
set row_step  [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

proc site_free {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $y + $::row_step && [$box yMax] > $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
      return 0
    }
  }
  return 1
}

set sync_held 0
foreach {prefix port} {u_cmd_reset_sync cmd_ready u_ack_reset_sync ack_valid u_rpt_reset_sync rpt_tvalid} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_step) * $row_step}]
  foreach inst [$block getInsts] {
    if {![string match "${prefix}.stage_*" [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set x [expr {[$core xMin] + round(6.0 * $dbu / $site_step) * $site_step}]
    while {![site_free $x $y $width]} {
      incr x $site_step
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr sync_held
    incr y $row_step
  }
}
if {$sync_held != 6} {
  error "port reset synchronizers: $sync_held stages found, not 6"
}
puts "Port reset synchronizers: $sync_held stages held beside their pins"

# The top units' reset register goes in the hub just south of the status
# stations, among the slice reset registers that it loads along the spine.
# The clk reset synchronizer goes just below it. Placed beside rst_n in the
# west strip, on a port register's late clock leaf, its second stage missed
# the hub's reset copy by 63.8 ps on the route of run top-drt-11, while rst_n
# itself only has to assert within its 1 ns bound. The drain merge's report
# channel copy goes just east of the channel station, between the hub
# station and the drain bookkeeping.
set column_1_north [[$block findInst u_slice_1] getBBox]
set column_1_south [[$block findInst u_slice_5] getBBox]
set column_2_south [[$block findInst u_slice_6] getBBox]
set spine_middle   [expr {([$column_1_north yMin] + [$column_1_south yMax]) / 2}]
set hub_middle     [expr {([$column_1_south xMax] + [$column_2_south xMin]) / 2}]
set reset_sites [list \
  core_rst_n                [expr {$hub_middle}] [expr {$spine_middle - round(13.0 * $dbu)}] \
  u_clk_reset_sync.stage_2  [expr {$hub_middle}] [expr {$spine_middle - round(14.0 * $dbu)}] \
  u_clk_reset_sync.stage_1  [expr {$hub_middle}] [expr {$spine_middle - round(15.0 * $dbu)}] \
  report_rst_n [expr {[$column_1_south xMin] + round(41.0 * $dbu)}] [$core yMin]]
foreach {name x y} $reset_sites {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "${name}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset register $name: [llength $found] flops found, not 1"
  }
  set inst [lindex $found 0]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_step) * $site_step}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
  while {![site_free $x $y [[$inst getMaster] getWidth]]} {
    incr x $site_step
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "Reset register %s held at %.3f %.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
