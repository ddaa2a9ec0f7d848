# ----------------------------------------------------------------------------
# settings.tcl - flow settings of both levels, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries
# ============================================================================
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set vt_tags       {R L SL}
set vt_names      {RVT LVT SLVT}
set slvt_cap_pct  25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* *DC_ASAP7*}

# ============================================================================
# Floorplan
# ============================================================================
# Grid steps: placement site, row, and the pitch on which a mirrored slice
# keeps its M4 and M5 pins on the top's tracks
set site_width    0.054
set row_height    0.27
set macro_step_x  0.432
set macro_step_y  2.16

# Slice
set slice_utilization   0.53
# Repair adds cells after synthesis: 15% of the cell area by placement and
# 30% by the routed database in run slice-drt-2, where a core sized on the
# synthesized area reached 63.2%. The core is sized for the routed
# utilization to land near 55% and the placed one near 50%.
set slice_repair_growth 1.15
set slice_core_margin   1.08
# Outline frozen at RTL freeze: the die that the floorplan's sizing gave on the
# RTL of run slice-synth-11 (44,281 um2, goal at most 45,000 um2)
set slice_die_size      {198.072 223.560}
set slice_max_layer     M6
set slice_pin_layers    {M4 M5}
set sram_master         fakeram7_64x256

# Gap between the two SRAMs of a stack. Each SRAM's M4 obstruction covers
# its whole outline, and its lowest read data pin lies 0.048 um inside the
# outline. Abutted, that pin stood 0.048 um from its neighbour's wide
# obstruction, where M4 needs 0.072 um (the M4 spacing violations of runs
# slice-drt-3 and slice-drt-4). Two M4 pitches keep the pins on their tracks.
set sram_stack_gap      0.096

# Placement blockage under each stack's inner corner: width into the logic
# (a third as much again under the SRAM) and height, in um
set sram_corner_blockage {12.0 18.0}

# Buffer of each SRAM read data pin, and the free sites between two of them
set read_buffer         BUFx4_ASAP7_75t_L
set read_buffer_gap     2

# Top
set channel_width       11.88
set spine_width         11.88
# The keep-out is centred on the die's north edge and lies in the hub with
# the macro halo as its clearance c. The hub is therefore at least
# 50 + 2c + (strip - margin) wide, and the die at least 2 x strip + 870.048 um,
# which the frozen outline (473.04 um high) bounds at 951.294 um. The strip is
# the widest multiple of the macro step that fits, and the hub an odd multiple
# of half the step, as the slice width is.
set west_strip_width    40.608
set hub_width           84.024
set east_margin_width   10.584
set south_edge_width    4.32
set north_edge_width    5.4
set keepout_size        50.0

# Report stream: the channel along the south edge and the height of the
# station boxes at its two ends, in the hub and in the west strip
set report_channel_width 8.64
set report_station_height 43.2
set keepout_layers      {M1 M2 M3 M4 M5 M6 M7}
set top_max_layer       M7
set top_pin_layers      {M4 M5}

# Slice placement by session: {instance column row}, row 0 is north
set slice_sites {
  u_slice_0 0 0
  u_slice_1 1 0
  u_slice_2 2 0
  u_slice_3 3 0
  u_slice_4 0 1
  u_slice_5 1 1
  u_slice_6 2 1
  u_slice_7 3 1
}
# Orientation by {column row}: the west half R0 / MX, the east half MY / R180
set slice_orient {
  {0 0} R0   {1 0} R0   {2 0} MY   {3 0} MY
  {0 1} MX   {1 1} MX   {2 1} R180 {3 1} R180
}

# ============================================================================
# Power grid
# ============================================================================
set tap_distance  25
set macro_halo    2.0

# ============================================================================
# Scan
# ============================================================================
set slice_chains      4
set top_clk_chains    4
set scan_flop_swap    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band         10.0

# Registers a clock gate drives at most, by level (0 leaves the gates as
# synthesized), and the size of the location clusters that the chains take
# the ungated registers in
set clock_gate_sinks  {cbt_slice 16 biggar_cbt 0}
set scan_group_size   16
set sync_first_stage  {stage_1}

