# ----------------------------------------------------------------------------
# eco.tcl - hold, slew and setup repair on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::flow_corners {WC BC}
source $::env(PROJECT)/flow/open.tcl
set block [ord::get_db_block]
file delete -force $build_dir/9_eco.odb $build_dir/9_eco_violations.odb
set max_layer [expr {$level eq "cbt_slice" ? $slice_max_layer : $top_max_layer}]
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Run time of each step, for the log and the summary
set step_times {}
set step_start [clock seconds]
proc step_done {name} {
  global step_times step_start
  set elapsed [expr {[clock seconds] - $step_start}]
  lappend step_times $name $elapsed
  puts [format "ECO step %-12s %6d s" $name $elapsed]
  set step_start [clock seconds]
}

# Figures of one point of the stage, on whatever parasitics are loaded.
# Fanout is left out because sta::max_fanout_violation_count crashes in
# CheckFanouts on this database.
proc eco_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns_slow_ps [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    setup_tns_slow_ps [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    hold_wns_fast_ps  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_tns_fast_ps  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
    hold_wns_slow_ps  [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_endpoints    [sta::endpoint_violation_count min] \
    hold_endpoints_fast [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]] \
    setup_endpoints   [sta::endpoint_violation_count max] \
    slew_pins         [sta::max_slew_violation_count] \
    cap_pins          [sta::max_capacitance_violation_count]]
}

proc print_figures {title figures} {
  puts "ECO figures $title"
  dict for {name value} $figures {
    puts [format "  %-20s %s" $name [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
  }
}

# Extraction of the routed wires, timed on the SPEF as written at both
# corners. Timed on the extraction in the session, the routed slice read
# 650 ps better at the slow corner than on its SPEF (run slice-drt-2).
proc extract_and_read {spef_file} {
  global rc_rules level
  file delete -force $spef_file
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef_file
  file delete -force $level.totCap
  if {![file exists $spef_file]} {
    error "no SPEF written to $spef_file: extraction found no routed wire"
  }
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file

  # read_spef leaves the routed source set, under which repair_design asks
  # the global router for trees it does not have (RSZ-0074). Changed nets
  # are estimated from placement instead.
  est::set_parasitics_src placement
}

# ============================================================================
# Parasitics and figures before repair
# ============================================================================
# Nets that repair changes lose their SPEF values and are estimated from
# placement, which is estimated here before the SPEF overrides it on every
# routed net
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
extract_and_read $build_dir/9_eco_routed.spef
step_done extraction

set report_parasitics extracted
set ::env(STAGE) 9_eco_before
source $::env(PROJECT)/flow/report.tcl
set figures_before [eco_figures]
print_figures before $figures_before
step_done report

# ============================================================================
# Placement before repair
# ============================================================================
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Repair
# ============================================================================
# Port register clock, ahead of the repairs that read its arrival. The
# port delays keep their reference register, the one nearest the mean.
if {[dict get $eco_port_clock $level]} {
  source $::env(PROJECT)/flow/port_clock.tcl
  align_port_clocks clk [get_property [get_clocks clk] period]
  step_done port_clock
  print_figures "after port clock" [eco_figures]
}

# Slew and capacitance are repaired first, and setup repair inserts no
# buffers. Both build buffer trees from a net's wires or, failing that, from
# its old guides, which no longer reach the pins of a net that an earlier
# repair changed (RSZ-0074 after hold repair).
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin {*}$wire_args
step_done design
print_figures "after design repair" [eco_figures]

# The wires from the SRAM read data pins to their held buffers come marked
# don't-touch from the tree stage, so that hold repair delays the read data
# behind the buffer
repair_timing -hold -hold_margin $hold_margin
step_done hold
print_figures "after hold repair" [eco_figures]

# Setup repair can take back hold, since it also removes buffers, so hold
# gets the last pass
if {$eco_setup_passes > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_setup_tns_pct \
    -max_passes $eco_setup_passes -skip_buffering
  step_done setup
  print_figures "after setup repair" [eco_figures]
  repair_timing -hold -hold_margin $hold_margin
  step_done hold_final
}

# ============================================================================
# Legal placement of new and resized cells
# ============================================================================
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done placement

set figures_repaired [eco_figures]
print_figures "after repair, changed nets estimated" $figures_repaired
puts "ECO: [llength $changed_cells] new, resized or moved cells"

# ============================================================================
# Signal wires
# ============================================================================
# Every signal wire is taken off and routed again from a new global route.
# Keeping the wires of unchanged clock nets left the detailed route without
# guides for them (DRT-0206, run top-eco-4), and keeping those of every
# unchanged net stopped the slice's route after its first pass at 8.9 million
# violations with 'checkConnectivity break' (run slice-eco-6).
set destroyed 0
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set reroute [$net getName] $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: every signal net rerouted, $destroyed of them had wires"

# ECO_ROUTE=0 ends the stage here, for a trial of the repairs alone. The
# stage then fails, so that make never takes the missing database as built.
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
  error "ECO_ROUTE=0: repairs tried, route and database left out"
}

set congestion_file $build_dir/reports/9_eco.congestion.rpt
# ROUTE_ALLOW_CONGESTION=1 goes on to the detailed route with the overflow
# left, as in the global route stage
set allow_congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)}]
set congestion_args [expr {$allow_congestion ? "-allow_congestion" : ""}]
foreach {layers adjustment} [dict get $route_adjustment $level] {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion_file -verbose \
  {*}$congestion_args
step_done global_route

# ============================================================================
# Detailed route
# ============================================================================
set drc_file $build_dir/reports/9_eco.drc.rpt
file delete -force $drc_file
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)]} {
  set detail_iterations $::env(DETAIL_ROUTE_ITERATIONS)
}
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -droute_end_iter $detail_iterations \
  -verbose 1
