==========================================================================
Runs slice-place-9 to top-drt-8: Slice Wire Bound, Port Register Clock
==========================================================================

.. ---------------------------------------------------------------------------
.. route_9.rst - slice wire bound, port register clock, shift resets, ECO
.. ---------------------------------------------------------------------------

1. Result
=========

This pass placed and routed the slice again with a wire length bound in its
placement repair, routed the top again from its tree with a new port
register clock step and hold repair in its global route, fixed the shift
mode's reset constraints, and tried a whole reroute in the ECO stage. The
next table gives the stages. Slack is at the slow corner in mode ``func``,
on extracted parasitics where the stage is routed, and the hold column is
the worse of the slow and the fast corner.

================== ================= ========= ========= ========= =========== ========== ==========
Run                Stage             WNS (ps)  Hold (ps) Cells     Utilization Violations Time (s)
================== ================= ========= ========= ========= =========== ========== ==========
``slice-place-9``  placement         -293.5    +14.0     113,790   53.1%       n/a        738
``slice-cts-10``   clock tree        -358.8    +10.5     130,116   56.7%       n/a        1,702
``slice-grt-10``   global route      failed    failed    not read  not read    n/a        5,754
``slice-grt-11``   global route      -435.5    -67.2     not read  not read    n/a        3,213
``slice-drt-4``    detailed route    -841.0    -13.7     131,238   57.4%       2          5,909
``top-eco-2``      ECO               stopped   +15 est   not read  not read    6          4,023
``top-eco-3``      ECO               stopped   stopped   not read  not read    stopped    2,018
``top-eco-4``      ECO               failed    failed    not read  not read    45,182     1,442
``top-grt-15``     global route      stopped   stopped   not read  not read    n/a        1,815
``top-grt-16``     global route      -150.5    +2.7      19,950    81.3%       n/a        566
``top-drt-8``      detailed route    -135.4    -19.3     19,950    81.3%       0          3,548
================== ================= ========= ========= ========= =========== ========== ==========

Cell counts leave out taps. The tree and global-route rows are on placement
and global-route parasitics, and row ``slice-grt-11`` on placement
parasitics, to which the stage's report falls back when overflow is left.
The times are wall-clock, up to the stop for stopped runs.

2. Slice Wire Length Bound
==========================

