==============================================================
Runs slice-place-3 to slice-grt-3: Slice Near a Clean Route
==============================================================

.. ---------------------------------------------------------------------------
.. slice_route_3.rst - SRAM clock lead, spread link pins, slice routing
.. ---------------------------------------------------------------------------

1. Result
=========

The slice of commit bfc3dea (125,146 cells after synthesis, unchanged from
run ``slice-synth-2``) was placed again with its link pins spread (run
``slice-place-3``), given a clock tree with the SRAMs clocked ahead of their
registers (run ``slice-cts-4``) and routed globally (run ``slice-grt-3``),
which ended with 86 overflow.
Every stage ran with 8 or 10 threads, the tree with hold repair only
(``CTS_SETUP_REPAIR=0``). The next table compares the runs with the previous
pass.

================= ============ ========= ========= ========= ============ ===========
Run               Stage        WNS (ps)  Hold (ps) Cells     Hold buffers Utilization
================= ============ ========= ========= ========= ============ ===========
``slice-place-2`` placement    -523      -0.1      133,440   n/a          57.2%
``slice-cts-2``   clock tree   -624      -44.9     152,067   15,326       61.3%
``slice-place-3`` placement    -514      -6.5      133,306   n/a          57.0%
``slice-cts-3``   clock tree   -611      -213.2    154,219   16,342       61.5%
``slice-cts-4``   clock tree   -721      +9.6      146,358   9,791        60.2%
================= ============ ========= ========= ========= ============ ===========

2. SRAM Clock
=============

Every SRAM input needs 50 ps of hold at every corner. With the SRAM clock
pins on the register leaves (run ``slice-cts-2``) the hold repair put about
ten buffers on each of the 1,040 inputs, most of the 15,326, and they crowded
the SRAM pin edges.

Run ``slice-cts-3`` moved each SRAM clock pin up its branch to the net that
arrived about 150 ps ahead of the leaf. Its lead was measured before the new
wire was estimated, and the pins in fact hung on a long, loaded net::

    456.31  201.77  492.19 ^ u_sram.g_bank[0].u_sram/u_ram/clk (fakeram7_64x256)
                            -213.22   slack (VIOLATED)

The SRAMs were clocked later than before, and hold repair inserted 16,342
buffers. Its database was not kept.

Run ``slice-cts-4`` gives each stack of two SRAMs a ``BUFx12f_ASAP7_75t_L``
beside its clock pins, fed from the branch net nearest to 150 ps ahead of the
register leaf, measured with the buffer and its wires in place::

    SRAM stack 0: buffer on delaynet_68_clk, 156.4 ps ahead of the leaf
    SRAM stack 1: buffer on delaynet_67_clk, 163.9 ps ahead of the leaf

Hold repair then needed 9,791 buffers and met hold. The setup paths into the
SRAMs lost the lead, and the drain's row step into the write data is now
among the worst (``u_drain/floor_unit`` to ``wd_in``, -645 ps). The worst
path overall is the drain tag into a drain clock gate (-721 ps). Setup was
not repaired in this tree run, and the four long pipeline steps remain as in
run ``slice-place-2``.

3. Global Route
===============

A scratch global route of the placed database (before the tree, 3
congestion rounds, congestion allowed) ended with 639 overflow::

    Total          4779291       2396468           50.14%             5 /  8 / 639

Run ``slice-grt-3`` then routed the tree database with the flow's stage
script (6 threads, adjustment 0.25, 20 rounds). It ended with 86 overflow,
almost all on M5, and the stage stopped as it must, so no detailed route
was started from it::

    M5              978701        423015           43.22%             0 /  2 / 77
    Total          4778783       2518773           52.71%             1 /  3 / 86
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

Run ``slice-grt-1`` of the previous pass started at 229,091 overflow on a tree
database with 15,326 hold buffers. The two are not like for like (other pin
layout, other hold repair), but the slice is now within reach of a clean
global route at its 53% plan. A second run from the same tree database with
congestion allowed and 8 rounds (317 overflow after the rounds) was still
repairing hold on global-route parasitics when the pass ended (SRAM write data
hold at -73 ps before that repair).

4. Open
=======

- The 86 remaining overflow: the router's own hint is an adjustment of 18%
  in place of 25%, to be judged at global route in the next pass.
- The RTL of commit 693c7bc (100,090 cells) replaces the routed netlist's
  125,146, so the next pass places and routes that RTL.
- Setup: WNS -721 ps after the tree, no setup repair after placement beyond
  the placement stage's own.