step_done detail_route

# The router writes its report even when it ends clean, so a missing report
# means the route did not finish. The larger of the report's count and the
# router's own is taken.
if {![file exists $drc_file]} {
  error "ECO route wrote no violation report $drc_file"
}
set file [open $drc_file r]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set violations [expr {max($violations, [detailed_route_num_drvs])}]
set routed [design_is_routed -verbose]
global_connect

# ============================================================================
# Figures after the route
# ============================================================================
extract_and_read $build_dir/9_eco.spef
set figures_after [eco_figures]
print_figures after $figures_after
step_done extraction_after

# ============================================================================
# Vt swaps on setup paths
# ============================================================================
# The routed slice read -137.2 ps on its extraction where its global route
# estimate had given -12.7 ps (runs slice-grt-17 and slice-eco-2). Setup
# repair with new cells would need another route, so the last setup misses
# are taken by Vt swaps, which change no wire.
source $::env(PROJECT)/flow/vt_swap.tcl
swap_setup_paths $eco_vt_swap_rounds $hold_margin $slvt_cap_pct
set figures_swapped [eco_figures]
print_figures "after Vt swaps" $figures_swapped
set ::env(STAGE) 9_eco
source $::env(PROJECT)/flow/report.tcl
step_done vt_swap

set summary [open $build_dir/reports/9_eco.figures w]
puts $summary [format "%-22s %12s %12s %12s %12s" figure before repaired routed swapped]
dict for {name value} $figures_before {
  set row [list $name]
  foreach figures [list $figures_before $figures_repaired $figures_after $figures_swapped] {
    set value [dict get $figures $name]
    lappend row [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  }
  puts $summary [format "%-22s %12s %12s %12s %12s" {*}$row]
}
puts $summary [format "%-22s %12d" changed_cells [llength $changed_cells]]
puts $summary [format "%-22s %12d" rerouted_nets [dict size $reroute]]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12s" all_nets_routed [expr {$routed ? "yes" : "no"}]]
foreach {name elapsed} $step_times {
  puts $summary [format "%-22s %12d" time_${name}_s $elapsed]
}
close $summary

# A route with violations is kept for inspection, and the stage fails
if {$violations > 0 || !$routed} {
  write_db $build_dir/9_eco_violations.odb
  error "ECO route left $violations violations (all nets routed: $routed), see $drc_file"
}
write_db $build_dir/9_eco.odb
