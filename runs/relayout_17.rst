======================================================================
Runs slice-drt-6 to top-eco-8: Slice Route and Top Reset Registers
======================================================================

.. ---------------------------------------------------------------------------
.. relayout_17.rst - slice route and ECO, top reset register holds
.. ---------------------------------------------------------------------------

1. Result
=========

The slice of the present RTL is routed in detail with no violation (run
``slice-drt-6``). On its extraction it misses setup by 114.3 ps at the slow
corner, 86 ps more than its global route estimate, and meets hold without
margin. Its first ECO, which rerouted the changed nets alone, stopped in
its detailed route, so the ECO stage now reroutes every signal net at both
levels. The whole reroute ended with no violation, but on its extraction the
slice misses setup by 295.3 ps and hold by 11.2 ps at FF, and by 109.4 ps
setup after the stage's Vt swaps (section 3). At the top, the scan swap was found to undo the holds of
the two reset registers that the floorplan places, which had sent
``report_rst_n`` into the hub and caused the overflow of a global route on
new slice views. The holds now follow the swap, and the top routes with no
overflow and no violation on those views (section 4).

The slice runs used 8 threads (10 from ``slice-eco-7``), the top runs 5.
Slack is at the slow corner in mode ``func``, hold at the fast corner.

2. Slice Detailed Route
=======================

Run ``slice-drt-6`` routed the global route of run ``slice-grt-25`` in
7,803 s. The next table gives the router's violation count after each pass.

========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Pass       0        1        2        3        4        5        6        7        8        9
========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========
Violations 68,551   20,460   17,445   1,439    231      50       31       26       26       0
========== ======== ======== ======== ======== ======== ======== ======== ======== ======== ========

The stage ended with every net routed and no antenna violation. The picture
``runs/cbt_slice_drt_6.png`` shows the route, with the two SRAM stacks in the
north corners and the corner blockages under their inner lower corners.

3. Slice ECO
============

The ECO stage extracted the route and timed it at both corners before any
repair (run ``slice-eco-6``):

::

    setup_wns_slow_ps    -114.3
    setup_tns_slow_ps    -14634.6
    hold_wns_fast_ps     3.8
    setup_endpoints      579
    slew_pins            321

The worst path runs from a merge lane register through the merge's compare
and select logic into the sequencer's row register. Its launching register
gets the clock 85 ps after the capturing one, and two gates on it have
slews of 169 and 212 ps behind wires of 25 and 16 fF:

::

    460.28 ^ u_merge/g_lane[0].high$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    836.78 ^ u_merge/_46120_/Y (XOR2x2_ASAP7_75t_L)
   1328.78 ^ u_merge/_57835_/Y (OAI22x1_ASAP7_75t_L)
   1521.94 v u_sequencer/row_word[470]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1441.62 ^ u_sequencer/row_word[470]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -114.29   slack (VIOLATED)

Design repair then inserted 228 buffers on 246 nets and left 235 pins over
the slew limit, and hold repair met the 15 ps margin at both corners. The
stage changed 458 cells and rerouted the 916 nets that they touch, keeping
every other wire. Its incremental global route took 573 s. The detailed
route read 8.9 million violations after its first pass and stopped:

::

    Completing 100% with 8945112 violations.
    Error: checkConnectivity break, net bc_blocks[0]

The top's ECO had already taken off every signal wire and routed the whole
top again, because keeping the unchanged clock wires had left its detailed
route without guides (run ``top-eco-4``). The stage now does so at both
levels, and run ``slice-eco-7`` repeated the ECO with it at 10 threads. Its
repairs changed the same 458 cells. Its global route took 536 s and its
detailed route 6,463 s, with these violation counts after each pass:

========== ======= ======= ======= ======= ===== ===== ===== ===== ===== ===== ===== ===== =====
Pass       0       1       2       3       4     5     6     7     8     9     10    11    12
========== ======= ======= ======= ======= ===== ===== ===== ===== ===== ===== ===== ===== =====
Violations 68,878  19,661  17,618  1,355   193   47    38    22    21    21    6     6     0
========== ======= ======= ======= ======= ===== ===== ===== ===== ===== ===== ===== ===== =====

On the extraction of the new route the slice is far worse than before the
ECO:

::

    setup_wns_slow_ps    -295.3
    setup_tns_slow_ps    -31625.3
    hold_wns_fast_ps     -11.2
    hold_wns_slow_ps     -67.0
    setup_endpoints      770
    slew_pins            505

The repairs met hold with the 15 ps margin on the estimate, and the route
of run ``slice-drt-6`` had given -114.3 ps and 321 slew pins. A whole
reroute therefore does not keep the slice's timing. The hold misses at the
slow corner suggest that the clock nets, which the new global route routes
afresh, reach the registers with another skew than on the route that the
tree and the repairs were judged on. This has not been examined.

The Vt swaps then moved 3,986 cells to SLVT in ten rounds. As at the top
(section 4), the stage's own worst slack after the first round read
-1,291.8 ps. The written database and the route's SPEF, read in a fresh
session with both corners, give the next figures:

::

    slow setup worst  -109.4
    slow setup tns    -2526.2
    fast hold worst   -11.2
    slow hold worst   -67.0
    setup endpoints   60

The worst path now runs from a sequencer register through the merge into
the sequencer's row register. The database went on through fill and the
final stage, whose reports, one corner a session on each corner's SPEF, give
the next table (134,402 cells, 5.8% SLVT).