The routed slice of run ``slice-drt-3`` missed setup by 1,740.8 ps at the
slow corner on long nets that no stage had buffered (Runs slice-drt-3 to
top-eco-1, section 2). Placement repair now runs ``repair_design`` with a
maximum wire length of 100 um at the slice. The tool warns that a bound
below 151 um adds wire delay on its own estimate::

    [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

The estimate is the reason for the bound, since the slice's nets were routed
at about twice their placement length. The slice was placed again from the
global placement of run ``slice-drt-3`` (RTL of commit 740e688), with 8
threads for placement and the tree.

The next table compares the two passes on placement parasitics.

================================ ================= =================
Figure                           ``slice-place-7`` ``slice-place-9``
================================ ================= =================
buffers of placement repair      1,970 in 1,288    4,005 in 2,767
                                 nets              nets
WNS after placement              -294.1 ps         -293.5 ps
TNS after placement              -316.2 ns         -285.0 ns
cells after placement            111,742           113,790
utilization after placement      51.7%             53.1%
WNS after the tree               -411.1 ps         -358.8 ps
TNS after the tree               -535.0 ns         -507.6 ns
cells after the tree             127,648           130,116
hold buffers of the tree         13,036            13,443
================================ ================= =================

The first global route of this placement (run ``slice-grt-10``, 8 threads)
ended its congestion rounds with 130 overflow, against 109 in run
``slice-grt-8``, and went on with the overflow left. Its repair then ran with
the same bound on the global-route parasitics. It took about 40 minutes,
found 397 slew and 4 capacitance violations and 1,466 wires longer than the
bound, inserted 1,825 buffers in 1,580 nets, and placed one of them where
legalization could not move it to a row::

    [INFO RSZ-0037] Found 1466 long wires.
    [INFO RSZ-0038] Inserted 1825 buffers in 1580 nets.

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_sequencer/wire29564
    [ERROR DPL-0036] Detailed placement failed.

The global route stage's repair therefore leaves the bound out, and the
stage was run again from the same tree (run ``slice-grt-11``, 6 threads,
3,213 s). It repaired the same 397 slew and 4 capacitance violations with
562 buffers in 376 nets and left the 1,466 long wires as they were. Keeping
the bound there needs a legalization that places such a buffer, which is
work for the next pass.

The detailed route of this global route (run ``slice-drt-4``, 12 threads, at
most 30 passes, 5,909 s, 23.1 GB at its peak) reached 2 violations in its
12th pass and kept them to its last::

    [INFO DRT-0199]   Number of violations = 74567.
    [INFO DRT-0199]   Number of violations = 22326.
    [INFO DRT-0199]   Number of violations = 20050.
    [INFO DRT-0199]   Number of violations = 1381.
    ...
    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

They are the two M4 spacing violations of run ``slice-drt-3``, at the same
places: the read data nets ``sram_rdata[0]`` and ``sram_rdata[512]`` beside
``u_sram.g_bank[1]`` and ``g_bank[3]`` at y = 170.64 um, so they follow from
the SRAM pins' access and not from this pass's changes. The slice was then
filled, streamed and extracted, and its views were written one corner a
session (the final stages and views took 9 minutes in all). The next table
gives the flow's final timing, each corner on its own SPEF in a session of
its own.

========================= ================ ================
Figure                    ``slice-drt-3``  ``slice-drt-4``
========================= ================ ================
setup WNS, slow           -1,740.8 ps      -841.0 ps
setup TNS, slow           -1,095.7 ns      -907.2 ns
setup WNS, typical        -1,288.9 ps      -591.5 ps
setup WNS, fast           -963.7 ps        -454.0 ps
hold WNS, slow            not read         +19.3 ps
hold WNS, fast            -13.0 ps         -13.7 ps (273.7 ps in all)
cells, taps aside         129,382          131,238
utilization               56.4%            57.4%
SLVT                      4.0%             4.1%
router violations         2                2
========================= ================ ================

The worst path now starts at an SRAM's read data. The SRAM drives 84.5 fF on
``rd_out[239]``, whose wire to the sequencer's ``AO21`` takes 839 ps, and the
merge's slot logic behind it makes up the rest::

     2   84.52   44.02  239.80  606.04 ^ u_sram.g_bank[0].u_sram/u_ram/rd_out[239] (fakeram7_64x256)
     1    9.03  143.30  839.32 1445.36 ^ u_sequencer/_08541_/Y (AO21x1_ASAP7_75t_R)
    ...
                                -841.00   slack (VIOLATED)

The wire bound halved the worst slack, but the slice is still far from its
period. The SRAM read data nets are also where the global route overflows
and where the two route violations stand. The next changes are a bound that
the global route stage can keep (section 2), buffers on the read data beside
each SRAM, and the RTL paths of the merge's slot logic.

3. Top Hold and Port Register Clock
===================================

3.1 ECO Stage with a Whole Reroute
----------------------------------

The ECO stage's incremental route had failed at the top (run ``top-eco-1``).
The stage now has a whole-reroute mode for the top: after repair, every
signal wire is taken off, the top is routed again globally and in detail.
On the routed top of run ``top-drt-7`` (run ``top-eco-2``, 4 threads) the
repairs were as before: 12 slew repairs and 2,468 hold buffers, which took
hold to +15.0 ps at the fast corner on the estimate. The new global route
then ended with 398 overflow, 384 of them on one net::

    violation type: Vertical congestion
        srcs: net:net8253
        comment: capacity:0 usage:1 overflow:1
        bbox = (89.4900, 70.1100) - (90.0600, 70.6800) on Layer -

``net8253`` is a repeater net of the register tree, from a buffer in the
spine at (154.0, 230.3) to a repeater on the south edge at (154.0, 5.9),
across ``u_slice_4``. A fresh global route of the unchanged top of run
``top-drt-7``, with every wire taken off, overflows on the same net in the
same 384 gcells, so the ECO's edits are not its cause. The net was made by
the global route stage's repair of run ``top-grt-14`` and routed there by the
incremental route. Let through to the detailed route, it left 6 violations,
4 of them M6 shorts of ``net8253`` with ``u_slice_4``, which stayed from the
10th pass to the 35th, when the run was stopped::

    violation type: Short
        srcs: inst:u_slice_4 net:net8253
        bbox = (89.8450, 83.7760) - (90.0910, 83.8080) on Layer M6

A trial that kept the wires of the clock nets that the ECO did not change
(run ``top-eco-4``, with the port register step of section 3.2) had no
overflow in its global route, which routes only nets without wires. The
detailed route, however, had no guides for the kept nets, reported 51 of
them with pins not visited, ended its first pass with 45,182 violations and
stopped with a connectivity error (DRT-0206). The stage keeps the whole
reroute of run ``top-eco-2``, and it stays outside the chain that ``make``
builds. Run ``top-eco-3`` repeated ``top-eco-2`` with the port register step
and was stopped in its detailed route once the same overflow was seen.

3.2 Port Register Clock
-----------------------

The sign-off command's clock check holds each port register within 5% of the
period (53.3 ps) of its clock's mean arrival. A new step
(``flow/port_clock.tcl``) finds the port registers by tracing each budgeted
port through combinational cells to the first register, measures their
arrival with the sign-off command's own helper at each loaded corner, and
then:

- gives each leaf net whose port registers are early by more than 75% of
  the limit a pad buffer of its own for those registers, repeated while the
  group is still early (``BUFx4``, at most 6),
- moves each late port register to the ungated leaf net, with its driver
  within 40 um, that brings it nearest the mean, with at most 8 moved
  registers a net, and puts it back if it came out no better, in two rounds.

No register changes its clock gate. On the top of run ``top-drt-7`` it finds
299 port registers, the same count as the sign-off command, and on its
extracted parasitics the same spread (-80.9 to +83.8 ps, at the slow and the
fast corner). Run in the ECO stage without its route, it left them within
-37.3 to +75.8 ps, with 2 of 299 beyond the limit (8 pads, 69 moves; the
two are bits of the intake's command register with no leaf net near enough).

The step now runs at the top in the global route stage, on the global
router's estimate, ahead of hold repair. From the tree of run ``top-cts-11``
(run ``top-grt-15``) it took the port registers from -70.7 to +61.1 ps
(23 beyond) to -38.2 to +49.9 ps (none beyond), with 5 pads and 68 moves.
The stage's hold repair then made no pass in 18 minutes, on the global
router's estimate for each buffer, and the run was stopped. Hold buffers
are now estimated from placement inside the stage's incremental route, as in
the ECO stage (run ``top-grt-16``).

The global route stage of run ``top-grt-16`` (4 threads, 566 s) ended with
no overflow, with 2,514 hold buffers and hold at +2.7 ps on its estimate::

    Port clock clk: 5 pads, 68 moves
    Port clock clk: after, port registers -38.2 to +49.9 ps from the mean, 0 beyond 53.3 ps
    [INFO RSZ-0032] Inserted 2514 hold buffers.

Its detailed route (run ``top-drt-8``, 4 threads, at most 20 passes, 3,548 s)
ended with no violation in its 17th pass::

    [INFO DRT-0199]   Number of violations = 7290.
    [INFO DRT-0199]   Number of violations = 1537.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The routed floorplan check passes (19,950 cells, 20,919 nets routed, none
above M7 and none in the keep-out, SLVT 1.8%), and the scan flush passes all
five chains of the routed netlist with the slice of run ``slice-drt-3``
(23,919, 23,919, 23,919, 23,910 and 102 flops, 533 s in Verilator). The
sign-off command's timing checks on it (run ``signoff-top-4``, ``--only
slack,clocks,electrical``, 3 threads, 1,806 s), on the slice views of run
``slice-drt-3``, give the next figures against the route of run
``top-drt-7``.

=============================== ======================= =======================
Figure                          ``top-drt-7``           ``top-drt-8``
=============================== ======================= =======================
setup, slow                     -135.5 ps               -135.4 ps
hold, slow                      -119.1 ps               met
hold, typical                   -96.7 ps                met
hold, fast                      -84.9 ps                -19.3 ps (25 endpoints)
port registers beyond 53.3 ps   13 of 299, 80.9 ps (SS) 1 of 299, 64.9 ps (SS)
                                83.8 ps (FF)            85.6 ps (FF, 2 over)
clock pins over 60 ps, typical  1, 96.2 ps              1, 61.8 ps
pins over the slew limit, slow  14, worst 889 ps        11, worst 880 ps
cells, taps aside               17,431                  19,950
=============================== ======================= =======================

The worst setup path is still the feedthrough ready of ``u_slice_6`` into the
drain ready of ``u_slice_7``, which the slice's view gives 688 ps from
``clk``. The hold misses at the fast corner run from the slice reset
register beside ``u_slice_0`` (``g_slice_reset[0].rst_q``) into its
``rst_n`` pin. The last late port register is bit 9 of the intake's command
register, for which no leaf net lay within reach. A new setup miss of
37.8 ps is on ``scan_out[2]`` in mode ``func``, where the scan outputs are
timed with a tenth of the period outside. The worst slew is still at the
register-tree repeater ``wire8255`` of section 3.1.

3.3 Top on the New Slice
------------------------

The top's final stage and extraction were run again on the views and GDS of
run ``slice-drt-4``, on the same route. The new views give 400.7 ps of
insertion delay at the slow corner, against 386.6 ps before, and the top's
delay line was not tuned again, so the slices' registers now sit 58.7 to
78.0 ps after the top's mean at the slow corner (44 to 54 ps on the old
views) and 59.9 to 78.8 ps at the fast corner. The flow's final timing gives
-134.1 ps setup at the slow corner, met at the typical and fast corners, and
hold +14.9 ps at the slow and -22.4 ps at the fast corner.

