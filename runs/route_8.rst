===================================================================
Runs slice-drt-3 to top-eco-1: Routed Slice, Top Clock Trunk, ECO
===================================================================

.. ---------------------------------------------------------------------------
.. route_8.rst - routed slice, the top's own clock trunk, first ECO
.. ---------------------------------------------------------------------------

1. Result
=========

The slice of runs ``slice-place-7`` to ``slice-grt-8`` (RTL of commit
740e688) was routed, filled, streamed and extracted, and its final views were
written one corner a session. The top was then finished twice on those views:
once on the route of run ``top-drt-6`` (stock tree with the old alignment),
and once from its tree stage with the top's own clock trunk (commit 069d054).
The routed top of the second build went through the new ECO stage. The next table gives the stages. Slack is at the slow corner in
mode ``func``, on extracted parasitics where the stage is routed, and the
hold column is the worse of the slow and the fast corner.

================== ================= ========= ========= ========= =========== ========== ==========
Run                Stage             WNS (ps)  Hold (ps) Cells     Utilization Violations Time (s)
================== ================= ========= ========= ========= =========== ========== ==========
``slice-drt-3``    detailed route    -1,740.8  -13.0     129,382   56.4%       2          5,557
``top-drt-6``      final, new slice  -705.1    -612.1    18,286    81.2%       0          157
``top-cts-11``     clock tree        -127.9    -122.0    not read  not read    n/a        1,124
``top-grt-14``     global route      -202.2    -126.5    17,431    81.2%       n/a        381
``top-drt-7``      detailed route    -135.5    -132.8    17,431    81.2%       0          2,697
``top-eco-1``      ECO               failed    +15.0 est not read  not read    stopped    1,236
================== ================= ========= ========= ========= =========== ========== ==========

Cell counts leave out taps. The tree and global-route rows of the top are on
placement and global-route parasitics.

2. Slice
========

The detailed route took 5,557 s with 12 threads and 23.1 GB at its peak. It
reached 2 violations in its tenth pass and stayed there to the end of its
passes::

    [INFO DRT-0199]   Number of violations = 71683.
    [INFO DRT-0199]   Number of violations = 20429.
    [INFO DRT-0199]   Number of violations = 18375.
    [INFO DRT-0199]   Number of violations = 1310.
    ...
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

The routed floorplan check passes: utilization 56.4% (53% +/- 5 points), four
chains of 2,884, 2,884, 2,884 and 2,883 flops, SLVT 5,152 of 129,382 cells
(4.0%), 129,259 nets routed, none above M6. The scan flush passes on all four
chains of the routed netlist (2,168 s in Verilator).

Timed on the extracted SPEF, the slice is far worse than after its tree:

========================= ================ ================ ================
Figure                    ``slice-cts-8``  ``slice-grt-8``  ``slice-drt-3``
========================= ================ ================ ================
parasitics                placement        placement        extracted
setup WNS, slow           -411.1 ps        -464.1 ps        -1,740.8 ps
setup TNS, slow           -535.0 ns        not read         -1,095.7 ns
setup WNS, typical        not read         not read         -1,288.9 ps
setup WNS, fast           not read         not read         -963.7 ps
hold WNS, fast            not read         -66.8 ps         -13.0 ps
========================= ================ ================ ================

The worst path runs from the drain engine's ``last_load[31]`` to its
``floor_unit[5]``. Its largest stage is the wire of one net, ``u_drain/net2753``,
from a ``BUFx24`` to 21 loads spread through the drain engine::

    120.6   23.6   37.0  908.7 v u_drain/gain2753/Y (BUFx24_ASAP7_75t_L)
          2748.1  912.2 1820.9 v u_drain/_22464_/A (INVx4_ASAP7_75t_R)
     21.7  897.2  629.6 2450.6 ^ u_drain/_22464_/Y (INVx4_ASAP7_75t_R)

