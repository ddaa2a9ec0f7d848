==============================
Biggar-CBT Integration Notes
==============================

.. ---------------------------------------------------------------------------
.. integration.rst - outline, budgets, grid, clocks, scan, flow, resets, views
.. ---------------------------------------------------------------------------

1. Floorplan
============

The tracker slice is hardened once and placed eight times in a die of about
2:1. Every size below follows from the synthesized slice and from the widths of
the top's strips, which are fixed.

1.1 Grid steps
--------------

A slice is placed in four orientations, so its pins must land on the top's
tracks in each of them. The M4 and M5 pins sit on a 0.048 um pitch with an
offset of 0.012 um. Each side of the slice is therefore an odd multiple of half
a step, and each slice origin is a whole step, as the next table gives.

========= ======== ===========================================================
Direction Step     Reason
========= ======== ===========================================================
x         0.432 um common multiple of the site (0.054 um) and the M5 pitch
y         2.16 um  common multiple of the row (0.27 um) and the M4 pitch
========= ======== ===========================================================

The channels and the spine come out at 11.88 um, the widest value under 12 um
that keeps every origin on its step.

1.2 Slice
---------

The core area is the standard-cell area, counted with every flop as its scan
flop, plus the four SRAMs and the tap cells, grown by 15% for the cells that
placement and tree repair add, and divided by the utilization of 53%. The
growth was measured on the first routed slice (run ``slice-drt-2``), whose
core was sized without it: repair added 15% of the cell area by placement and
30% by the routed database, and the routed utilization reached 63.2%. With
the growth the placed slice is at 51.7% and the slice after its tree at 55.2%
(runs ``slice-place-7`` and ``slice-cts-8``). The core has a margin of
1.08 um on every side. The slice is taller than it is wide by the amount that
makes the die 2:1 (section 1.3). The frozen outline below was derived from
the strip widths of the top's first floorplans (a west strip of 43.2 um and a
hub of 64.584 um) and a south edge of 4.32 um:

    H - W = (strip + 2 channel + hub + east margin - 2 spine - 2 south edge - 2 north edge) / 4 = 24.732 um

The top has since widened its south edge to the 8.64 um report channel and
its hub to hold the keep-out centred on the die (section 1.3), and the die
height is rounded to the y step. The frozen slice outline gives the top a
ratio of 2.011. The figures of the netlist of commit 740e688
(100,143 cells, run ``slice-synth-5``) are given in the next table.

============================== =====================
Quantity                       Value
============================== =====================
Standard cells, as scan cells  12,902 um2
SRAMs (4 x 33.25 x 46.80 um)   6,224 um2
Tap cells, estimated           226 um2
Repair growth                  15%
Core at 53%                    41,966 um2
Die, on the grid steps         195.480 x 219.240 um
Core                           193.320 x 217.080 um
============================== =====================

