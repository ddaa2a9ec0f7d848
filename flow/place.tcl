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
write_db $build_dir/6_place.odb