The net is routed over 513 um (M2 105, M3 206, M4 129, M5 61 and M6 12 um),
and its extracted tree has 21.0 kOhm and 102 fF in 416 segments, which gives
912 ps of wire delay and a slew of 2.75 ns at the far inverter. On the
placement estimate the same inverter sees a slew of 213 ps and takes 79 ps
where it takes 630 ps routed. Wire delay grows with the square of a net's
length, so a net routed at about twice its Steiner length, with vias, reads
five to ten times slower than placement repair assumed. The sign-off
command's electrical check counts 2,276 pins over the 320 ps slew limit at
the slow corner, the worst at 2.76 ns on this net's loads. Placement and the
tree repaired slew and capacitance on the estimate with a 20% margin, and no
stage limits the length of a net, so these nets went to the router unbuffered.
The fix is to give ``repair_design`` a maximum wire length in placement and
after the tree, and to repair slew again on the extracted parasitics in the
ECO stage.

3. Top Clock Trunk
==================

Finished on the slice views of run ``slice-drt-3`` and streamed with its GDS,
the top of run ``top-drt-6`` reads -705.1 ps setup and -612.1 ps hold at the
slow corner (fast: -6.7 and -569.4 ps). Its tree holds the top's registers at
649 to 1,552 ps, with strings of 20 to 30 ``delaybuf`` buffers that the tree
builder adds to balance its macro tree (the slice pins) against its register
tree. The worst hold paths end at the drain merge's west station, clocked up
to 400 ps after the port registers' mean, and at ``cfg_rst_q``, where the
top's registers see the clock over 1 ns late.

The top's clock was therefore rebuilt from its placement (commit 069d054,
Integration Notes section 5.2): the slice pins leave the stock tree and get an
H-tree of their own along the spine, and the register tree is delayed at its
root by a line of buffers that every register shares. The slice pins then
arrive within 2.7 ps of each other, and each slice's registers within 2 ps of
the top's mean at the slow corner (11 ps early at the fast corner).

========================== ============== ============== ==============
Figure                     ``top-cts-10`` ``top-cts-11`` ``top-drt-7``
========================== ============== ============== ==============
clock build                stock, aligned own trunk      own trunk
slice views                slice tree     slice final    slice final
top registers, slow        650 to 1,552   491 to 1,101   725 to 1,099
slice pins, slow           700 to 721 ps  489 to 492 ps  not read
top registers' mean, slow  1,168.5 ps     877.4 ps       858.1 ps
setup WNS, slow            -197.6 ps      -127.9 ps      -135.5 ps
hold WNS, worse corner     -471.7 ps      -122.0 ps      -132.8 ps
setup WNS after global     -637.0 ps      -202.2 ps      n/a
route
========================== ============== ============== ==============

The global route of the new tree (run ``top-grt-14``) has no overflow, and the
detailed route (run ``top-drt-7``, 6 threads, at most 20 passes) ends with
none::

    [INFO DRT-0199]   Number of violations = 6793.
    [INFO DRT-0199]   Number of violations = 1384.
    ...
    [INFO DRT-0199]   Number of violations = 0.

At the typical and the fast corner the routed top meets setup (+46.0 and
+125.4 ps). Its worst setup path at the slow corner is the feedthrough ready
of ``u_slice_6`` into the drain ready of ``u_slice_7`` (the slice's own 688 ps
from ``clk`` to ``fti_ready``). Its worst hold paths are the command inputs
into the intake's port register (-94.9 ps at the fast corner), whose registers
see the clock after the port registers' mean. After routing, the slice
registers sit 44 to 54 ps after the top's mean at the slow corner, because
routed wire adds more to the trunk than to the delay line.

4. ECO Stage
============

The ECO stage (``flow/eco.tcl``) reads the routed
database, extracts it and times both corners on the written SPEF, repairs
slew and capacitance, then hold with the flow's 15 ps margin, legalizes only
the new and resized cells, and reroutes the changed nets and those on cells
beside them within an incremental global route. It fails if the route is left
with a violation or an open net. Setup repair is left out, because
``repair_timing`` stopped in its first pass on the routed slice with
GRT-0703 (no routing segment reaches a pin).