# ============================================================================
# Placement
# ============================================================================
# Global placement density by level. The slice's cells fill 48% of its free
# area at global placement, and a target of 0.60 packed them into the middle
# and left strips beside the SRAM stacks empty, where global route then
# overflowed. A target near the cells' own share spreads them over the core.
set place_density     {cbt_slice 0.50 biggar_cbt 0.60}
set setup_margin      0.0

# Timing repair after the tree works on the worst 10% of the violating
# endpoints, in at most 1,000 passes, which bounds its run time when a level
# misses by far
set repair_tns_pct    10
set repair_passes     1000

# Placement repair works on every violating endpoint, in two calls. Each
# call stops once its moves no longer gain, and a second call on the slice
# gained again: -182.6 to -68.9 ps, -207.6 to -132.3 ps and -198.7 to
# -122.6 ps, in 30 to 40 minutes on 4 threads (runs slice-repair-1 to
# slice-repair-3).
set place_repair_tns_pct 100
set place_repair_passes  3000
set place_repair_calls   2

# Timing-driven global placement by level. Its buffering pass took over
# 30 minutes a round, on one thread, at the slice's 140,000 cells, so the
# slice is placed for wirelength and repaired for timing afterwards.
set timing_driven     {cbt_slice 0 biggar_cbt 1}

# Buffer trees built before global placement, by level. Without them the
# slice's controls of 1,000 and more loads (the directory's removal select,
# the window phase into the drain buffer) were repaired after placement as
# chains of up to 20 buffers along loads spread over the whole core, for up
# to 1.3 ns on one net (run slice-drt-2).
set pre_place_buffers {cbt_slice 1 biggar_cbt 0}

# Largest move of legalization after repair, in um, by level. At the top the
# ties of the outer columns' feedthrough ready inputs start beside their pins
# in the blocked column channels and go to the spine, up to 100 um away.
set legal_displacement {cbt_slice {} biggar_cbt {60 120}}

# Slew and capacitance are repaired with a margin, because routed wires
# load the nets more than the placement estimate does (2,153 pins over the
# slew limit in run slice-drt-2)
set design_margin     20

# Longest wire that design repair leaves without a buffer, in um, by level.
# The slice's routed nets came out at about twice their placement length on
# M2 and M3, and one net of 146 um bounding box to 21 loads was routed over
# 513 um with 21 kOhm, for 912 ps of wire delay (run slice-drt-3). The top's
# long buses have their stations, and its repair keeps the tool's own limit.
# The global route stage's repair leaves the bound out: on the slice's
# global-route parasitics the bounded repair found 1,466 long wires, ran 40
# minutes and placed a buffer that legalization could not place (DPL-0036,
# run slice-grt-10).
set max_wire_length   {cbt_slice 100 biggar_cbt {}}

# ============================================================================
# Clock tree
# ============================================================================
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_wire_layer   M5
set sram_clock_pin     clk

# SRAM clock ahead of its register leaf, at the slow corner. About 45% of it
# remains at the fast corner, which covers the SRAMs' 50 ps of hold there.
set sram_clock_lead    150.0
set sram_clock_repeat  80.0

# Tap, repeaters and stack buffer of the SRAM clock. With the LVT root
# buffer the east stack's chain of six stages took about 330 ps and reached
# only 39.5 ps of its lead, even when tapped at the clock port, while the
# west stack's chain of four reached 160.3 ps (run slice-cts-19).
set sram_clock_buffer  BUFx12f_ASAP7_75t_SL

# Hold is repaired with 15 ps beyond the SDC's 8 ps uncertainty, which covers
# the step from estimated to extracted parasitics and the 4 to 6 ps that a
# slice loses when it is timed flat inside the top
set hold_margin        15.0

# Port register taps of the top's tree: registers a tap, the widest group in
# um, and the reach of its source
set port_tap_sinks     16
set port_tap_span      20.0
set port_tap_reach     150.0

