==========================================================================
Runs slice-synth-14 to slice-grt-16: Drain Port Station, Read Data Buffers
==========================================================================

.. ---------------------------------------------------------------------------
.. integ_13.rst - slice with the drain port station and SRAM pin buffers
.. ---------------------------------------------------------------------------

1. Result
=========

The slice of this commit was synthesized and taken through its clock tree
and global route with the split clock gates of record "Runs slice-place-19 to
slice-grt-14". Its RTL adds the drain port station, a two-entry buffer whose
registers alone take ``drn_ready``, and reads the merge step's width in
``CTRL.merge_width``. Synthesis now splits the registers kept for timing into
one-bit registers before it optimizes them (record "Runs rtl-compare-1 to
rtl-compare-3"). The floorplan puts a buffer at each SRAM read data pin and
0.096 um between the stacked SRAMs, and the placement stage repairs slew and
capacitance once more after legalization.

The next table gives the runs. Slack is at the slow corner in mode ``func``
on placement parasitics, hold at the fast corner.

================== =============================== ========= ========= ========= ============ =========
Run                Flow                            WNS (ps)  TNS (ps)  Hold (ps) Hold buffers Time (s)
================== =============================== ========= ========= ========= ============ =========
``slice-place-20`` split gates                     -2.3      -10.2     +14.2     n/a          1,018
``slice-cts-15``   split gates                     -35.4     -39.1     +14.1     511          1,544
``slice-place-21`` split gates, read data buffers  -3.7      -17.7     +13.8     n/a          736
``slice-cts-16``   split gates, read data buffers  -5.2      -5.5      +13.6     547          1,725
``slice-grt-15``   split gates, read data buffers  not read  not read  not read  not run      1,926
``slice-grt-16``   as ``slice-grt-15``, M5 and M6   -180.6    -30,888   +14.9     201          1,592
                   adjusted by 0.15
================== =============================== ========= ========= ========= ============ =========

Synthesis (run ``slice-synth-14``) gives 102,694 cells and 12,404 flip-flops
(18,558 um2), against 103,528 and 12,272 for the RTL of commit f19bf8d: the
drain port station adds 132 flip-flops and about 370 cells, and the one-bit
split takes about 780 cells off. The placements ran at 5 threads, the trees
and the global route at 8. Run ``slice-cts-15`` ended its setup repair at
-40.2 ps on one endpoint and run ``slice-cts-16`` at -5.8 ps, on the same
path from the sequencer's ``round_en`` through the merge's enable tree into
``u_merge/slot_link[29]``.

On the tree of run ``slice-cts-16`` the registers' clock spreads over 78.8 ps
(351.0 to 429.7 ps), and the tree costs 79.7 ps on 484 endpoints before
repair. The 302 port registers (flip-flops that an input port reaches or
that reach an output port, clock, reset and scan ports aside) lie within
16.7 ps of their mean clock arrival, against the command's bar of 53.3 ps.
The west SRAM stack's clock leads its leaf by 144.5 ps and the east stack's
by 100.3 ps, now with repeaters on its wire (55.4 ps without them).

2. Read Data Buffers
====================

The SRAM's Liberty gives its read data a fixed delay of 218 ps and a slew of
at most 227 ps up to its 500 fF limit, so design repair never saw these nets
as weak. The SDC sets no transition limit, and the 320 ps limit is the cells'
own default. Only the 100 um wire bound of the placement repair limited the
nets, which were placed at up to 99.5 um and routed at about twice that, and
the first loads (the sequencer's row bypass and row register inputs) lay
37.1 um from their pins on average. On a copy of run ``slice-place-18``, a
buffer held in the row of each pin beside the SRAM brought the first cell to
4.1 um on average (6.7 um at most) and the largest read data wire load from
17.2 fF to 1.2 fF. The buffers are don't-touch, because on the SRAM's ideal
drive timing repair would gain by removing them. Three nets of 157 to 171 um
over the slew limit, left by the timing repair's buffer removal after
design repair, are gone with the second design repair and with timing
repair keeping its buffers. Of the 153 pins over the slew limit on that
placement, 120 are on four constant nets of the merge's fill bits (a tie
through a buffer to an inverter with 29 loads), which repair skips and
which remain.

A global route of the placed databases alone, without a tree and with the
stage's layer settings, started at 10,936 overflows instead of 11,469 and
cleared them in 9 extra rounds instead of 18. About 73% of the starting
overflow lies at x 20 to 50 um and y 110 to 160 um, where the west stack's
read data runs down to the row register and its write data back up. Holding
the first loads beside the pins (29,968 overflows), padding the cells beside
the stacks (11,236) and a partial placement blockage, which legalization
treated as a hard one, were tried and dropped.

3. SRAM Pin Access
==================

The M4 obstruction of the SRAM covers its whole outline. In an abutted stack
the upper SRAM's ``rd_out[0]`` lies 0.048 um above the lower SRAM's
obstruction, where M4 needs 0.072 um, which was the M4 spacing violation of
every detailed route (runs ``slice-drt-3`` and ``slice-drt-4``). A detailed
route of the two stacked SRAMs and four loads alone reproduced the violation
when abutted and ended with none at a gap of 0.096 um. No detailed route of
the whole slice has run with the gap.

4. Global Route
===============

Run ``slice-grt-15`` ended with 88 overflows after its 20 extra rounds, 71
of them on M5, and 47 of its 50 congested regions lay at x 20 to 40 um and
y 120 to 130 um, under the pin corner of the west SRAM stack. The sources
named there are the stack's read data nets, the SRAM wrapper's own nets and
the sequencer's repair buffers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1298046        918027           70.72%             0 /  1 / 10
   M5             1017726        454417           44.65%             0 /  2 / 71
   Total          4976946       2818635           56.63%             4 /  3 / 88

M5 was 45% used over the slice, so the stage now takes 0.15 of the capacity
of M5 and M6 for the slice instead of 0.25 (the top keeps 0.25). Run
``slice-grt-16`` repeated the stage on the same tree and ended with no
overflow:

.. code-block:: text

   M5             1144608        480797           42.01%             0 /  0 /  0
   M6              787150        260527           33.10%             0 /  0 /  0
   Total          5199324       2735612           52.61%             0 /  0 /  0

Its repair on the routed estimate fixed 251 slew and 5 capacitance
violations with 390 buffers, and its hold repair added 201 buffers and met
hold with 14.9 ps to spare. Setup on the routed estimate misses by 180.6 ps
(TNS -30.9 ns), against -5.2 ps on placement parasitics after the tree. The
worst path launches from the sequencer's row bypass register, whose clock
leaf took 106 ps behind a branch net of 14 loads and 50 fF, and runs through
a chain of OR4 and OR5 gates of 77 to 185 ps each into the merge's
``slot_beyond`` flags:

.. code-block:: text

   clkbuf_5_5__f_clk_regs/Y (BUFx12f)        14   50.03   370.15
   clkbuf_leaf_18_clk_regs/Y (BUFx12)         4    7.81   476.50
   u_merge/_72695_/Y (OR5x2)                  1   24.69   961.22
   u_merge/_72699_/Y (OR5x2)                  2   12.96  1146.34
   u_merge/slot_beyond[12]/D                              1543.81
   slack (VIOLATED)                                       -180.63

The stage repairs hold only, because a setup round on the slice took most
of an hour when it missed by far. With the overflow gone, a setup repair on
the routed estimate is the next step, ahead of detailed routing.

5. Open
=======

- Setup on the routed estimate (-180.6 ps), which the global route stage
  does not repair. Whether the smaller M5 and M6 adjustment routes clean in
  detail is not known, since no detailed route has run on it.
- The path from ``round_en`` into the merge's slot links, which the tree
  stage's repair of 10% of the endpoints leaves at -5.2 ps.
- The 120 pins over the slew limit on the constant fill-bit nets.
- No detailed route, sign-off or flat timing on this RTL. The top has not
  been placed on views of this slice.