On the routed top of run ``top-drt-7`` (run ``top-eco-1``, 6 threads):

- before: setup -135.5 ps, hold -132.8 ps at the slow and -94.9 ps at the
  fast corner (341 endpoints), 14 pins over the slew limit,
- ``repair_design`` buffered 12 nets, and hold repair added 2,468 buffers
  (0.1% of the area), which took hold to +15.0 ps at the fast corner and
  +17.4 ps at the slow corner on the estimate for the changed nets, with
  setup unchanged,
- 2,480 cells were new, resized or moved, and the wires of 6,965 nets were
  taken off: those of the changed cells and those of 4,567 cells beside them,
- the detailed route's first pass then ended with 685,323 violations, against
  6,793 in the first pass of run ``top-drt-7``, and the router reported 314
  nets whose wires no longer joined their pins and then ended with a
  segmentation fault (exit 139)::

      Error: checkConnectivity break, net bc_valid\[7\]
      Error: checkConnectivity break, net cmd_data[16]

The stage failed there, after 1,236 s. The broken nets include broadcast
valid bits and command data bits, which run from the west strip to the
slices' pins, and their reported segments reach M6 over the slices, where
the top routes only on M7. The cause was not diagnosed in this pass. The
stage is on main as ``make slice-eco`` and ``make top-eco``, outside the
chain that ``make`` builds (the fill reads the detailed route), and the top
keeps the database of run ``top-drt-7``.

A first run on the routed slice of run ``slice-drt-3`` repaired 654 nets for
slew (240 buffers) and added 2,345 hold buffers, which took the fast-corner
hold from -13.0 to +15.0 ps and, on the estimate for the changed nets, the
slow setup from -1,740.8 to -1,241.5 ps. ``repair_design`` judges each net it
rebuilds on the placement estimate, so it left 2,757 of the 3,153 pins that
the SPEF puts over the slew limit. The run (``slice-eco-1``, 4 threads) was
stopped after 3,565 s, while it was taking the wires off 20,052 nets ahead of
the incremental route, to free memory for the sign-off runs, so it has no
routed result. The slice keeps the database of run ``slice-drt-3``.

5. Sign-off
===========

The sign-off command ran whole once at each level, with ``--record``, 4
threads at the slice (7,470 s, run ``signoff-slice-1``) and 3 at the top (run
``signoff-top-1``, in a checkout of commit 069d054 whose build folder held the
top of run ``top-drt-7``). A first whole run at the top, on the top of run
``top-drt-6``, was ended by the kernel's out-of-memory killer after 70
minutes, while flat timing and an ECO ran beside it; its figures up to then
are those of the ``top-drt-6`` row above. The slice's verdict line::

    SIGNOFF FAIL cbt_slice (not signed off): 17 passed; failed: mutants,
    goals, record; open: gatesim, size, rtl, routing, power, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults

The three failures are pending rows under which nothing failed any more:
the slice's own mutant draw, its goals (6 cycles an update at merge width 32,
acknowledge latency 8) and its record now pass, and the rows were removed.
The record check wrote ``runs/signoff.csv``. The next table gives the open
items of the slice.

============= ==================================================================================
Check         Slice, run ``signoff-slice-1``
============= ==================================================================================
slack         setup -1,740.8 ps at SS (4,606 of 24,203 endpoints), -1,288.9 ps at TT,
              -963.7 ps at FF; hold -13.0 ps at FF (130 endpoints, SRAM write data)
electrical    2,276 pins over the 320 ps slew limit at SS, worst 2.76 ns
clocks        port registers up to 70.8 ps from their mean at SS (bar 53.3 ps, 65 of 597);
              10 clock pins over 60 ps of slew at TT
size          98,786 cells, buffers and ties aside (bar 78,000)
routing       2 M4 spacing violations at SRAM read data pins
rtl           8,280 of 11,491 registers differ from the RTL; 60 RTL and 6 netlist
              registers without a partner
gatesim       all 24 runs fail in the command's model (rows start with 'tool:')
power, ir     not measured: their workload is the failing gate-level run
============= ==================================================================================

