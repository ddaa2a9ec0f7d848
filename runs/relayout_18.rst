===========================================================
Runs slice-eco-8 to signoff-top-9: Final Pair and Sign-off
===========================================================

.. ---------------------------------------------------------------------------
.. relayout_18.rst - slice ECO by Vt swaps, top on final views, sign-off
.. ---------------------------------------------------------------------------

1. Result
=========

Both levels of this RTL now have a final database built by make. The slice
keeps the wires of run ``slice-drt-6`` and is repaired by Vt swaps alone
(run ``slice-eco-8``): it misses setup by 40.3 ps at SS on 21 endpoints and
meets hold at every corner. The top, placed and routed on the views of that
slice, misses setup by 29.0 ps and hold by 7.2 ps at FF in the command's
timing (run ``signoff-top-9``). The command ran whole on the slice (run
``signoff-slice-6``, SIGNOFF FAIL) and on the top without its DRC (run
``signoff-top-9``, SIGNOFF FAIL). Neither level is signed off.

2. Slice ECO by Vt Swaps
========================

The whole reroute of run ``slice-eco-7`` had made the slice worse than its
route (section 3 of record "Runs slice-drt-6 to top-eco-8"), while that route
(run ``slice-drt-6``) met hold at FF by 3.8 ps. The ECO stage now repairs
with new cells and reroutes only at the top, where both went well. At the
slice it keeps every wire and takes its setup and slew misses by Vt swaps,
which change no wire, since every flavour of a cell has the same outline and
pins. The swaps run in three steps. The drivers of the nets over the slew
limit at SS move to SLVT, the cells on the violating setup paths at SS move
to SLVT round by round, and the cells on violating hold paths at FF move one
flavour down where they keep 25 ps of setup slack. A swap that would leave
less than the 15 ps hold margin at a cell's output is not made.

Two probes on the route of run ``slice-drt-6`` came first. Swapping the 460
cells of the 50 worst paths to SLVT took the worst setup slack from -114.3
to -53.4 ps, and a new reading of the SPEF after the swaps gave the same
figure, with and without the placement estimate set as the ECO stage sets
it.

Run ``slice-eco-8`` (8 threads, 1,329 s) extracted the route (395 s) and
swapped as follows:

::

    Vt slew: 28 drivers of 294, 20 cells swapped, 196 pins over the slew limit
    Vt setup round 1: 578 paths, 2608 cells to SLVT, worst setup -1304.9 ps, worst hold 3.8 ps
    Vt setup round 2: 43 paths, 139 cells to SLVT, worst setup -1240.7 ps, worst hold 3.8 ps
    Vt setup: 2893 cells to SLVT, 4.9% of the cells now SLVT
    Vt hold: 0 cells one flavour down

The worst setup slack printed in the session is not that of the database.
The same session's path report gives -40.3 ps as its worst path, and a fresh
session on the written database and the SPEF reads -40.3 ps on 21 endpoints
(TNS -445.7 ps), where the stage's own summary reads -1,240.7 ps and TNS
-7,456.5 ps. The paths that each round chooses from are those of the path
search, which agrees with the fresh session; only the worst slack and total
negative slack figures of the session are stale. The same figure misled the
earlier ECO runs (-1,291.8 and -1,789.7 ps). The slew step swapped 20 of the
28 drivers. On the final database, timed at SS alone on its SPEF, 142 pins
stay over the limit, behind 18 drivers: nine SLVT gates and buffers, among
them ``u_directory/_19771_`` (INVx1) with 31 loads over the limit, and eight
scan flip-flops (RVT), which the swaps leave alone.
They need a larger cell or a buffer, and so a new route.

The database went on through fill and the final stage. Its reports, one
corner a session on each corner's SPEF, give the next table (133,954 cells,
6,768 of them SLVT, 5.1%).

========= ========= ========= =========
Corner    WNS (ps)  TNS (ps)  Hold (ps)
========= ========= ========= =========
SS        -40.3     -469.4    +10.2
TT        +103.0    0         +17.4
FF        +151.1    0         +5.2
========= ========= ========= =========

The 21 endpoints at SS have four startpoints, given in the next table.

============================================== ========================================= ========== ==============
Startpoint                                     Endpoints                                 Count      Slack (ps)
============================================== ========================================= ========== ==============
``u_directory/fence[970]``                     ``u_directory/found_next[20..31]``        12         -40.3 to -8.0
``u_sequencer/g_bypass[0].g_byte[4].bypass``   ``u_merge/slot_link[26..30]``             4          -28.5 to -9.0
``u_merge/g_lane[0].high``                     ``u_sequencer/row_word[2]``, ``[4]``,     3          -20.7 to -13.3
                                               ``[8]``
``rst_n`` (input)                              ``u_drain/select_length[19]``, ``[20]``,  3          -16.2 to -0.1
                                               ``[22]``
============================================== ========================================= ========== ==============