The outline was frozen at RTL freeze at 198.072 x 223.560 um (44,281 um2,
against the specification's limit of 45,000 um2), the die that the sizing
above gave on the RTL of run ``slice-synth-11``. Later RTL fills the same die
at a higher utilization, 54.8% placed on the RTL of run ``slice-synth-14``
(run ``slice-place-21``).

The SRAMs stand in two stacks of two against the north edge of the core,
0.096 um apart within a stack, which keeps the upper SRAM's lowest read data
pin clear of the lower SRAM's M4 obstruction. The
west stack is MY and the east stack R0, so that the pins of all four face the
merge logic in the column between them. Each read data pin drives a
``BUFx4`` held beside it in the pin's row. The logic also fills the band between
the stacks and the south edge.

The pins are placed by edge, as the next table gives. In the R0 slice the
south edge faces the spine and the east edge faces the hub. Heights count from
the south edge of the frozen outline and are derived from the floorplan script.

========= ===== ===============================================================
Edge      Layer Pins
========= ===== ===============================================================
South     M5    ``bc_*``, ``st_*``, ``ctl_*``, ``clk``, ``rst_n``,
                ``cfg_rst_n``, ``scan_*``, ``test_mode``, set by the pin
                placer anywhere on the edge, at least 0.192 um apart and
                2 um clear of the corners
East      M4    ``drn_*`` from 17.100 to 48.780 um, then ``fto_*`` from
                51.180 to 82.860 um, on every tenth track (0.48 um)
West      M4    ``fti_*``, at exactly the heights of the ``drn_*`` pins
North     n/a   none
========= ===== ===============================================================

Each link begins with its ``valid``, ``ready`` and ``last`` pins and goes on
with data bits 0 to 63 upwards. The link pins are 0.240 x 0.024 um. The first
one lies on the first M4 track 16 um above the core's south edge, and the
last ``fto_*`` pin stays well below the lower SRAMs, whose south edge is at
128.064 um. Because ``fti_*`` and ``drn_*`` share their heights, a drain link
from column 0 into column 1 (and from column 3 into column 2) crosses its
channel straight.

1.3 Top
-------

The slices stand in two rows of four. The next table gives the strips from west
to east and from south to north.

================== ========== =============================================================
Strip              Width      Contents
================== ========== =============================================================
West strip         40.608 um  port pins and registers, intake, acknowledge unit
Column 0, 1        198.072 um ``u_slice_0``, ``u_slice_1`` (north), ``u_slice_4``, ``u_slice_5``
Channel            11.880 um  between columns 0 and 1, and between columns 2 and 3
Hub                84.024 um  broadcast station, drain merge, control, 50 um keep-out
Column 2, 3        198.072 um ``u_slice_2``, ``u_slice_3`` (north), ``u_slice_6``, ``u_slice_7``
East margin        10.584 um  tie cells of column 3's feedthrough inputs
Report channel     8.640 um   report stream from the hub's south end to the west strip
South row          223.560 um ``u_slice_4`` to ``u_slice_7``, MX in the west half, R180 in the east
Spine              11.880 um  broadcast, status and control wiring
North row          223.560 um ``u_slice_0`` to ``u_slice_3``, R0 in the west half, MY in the east
North edge         5.400 um   rows above the north row
================== ========== =============================================================

The die is therefore 951.264 x 473.040 um (449,986 um2, a ratio of 2.011),
inside the frozen outline of at most 450,000 um2. The keep-out is centred on
the die, so the hub must hold it with its clearance c (the macro halo of
2 um) on each side and also the difference between the strip and the east
margin, as the next line gives.

    hub >= 50 + 2 c + (west strip - east margin) = 50 + 4 + 30.024 = 84.024 um

With the die at most 450,000 / 473.04 = 951.294 um wide, and the die
2 x strip + 870.048 um wide at that hub, the west strip can be at most
40.623 um. It is 40.608 um, the widest multiple of the 0.432 um macro step
that fits. The keep-out has 2 um to ``u_slice_1`` and 32.024 um to
``u_slice_2`` (section 1.4). The core has a margin of 1.08 um.

The channels between columns 0 and 1 and between columns 2 and 3 have no
rows in their middle, 40 um clear of each end. A cell there reaches the hub
or the west strip only through the spine or the report channel, and the
router took one such net straight through ``u_slice_5`` instead (run
``top-grt-12``). The rows at the channel ends stay, because the spine's
buses use them (cutting the whole channel gave 7,467 overflow at the corner
of the spine and the hub, run ``top-grt-11``).

The top's pins are placed by edge and range, as the next table gives. Pins
on the west edge are on M4 and pins on the south edge on M5, at least
0.192 um apart and 2 um clear of the corners. The ranges are those of the
frozen outline, derived from the floorplan script. The north and east edges
carry no pins.

======= ============================== ==================================================
Edge    Range                          Pins
======= ============================== ==================================================
West    y 43.200 um to the north end   ``cmd_*``, ``ack_*``, ``clk``, ``rst_n``
West    y 0 to 43.200 um               ``rpt_*``, beside the report port station
South   x 448.632 to 532.656 um, under ``psel``, ``penable``, ``pwrite``, ``paddr``,
        the hub                        ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
                                       ``pclk``, ``presetn``, ``scan_in[4]``, ``scan_out[4]``
South   x 40.608 to 238.680 um, under  ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
        column 0                       ``scan_out[3:0]``
======= ============================== ==================================================

Slices route on M1 to M6 and the top on M1 to M7. Global placement sets each
port register beside its pin, in the pin's row on the west edge and in its
column on the south edge. A port register that also drives slice pins is
copied at the floorplan, and the copy drives the slice pins. ``cmd_ready``,
``ack_valid`` and ``rpt_tvalid`` leave through a gate with the output of an
``rst_n`` synchronizer of their own (Biggar-CBT Specification, section 3), so
placement finds no port register for them. Their registers and synchronizers
are not held and are left to timing-driven placement. On views of the slice of
commit f19bf8d every port register but one lay within 4.4 um of its pin (run
``top-place-16``).

The report stream runs from the hub station through the channel station to
the port station along the report channel, so that its 155 signals stay off
the spine. Global placement holds the flops of the hub and port stations in
boxes of 43.2 um height at the south ends of the hub and of the west strip,
and those of the channel station in the report channel between columns 0 and
1. The broadcast launch, the session match, the hub's broadcast and status
stations and the session table are held in boxes of their own at the spine,
and each slice's reset register pair beside the slice's reset pins. The hub
copy of the top units' reset register for the drain merge is held with the
hub's status stations. After the scan swap, which rebuilds every plain flop
and so loses its place, the power grid stage fixes the top units' reset
register in the hub just south of the status stations with the ``rst_n``
synchronizer just below it, the report channel copy just east of the channel
station, and each port reset synchronizer in its pin's row.

The long buses, their stations and the spine's track budget are given in the
Biggar-CBT Bus Plan, sections 1 and 2. The slice port budgets that these buses
must meet are given in section 2, and the top's port budgets in section 3.

1.4 Keep-Out
------------

The 50 x 50 um keep-out for the chip's process and thermal monitor is centred
on the die's north edge and lies in the hub, 2 um from ``u_slice_1`` and
32.024 um from ``u_slice_2``. It spans x 450.632 to 500.632 um and y 423.040
to 473.040 um, as derived from the floorplan script. The floorplan script
stops when the keep-out centred on the die does not fit the hub, and the
floorplan check compares the built keep-out with the middle of the die.
It carries a hard placement blockage, the rows are cut around it, and it has
routing obstructions on M1 to M7, so no cell and no signal wire of the top can
lie in it. The routed checks of runs ``top-drt-8`` and ``top-drt-9`` found no
signal net in it and none above M7.

M8 and M9 cross the keep-out. They carry only the top's supply straps, 1.6 um
wide on a 21.6 um pitch over the whole die (section 4), so the monitor sits
below straps of both nets on both layers.

2. Slice Port Budgets
=====================

Each budget is the share of the 1.0667 ns period spent outside the slice, as
an input or output delay against the mean clock arrival at the slice's
registers. Every minimum delay is 0. The port drivers are
``BUFx4_ASAP7_75t_R`` and the loads 5 fF, as at the top.

The first estimate gave 50% to the broadcast and control inputs, 40% to the
other inputs and 60% to every output. On the drain links, where one slice's
output meets the next slice's input across a 12 um channel, those two shares
add up to the whole period and leave nothing for the channel and the setup
uncertainty. The budgets were therefore set again from flat timing of the
routed top and slices with extracted parasitics, in mode ``func`` at the
slow corner (run ``flat-timing-7``, on the routes of runs ``top-drt-8`` and
``slice-drt-4``). For each port group the flat run gives two shares, both
worst over the eight slices. Outside is what the flat design spends beyond
the boundary, and room is the largest budget that the slice's own path
leaves (the period less the 3% setup uncertainty and the inside delay).

The budgets follow three rules:

- A port towards the top gets its measured outside share, rounded up to the
  next 5%.
- A registered output keeps at least 25% inside, for the port register's
  clock spread, its clock-to-output delay and the pin's buffer. The status
  output is held there, so the top must shorten its own path (see below).
- The two ends of a slice-to-slice link share the period. The sending slice
  gets a fixed inside share, 5% is left for the channel and the clock
  difference between the two slices, and the receiving slice gets the rest.
  The drain data (``drn_*`` into ``fti_*``) sends with 32% inside and
  receives with 60%. The feedthrough ready (``fti_ready`` into
  ``drn_ready``) sends with 27% and receives with 65%.

The next table gives the measured shares, the first and the new budget.

=============================== ===== ======= ======= ===== ===== ==================================
Ports                           Dir   Outside Room    First New   Slice inside against its new share
=============================== ===== ======= ======= ===== ===== ==================================
``bc_*``                        in    59.5%   54.1%   50%   60%   42.9% against 37%
``ctl_valid``, ``ctl_write``,   in    54.8%   56.7%   50%   55%   40.3% against 42%
``ctl_addr``, ``ctl_wdata``
``rst_n``, ``cfg_rst_n``        in    34.5%   24.7%   40%   35%   72.3% against 62%
``fti_*``                       in    45.7%   47.5%   40%   37%   49.5% against 60%
``drn_ready``                   in    32.7%   14.4%   40%   32%   82.6% against 65%
``fto_ready``                   in    27.1%   31.1%   40%   30%   65.9% against 67%
``scan_in``, ``scan_en``,       in    n/a     n/a     40%   40%   timed in ``shift`` only
``test_mode``
``st_*``                        out   79.1%   68.3%   60%   72%   28.7% against 25%
``ctl_rdata``                   out   62.3%   67.4%   60%   65%   29.6% against 32%
``drn_*``                       out   62.4%   49.2%   60%   65%   47.8% against 32%
``fti_ready``                   out   83.0%   65.5%   60%   70%   31.5% against 27%
``fto_*``                       out   59.5%   55.3%   60%   60%   41.7% against 37%
``scan_out``                    out   n/a     n/a     60%   60%   timed in ``shift`` only
=============================== ===== ======= ======= ===== ===== ==================================

The slice routed in run ``slice-drt-4`` is over its new inside share on the
broadcast, reset, drain-ready, status, drain and feedthrough ports. The
largest gaps are the drain engine's ready path (82.6% inside, from
``drn_ready`` through the output stage's shift enable to every drain data
register) and the drain port registers, whose clock arrives up to 96 ps
after the slice's mean. The top must shorten the status return of column 3
from 79.1% to 72%, which is 76 ps, by placing its hub station nearer that
column or by a station of its own, for which the acknowledge schedule has
three spare cycles (Biggar-CBT Specification, section 4.1).