4. Shift-Mode Resets
====================

In mode ``shift`` the SDC timed ``presetn`` as a ``pclk`` input into the
``clk``-domain reset synchronizers, which missed removal by 832.8 ps and
hold by 726.4 ps on the routed top (run ``signoff-top-1``). In ``shift``
``test_mode`` bypasses the synchronizers and the tester holds both resets
released, so the reset ports now keep their 4 ns shift budget and take the
same bound of one ``clk`` period (``-ignore_clock_latency``) and hold cut as
in ``func`` (commit 76851a0, Integration Notes section 3). The sign-off
command's timing checks on the top of run ``top-drt-7`` (run
``signoff-top-2``, ``--only sdc,constrained,exceptions,slack``, 2 threads,
1,341 s) then pass ``sdc``, ``constrained`` and ``exceptions``, and the
shift-mode misses are those of ``func``::

    PASS  constrained  19 of 19 items passed, 1341 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 1341 s
    PASS  sdc          21 of 21 items passed, 1341 s
            fail hold/shift/FF: -0.0849 ns (at least 0), cmd_data[78] to
            u_intake.command_q[78]$_DFF_P_/D; 334 of 7840 endpoints miss

5. Top DRC
==========

A run of the top's DRC alone (run ``signoff-top-3``, 6 threads, on the GDS of
runs ``top-drt-7`` and ``slice-drt-3``) cut the layout into 875 windows and
had finished 25 of them after about 36 minutes, while the slice's global
route and two top runs shared the machine. At that rate it would need about
20 hours, so it was stopped. The slice's own DRC passes (run
``signoff-slice-1``).

