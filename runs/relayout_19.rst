=====================================================================
Runs slice-drt-7 to signoff-top-12: Metal Spacing After Extraction
=====================================================================

.. ---------------------------------------------------------------------------
.. relayout_19.rst - router patches kept through the ECO, both levels rebuilt
.. ---------------------------------------------------------------------------

1. Result
=========

The slice's final GDS of run ``slice-eco-8`` had M3 gaps under the 18 nm
of rule M3.S.1, for example at (24.273, 38.745), (50.985, 84.915) and
(103.401, 104.895) um, which the sign-off command's DRC did not report. The
router had left no such gap. The ECO stage extracted the route in the same
OpenROAD session that then wrote its database, and ``extract_parasitics``
rewrites the wires in memory without the router's patches, so the written
wires differed from the route. The ECO stage now extracts in a session of
its own and writes the database as the router left it. Both levels were
rebuilt by make from the same RTL, every stage gave the same figures as
before, and neither final GDS has a metal gap under the layer's minimum
(runs ``spacing-1`` and ``spacing-2``). The command's DRC, LVS and routing
checks now pass at both levels (runs ``signoff-slice-7``, ``signoff-top-10``
and ``signoff-top-12``).

2. Cause
========

Run ``route-probe-1`` wrote the routed slice of run ``slice-drt-7`` as DEF
twice: once as read, and once after ``extract_parasitics`` in the same
session. Both were streamed with ``flow/stream.py`` and measured with
``scripts/check_spacing.py``, which measures every gap at every edge length
over the whole die. The next table gives the result.

==================== ============ ============ =============================
DEF                  RECT patches M3 gaps      Smallest M3 gap
==================== ============ ============ =============================
as routed            253,839      0            none under 18 nm
after extraction     5            15           2.0 nm
==================== ============ ============ =============================

The gaps after extraction include the three places above, each of 8.0 nm,
and two of 2.0 nm at (34.893, 53.022) and (47.817, 160.746) um. The final
DEF of the rebuilt slice holds the router's 253,839 patches.

The flow's KLayout deck, which the command runs on 92 of the slice's 460
windows, writes M3.S.1 as ``m3.space(18.nm)`` on the polygons that touch no
edge of 36 nm or less, and its other M3 spacing rules filter their markers
by edge length in the same way. Run ``deck-probe-1`` ran the deck's M3
spacing rules (M3.S.1 to M3.S.6), and the same space measure without a
filter, over the whole GDS written after extraction (3,186 s at 4 threads).
The measure alone found the 15 gaps. M3.S.1, M3.S.2, M3.S.3 and M3.S.4-5
gave no marker, and none of the 14,071 markers of M3.S.6 (corner spacing)
touches one of the gaps. The project's metal spacing check measures every
gap at every edge length, and ``make check-spacing-selftest`` shows it
failing on a 12 nm M3 gap at an 18 nm wire end.

3. Rebuilt Slice
================

Make rebuilt the slice from synthesis at 8 threads. Placement, the tree,
the global route and the detailed route (run ``slice-drt-7``, 7,506 s,
0 violations) gave the figures of the earlier runs. The ECO (run
``slice-eco-9``, 1,133 s) extracted the route in 332 s and made the same
swaps as run ``slice-eco-8``, 2,893 cells to SLVT and 20 slew swaps. The
final stage's reports are the same as before.

========= ========= ========= =========
Corner    WNS (ps)  TNS (ps)  Hold (ps)
========= ========= ========= =========
SS        -40.3     -469.4    +10.2
TT        +103.0    0         +17.4
FF        +151.1    0         +5.2
========= ========= ========= =========

Run ``spacing-1`` measured the final GDS (``make check-spacing``, 438 s at
8 threads) and found no gap under the minimum on M1 to M6. The slice uses
no layer above M6.

::

    M3         0 gaps under 18 nm (euclidian)
    spacing: 0 gaps under the minimum in build/cbt_slice/11_final.gds (cbt_slice)