Each budget splits the flat slack of its path into a part outside and a
part inside the slice, and the side with the larger part holds the room. The
split for every port group in both modes is generated by ``make bus-plan``
from the same flat timing runs as the segment table of the Biggar-CBT Bus
Plan, section 3.1, and is included below as written. Its figures are of the
routed pair of commit 740e688, and will be regenerated on the closed pair.

.. include:: slice_budgets.rst

3. Timing Constraints
=====================

Both levels have one SDC each, which reads ``SIGNOFF_MODE`` (``func`` or
``shift``) as a Tcl or environment variable. The flow runs ``func``. The
periods and the case analysis of each mode are given in the next table.

=========== ========== ============== ============================== ===================
Mode        ``clk``    ``pclk``, top  Top case analysis              Slice case analysis
=========== ========== ============== ============================== ===================
``func``    1066.7 ps  10000 ps       ``scan_en`` 0, ``test_mode`` 0 ``scan_en`` 0
``shift``   10000 ps   10000 ps       ``scan_en`` 1, ``test_mode`` 1 ``scan_en`` 1
=========== ========== ============== ============================== ===================

The slice sets no case on ``test_mode``, because the reset synchronizers are
in the top and the port reaches nothing inside the slice.

Setup uncertainty is 32 ps and hold uncertainty 8 ps on both clocks. Cells and
nets carry a 5% early and late derate, and the SRAM, which has a typical view
only, 10% on its cells. Port budgets are those of the specification's limits:
``cmd_*`` 430 ps in and out, ``ack_*`` 480 ps out, ``rpt_*`` 590 ps in and
out, APB 4000 ps in and out against ``pclk``, and every port 4000 ps in
``shift``. The ports of scan chain 4 are timed against ``pclk`` with the APB
budget of 4000 ps in both modes. Those of chains 0 to 3 are timed against
``clk``, and in ``func``, where no receiver samples them, with a tenth of the
period outside (106.7 ps).

The exceptions are listed in the next table.

===================================== ======= ====================================================================
Exception                             Modes   Reason
===================================== ======= ====================================================================
``set_case_analysis`` on ``scan_en``  both    the mode definitions of the specification
and ``test_mode``
``set_max_delay`` 1000 ps in          both    ``rst_n`` and ``presetn`` assert asynchronously at the reset
``func`` and 10000 ps in ``shift``,           synchronizers, and the bound has every synchronizer see the
``-ignore_clock_latency``, from               assertion within one ``clk`` cycle. In ``func`` a zero input
``rst_n`` and ``presetn``, with               delay names the launching clock. Removal is no check for an
``set_false_path -hold``                      asynchronous assertion. In ``shift`` ``test_mode`` bypasses the
                                              synchronizers and the tester holds both resets released, so the
                                              ports keep their shift budget and the bound is the shift period.
                                              The bypass also puts ``rst_n`` on the gates of ``cmd_ready``,
                                              ``ack_valid`` and ``rpt_tvalid``, under the same bound and cut
``set_max_delay 1000``                both    ``clk`` and ``pclk`` meet only at two-stage synchronizers and at
``-ignore_clock_latency`` from the            data held until a synchronized handshake is seen; one ``clk``
registers of each clock to the other          period keeps the held data settled before its qualifier. Hold is
clock, with ``set_false_path -hold``          cut because the clocks have no phase relation
``set_timing_derate`` 10% on          both    the SRAM has a typical view only
``fakeram7_64x256`` (slice)
===================================== ======= ====================================================================

No clock groups are declared. Input ports are left out of the crossing bounds,
so that their own budgets stay in force.

In ``func`` the fall of ``cmd_ready``, ``ack_valid`` and ``rpt_tvalid`` with
``rst_n`` runs through the clear arc of each port's own ``rst_n`` synchronizer,
which STA does not time. Only their rise, from that synchronizer's second
stage, is timed as an output path.

The slice's abstract views are written from the same SDC with ``::cbt_views``
set, which leaves out the driving cell on ``clk``, because the timing model
would otherwise add the driver's delay to every arc.

4. Power Grid
=============

The slice grid ends on M6, where its supply pins are. The top grid runs from
M7 to M9, with M8 and M9 over the whole die, the keep-out included. The
layers of both grids are given in the next table.

======= ======== ============ ========== ========== ===============================================
Level   Layer    Direction    Width      Pitch      Connection
======= ======== ============ ========== ========== ===============================================
Slice   M1, M2   rails        0.018 um   0.54 um    M1 to M2, M2 to M5
Slice   M5       vertical     0.120 um   4.32 um    M4 supply bars of the SRAMs, M5 to M6
Slice   M6       horizontal   0.288 um   4.32 um    supply pins, to the die edge
Top     M1, M2   rails        0.018 um   0.54 um    M2 to M7 by stacked vias
Top     M7       vertical     0.544 um   10.8 um    M6 pins of the slices, M7 to M8
Top     M8       horizontal   1.6 um     21.6 um    M8 to M9
Top     M9       vertical     1.6 um     21.6 um    supply pins of the top
======= ======== ============ ========== ========== ===============================================