6. Flat Timing
==============

Flat timing in mode ``shift`` (run ``flat-timing-3``, 4 threads, on the
routed pair of runs ``top-drt-7`` and ``slice-drt-3`` with the SDC of
section 4) gives the figures of the next table. The slow corner took 1,419 s
and the fast corner 1,424 s, one after the other, each at about 15 GB.

=================== ============== ==============
Figure              slow           fast
=================== ============== ==============
setup WNS           +14.6 ps       +345.5 ps
hold WNS            -28.7 ps       -76.0 ps
hold TNS            -2.2 ns        -17.1 ns
worst segment hold  +0.2 ps (rpt)  -33.4 ps (rpt)
=================== ============== ==============

The 834.4 ps hold miss on ``presetn`` of run ``flat-timing-2`` is gone. At
the fast corner the segment hold misses are those of mode ``func``: the
broadcast of ``u_slice_0`` and ``u_slice_4`` (-26.8 and -17.9 ps), the status
return of ``u_slice_1`` and ``u_slice_5`` (-18.9 and -16.2 ps) and the report
port (-33.4 ps).

On the new pair of routes (run ``flat-timing-4``, top of run ``top-drt-8``
with its final stage on the views of run ``slice-drt-4``, 4 threads,
1,045 s), mode ``func`` at the slow corner gives -840.9 ps setup, all of it
inside the slices, and +14.9 ps hold, against -1,740.8 and -68.4 ps in run
``flat-timing-2``. The next table gives the segments, setup over hold, in ps.

