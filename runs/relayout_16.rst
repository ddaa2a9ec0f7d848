=======================================================================
Runs bench-11 to top-drt-12: SRAM Corner Blockage and Top Port Ends
=======================================================================

.. ---------------------------------------------------------------------------
.. relayout_16.rst - slice tree and route, corner blockage, top scan ends
.. ---------------------------------------------------------------------------

1. Result
=========

The slice of the present RTL built its tree in the second attempt and then
overflowed in global routing at the inner corner of its west SRAM stack, as
the earlier RTL had. A placement blockage under each stack's inner corner
removed the overflow on the placed database, and the slice was started again
from its floorplan with the blockage, a faster SRAM clock chain and three
top-level flow changes that share its scripts (section 4). The top's ECO was
tried on the detailed route of run ``top-drt-11`` and left two paths that the
flow can move: the scan outputs, driven from ``u_slice_4`` across the south
row, and the ``rst_n`` synchronizer in the west strip. Both were changed and
the top was placed and routed again on the same slice views (section 5).
A bench phase that disables a session in the middle of its own traffic found
a fault of the reference model, not of the RTL (section 6). Neither level has
a final database or a sign-off run on this RTL.

The runs used 8 threads at the slice and 3 or 4 at the top, side by side.
Slack is at the slow corner in mode ``func``, hold at the fast corner.

2. Slice Tree
=============

Run ``slice-cts-18`` took the placed slice of run ``slice-place-23`` through
the tree stage. Its setup repair ran for about an hour, and its hold repair
then stopped on the first SRAM read path:

::

    SRAM stack 0: tap on clk, 2 repeaters, 160.3 ps ahead of the leaf
    SRAM stack 1: tap on net23869, 4 repeaters, 39.5 ps ahead of the leaf
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_sram.g_bank\[0\].u_sram/u_ram/rd_out[59]'.

