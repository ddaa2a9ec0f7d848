# ----------------------------------------------------------------------------
# eco_repair.tcl - repair with new cells and a new route
# ----------------------------------------------------------------------------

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
write_db $build_dir/9_eco_rerouted.odb
extract_and_read $build_dir/9_eco_rerouted.odb $build_dir/9_eco.spef
set figures_after [eco_figures]
print_figures after $figures_after
step_done extraction_after