The vias from M2 and M6 up to M7 use a cut pitch of 0.078 um and those from M8
to M9 0.114 um, because the default arrays break the V6 and V8 spacing rules.
M7 straps stop at the keep-out's obstructions. M8 and M9 have no resistance in
the platform's RC settings, so a drop analysis needs ``set_layer_rc`` of
8.4e-3 and 8.9e-3 on them first.

The top is fed from bumps of 16 um on a 43.2 um grid over the whole die, with
VDD and VSS in a checkerboard, so that each rail has a bump every 61 um along
the diagonals. Each bump sits over the M9 strap of its own net that is
nearest to its grid point and feeds that strap at points 2 um apart along its
height. These points are the sources of the static IR-drop check at the top.
They are generated from the top's grid by ``make power-sources`` into the
sign-off configuration, and must be generated again whenever the top's
outline or grid changes. The slice is fed over its M6 supply pins.

4.1 Supply Pins
---------------

Both levels have ``VDD`` and ``VSS`` pins on their top grid layer, as the next
table gives, with the widths and pitches of the grid table above.

======= ===== ============================================= ==========================================
Level   Layer Extent                                        Fed from
======= ===== ============================================= ==========================================
Slice   M6    horizontal straps across the whole slice, to  the top's M7 straps, by vias where they
              both die edges                                cross
Top     M9    vertical straps over the whole die            the bumps above
======= ===== ============================================= ==========================================

The top joins a slice wherever one of its M7 straps crosses an M6 pin of the
slice, through vias of 0.078 um cut pitch, and nowhere else. The routed slice
of the RTL of commit 740e688 has 51 M6 straps of each net (run
``power-ir-1``). The four SRAMs take their supply from M4 bars, which the
slice's M5 straps cross.

4.2 IR-Drop Budget
------------------

The static IR drop may reach 3% of the supply on each rail, split by level.
The top's grid may take 2.5% from the bumps to its cells and to the slice
pins, and the slice's grid 0.5% from its M6 pins to its cells, so the slice's
drop adds to the top's at each slice pin. The two shares are the
``ir_drop_pct`` limits of the two sign-off configurations. Each SRAM counts
with the internal and leakage power of the kit's Liberty (2.66 mW at TT) plus
a fixed 4 mW, which the slice's sign-off configuration adds to every instance
(``macro_mw``).

The sign-off command's power and IR checks have not measured either level,
because their workload is the command's own gate-level run, which has not run
again on the bench of this commit. The project's stand-in (``make power-ir``) gives
the figures of the next table at the typical corner (0.7 V), on the routed
levels of the RTL of commit 740e688.

============== ============== ========== ========= ========= ====== =======
Run            Level          Power      VDD drop  VSS drop  Share  Verdict
============== ============== ========== ========= ========= ====== =======
``power-ir-1`` ``cbt_slice``  41.899 mW  0.630%    0.587%    0.5%   fails
``power-ir-2`` ``biggar_cbt`` 340.683 mW 2.086%    2.329%    2.5%   passes
============== ============== ========== ========= ========= ====== =======

Together the two levels come to 2.72% on VDD and 2.92% on VSS, inside the
3%, but the slice misses its own share, worst at the north edge of its core
beside the west SRAM stack. The top counts every slice at the power of
``u_slice_0``, the only slice traced, which overstates slices 4 to 7. The
drop is static, at the workload's mean power. Neither level of the RTL of this
commit has been measured.

The bump list of the top's sign-off configuration holds 220 bumps,
generated from the grid of the present outline (951.264 um wide). Run ``power-ir-2`` was fed from an earlier list of 200 bumps, which
belonged to a die less than 907.2 um wide and had no feed point in the east
of the present outline, so its top figures are not those of the present
list.

5. Clock Plan
=============

``clk`` enters the west edge and reaches the west strip, the hub, the channel
and spine cells and the eight slice ``clk`` pins on their spine edges. ``pclk``
enters the south edge under the hub and stays in the control unit. Inside a
slice, ``clk`` reaches the flops, the clock gates and the four SRAMs.

Clock gates are inferred in synthesis as ``ICGx1_ASAP7_75t_R`` for every group
of at least eight flops that share an enable, with ``SE`` joined to
``scan_en`` after floorplan.

5.1 Clock Tree
--------------

Both levels build their tree after detailed placement with the settings in
the next table.

=================== ==========================================================
Setting             Value
=================== ==========================================================
Buffers             ``BUFx12_ASAP7_75t_L``, ``BUFx12f_ASAP7_75t_L`` (root)
Wire estimate       M5 (``set_wire_rc -clock -layer M5``)
Routing layers      M4 to the level's top layer
Non-default rules   none
Repair corners      slow (WC) and fast (BC), loaded together
Setup margin        0 ps
Hold margin         15 ps, beyond the SDC's 8 ps hold uncertainty
=================== ==========================================================

The platform estimates clock wires at 51 ohm/um, while M5, where the trunks
run, has 19 ohm/um. The tree carries no non-default rules, because on a layout
with overflow the global router drops them one clock net at a time and starts
its rounds again without end. At the slice, after global placement, each
clock gate with more than 16 registers is split into copies, one for each
compact cluster of its registers and placed at the cluster's centre, and the
scan chains are stitched through the registers of one gate copy before the
next (Biggar-CBT Runs, record Runs slice-place-19 to slice-grt-14). The top
keeps its clock gates as synthesized, as the flow settings give. The clock
gates are sinks of the tree, and each gated branch is built below its gate.
The tree builder levels the gated branches with chains of delay buffers,
which come out well above their planned delay.
After the tree is built, the cell right below each chain is moved up the
chain to the net that brings the mean latency of its registers nearest to
that of the ungated registers, and the delay buffers left without loads are
removed (Biggar-CBT Runs, record Runs slice-cts-11 to slice-cts-13). The SRAM clock pins are disconnected before
the tree is built, because the tree builder would otherwise put them on a
macro tree of their own with an arrival that nothing controls. Afterwards each
stack of two SRAMs gets a ``BUFx12f_ASAP7_75t_L`` of its own beside its clock
pins, fed through a tap buffer beside the driver of the chosen net and
repeaters every 80 um, so that the stack's wire does not load the trunk. The
tap is fed from the branch net of the register tree that brings
the SRAM clock nearest to 150 ps ahead of the register leaf that serves the
SRAM's logic, measured at the slow corner with the buffer and its wires in
place. Each SRAM input needs 50 ps of hold at every corner, and on the leaf
net that cost about ten hold buffers on each of the 1,040 inputs (15,326 in
run ``slice-cts-2``). About 45% of the lead remains at the fast corner, which
covers the hold. The read data, which leaves the SRAM 218 ps after its clock,
gains the lead, and the write data, which comes straight from registers,
gives it up.