The read data pin's only load is its don't-touch buffer, so the repair found
no load to buffer, the case that the ECO stage already handles (record "Runs
slice-grt-17 to top-drt-10", section 3). The tree stage now marks the SRAM
output wires don't-touch before its repair, and the flag stays in the
database. Run ``slice-cts-19`` on the same placement then finished in
4,502 s: setup -1.3 ps (-0.084 ps at the end of the repair, from -95.0 ps on
512 endpoints), hold +9.2 ps after 755 hold buffers, 132,657 cells, 56.6%
utilization and 2.4% SLVT. The registers' clock arrives between 371.0 and
437.6 ps.

The stage now logs every tap candidate of each SRAM stack. The east stack's
lead grows from -186.1 ps on its own leaf net to 39.4 ps at the clock port,
so its chain of a tap, four repeaters and the stack buffer takes about
330 ps and no tap reaches the 150 ps lead. The west stack's chain of two
repeaters reaches 160.3 ps at the port. The chains now use the SLVT flavour
of the root buffer (``sram_clock_buffer``, twelve cells).

3. Slice Global Route
=====================

Run ``slice-grt-22`` routed the tree of run ``slice-cts-19`` and ended with
21 overflows after 20 extra rounds, and the stage failed as it should:

::

    M3             1298046        889646           68.54%             0 /  2 /  5
    M5             1144608        485495           42.42%             0 /  3 / 11
    Total          5200807       2802722           53.89%             4 /  6 / 21

Eleven of the congested cells lie on the row at the lower SRAM's lower edge
between x 30 and 38 um, where the west stack's lowest read data pins are,
and two at x 53 um, y 108 to 113 um. Runs ``slice-grt-14``, ``slice-grt-15``
and ``slice-grt-18`` overflowed in the same corner. The corner's cells were
packed up to the SRAM halo at 44% of their area, as the rest of the core.

Two ideas were judged on trial global routes outside the stage script. A
region adjustment of 0.05 on M2 to M6 in a 24 x 40 um box at each corner,
tried on the tree of run ``slice-cts-17``, gave 8,926 overflows and took the
route estimate to -2,721.7 ps (run ``slice-grt-20``), so it was dropped. A
placement blockage of 16 x 18 um under each stack's inner corner, 4 um of
its width under the SRAM, with the rows in it cut so that taps and end caps
stay out, was then placed (run ``slice-place-24``) and routed without a
tree, beside the same route of the placement without it. The next table
gives the two routes, at 3 threads each, with the router's own run time.

===================== ========================= ========= ========= ======== ========
Run                   Placement                 WNS (ps)  Cells     Overflow Time (s)
===================== ========================= ========= ========= ======== ========
``slice-grt-23``      run ``slice-place-23``    -4.8      128,004   5        904
``slice-grt-24``      run ``slice-place-24``    -6.8      128,178   0        839
===================== ========================= ========= ========= ======== ========

The blockage left 68 cells of 5.9 um2 in its box after global placement,
against 966 cells of 127.2 um2 without it, and the boxes beside it went from
48% to 45% of their area.

On the tree of run ``slice-cts-17``, with 39 overflows, a route estimate
read -1,149.8 ps before repair (run ``slice-grt-21``). Its worst paths ran
through wires of up to 934 ps on nets that design repair had already split,
and their launching clock arrived 591.7 ps after the edge against 355.6 ps
at the capturing register, where the tree had a spread of 62.2 ps on
placement parasitics. With overflow, the router detours both the clock nets,
which have M4 to M6 only, and the data nets, so the 500 ps miss of run
``slice-grt-19`` rests on the overflow and was not taken further.

4. Slice Started Again
======================

The slice was started again from its floorplan with the blockage, the SLVT
SRAM clock chains and three changes of scripts that both levels share: the
top's scan chain ends (section 5), and the reset station of the placement
report, which now measures the slice reset segments from ``core_rst_n``, the
register that loads them. The placement repeats run ``slice-place-24``
(same slack and cell count at 8 threads as at 4). With the SLVT chains the
east stack's tap moved to the clock port at 118.6 ps ahead of its leaf and
the west stack's to a net below it at 156.6 ps. The tree's setup repair took
-130.1 ps on 719 endpoints, worst at a split clock gate's enable in the
directory, to -3.9 ps, and its hold repair added 906 buffers. The next table
gives the runs.

================== ============================ ========= ========= ========= ======== ========
Run                Flow                         WNS (ps)  TNS (ps)  Hold (ps) Overflow Time (s)
================== ============================ ========= ========= ========= ======== ========
``slice-place-25`` corner blockage              -6.8      -49.3     +13.9     not run  1,430
``slice-cts-20``   SLVT SRAM clock chains       -4.7      -13.4     +13.9     not run  5,213
``slice-grt-25``   as ``slice-cts-20``          -28.5     -341.2    +11.8     0        2,036
================== ============================ ========= ========= ========= ======== ========

The global route of run ``slice-grt-25`` ended with no overflow after nine
extra rounds, in 457 s of the router's own time:

::

    Total          5205287       2785353           53.51%             0 /  0 /  0

Design repair on its estimate then found 155 slew and 6 capacitance
violations and inserted 228 buffers on 132 nets, and setup on the estimate
read -104.6 ps on 353 endpoints (worst ``u_merge/pack_merged[7]``), against
-504.6 ps on 1,323 endpoints over the 39 overflows of run ``slice-grt-19``.
Its setup repair took the estimate to -28.5 ps on 9 endpoints (worst
``u_directory/found_next[23]``) with 913 cells resized, 5 buffers inserted
and 4 removed, and its hold repair added 340 buffers. The stage ended in
2,036 s with no overflow after the incremental route: -28.5 ps setup
(-341.2 ps TNS), +11.8 ps hold, 133,954 cells, 57.3% utilization and 2.9%
SLVT. The next worst path runs from ``rst_n`` into the drain engine
(-17.4 ps).

5. Top
======

Run ``top-eco-6`` took the ECO stage over the detailed route of run
``top-drt-11`` (views of the slice's tree database of run ``slice-cts-17``,
3 threads). The next table gives its figures, all on extracted parasitics
except the column after repair, where the changed nets are estimated.

======================= ========== ========== ========== ==========
Figure                  Before     Repaired   Routed     Vt swaps
======================= ========== ========== ========== ==========
Setup WNS, SS (ps)      -142.5     -119.8     -120.5     -41.9
Setup TNS, SS (ps)      -1,025.7   -868.1     -671.1     -345.5
Hold WNS, FF (ps)       -36.6      +15.0      -1.9       -1.9
Setup endpoints         25         23         19         13
Hold endpoints          89         0          2          2
Pins over slew          34         8          34         34
======================= ========== ========== ========== ==========

It changed 615 cells, rerouted all 22,765 signal nets with no violation in
4,717 s and moved 70 cells to SLVT. Before the ECO the worst paths were the
scan outputs in ``func``, from ``u_slice_4`` across the south row to the
south edge (-142.5 ps on ``scan_out[2]``, -87.9 ps on ``scan_out[1]`` and
``[3]``), the hub's reset copy ``hub_rst_n`` from the second stage of the
``rst_n`` synchronizer (-63.8 ps) and the drain merge's grant behind
``u_slice_1`` ``fto_valid`` (-56.2 ps). After it ``scan_out[0]`` misses by
41.9 ps and the grant by 38.8 ps.

The synchronizer sat beside ``rst_n`` in the west strip on a leaf that the
port register step had delayed (its clock arrived at 871.9 ps). Its two
stages are now held in the hub just south of ``core_rst_n``. Each ``clk``
scan chain now ends on its own first flop, in the south channel about 130 um
west of the scan ports, instead of at ``u_slice_4``. The grant path is the
RTL's look-ahead arbitration on the incoming valid and was not changed. The
next table gives the top's runs on the same slice views, at 3 threads. The
detailed route of run ``top-drt-12`` ended with no violation and no antenna
violation, and the project's routed check found every net routed, none above
M7, no signal net in the keep-out and 1.8% SLVT cells. Its timing has not
been read on an extraction.

===================== ========================================== ========= ========= ========= ======== ========
Run                   Flow                                       WNS (ps)  TNS (ps)  Hold (ps) Overflow Time (s)
===================== ========================================== ========= ========= ========= ======== ========
``top-place-24``      scan ends and synchronizer in the hub       -1.3      -1.5      +8.5      not run  93
``top-cts-18``        as ``top-place-24``                        -6.3      -25.3     -47.9     not run  1,648
``top-grt-23``        as ``top-place-24``                        -36.1     -157.7    +10.5     0        497
``top-drt-12``        as ``top-place-24``                        not read  not read  not read  n/a      5,463
===================== ========================================== ========= ========= ========= ======== ========

6. Disable During the Control Write
===================================

A bench phase of ``test=drain`` (run ``bench-11``) writes 0 to
``CTRL.enable`` with no quiesce: under one command a cycle with the queue
full and the wholly-dirty mark raised, during a drain of 120 extents with
``rpt_tready`` random or in bursts, and right after a ``DRAIN`` write, with
gaps of 0 to 60 cycles. On the earlier model it failed all six rounds of the
last case:

::

    drain up to 6 did not start with the whole-namespace extent (Interface 6.5)

The slice takes the disable at the ``clk`` side commit, about 40 ns into the
access of 69 to 89 ns, and ends the drain at once, so the end marker was
accepted before the write completed (``clearing`` rose at 49,239.1 ns,
the end transfer was taken at about 49,248.6 ns and the write completed at
49,267.5 ns). The model cleared the session only when the write completed
and took the drain for an ordinary one. The RTL keeps Interface sections
3.3, 4.3, 5.2 and 6.6, so the model was changed: a drain is cut from the
start of a disabling write, and commands accepted during the write may go
either way. Interface section 6.6 now says that a disable acts during its
write and section 7 has its row. The bench passes all 12 runs, with
``rtl_simulation_s`` at 34.3 s, and the mutants caught are the same 27 of 30
and 17 of 20.

7. Not Run
==========

The slice's detailed route, ECO, fill, final database and views of this RTL
were not reached, nor the top on views of a routed slice, flat timing, the
bus plan tables, the scan flush, the gate-level runs or the sign-off
command's layout checks at either level.