======= ============== ============== ============== ============== ============== ============== ============== ==============
Segment ``u_slice_0``  ``u_slice_1``  ``u_slice_2``  ``u_slice_3``  ``u_slice_4``  ``u_slice_5``  ``u_slice_6``  ``u_slice_7``
======= ============== ============== ============== ============== ============== ============== ============== ==============
bc      306.0 / 113.2  199.7 / 263.8  205.3 / 231.8  -57.1 / 408.8  284.6 / 125.3  200.7 / 283.2  201.8 / 218.1  -56.6 / 361.1
st      427.2 / 84.7   591.2 / 103.6  40.5 / 106.9   -84.6 / 231.3  442.6 / 111.6  597.9 / 99.9   58.7 / 104.9   -82.7 / 241.0
ctl     89.7 / 175.1   263.8 / 186.3  267.8 / 152.9  29.4 / 318.5   78.8 / 154.5   269.8 / 179.5  273.9 / 133.0  29.3 / 311.8
link    -192.8 / 240.9 -192.8 / 49.8  -193.2 / 54.9  -193.2 / 239.7 -192.8 / 241.3 -192.8 / 56.1  -193.9 / 53.7  -193.9 / 239.8
======= ============== ============== ============== ============== ============== ============== ============== ==============

The report port has -175.2 ps setup and +43.6 ps hold. Every segment now
meets hold at the slow corner. The drain links (-193.9 ps) and the far
column's broadcast and status return (-57.1 and -84.6 ps) miss setup by about
what they did in run ``flat-timing-2``.

7. Sign-off Timing on the New Routes
====================================

The sign-off command's timing checks ran once more on the new pair: at the
slice on the route of run ``slice-drt-4`` (run ``signoff-slice-2``, ``--only
slack,clocks,electrical,routing``, 4 threads), and at the top on the route of
run ``top-drt-8`` with the views of run ``slice-drt-4`` (run
``signoff-top-5``, ``--only slack,clocks,electrical``, 3 threads).

=============================== ============================ ============================
Figure                          slice, ``signoff-slice-2``   top, ``signoff-top-5``
=============================== ============================ ============================
setup, slow                     -841.0 ps (4,611 of          -134.1 ps (193 of 7,890)
                                24,203 endpoints)
