# ----------------------------------------------------------------------------
# place.tcl - design and timing repair, detailed placement
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/open.tcl
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Cells held since the floorplan become movable for repair and legalization
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin {*}$wire_args
for {set call 0} {$call < $place_repair_calls} {incr call} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns_pct -max_passes $place_repair_passes
}

# Legal placement
set displacement [dict get $legal_displacement $level]
set legal_args   [expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
detailed_placement {*}$legal_args
optimize_mirroring

# Repair on the legal placement
# Legalization moves the buffers that design repair put over a macro to the
# nearest free row, which can make a path longer than the repair saw (84 ps
# at the top's hub reset in run top-place-14). Timing repair can also remove
# the buffers of design repair, and run slice-place-18 ended with three nets
# of 157 to 171 um over the slew limit, which no later stage repairs with
# the wire bound. Design repair therefore runs here once more, the timing
# repair after it keeps its buffers, and the changed cells are legalized
# again.
estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin {*}$wire_args
repair_timing -setup -setup_margin $setup_margin -repair_tns $place_repair_tns_pct -max_passes $place_repair_passes \
  -skip_buffer_removal
detailed_placement {*}$legal_args
check_placement -verbose
global_connect

# SLVT share
source $::env(PROJECT)/flow/report.tcl
if {$slvt_pct > $slvt_cap_pct} {
  error [format "SLVT cells are %.1f%% of the cells, above %d%%" $slvt_pct $slvt_cap_pct]
}

# Port registers and bus segments
if {$level eq "biggar_cbt"} {
  source $::env(PROJECT)/flow/port_clock.tcl
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set report [open $build_dir/reports/6_place.segments.rpt w]

  proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }

  proc distance {from to} {
    return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / 1000.0}]
  }

  proc worst_slack {delay args} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
    return [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
  }

  proc cells_of {insts} {
    return [lmap inst $insts {get_cells [$inst getName]}]
  }

  # A station that matches nothing reports an empty segment
  proc station {patterns} {
    if {[catch {flops_named $patterns} flops]} {
      return {}
    }
    return $flops
  }

  # Port register distances, by port group
  set groups {}
  set worst {0 {}}
  dict for {port registers} [port_registers $port_clock_skip] {
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    regsub {\[.*} $port {} group
    foreach inst $registers {
      set length [distance [$inst getLocation] [list $pin_x $pin_y]]
      dict lappend groups $group $length
      if {$length > [lindex $worst 0]} {
        set worst [list $length "$port [$inst getName]"]
      }
    }
  }
  puts $report [format "%-14s %9s %9s %9s" port_group registers mean_um worst_um]
  dict for {group lengths} $groups {
    puts $report [format "%-14s %9d %9.1f %9.1f" $group [llength $lengths] \
      [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]]
  }
  puts $report [format "worst          %.1f um, %s" {*}$worst]
  puts $report ""

  # Segments from station to slice pins, slice pins to station and between stations
  set stations [dict create \
    launch        [station {u_broadcast.near_* u_broadcast.launch_valid*}] \
    hub_broadcast [station {u_broadcast.far_* u_broadcast.hub_valid*}] \
    near_status   [station {u_ack/near_valid_q* u_ack/near_status_q*}] \
    hub_status    [station {u_ack/status_valid_q* u_ack/status_q*}] \
    queue         [station {u_ack/done_q* u_ack/status_entry*}] \
    reset         [station {core_rst_n*}]]
  puts $report [format "%-30s %-14s %-14s %9s %9s %9s" segment from to length_um setup_ps hold_ps]
  foreach {from to} {launch hub_broadcast near_status hub_status hub_status queue} {
    set from_cells [cells_of [dict get $stations $from]]
    set to_cells   [cells_of [dict get $stations $to]]
    puts $report [format "%-30s %-14s %-14s %9.1f %9s %9s" "$from to $to" $from $to \
      [distance [middle [dict get $stations $from]] [middle [dict get $stations $to]]] \
      [worst_slack max -from $from_cells -to $to_cells] [worst_slack min -from $from_cells -to $to_cells]]
  }
  foreach {name column row} $slice_sites {
    set slice [$block findInst $name]
    set near [expr {$column < 2}]
    lassign [[$slice findITerm bc_dirty] getAvgXY] found x y
    set from [expr {$near ? "launch" : "hub_broadcast"}]
    set pins [get_pins $name/bc_*]
    puts $report [format "%-30s %-14s %-14s %9.1f %9s %9s" "broadcast $name" $from $name \
      [distance [middle [dict get $stations $from]] [list $x $y]] [worst_slack max -through $pins] [worst_slack min -through $pins]]
    lassign [[$slice findITerm st_valid] getAvgXY] found x y
    set to [expr {$near ? "near_status" : "hub_status"}]
    set pins [get_pins "$name/st_valid $name/st_status*"]
    puts $report [format "%-30s %-14s %-14s %9.1f %9s %9s" "status $name" $name $to \
      [distance [middle [dict get $stations $to]] [list $x $y]] [worst_slack max -through $pins] [worst_slack min -through $pins]]
    foreach pin_name {rst_n cfg_rst_n} {
      set pin [$slice findITerm $pin_name]
      lassign [$pin getAvgXY] found x y
      set registers [pin_registers $pin]
      set pins [get_pins $name/$pin_name]
      set register_cells [cells_of $registers]
      puts $report [format "%-30s %-14s %-14s %9.1f %9s %9s" "$pin_name $name" reset register \
        [distance [middle [dict get $stations reset]] [middle $registers]] \
        [worst_slack max -to $register_cells] [worst_slack min -to $register_cells]]
      puts $report [format "%-30s %-14s %-14s %9.1f %9s %9s" "$pin_name $name" register $name \
        [distance [middle $registers] [list $x $y]] [worst_slack max -through $pins] [worst_slack min -through $pins]]
    }
  }
  close $report
}
write_db $build_dir/6_place.odb
