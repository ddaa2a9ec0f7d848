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

# Extraction of a routed database in a session of its own, since
# extract_parasitics drops the router's patches from the database in memory,
# which this stage writes. Both corners are timed on the one SPEF.
proc extract_and_read {db_file spef_file} {
  global build_dir
  set log $build_dir/logs/[file rootname [file tail $spef_file]].log
  set status [catch {
    exec env INPUT_DB=$db_file SPEF_FILE=$spef_file CORNER=WC \
      openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(PROJECT)/flow/extract.tcl \
      > $log 2>@1
  } message]
  set file [open $log r]
  set errors [regexp -all -line {^\[ERROR} [read $file]]
  close $file
  if {$status || $errors || ![file exists $spef_file]} {
    error "extraction of $db_file failed ($message), see $log"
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
estimate_parasitics -placement
extract_and_read $::env(INPUT_DB) $build_dir/9_eco_routed.spef
step_done extraction

set report_parasitics extracted
set ::env(STAGE) 9_eco_before
source $::env(PROJECT)/flow/report.tcl
set figures_before [eco_figures]
print_figures before $figures_before
step_done report

# ============================================================================
# Repair with new cells and a new route
# ============================================================================
# By level. The slice's route meets hold, and its setup and slew misses are
# taken by Vt swaps alone, which change no wire. Its reroute of the changed
# nets alone stopped in the detailed route (run slice-eco-6), and a reroute of
# every net lost 181 ps of setup and opened hold at the slow corner (run
# slice-eco-7).
set new_cells [dict get {cbt_slice 0 biggar_cbt 1} $level]
if {$new_cells} {
  source $::env(PROJECT)/flow/eco_repair.tcl
  set spef_file $build_dir/9_eco.spef
} else {
  set spef_file        $build_dir/9_eco_routed.spef
  set figures_repaired $figures_before
  set figures_after    $figures_before
  set changed_cells    {}
  set reroute          {}
  set violations       0
  set routed           [design_is_routed -verbose]
}

# ============================================================================
# Vt swaps
# ============================================================================
# The routed slice read -137.2 ps on its extraction where its global route
# estimate had given -12.7 ps (runs slice-grt-17 and slice-eco-2). Repair
# with new cells would need another route, so the last setup, slew and hold
# misses are taken by Vt swaps, which change no wire. A hold swap keeps
# 25 ps of setup slack at the cell, about twice what one step of Vt adds to
# a gate at the slow corner.
source $::env(PROJECT)/flow/vt_swap.tcl
set swap_spef [expr {$new_cells ? $spef_file : ""}]
swap_slew_drivers $hold_margin $slvt_cap_pct $swap_spef $build_dir/reports/9_eco.slew.rpt
swap_setup_paths $eco_vt_swap_rounds $hold_margin $slvt_cap_pct $swap_spef
swap_hold_paths $eco_vt_swap_rounds 25.0 $swap_spef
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