setup, typical                  -591.5 ps (1,074)            met
setup, fast                     -454.0 ps (352)              met
output setup, slow              -49.1 ps (``drn_data``,      -27.5 ps (``scan_out[2]``)
                                15 of 173)
hold, fast                      -13.7 ps (47 endpoints)      -22.4 ps (41 endpoints)
pins over the slew limit, slow  1,194, worst 1.93 ns         11, worst 880 ps
=============================== ============================ ============================

The slice's slew misses fell from 2,276 to 1,194 pins at the slow corner
(run ``signoff-slice-1``: worst 2.76 ns). At the slice, whose flow has no port register step yet, the
port registers sit up to 95.6 ps from the mean at the slow corner (29 of 597
over the 53.3 ps bar, worst ``u_drain/drn_data[28]``), against 70.8 ps (65
over) on the route of run ``slice-drt-3``, and 6 clock pins exceed 60 ps of
slew at the typical corner (71.5 ps). At the top the clock check gives the
figures of run ``signoff-top-4`` (section 3.2), since the slice's views do
not enter it. The slice's routing check passes 5 of its 6 items and fails on
the 2 M4 spacing violations at the SRAM read data pins.

8. Project Checks on the New Routes
===================================

Flat timing in mode ``func`` at the fast corner on the new pair (run
``flat-timing-5``, 4 threads) gives -454.0 ps setup inside the slices and
-39.1 ps hold. Every segment meets setup. The segment hold misses are the
broadcast of ``u_slice_0`` and ``u_slice_4`` (-33.6 and -25.9 ps), the status
return of ``u_slice_0`` (-1.7 ps), the control bus of ``u_slice_4`` (-5.8 ps)
and the report port (-5.1 ps), much as in run ``flat-timing-2``.

In mode ``shift`` on the same pair (run ``flat-timing-6``) the slow corner
passes, with +21.2 ps setup and +0.2 ps hold, the first flat corner of the
design to pass. At the fast corner setup is met (+353.4 ps) and hold misses
by 50.4 ps, with the segment misses of mode ``func`` at that corner and
-35.1 ps at the report port.

The scan flush passes all four chains of the routed slice netlist of run
``slice-drt-4`` (2,884, 2,884, 2,884 and 2,883 flops, 1,068 s in Verilator).

The gate-level bench on the routed netlists of runs ``top-drt-8`` and
``slice-drt-4`` (run ``gatesim-3``, 3 threads, 823 s to build) passes all 12
runs, and the workload run measures 8 cycles of acknowledge latency on each
of the eight slices::

    slice 7  max   8 cycles  limit 11     332 commands  PASS
    PASS (gate_top, 12 of 12 runs in BENCH PASS, latency limit 11 in +test=workload +seed=1)

9. Not Run
==========

The following was not run in this pass, or did not finish:

- a routed result of the ECO stage at either level, so the slice's route
  violations and the last hold misses at the top stay unrepaired,
- the port register step at the slice, which was written after the slice's
  tree and global route had started,
- the top's DRC (section 5) and with it a whole sign-off run at the top,
- the sign-off command's ``gatesim``, ``power`` and ``ir`` checks, which
  were not tried again, because the command is the same installation (1.6d)
  as in run ``signoff-slice-1``, where they fail in its own simulation model,
- the ``rtl`` check's unpaired registers at the slice. Its list names the
  directory's entry count, which synthesis names after the output port
  ``entries`` that it drives, and registers that synthesis removed or merged
  (``u_merge.pack_total``, ``u_sequencer.region_next``); whether the pairing
  alone explains the 8,280 differing registers was not established,
- a whole sign-off run at the slice on the route of run ``slice-drt-4``,
- the top's scan flush with the slice of run ``slice-drt-4``; the top's five
  chains pass on the route of run ``top-drt-8`` with the slice of run
  ``slice-drt-3``, and the slice's own four chains pass on its new route,
- a new tree for the top on the views of run ``slice-drt-4`` (section 3.3).
