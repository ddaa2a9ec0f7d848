========================================================================
Runs slice-place-4 to top-grt-5: Smaller Slice, Both Global Routes Short
========================================================================

.. ---------------------------------------------------------------------------
.. route_4.rst - the 100,090-cell slice and its top through global route
.. ---------------------------------------------------------------------------

1. Result
=========

The slice RTL of commit 693c7bc (100,090 cells after synthesis) was placed
for the first time, given its tree and routed globally. The top of commit
25871b8 was built on its views. Neither global route converged, so no
detailed route was started. The slice stages ran with 8 threads, the top
stages with 4 and 5, and the tree runs repaired hold only
(``CTS_SETUP_REPAIR=0``). The next table compares the runs with the
previous pass.

================= ============ ========= ========= ========= =========== ========
Run               Stage        WNS (ps)  Hold (ps) Cells     Utilization Overflow
================= ============ ========= ========= ========= =========== ========
``slice-place-3`` placement    -514      -6.5      133,306   57.0%       n/a
``slice-cts-4``   clock tree   -721      +9.6      146,358   60.2%       n/a
``slice-grt-3``   global route not read  not read  146,358   60.2%       86
``slice-place-4`` placement    -274      -5.6      108,225   57.4%       n/a
``slice-cts-5``   clock tree   -491      +10.7     122,548   61.1%       n/a
``slice-grt-4``   global route not read  not read  122,548   61.1%       1,128
``top-cts-4``     clock tree   -164      -243.4    17,097    80.1%       n/a
``top-grt-5``     global route not read  not read  17,097    80.1%       1,320
================= ============ ========= ========= ========= =========== ========

The slice die follows the smaller netlist at 53% and is now 180.792 x
206.280 um, which makes the top 865.296 x 438.480 um (ratio 1.973). Cell
counts include the hold buffers, not the taps.

2. Slice
========

Placement took 2,721 s, most of it in setup repair. Its worst path after the
tree runs from the drain tag through the drain engine's clear mask into the
SRAM write data::

    489.78 ^ u_regs.drain_tag[3]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
   1749.61 ^ u_sram.g_bank[2].u_sram/u_ram/wd_in[37] (fakeram7_64x256)
   1327.77 ^ u_sram.g_bank[2].u_sram/u_ram/clk (fakeram7_64x256)
                    -490.67   slack (VIOLATED)

The SRAM stack buffers were 145 and 152 ps ahead of their leaves, but this
launching register sits on a late leaf, so the SRAM clock is 228 ps ahead of
it. The last driver, an ``AO22x1`` in the sequencer, drives the 17 fF SRAM
pin with a 272 ps slew.

The global route ended with 1,128 overflow after 20 rounds (M4 401, M5 253,
M3 193, M2 159, M6 122). Of the 601 overflowing cells of the congestion
report, 500 lie in the middle of the die between x = 80 and 100 um and y =
100 and 200 um, between the two SRAM stacks, on merge nets. The previous
slice, on a die 14% larger at the same planned utilization, had 86.
The picture of run ``slice-cts-5`` (``runs/cbt_slice_cts.png``) shows the
cells gathered into one block in the middle of the die, with empty strips
about 25 um wide along the west and east edges below the SRAMs. Global
placement packs to its target density of 0.60, which is above the cells'
share of the free area (about 53%), and it is not routability-driven, so it
spreads by area and not by routing demand. A routability-driven global placement of the same
database (scratch run, 470 s with 4 threads) inflated the cells by only 1.76%
and left the same empty strips, so it was not taken further. The next
placement should use a density target at or under the cells' share, so that
the cells spread over the whole free area.

3. Top
======

The top's clk flops were stitched along the new channel path, and its
chain ports moved under column 0. Placement (run ``top-place-4``) used
slice views of run ``slice-place-4`` that were written with the slice's clock
marked as built, so their arcs include the unbuffered clock net (11.9 ns to
``scan_out``, 1.3 ns to ``st_status``). Its figures are therefore not
meaningful, and its repair worked against those arcs. The tree (run
``top-cts-4``) used views of run ``slice-cts-5``. Its worst path runs from
``u_slice_2`` into the drain merge's grant registers (-164 ps). The command
port paths (-196 ps in run ``top-cts-3``) are no longer among the worst.

The global route ended with 1,320 overflow, all on two nets that cross a
slice:

================ ======== =====================================================
Net              Overflow Route
================ ======== =====================================================
``net7123``      958      drain merge repair buffer in the channel between
                          columns 0 and 1, joined east across ``u_slice_5`` to
                          the hub on M2 and M6, where the slice leaves no track
``net8175``      362      repeater pair from ``u_slice_4`` ``scan_out[0]`` in the
                          spine to the south edge, routed north-south over
                          ``u_slice_4`` on M5 instead of M7
================ ======== =====================================================

Both are repair buffers that placement put on the straight line between
their pins. The scan hops of run ``top-grt-4`` are gone.

4. Not Run
==========

A flush of the top's scan chains (``make scan-flush`` on the top's placed
database with the slice's placed netlist) was stopped after 3 h 40 min: the
C++ compile of the Verilator model of the top and eight slice netlists had
reached 25 GB and starved the flow runs beside it. A repeat of the slice's
global route with ``ROUTE_ALLOW_CONGESTION=1`` was stopped before it
finished, because its detailed route could not end within the session. No
detailed route, GDS or full ``signoff run`` was made in this pass.