========= ========= ========= =========
Corner    WNS (ps)  TNS (ps)  Hold (ps)
========= ========= ========= =========
SS        -109.4    -2,533.9  -67.0
TT        +58.7     0         -19.5
FF        +109.9    0         -11.2
========= ========= ========= =========

4. Top Reset Registers
======================

The top was placed and routed on slice views written from the global route
database of run ``slice-grt-25``, one corner a session, with placement
parasitics. These views have the pins and outline of the routed slice.
On them the first run overflowed (run ``top-grt-24``):

::

    M3             3059389        259664            8.49%             0 /  1 / 392
    M5             2283654         33910            1.48%             0 /  1 / 392
    Total         14111525        893804            6.33%             1 /  2 / 810

All 810 overflows lie on two nets of wire repeaters, in a column along the
west edge of ``u_slice_5``. One carries ``report_rst_n``, the other
``u_control/drain_set[2]``, both from the hub's west edge north into the
spine, west along it and south across ``u_slice_5`` to the channel station.
The floorplan holds ``report_rst_n`` just east of the channel station, but
the placed register stood in the hub at (450.8, 180.9) um. The scan stage
rebuilds every ``DFFHQN`` as an ``SDFH``, and a rebuilt flop loses its place
and its ``FIRM`` status, so the holds of ``core_rst_n`` and ``report_rst_n``
never reached global placement. The synchronizers are not rebuilt and kept
theirs. In run ``top-place-24`` ``report_rst_n`` stood in the hub as well, at
(450.8, 189.3) um, and its wire into the hub station missed setup by 36.1 ps
(run ``top-grt-23``).

The reset register and port synchronizer holds now run in the top's power
grid stage, after the swap. The next table gives the runs before and after,
on the same synthesized netlist and views.

===================== ============================== ========= ========= ========= ======== ========
Run                   Flow                           WNS (ps)  TNS (ps)  Hold (ps) Overflow Time (s)
===================== ============================== ========= ========= ========= ======== ========
``top-place-25``      holds in the floorplan         -5.4      -8.3      +8.5      not run  109
``top-cts-19``        as ``top-place-25``            -18.0     -52.7     -224.8    not run  1,289
``top-grt-24``        as ``top-place-25``            not read  not read  not read  810      failed
``top-place-26``      holds after the scan swap      -1.8      -1.8      +8.5      not run  101
``top-cts-20``        as ``top-place-26``            +0.2      0         -38.2     not run  1,406
``top-grt-25``        as ``top-place-26``            -12.9     -65.9     +14.1     0        337
``top-drt-13``        as ``top-place-26``            not read  not read  not read  n/a      3,193
===================== ============================== ========= ========= ========= ======== ========

``report_rst_n`` is now placed at (291.5, 1.1) um and ``core_rst_n`` at
(490.6, 224.9) um, as the floorplan intends. The worst paths of run
``top-grt-25`` are the drain merge's grant registers behind ``u_slice_1``
``fto_valid``. The views give that output 812.7 ps after the slice's clock
pin, 493.4 ps after their insertion delay of 319.3 ps, while the slice's own
global route estimate puts it 362.2 ps after its mean register clock,
32.5 ps inside its budget. The views' placement
parasitics make the slice's long output wires slower than routed wires, so
this path is read again on views of the final slice before the RTL is
changed. The detailed route of run ``top-drt-13`` ended with no violation
and no antenna violation, and the project's routed check passed: every net
routed, none above M7, no signal net in the keep-out, 1.9% SLVT cells.

Run ``top-eco-7``, the ECO on that route, stopped after its detailed route
with a Tcl error, because its script was edited while it ran (OpenROAD reads
a script as it goes). Run ``top-eco-8`` repeated it. The next table gives its
figures, all on extracted parasitics except the column after repair.

======================= ========== ========== ========== ==========
Figure                  Before     Repaired   Routed     Vt swaps
======================= ========== ========== ========== ==========
Setup WNS, SS (ps)      -66.4      -66.4      -63.1      -1,608.1
Setup TNS, SS (ps)      -849.1     -2,013.0   -1,554.4   -64,214.1
Hold WNS, FF (ps)       -43.2      +15.0      -11.2      -11.2
Setup endpoints         23         56         51         11
Hold endpoints          99         0          22         22
Pins over slew          12         2          9          9
======================= ========== ========== ========== ==========

It changed 548 cells and rerouted all 22,480 signal nets with no violation in
2,875 s. The first round of Vt swaps moved 95 cells to SLVT and took the
stage's own worst slack from -63.1 ps to -1,789.7 ps, and the later rounds
stopped at -1,608.1 ps. The same database and SPEF read in a fresh session,
with the slow corner alone or with both corners as the stage loads them,
give -53.5 ps, on the grant register ``u_drain_merge/grant_last[1]``, and no
path below -100 ps. The swap rounds' figures therefore come from the
session's timing after ``swapMaster``, not from the database, and the cause
is not yet found. The rounds after the first chose their cells on that
timing. That session also leaves 239 SPEF entries of the clock
pad nets unread, whose names hold a ``/``. Hold after the reroute misses by
11.2 ps on 22 endpoints.

5. Not Run
==========

The slice's views of this RTL were being written when this record was
written, and were not read. The top on views of a routed slice, flat timing, the bus plan tables, the
scan flush, the gate-level runs and the sign-off command's layout and timing
checks at either level were not reached.
