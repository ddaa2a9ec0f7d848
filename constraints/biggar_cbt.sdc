# ----------------------------------------------------------------------------
# biggar_cbt.sdc - top-level constraints, func and shift modes
# ----------------------------------------------------------------------------

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "biggar_cbt.sdc: SIGNOFF_MODE is not set (func or shift)"
}
if {$mode ni {func shift}} {
  error "biggar_cbt.sdc: unknown SIGNOFF_MODE '$mode'"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  [expr {$mode eq "func" ? 1066.7 : 10000.0}]
set pclk_period 10000.0
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 32 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode control
# ----------------------------------------------------------------------------
# Functional mode holds scan_en and test_mode low, shift mode holds both high
# (Biggar-CBT Specification, section 2).
set test_level [expr {$mode eq "func" ? 0 : 1}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set command_in  [get_ports {cmd_valid cmd_data*}]
set command_out [get_ports {cmd_ready}]
set ack_out     [get_ports {ack_*}]
set report_in   [get_ports {rpt_tready}]
set report_out  [get_ports {rpt_tvalid rpt_tdata* rpt_tkeep* rpt_tuser* rpt_tlast}]
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

if {$mode eq "func"} {
  set_input_delay  {*}$clk_outside -max 430 $command_in
  set_output_delay {*}$clk_outside -max 430 $command_out
  set_output_delay {*}$clk_outside -max 480 $ack_out
  set_input_delay  {*}$clk_outside -max 590 $report_in
  set_output_delay {*}$clk_outside -max 590 $report_out
  # In func no receiver samples the scan ports. They are timed with a
  # tenth of the period outside, which keeps every endpoint constrained.
  set_input_delay  {*}$clk_outside -max [expr {0.1 * $clk_period}] $clk_scan_in
  set_output_delay {*}$clk_outside -max [expr {0.1 * $clk_period}] $clk_scan_out
} else {
  set_input_delay  {*}$clk_outside -max 4000 [concat $command_in $report_in $clk_scan_in [get_ports {rst_n scan_en test_mode}]]
  set_output_delay {*}$clk_outside -max 4000 [concat $command_out $ack_out $report_out $clk_scan_out]
}

# ----------------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------------
set apb_in        [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out       [get_ports {prdata* pready pslverr}]
set pclk_scan_in  [get_ports {scan_in[4]}]
set pclk_scan_out [get_ports {scan_out[4]}]

set_input_delay  {*}$pclk_outside -max 4000 [concat $apb_in $pclk_scan_in]
set_output_delay {*}$pclk_outside -max 4000 [concat $apb_out $pclk_scan_out]
if {$mode eq "shift"} {
  set_input_delay {*}$pclk_outside -max 4000 [get_ports presetn]
}

# ----------------------------------------------------------------------------
# Hold side of every port
# ----------------------------------------------------------------------------
set clk_inputs [concat $command_in $report_in $clk_scan_in]
if {$mode eq "shift"} {
  set clk_inputs [concat $clk_inputs [get_ports {rst_n scan_en test_mode}]]
}
set pclk_inputs [concat $apb_in $pclk_scan_in]
if {$mode eq "shift"} {
  set pclk_inputs [concat $pclk_inputs [get_ports presetn]]
}
set_input_delay  {*}$clk_outside  -min 0 $clk_inputs
set_output_delay {*}$clk_outside  -min 0 [concat $command_out $ack_out $report_out $clk_scan_out]
set_input_delay  {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -min 0 [concat $apb_out $pclk_scan_out]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and presetn assert asynchronously at the reset synchronizers and are
# released through two clocked stages. In func the zero input delay only
# names the launching clock, at its source rather than at the registers'
# mean arrival, because the bound below ignores clock latency. The assertion
# is bounded to one clk period so that every synchronizer sees it within a
# cycle. Removal is not a timing check for an asynchronous assertion, so hold
# is cut. In shift test_mode bypasses the synchronizers and the tester holds
# both resets released for the whole shift, so the ports keep their shift
# budget against their own clock and the same bound and cut apply.
# cmd_ready, ack_valid and rpt_tvalid are each gated by a clk synchronizer
# of their own. In func their fall with rst_n runs through that
# synchronizer's clear arc, which STA does not time, and their rise is timed
# from its second stage as an output path. In shift the bypass puts rst_n on
# the gates, under the same bound and cut.
if {$mode eq "func"} {
  set_input_delay -clock clk  0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
}
set_max_delay [expr {$mode eq "func" ? 1000 : $clk_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------
# The APB bridge and the STATUS bits cross only through two-stage
# synchronizers, and bridge data is held until its synchronized handshake is
# seen. Each crossing from a register is bounded to one clk period so that
# held data settles before its qualifier arrives. Hold across the clocks is
# cut because the clocks have no phase relation. Input ports are left out,
# so that their own budgets stay in force.
set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay 1000 -ignore_clock_latency -from $clk_registers  -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from $pclk_registers -to [get_clocks clk]
set_false_path -hold -from $clk_registers  -to [get_clocks pclk]
set_false_path -hold -from $pclk_registers -to [get_clocks clk]