On the worst path the launching register ``fence[970]`` gets the clock
at 438.5 ps and the capturing register at 342.7 ps of the next cycle, 95.8 ps
earlier. The launch branch passes a balancing delay buffer
(``delaybuf_41_clk``, 29.7 ps) and a leaf buffer of 48.2 ps, against 30.8 ps
on the capture side. The first three gates after the register stay LVT,
because their outputs are short of the 15 ps hold margin. A trial of the
stage with a hold guard of 5 ps in place of 15 swapped 2,611 cells in its
first round against 2,608, and was stopped there.

The ECO leaves the wires of run ``slice-drt-6``, so the picture
``runs/cbt_slice_drt_6.png`` shows the final slice.

The slice's routed check passes (57.3% utilization, four chains of 3,058 and
3,059 flops, SLVT 5.1%, every net routed, none above M6), and the scan flush
of its final netlist passes on all four chains (6,374 shift cycles, 2,420 s
in Verilator).

3. Top on the Final Slice Views
===============================

The top ran through make on the views of run ``slice-eco-8`` at 10 threads.
The next table gives its stages, slack at SS and hold at FF.

================ ================ ======== ======== ================================================
Run              Stage            WNS (ps) Hold     Note
================ ================ ======== ======== ================================================
``top-place-27`` detailed place   +0.2     +8.5
``top-cts-21``   clock tree       +1.9     -233.5   ``scan_in[0]`` into ``set_west_q[0]`` in func
``top-grt-26``   global route     -20.1    +12.6    ``rpt_tready``, no overflow
``top-drt-14``   detailed route   n/a      n/a      0 violations, 0 antenna, 2,269 s
``top-eco-9``    ECO, final       -11.0    -7.2     868 cells changed, route 2,049 s, clean
================ ================ ======== ======== ================================================

The ECO's final stage reads SS -11.0 / +14.5 ps, TT +121.2 / +19.1 ps and
FF +169.6 / -7.2 ps (setup / hold). The routed check passes (SLVT 714 of
21,966 cells, 3.3%, no signal net in the keep-out), and the scan flush of
the top with the slice's chains passes on all five chains. The picture
``runs/biggar_cbt_eco_9.png`` shows the routed top.

4. GDS Stream
=============

The slice's LVS item ``gds/wires`` failed on 9 M2 wire ends. KLayout warns
"Joining path (or parts of it) because of short-edged begin or end
segments" at exactly 9 places of the DEF, where a wire ends in a 3 nm stub
written with extension 0, and the joined path drops the 6 nm extension of
the segment before it. ``flow/stream.py`` now drops such stubs from a copy
of the DEF. On the slice's final DEF it dropped 12, KLayout warned of no
join, and the GDS covers the wire ends (M2 to 60.999 um at y 18.477 um,
where it stopped at 60.993 um). The final stage has not been run again with
it, so the check has not seen the new GDS.

5. Sign-off Runs
================

Run ``signoff-slice-6`` (whole, 4 jobs) ended SIGNOFF FAIL. Passed: lock,
design, size, structure, equiv, bench, coverage, crossings, grid, macros,
placement, parasitics, corners, goals. Gatesim and power now pass, so their
pending rows were removed. Failed or open: lvs (section 4), drc (six rules
on 92 windows, 25,715 markers of V1.M2.EN.2 among them), routing (corner
spacing, 3,172 on M2 and 16,198 on M3), slack (-40.3 ps), electrical (142
slew pins at SS), clocks (8 clock pins over 60 ps at TT), ir (0.644% VDD and
0.682% VSS against 0.5%, on 46.9 mW), rtl (2,012 of 12,230 registers, the
'tool:' row) and record.

Run ``signoff-top-9`` (every check but drc and record, 3 jobs) ended
SIGNOFF FAIL. Passed: lock, design, size, structure, equiv, bench, rtl,
coverage, lvs, grid, crossings, macros, mutants, goals, and gatesim, power
and ir, whose rows were removed. Failed or open: routing (corner spacing,
194 on M2, 1,506 on M3, 586 on M4), slack (-29.0 ps setup on 50 endpoints
from ``rpt_tready``, -7.2 ps hold at FF on one), clocks (port registers up
to 217.3 ps from their mean), electrical (13 slew pins) and levels.

6. Flat Timing
==============

Run ``flat-timing-12`` timed the final pair in func at the slow corner in
1,939 s: setup -110.6 ps at the report port (``rpt_tready`` into the west
station), -12.1 and -2.0 ps on the drain links out of ``u_slice_1`` and
``u_slice_5``, hold +5.0 ps; every broadcast, status and control segment
met. The SDC counts the port delays from the clock's mean arrival over all
registers, which in the flat netlist includes the slices' own, so the
report port reads about 80 ps worse than in the top's own timing. Run
``flat-timing-13`` (func, fast corner) was ended by the out-of-memory killer
after 3,149 s beside both sign-off runs. Mode shift was not run.

7. Not Run
==========

The slice's final stage with the new stream, the top's DRC, flat timing in
mode shift and at the fast corner, the gate-level acknowledge latency run,
the bus plan tables and the project's power and IR stand-in were not run on
this pair. The cause of the corner spacing and DRC markers has not been
examined.