Run ``signoff-slice-8`` ran the command's DRC alone with ``--seed 1``, whose
windows cover the first place named in section 1. It passed in 3,468 s with
0 judged markers, and no marker of any M2 or M3 rule among the 43,677 in
rules that stock blocks break too.

4. Sign-off of the Slice
========================

Run ``signoff-slice-7`` ran the command whole on the rebuilt slice, with
``--record``, at 4 jobs in 11,480 s. It ended SIGNOFF FAIL with 20 checks
passed. DRC, LVS, routing and record failed only because their pending rows
had nothing left to fail under, and the rows were removed. The DRC judged no
marker on 92 of the 460 windows (44,901 markers in 13 rules that stock blocks
break too). LVS found every wire, via and pin of the database in the GDS, so
the stream's handling of short wire end stubs is now in a checked GDS. The
routing check found none of the corner spacing markers of run
``signoff-slice-6`` (3,172 on M2 and 16,198 on M3), which came from the same
lost patches. The record check wrote 16 figures to ``runs/signoff.csv``.

The open items keep the figures of run ``signoff-slice-6``: setup -40.3 ps
at SS on 21 endpoints, 142 slew pins at SS, 8 clock pins over 60 ps at TT,
static drop 0.644% and 0.682% against 0.5%, and the RTL comparison's 2,012
registers (the 'tool:' row, tried again here). The mutants check passed
with three survivors (4, 19 and 92), which no test was added for.

5. Top
======

Make then wrote the slice's views from run ``slice-eco-9``, one corner a
session, and rebuilt the top at 8 threads. The next table gives its stages,
slack at SS and hold at FF, which equal those of runs ``top-place-27`` to
``top-eco-9``.

================ ================ ======== ======== ================================================
Run              Stage            WNS (ps) Hold     Note
================ ================ ======== ======== ================================================
``top-place-28`` detailed place   +0.2     +8.5
``top-cts-22``   clock tree       +1.9     -233.5
``top-grt-27``   global route     -20.1    +12.6    no overflow, 315 s
``top-drt-15``   detailed route   n/a      n/a      0 violations, 0 antenna, 2,166 s
``top-eco-10``   ECO, final       -11.0    -7.2     868 cells changed, 23,200 nets rerouted, 2,676 s
================ ================ ======== ======== ================================================

The top's ECO reroutes every signal net, writes the rerouted database and
extracts it in a session of its own (60 s), so its final database keeps the
patches of that route (35,594 in the final DEF). Run ``spacing-2`` measured
the top's final GDS, slices included, in 1,111 s at 4 threads and found no
gap under the minimum on M1 to M9.

The command ran on the top in three parts. Run ``signoff-top-10`` (DRC,
LVS and routing, 4 jobs) passed LVS in 2,515 s and routing in 3,947 s;
routing failed only on its pending row, which was removed, and the run was
then ended so that the DRC could start again with more jobs. Run
``signoff-top-11`` ran every other check except record, at 5 jobs.
It ended SIGNOFF PARTIAL in 3,648 s with 22 checks passed, among them RTL
comparison, gate-level runs, mutants, power and IR drop. Slack, clocks and
electrical keep the figures of run ``signoff-top-9`` (setup -29.0 ps at SS
from ``rpt_tready``, hold -7.2 ps at FF on one endpoint, port registers up
to 217.3 ps from their mean, 13 slew pins), and levels reads the slice's
SIGNOFF FAIL.

Run ``signoff-top-12`` ran the DRC alone at 10 jobs on 922 of the top's
4,608 windows in 7,216 s. It judged no marker (629,507 markers lie in 19
rules that stock blocks break too), failed only on its pending row, and the
row was removed.

6. Not Run
==========

Flat timing, the scan flush, the four-state reset run, the gate-level
acknowledge latency run, the bus plan tables and the project's power and IR
stand-in were not run again on the rebuilt pair, whose stages gave the
figures of the earlier build. The probes of section 2 ran as one-off
OpenROAD and KLayout scripts outside the flow, and are not kept in the
repository. No metal layer other than M3 was probed on the extracted DEF
with the deck's own rules, and the top's route was not probed before and
after extraction.
