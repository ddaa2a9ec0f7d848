# ----------------------------------------------------------------------------
# cbt_slice.sdc - tracker slice constraints, func and shift modes
# ----------------------------------------------------------------------------

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "cbt_slice.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
  error "cbt_slice.sdc: unknown SIGNOFF_MODE '$mode'"
}

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------
set period [expr {$mode eq "func" ? 1066.7 : 10000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries the wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode control
# ----------------------------------------------------------------------------
# Functional mode holds scan_en low, shift mode holds it high (Biggar-CBT
# Specification, section 2). test_mode reaches nothing inside the slice, since
# the reset synchronizers are in the top, so it needs no case analysis here.
set test_level [expr {$mode eq "func" ? 0 : 1}]
set_case_analysis $test_level [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Abstract views are written without a driver on clk, since the timing model
# would otherwise add the driver's delay to every arc.
if {!([info exists ::cbt_views] && $::cbt_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each delay is the share of the period spent outside the slice, set from
# flat timing of both routed levels. The Biggar-CBT Integration Notes,
# section 2, derive them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set broadcast_in  [get_ports {bc_*}]
set control_in    [get_ports {ctl_valid ctl_write ctl_addr* ctl_wdata*}]
set reset_in      [get_ports {rst_n cfg_rst_n}]
set link_in       [get_ports {fti_valid fti_last fti_data*}]
set drain_ready   [get_ports {drn_ready}]
set through_ready [get_ports {fto_ready}]
set test_in       [get_ports {scan_in* scan_en test_mode}]
set status_out    [get_ports {st_*}]
set read_out      [get_ports {ctl_rdata*}]
set drain_out     [get_ports {drn_valid drn_last drn_data*}]
set link_ready    [get_ports {fti_ready}]
set through_out   [get_ports {fto_valid fto_last fto_data*}]
set test_out      [get_ports {scan_out*}]

set_input_delay  {*}$outside -max [expr {0.60 * $period}] $broadcast_in
set_input_delay  {*}$outside -max [expr {0.55 * $period}] $control_in
set_input_delay  {*}$outside -max [expr {0.35 * $period}] $reset_in
set_input_delay  {*}$outside -max [expr {0.37 * $period}] $link_in
set_input_delay  {*}$outside -max [expr {0.32 * $period}] $drain_ready
set_input_delay  {*}$outside -max [expr {0.30 * $period}] $through_ready
set_input_delay  {*}$outside -max [expr {0.40 * $period}] $test_in
set_output_delay {*}$outside -max [expr {0.72 * $period}] $status_out
set_output_delay {*}$outside -max [expr {0.65 * $period}] $read_out
set_output_delay {*}$outside -max [expr {0.65 * $period}] $drain_out
set_output_delay {*}$outside -max [expr {0.70 * $period}] $link_ready
set_output_delay {*}$outside -max [expr {0.60 * $period}] $through_out
set_output_delay {*}$outside -max [expr {0.60 * $period}] $test_out

set all_in  [concat $broadcast_in $control_in $reset_in $link_in $drain_ready $through_ready $test_in]
set all_out [concat $status_out $read_out $drain_out $link_ready $through_out $test_out]
set_input_delay  {*}$outside -min 0 $all_in
set_output_delay {*}$outside -min 0 $all_out