# ============================================================================
# Routing
# ============================================================================
# Global route capacity taken off each layer, by level and layer range. The
# slice's overflow stays on M5 under the west SRAM stack's pin corner, where
# the stack's read data turns south to the row register (71 of 88 overflows
# in run slice-grt-15), while M5 is 45% used over the slice, so the slice
# keeps less of M5 and M6 back. The top's last overflow lay on M6 at the
# corner of the spine and the hub, where the inner slices' drain links meet
# the spine buses (354 of 367 in run top-grt-19), so the top keeps less of
# M6 and M7 back.
set route_adjustment   {cbt_slice {M2-M4 0.25 M5-M6 0.15} biggar_cbt {M2-M5 0.25 M6-M7 0.15}}

# Port register clock alignment in the global route stage, by level (see the
# ECO section for its settings). It has not been run at the slice.
set port_clock_align   {cbt_slice 0 biggar_cbt 1}
# Setup repair on the routed estimate, by level: passes and the share of the
# violating endpoints worked on
set route_setup_passes  {cbt_slice 1000 biggar_cbt 1000}
set route_setup_tns_pct 10
set route_iterations   20
set detail_iterations  64
set antenna_iterations 5
set antenna_margin     30

# ============================================================================
# ECO on the routed database
# ============================================================================
# Slew and capacitance margin of the routed repair, half that of placement.
# Every routed net is timed on its extracted wires there, and only the nets
# that repair adds or changes are still estimates.
set eco_design_margin  10

# Setup on the routed slice misses by far, and each changed cell costs
# rerouted nets, so the ECO's setup repair works on the worst 1% of the
# violating endpoints. It is off (0 passes) because on the routed slice its
# first pass stopped with GRT-0703 inside the incremental global route.
set eco_setup_tns_pct  1
set eco_setup_passes   0

# Rounds of Vt swaps on the setup paths of the rerouted database, each round
# on every violating endpoint at the slow corner
set eco_vt_swap_rounds 10

# Wires of the nets on cells beside a changed cell are destroyed with those
# of the changed nets (1) or kept (0). An ECO's detailed route on a routed
# block can stop with DRT-1231 on untouched nets, which routed once their
# wires were destroyed, and a stop costs the whole route. On the routed slice
# the neighbours tripled the nets to reroute (9,521 against 3,182), and the
# incremental global route had not ended after 67 minutes (run slice-eco-3).
set eco_reroute_neighbours 0

# Reroute by level: the changed nets only, inside an incremental global
# route (changed), or every signal net from a new global route (all). At the
# top the incremental route left 314 nets whose new guides missed their pins
# and its detailed route ended with a segmentation fault (run top-eco-1),
# while a whole route of the top takes under an hour.
set eco_reroute {cbt_slice changed biggar_cbt all}

# Port register clock. Each port register must see the clock within 5% of
# the period of its clock's mean arrival. The ECO moves registers beyond 75%
# of that share, so that the rerouted clock nets keep some of it. Early groups get
# up to port_clock_pads pads of the cell below, and a late register may move
# to a leaf net whose driver is within port_clock_reach um and which has
# taken fewer than port_clock_moves such registers, which bounds the slew
# that the moves add. Ports without a budget of the specification are
# skipped. The step is set by level. At the slice the split clock gates
# keep the port registers within 16.6 ps of their mean after the tree
# (slice-cts-15), and on the routed slice of run slice-drt-4 the step had
# not finished its second round after 2.7 hours.
set eco_port_clock    {cbt_slice 0 biggar_cbt 1}
set port_clock_share  0.05
set port_clock_target 0.75
set port_clock_pad    BUFx4_ASAP7_75t_L
set port_clock_pads   6
set port_clock_reach  40.0
set port_clock_moves  8
set port_clock_skip   {clk pclk rst_n presetn cfg_rst_n scan_en test_mode scan_in* scan_out*}

# ============================================================================
# Fill and final views
# ============================================================================
# One pair of fillers for each Vt, since a gap takes the implant of its row
set fill_cells         {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
set rc_rules           $platform_dir/rcx_patterns.rules