The SDC is then read again with ``::clock_tree_built`` set, so that the port
delays count from the registers' mean clock arrival, and setup and hold are
repaired in both corners before detailed placement. The hold margin covers the
step from estimated to extracted parasitics and the 4 to 6 ps that a slice
loses when it is timed flat inside the top. Note that with both corners
loaded, OpenSTA cannot match the fast corner's arcs of the RVT ``XOR2``,
``XNOR2`` and ``HAxp5`` cells to the slow library's (STA-1111), and keeps
the slow delays for them. Hold repair is therefore slightly optimistic on
paths through these cells, and the final timing of each corner, in a session
of its own, is the reference.

5.2 Slice Latency at the Top
----------------------------

The slice's timing models fold the slice's own clock insertion delay into
every arc. Setup and hold are given against the ``clk`` pin, and the
clock-to-output arcs include the slice's tree. The same delay is stated once
more on ``clk``, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The top's timing uses only the check and output arcs, so paths across a slice
edge are timed right whatever the top's tree delivers, but the slice's
registers are clocked at the pin's arrival plus the slice's insertion delay.

The top's clock is built in three parts (``flow/clock_top.tcl``):

1. The eight slice ``clk`` pins are taken off the clock net before the tree is
   built, so that the tree builder sees the top's registers and clock gates
   alone. It buffers its long wires every 100 um, which took the top's
   registers from a spread of 332 to 200 ps, and its buffers are legalized
   before anything is measured.
2. The slice pins are driven by a trunk of the flow's own, from a buffer beside
   the ``clk`` port. It is an H-tree along the spine: each node is a buffer at
   the middle of the pins it serves, and the pins are halved from west to east
   and then north from south. A wire longer than 100 um gets repeaters at equal
   steps, the same in every branch, so every pin sees the same stages.