DRC (3 items) and LVS (7 items) pass at the slice, as do the bench,
coverage, mutants, equivalence, crossings, grid, placement, macros,
parasitics, corners, constraints and exceptions.

The top's run passed the bench, coverage, mutants, equivalence, the RTL
comparison, structure, crossings, grid, placement, macros, LVS, parasitics,
corners, constraints, SDC and exceptions. Its DRC reads the GDS in 875
windows, of which 133 were done after about 52 minutes, so it could not end
before this pass was recorded; the run was stopped there, without its
routing, DRC and project checks (levels, goals, record). A run of routing and
goals alone then passed routing (6 of 7 items, the seventh being the stale
pending row) and measured no goal figure, since it ran no bench. The next table
gives its open items.

============= ==================================================================================
Check         Top, run ``signoff-top-1`` (top of run ``top-drt-7``)
============= ==================================================================================
slack         setup -135.5 ps at SS (``u_slice_6`` ``fti_ready`` to ``u_slice_7``
              ``drn_ready``, 183 of 7,890 endpoints), met at TT and FF; hold -119.1 ps at SS,
              -96.7 ps at TT, -84.9 ps at FF (``cmd_data`` into the intake's port register);
              in ``shift`` removal -832.8 ps at the APB reset synchronizer and hold -726.4 ps
              from ``presetn``
clocks        port registers up to 80.9 ps from their mean at SS (13 of 299 over the 53.3 ps
              bar), 83.8 ps at FF; one clock pin over 60 ps of slew at TT
electrical    14 pins over the 320 ps slew limit at SS, worst 889 ps
gatesim       all 24 runs fail in the command's build (rows start with 'tool:')
power, ir     not measured: their workload is the failing gate-level run
drc           not finished (routing passes in a run of its own)
============= ==================================================================================

The shift-mode misses come from ``presetn``, which the SDC times in
``shift`` as a ``pclk`` input from the ``pclk`` port registers' mean
arrival, into the ``clk``-domain reset synchronizer, which the top's ``clk``
tree reaches about 800 ps later. Hold repair in the flow runs in mode
``func`` only, so these paths get no delay.

The project's own checks on the routed netlists of runs ``top-drt-7`` and
``slice-drt-3``:

- the gate-level bench (run ``gatesim-2``, 3 threads, 971 s to build) passes
  all 12 runs, with 8 cycles of acknowledge latency on each of the eight
  slices in the workload run,
- the scan flush passes all four slice chains (2,884, 2,884, 2,884 and 2,883
  flops) and all five top chains (23,919, 23,919, 23,919 and 23,910 flops
  through the slices, and 102 ``pclk`` flops),
- the routed floorplan check passes at both levels: slice utilization
  56.4%; top die 924.048 x 464.400 um, 18,400 nets routed, none above M7 and
  none in the keep-out,
- flat timing (run ``flat-timing-2``) in mode ``func`` at the slow corner gives
  -1,740.8 ps setup and -68.4 ps hold, with the segments in the Bus Plan,
  section 4. At the fast corner every segment meets setup, and the
  design has -963.7 ps of setup inside the slices and -76.0 ps of hold, with
  segment hold misses up to -26.8 ps at columns 0 and 1. In mode ``shift``
  at the slow corner setup is met (+14.6 ps), every segment meets hold, and
  the design misses hold by 834.4 ps on ``presetn``

6. Not Run
==========

The following was not run in this pass, or did not finish:

- a routed result of the ECO stage at either level (runs ``slice-eco-1`` and
  ``top-eco-1``), so the slice's 2 route violations and both levels' hold
  stay unrepaired on the routed databases,
- setup repair on extracted parasitics, which stopped with GRT-0703 on the
  routed slice,
- flat timing in mode ``shift`` at the fast corner,
- the ``rtl`` check's unpaired registers at the slice, which were not
  diagnosed.

The slice's wire-length repair named in section 2 is the first change for the
next pass. It needs the slice to be placed and routed again, which takes
about four hours at this size.