3. A delay line of clock buffers is put between the port and the first stage
   of the register tree, until the top's registers meet the slices' registers
   (pin arrival plus the middle of the view's two tree paths) within half a
   stage. The line is shared by every top register, so it adds no skew among
   them. Its buffers lose more of their delay at the fast corner than the
   slice's tree does, so the line is set on the mean of the two corners.

The tree builder still leaves a few branches late or early, among them the
branches that its long-wire repair buffered after balancing. A branch more
than 40 ps from the target is fed from the nearest inner net of the tree or of
the delay line, within 120 um, and padded with clock buffers for the rest; a
branch that does not come closer is put back. Nets behind a clock gate are
never used as a source.

5.3 Port Register Clock
-----------------------

Port budgets count from the mean clock arrival at a clock's registers, and
each port register must see the clock within 5% of the period of that mean
(53.3 ps for ``clk``). The tree builder leaves the top's port registers about
70 to 80 ps either side of the mean, so the top's global route stage moves
them closer on the global router's estimate, ahead of its hold repair
(``flow/port_clock.tcl``). The port registers are found by tracing each port
with a budget through combinational cells to the first register, and their
arrival is read with the sign-off command's own helper at both corners. A
leaf net whose port registers are early by more than 75% of the limit gets a
``BUFx4_ASAP7_75t_L`` pad of its own for those registers, repeated while they
are still early, up to six. A late port register is moved to the ungated
leaf net, with its driver within 40 um, that brings it nearest the mean, with
at most eight moved registers on any net, and it is put back if it does not
come out better. No register changes its clock gate. The ECO stage runs the
same step on extracted parasitics at the top. At the slice the split clock
gates keep the port registers within 16.7 ps of their mean after the tree
(run ``slice-cts-16``), and the step is not run there.

The flow reports the balance in ``reports/7_cts.balance.rpt`` and in
``reports/11_final_CORNER.balance.rpt``. For each slice and corner they give
the arrival at ``clk``, the middle of the rising minimum and maximum clock
tree paths, their sum, the top registers' mean arrival and the offset between
the last two.

5.4 Clock Latency at the Ports
------------------------------

The port budgets of both levels count from the mean clock arrival at the
level's own registers (section 5.3). The level's insertion delay therefore
stands between the chip's clock at the level's clock port and every port
timing of that level, and the level's timing views carry it (section 9). The
latencies that runs have measured are given in the next table, at the slow
corner.

===== ====================================== ============================== ================ ======================================
Level Path                                   Latency                        Run              Parasitics
===== ====================================== ============================== ================ ======================================
Slice ``clk`` pin to the registers           351.0 to 429.7 ps              ``slice-cts-16`` placement estimate, after the tree
Slice ``clk`` pin to the port registers      within 16.7 ps of their mean   ``slice-cts-16`` placement estimate, after the tree
Slice SRAM clock ahead of its register leaf  west 144.5 ps, east 100.3 ps   ``slice-cts-16`` placement estimate, after the tree
Slice insertion delay of the timing view     400.7 ps                       ``slice-drt-4``  extracted
Top   ``clk`` port to the slice ``clk`` pins 489 to 492 ps                  ``top-cts-11``   placement estimate, after the tree
Top   ``clk`` port to the top's registers    725 to 1,099 ps, mean 858.1 ps ``top-drt-7``    extracted
Top   slice registers after the top's mean   58.7 to 78.0 ps                ``top-drt-8``    extracted, views of run ``slice-drt-4``
Top   ``pclk`` port to its registers         not measured                   none             n/a
===== ====================================== ============================== ================ ======================================

Run ``slice-cts-16`` is of the RTL of this commit, and the other runs are of
the RTL of commit 740e688.

The SRAM clock lead aims at 150 ps (section 5.1). The top's delay line is
tuned to the slice views that the top's tree was built on. The route of run
``top-drt-8`` has a line tuned to views of 386.6 ps. On the views of run
``slice-drt-4``, which give 400.7 ps, its slice registers moved from 44 to
54 ps after the top's mean to the figures above, and sit 59.9 to 78.8 ps
after it at the fast corner (Biggar-CBT Runs, record Runs slice-place-9 to
top-drt-8, section 3.3).

The top of this commit has not been placed on views of this slice, so
its clock latency at its ports is not yet measured. No run has measured the
latency of ``pclk`` at either RTL. The top's own timing views
(``make top-views``), which would carry its insertion delay to the chip, are
named in no run record.

6. Scan Plan
============

Every positive-edge flop without an asynchronous reset is a scan flop. Synthesis
keeps ``DFFHQx4`` out, so that it maps flops to ``DFFHQN``, and each of these
is rebuilt after floorplan as the ``SDFH`` of the same drive. The reset
synchronizers' flops keep their asynchronous reset and stay off the chains.
The chains of each level are given in the next table.

========= ===== ======== ======================================================================
Level     Chain Clock    Path
========= ===== ======== ======================================================================
Slice     0-3   ``clk``  ``scan_in[i]``, a quarter of the slice's flops, ``scan_out[i]``
Top       0-3   ``clk``  ``scan_in[i]``, every fourth of the top's ``clk`` flops but the
                         first, then ``u_slice_0``, ``u_slice_1``, ``u_slice_2``,
                         ``u_slice_3``, ``u_slice_7``, ``u_slice_6``, ``u_slice_5``,
                         ``u_slice_4``, then that first flop, ``scan_out[i]``
Top       4     ``pclk`` ``scan_in[4]``, every ``pclk`` flop, ``scan_out[4]``
========= ===== ======== ======================================================================

Chains are stitched after global placement. The slice takes its flops group
by group, the registers of each clock gate and the ungated registers in
location clusters of 16, in a serpentine of the groups' centres over 10 um
columns, and cuts that order into four equal runs. The top orders its ``clk``
flops along one path through its open areas, from the south channel through
the west strip, the hub and the east half and back along the spine, and
chain ``i`` takes every fourth flop of that path, so that every chain reaches
the scan pins of ``u_slice_0`` at the spine. The chain's first flop, in the
south channel near the scan ports, is moved behind the slices, so that
``scan_out[i]`` is driven from a top register and not from ``u_slice_4``
across the south row. The ``pclk`` flops of chain 4 follow a
plain serpentine. A chain never ends on a synchronizer's first stage.
``SDFH`` has only ``QN``, so every chain inverts at each flop. The RTL joins
the slices' chains along the north row and back along the south row and ties
``scan_out`` low, and the flow rewires each ``scan_out`` through a buffer of
its own.

6.1 Chain Lengths
-----------------

The chain lengths that the scan flush has passed are given in the next table.
They are of the routed netlists of the RTL of commit 740e688, the slice of
run ``slice-drt-4`` alone and the top of run ``top-drt-8`` with the slice of
run ``slice-drt-3``, which holds the same chains. A chain shifts one flop a
cycle, so its length is also its load in cycles.

====== ===== ======== ======= =================================================
Level  Chain Clock    Flops   Content
====== ===== ======== ======= =================================================
Slice  0-2   ``clk``  2,884   a quarter of the slice's 11,535 flops
Slice  3     ``clk``  2,883   the rest of them
Top    0-2   ``clk``  23,919  847 top flops and eight slice chains of 2,884
Top    3     ``clk``  23,910  846 top flops and eight slice chains of 2,883
Top    4     ``pclk`` 102     every ``pclk`` scan flop
====== ===== ======== ======= =================================================

In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at
1, so one load of the top's longest chain takes 23,919 ``clk`` cycles
(239.2 us) and chain 4 takes 102 ``pclk`` cycles. The slice alone loads in
2,884 cycles. In ``func`` ``scan_en`` holds every scan flop on its data
input, and the scan ports are timed only to keep every endpoint constrained
(section 3). Flat timing of the routed pair in ``shift`` passes at the slow
corner (+21.2 ps setup, +0.2 ps hold) and misses hold by 50.4 ps at the fast
corner (run ``flat-timing-6``). The top's five chains also pass the scan
flush with the slice of run ``slice-drt-4``, on the route of run
``top-drt-9``.

The slice of the RTL of this commit synthesizes to 12,404 flip-flops (run
``slice-synth-14``). The equal split gives four chains of 3,101 flops, and
each ``clk`` chain of the top then holds 24,808 slice flops after the top's
own quarter. These lengths are derived from the flop count and the stitching
script. No chain of this RTL has been traced or flushed, and the top's
own flop count on this RTL is not recorded.

7. Running the Flow
===================

Synthesis runs in ORFS at the slow corner with an empty adder map,
``-noabc`` and the delay-driven ABC script. Flops are RVT, and ABC maps the
logic from the LVT libraries alone. The slice's buffer trees before global
placement are built with RVT barred, because that step otherwise moves the
LVT logic to RVT. Clock buffers are LVT. The slice keeps modules above 2,000
gate equivalents, and the top is synthesized with the slice as a macro from
its abstract and slow timing view.
The later stages are the project's own OpenROAD scripts, each saving
``build/LEVEL/N_stage.odb``, and repair may use SLVT up to 25% of the cells.
The top is placed timing-driven. The slice is placed for wirelength and
repaired afterwards, because the timing-driven buffering pass took over 30
minutes a round at the slice's size. Placement repair works on every
violating endpoint, in two calls of at most 3,000 passes each, and once
more after legalization, which moves buffers that design repair put over a
macro. The changed cells are then legalized again. The repair after the tree
works on the worst 10% of the violating endpoints in at most 1,000 passes.
The make target of each stage is given in the next table.

================================= ============================================ =====================================
Target                            Stage                                        Result
================================= ============================================ =====================================
``slice-synth``                   ORFS synthesis with inferred clock gates     ``1_synth.v``, ``1_synth.odb``
``slice-floorplan``               outline, SRAMs, pins, taps                   ``2_floorplan.odb``
``slice-scan``                    scan flops, clock-gate test enables          ``3_scan.odb``
``slice-pdn``                     power grid                                   ``4_pdn.odb``
``slice-global-place``            global placement, scan chains                ``5_global_place.odb``
``slice-place``                   design and timing repair, detailed placement ``6_place.odb``
``slice-cts``                     clock tree, repair in both corners           ``7_cts.odb``
``slice-global-route``            global route, repair, antennas               ``8_global_route.odb``
``slice-route``                   detailed route                               ``9_detail_route.odb``
``slice-eco``                     repair on extracted parasitics               ``9_eco.odb``
``slice-fill``                    filler cells                                 ``10_fill.odb``
``slice-final``                   final database, DEF, netlist, GDS, and one   ``11_final.*``,
                                  extraction a corner                          ``11_final_CORNER.spef``
``views``                         abstract and slow, typical, fast models      ``views/cbt_slice*``
``top-synth`` to ``top-final``    the same stages at the top                   ``build/biggar_cbt/...``
``top-views``                     the top's own abstract and models            ``views/biggar_cbt*``
``place``, ``final``              both levels                                  both ``6_place.odb``, ``11_final.*``
``handoff``                       GDS, LEF, Liberty, netlist, SPEF and SDC     ``handoff/LEVEL``
``signoff-files``                 every file the sign-off configurations name  as named there
``images``                        placed layout pictures                       ``*_placed.png``
================================= ============================================ =====================================

Global routing takes 0.25 of the capacity of M2 to M7 at the top and of M2
to M4 at the slice. The slice keeps only 0.15 of M5 and M6 back, because its
overflow stayed on M5 under the west SRAM stack's pin corner while M5 was 45%
used (run ``slice-grt-15``). Clock nets route on M4 and above, and at most 20
extra rounds run against overflow. A layout that still has overflow stops the flow before detailed
routing, and its database is kept as ``8_global_route_overflow.odb`` beside the
congestion report. After routing, slew and capacitance are repaired on the
global router's estimate, and hold is repaired again in both corners inside
an incremental route. The hold buffers are estimated from placement there,
because with the global router's estimate for each buffer the top's hold
repair made no pass in 18 minutes. Setup is repaired only after the tree,
because a round on the slice takes the better part of an hour. The moved
cells are then legalized and their nets rerouted. The slice's placement
repair bounds every wire at 100 um, because its nets were routed at about
twice their placement length, and one drain-engine net of 146 um bounding
box was routed over 513 um with 912 ps of wire delay. The global route
stage's repair leaves that bound out. Antenna repair
runs, but the ASAP7 technology LEF has no antenna rules, so it finds nothing.
Detailed routing writes its remaining violations to
``reports/9_detail_route.drc.rpt`` and their count to
``9_detail_route.summary``.

The ECO stage (``make slice-eco``, ``make top-eco``, ``flow/eco.tcl``)
extracts the routed database in an OpenROAD session of its own and times
both corners on the written SPEF. The extraction must not run in the stage's
own session, because ``extract_parasitics`` drops the router's patches from
the database in memory, and the stage writes that database. At the slice the
stage changes no wire, and the last setup, slew and hold misses are taken by
Vt swaps. At the top it first repairs slew and capacitance with a 10% margin
and then hold with the flow's margin, legalizes only the new and resized
cells, takes the wires off every signal net and routes the top again,
globally and in detail, because the incremental route there left 314 nets
unjoined. The rerouted database is written and extracted in a session of its
own before the Vt swaps. The stage fails when the route is left with a
violation or an open net. Setup repair with new cells is off, because it
stopped with GRT-0703 on the routed slice. The port register clock step runs
in the ECO stage at the top only.

Every free site is then filled with ``FILLER`` and ``FILLERxp5`` cells of
each Vt, because a gap takes the implant of its row. No decap cells are added
after routing, since they can break spacing to the routed wires.

The final stage writes ``11_final.odb``, the DEF and the netlist without
physical-only cells, and streams the GDS with KLayout (``flow/stream.py``).
The stream reads the DEF with the platform's layer map and the LEF files by
absolute path, because the platform's ``.lyt`` counts its LEF paths from the
DEF's folder and KLayout drops every via it cannot resolve with only a
warning. The cell layouts come from the standard-cell GDS of each Vt, and at
the top from the slice's ``11_final.gds``, which is read first. The stream
fails unless every via of the routed nets in the DEF is found in the GDS and
every cell has a layout. The platform ships no GDS for ``fakeram7_64x256``,
so that cell stays empty, and sign-off reads it as a black box with its LEF
pins.

Each corner is extracted in an OpenROAD session of its own, with the
platform's ``rcx_patterns.rules`` (one rule set for every corner). The session
writes ``11_final_CORNER.spef`` and times the level at that corner into
``11_final_CORNER.summary``. The slice views are written from ``11_final``
with each corner's SPEF, one corner a session. With
``SLICE_VIEWS_SOURCE=7_cts`` they are written from the tree database with
estimated parasitics instead, so that the top can start before the slice is
routed. Section 9 gives what each kind of view stands for.

A stage is redone when the content of an input changes: its scripts, the SDC,
the settings, the sources or the previous stage's database. Each stage keeps a
digest of its inputs next to its database, rewritten only when it differs, so
an old build folder under a fresh checkout is reused wherever the content is
the same. Every run uses ``THREADS`` threads (8 unless set). Logs are in
``build/LEVEL/logs``, and reports, run times and stage summaries in
``build/LEVEL/reports``.

The checks are make targets as well, as the next table gives.

============================= =================================================================
Target                        Check
============================= =================================================================
``ci-flow``                   the slice through global placement: every SDC query matches,
                              ``check_setup`` is clean (no unconstrained endpoint) in both modes,
                              macros are fixed, inside the core, on the site grid and apart,
                              every supply pin is on VDD or VSS, ``check_power_grid`` passes;
                              then ``check-floorplan`` on the same database
``check-flow``                the same on both placed levels, with ``check_placement``
``check-floorplan``           slice utilization 53% within 5 points, channels and spine at most
                              12 um, keep-out free of cells and blocked on M1 to M7, pin edges,
                              SRAM and slice orientations, die ratio within 0.1 of 2, routing
                              layers M6 and M7, four chains at the slice and five at the top
                              traced end to end, the top's ``clk`` chains through the slices in
                              the order of section 6, every scan flop on a chain, every clock
                              gate's ``SE`` on ``scan_en``
``check-floorplan-selftest``  the check must reject ``tests/cases/settings_wide_channel.tcl``,
                              whose channel is 16 um
``check-stream-selftest``     the GDS stream passes ``tests/cases/stream_two_inverters.def``, and
                              rejects it when its LEF paths are left to the ``.lyt``
============================= =================================================================

OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at 1, so
in ``shift`` the flow check holds the gates' own ``SE`` pins at 0. The gated
registers are then timed, as sign-off times them.

8. Resets
=========

Each reset port is released through two-stage synchronizers
(``cbt_reset_sync``) in both clock domains, as the next table gives. Only the
synchronizer flops have an asynchronous reset. Every other flop of both levels
has a synchronous reset or none, so that it maps to a scan flop.

=========== ===================== ======== ====================================================
Port        Synchronizer          Clock    Output
=========== ===================== ======== ====================================================
``rst_n``   ``u_clk_reset_sync``  ``clk``  the top units' reset register, which loads the
                                           ``rst_n`` register of each slice, and its two
                                           copies for the drain merge (hub and report channel)
``rst_n``   ``u_cmd_reset_sync``  ``clk``  the gate of ``cmd_ready``
``rst_n``   ``u_ack_reset_sync``  ``clk``  the gate of ``ack_valid``
``rst_n``   ``u_rpt_reset_sync``  ``clk``  the gate of ``rpt_tvalid``
``rst_n``   ``u_clk_up_sync``     ``pclk`` ``STATUS`` bit 0, which tells the APB slave that the
                                           ``clk`` domain is in reset
``presetn`` ``u_apb_reset_sync``  ``pclk`` the APB slave
``presetn`` ``u_cfg_reset_sync``  ``clk``  the reset register of the session setup, and through
                                           it the ``cfg_rst_n`` register of each slice
=========== ===================== ======== ====================================================

A synchronizer releases at its second edge. The top units leave reset one
edge later, and each slice one edge after them, from a register pair of its
own that global placement holds beside the slice's reset pins. At the slice,
``rst_n`` and ``cfg_rst_n`` are therefore synchronous inputs with the budget
of section 2, and no reset net crosses the die in one cycle.

8.1 Each Reset Alone
--------------------

The effect of each reset alone is given in the next table. The behaviour and
the minimum lengths are those of the Biggar-CBT Interface, section 8, and the
reset runs of the Biggar-CBT Design Review, section 2, test them.

=========== ========================================================= =================
Reset       Effect                                                    Minimum low time
=========== ========================================================= =================
``rst_n``   resets the ``clk`` domain and every slice's extents,      4 ``clk`` cycles
            queue, pipelines, granule, counters and drain, and keeps
            the session setup. Commands not yet acknowledged are
            dropped, and every enabled session raises its
            wholly-dirty mark at the release
``presetn`` resets the APB slave and the session setup, so every      2 ``pclk`` cycles
            session is disabled and its slice cleared
=========== ========================================================= =================

Both resets together reset everything, and either may end first.
``cmd_ready`` rises at most 4 ``clk`` edges after ``rst_n`` rises.

8.2 Test Mode
-------------

With ``test_mode`` at 1 each synchronizer passes its raw reset input straight
to its output, so that the tester controls reset during scan. The registered
fan-out to the top units and the slices stays in the path, and its flops are
scan flops on the chains. In ``shift`` the tester holds both resets released
for the whole shift (Biggar-CBT Specification, section 2), and the reset
ports keep the shift budget of 4000 ps (section 3). The slice does not read
``test_mode``.

8.3 Reset Timing
----------------

In ``func`` the assertion is bounded to 1000 ps from each reset port to its
synchronizers, and removal is not checked (section 3). On the last routed
top the path from the reset register of ``u_slice_0``
(``g_slice_reset[0].rst_q``) into that slice's ``rst_n`` pin misses hold by
22.4 ps at the fast corner (run ``signoff-top-7``). The slice's reset inputs
spend 72.3% of the period inside the slice against their share of 62%
(section 2).

9. Views
========

Each level is handed over as an abstract and a timing model for each corner,
written by ``make views`` and ``make top-views`` one corner a session, and
``make handoff`` adds its GDS, netlist, SPEF and SDC (section 7). The slice's
views are given in the next table with what each stands for.

=============================== =========================== ===========================================
View                            Source                      Content
=============================== =========================== ===========================================
``cbt_slice.lef``               slow-corner session         outline, signal pins, M6 supply pins, one
                                                            obstruction of the whole outline on each
                                                            layer that the slice uses (M1 to M6), and
                                                            symmetry in x and y for the MX, MY and R180
                                                            placements
``cbt_slice_CORNER.lib``        ``11_final`` with each      timing of every path across the slice edge
                                corner's extracted SPEF     at the slow, typical or fast corner, with the
                                                            slice's insertion delay folded into each arc
                                                            and stated once more on ``clk``
same, from ``7_cts``            tree database, placement    the same paths on the built tree, with
                                estimate                    estimated wires
same, from ``6_place``          placed database, ideal      the same paths without insertion delay, for
                                clock                       the top's placement only
=============================== =========================== ===========================================

The abstract is an estimate of the slice's layout in two ways. It blocks
every layer up to M6 over the whole outline, so the top sees no free track
over a slice whatever the slice leaves free, and it keeps no detail of the
slice's own wiring. The timing models hold only the paths that cross the
slice edge, so the slice's internal paths are seen only in the slice's own
sign-off and in flat timing (``scripts/flat_timing.sh``). The models carry
no power, and a top-level power analysis counts each slice as a macro at the
slice's own figure (section 4.2).

The kit gives ``fakeram7_64x256`` a single typical Liberty, which every
corner of the slice reads. Its arcs therefore carry the 10% derate of
section 3, its read data leaves 218 ps after its clock with a slew of at most
227 ps up to its 500 fF limit whatever the corner, and its power is the
typical figure plus the 4 mW of section 4.2. The slow and fast views of the
slice are estimates wherever a path passes an SRAM. The kit has no GDS of the
SRAM either, so its cell stays empty in the slice's GDS (section 7).

Views from the routed slice time the boundary paths on extracted parasitics.
Views from the tree stage time them on the placement estimate, which takes
every net at its placement length. The slice's routed nets came out at about
twice their placement length (Biggar-CBT Runs, record Runs slice-drt-3 to
top-eco-1, section 2). The views of the tree of run ``slice-cts-8`` gave
clock tree paths of 347 to 508 ps, and the same slice routed (run
``slice-drt-3``) an insertion delay of 386.6 ps. A top built on one set of
views needs its delay line tuned again when the views change (section 5.4).

Views written from ``6_place`` are timed with an ideal clock, because the
view rule takes the tree as built only from ``7_cts`` on. Before that rule
such views timed the slice's unbuffered clock net as wire, 3,865 ps at the
slow corner on the placement of run ``slice-place-7``, and the top's tree
builder balanced its registers to it at over 11 ns (run ``top-cts-6``).

``make top-views`` writes the same set for the top from its final database.
No run record names these views yet, so no recorded figure of the top's own
latency and boundary timing exists for the chip.
