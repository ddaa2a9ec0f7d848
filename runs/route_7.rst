===================================================================
Runs slice-synth-5 to top-drt-6: Buffer Trees Before Placement
===================================================================

.. ---------------------------------------------------------------------------
.. route_7.rst - second routed pass, slice RTL of commit 740e688
.. ---------------------------------------------------------------------------

1. Result
=========

The slice RTL of commit 740e688 (packed directory fields) was taken through
the flow of commit abc1b79, which builds the buffer trees of high-fanout nets
before global placement, buffers the ports, repairs slew and capacitance with
a 20% margin and sizes the slice core for the cells that repair adds. The top
of the same commit was placed on views of this slice's placement and built
from its tree stage on views of the slice's tree. The next table gives the
stages. Slack is at the slow corner in mode ``func``, on placement parasitics
unless the stage is routed.

================== ============== ======== ========= ========= =========== ========= ==========
Run                Stage          WNS (ps) Hold (ps) Cells     Utilization Overflow  Time (s)
================== ============== ======== ========= ========= =========== ========= ==========
``slice-synth-5``  synthesis      n/a      n/a       100,143   46.1%       n/a       235
``slice-place-7``  placement      -294.1   +14.0     111,742   51.7%       n/a       1,176
``slice-cts-8``    clock tree     -411.1   +10.5     127,648   55.2%       n/a       1,701
``slice-grt-7``    global route   not read -18.3     not read  not read    109       stopped
``slice-grt-8``    global route   -464.1   -66.8     129,382   56.4%       109       4,760
``top-place-7``    placement      -50.3    +15.6     14,735    81.2%       n/a       273
``top-cts-7``      clock tree     -144.1   -391.8    not read  not read    n/a       782
``top-grt-10``     global route   -453.9   -611.4    18,229    not read    344       327
``top-grt-11``     global route   not read not read  not read  not read    7,467     not read
================== ============== ======== ========= ========= =========== ========= ==========

The synthesis row gives the planned utilization of the synthesized cells.
Cell counts leave out taps.

2. Slice
========

In run ``slice-drt-2`` the worst routed path (-851.7 ps) ran from the
sequencer's ``op_valid`` to an entry register of the directory. Its last
1.36 ns were repeaters on one net, the directory's removal select, which
reaches about 1,700 multiplexer selects spread over the whole slice::

    15   19.0053  0.0298  0.0404  1.0254 ^ u_directory/load_slew2026/Y (BUFx16f_ASAP7_75t_R)
    21   20.2117  0.0312  0.0500  1.0754 ^ u_directory/load_slew2024/Y (BUFx16f_ASAP7_75t_R)
    ...
    74   64.3064  0.0395  0.1359  2.0634 v u_directory/load_slew1681/Y (BUFx24_ASAP7_75t_SL)

Placement repair had buffered such nets as chains along the loads, twelve
buffers of about 20 loads each in this case, because the placer, which runs
for wire length at the slice, had spread the loads with nothing to group
them. The window phase into the drain buffer (1,291 endpoints) and the
merge's pack registers into the row register (about 1,000) had the same
form. The flow now runs ``repair_design -pre_placement`` before global
placement at the slice, so that these trees exist while the cells are
placed, and each buffer is placed among its own loads. Placement also buffers
every port (141 inputs and 173 outputs), which the electrical check asked
for.

The previous core was sized on the synthesized cells at 53%, and repair then
added 15% of the cell area by placement and 30% by the routed database, which
ended at 63.2%. The core is now sized for 15% growth, which gives a die of
195.480 x 219.240 um against 181.224 x 206.280 um before.

================================ ================= =================
Figure                           ``slice-place-6`` ``slice-place-7``
================================ ================= =================
WNS                              -434.6 ps         -294.1 ps
TNS                              -944.3 ns         -316.2 ns
cells, taps aside                108,391           111,742
utilization                      57.6%             51.7%
WNS after the tree               -598.7 ps         -411.1 ps
================================ ================= =================

After placement the worst paths are logic, not wire: the merge's pack
network into the row register, the merge's slot flags, and the directory
search, each near -290 ps.

The global route (run ``slice-grt-7``) ended its congestion rounds with 109
overflow, near the SRAMs' data pins (``sram_rdata`` and merge nets), and went
on with ``ROUTE_ALLOW_CONGESTION=1``. Its hold repair on the routed
parasitics then found 1,575 endpoints (worst -18.3 ps at an SRAM write data
pin) and made no pass in 55 minutes, so it was stopped and the stage repeated
without hold repair (run ``slice-grt-8``, 4 threads). Its slack is on
placement parasitics, to which the stage report falls back when overflow is
allowed, and its hold (-66.8 ps) was not repaired in this stage.

3. Slice RTL with Shorter Paths
===============================

The slice RTL was changed on a branch to shorten the eleven worst path groups
of run ``slice-drt-2``: the directory registers its removal select for each
entry, the drain buffer loads each slot from a registered enable and keeps
each half's lowest valid slot in a register, the compaction moves are decoded
from the entry counts, the bypass select has four copies an extent, the walk
key copies survive synthesis, the stale fence is picked by a tree of pairs,
and the queue head is read with a one-hot slot. The ports behave as before,
cycle by cycle (port traces of all twelve bench runs compared). This RTL
(run ``slice-synth-6``, 104,156 cells) was placed with the same flow in a
build folder of its own, with 6 threads for placement and 4 for the tree.

================================ ================= =================
Figure                           ``slice-place-7`` ``slice-place-8``
================================ ================= =================
RTL                              commit 740e688    path changes
cells after synthesis            100,143           104,156
WNS after placement              -294.1 ps         -314.8 ps
TNS after placement              -316.2 ns         -257.2 ns
WNS after the tree               -411.1 ps         -430.3 ps
TNS after the tree               -535.0 ns         -440.2 ns
================================ ================= =================

The change lowers the total negative slack but not the worst slack, whose
paths are now the directory search from the sequencer's operation start and
mask, and the merge's second pass into the row register. Its global route
(run ``slice-grt-9``) ended its congestion rounds with 39,530 overflow at
67.5% of the derated tracks, against 109 at 53.2% for the RTL of commit
740e688, so the extra selects and decodes cost more wiring than the slice
has. The stage was stopped there, and the change stays on its branch: main
keeps the RTL of commit 740e688.

======================== ================== ==================
Global route             ``slice-grt-8``    ``slice-grt-9``
======================== ================== ==================
RTL                      commit 740e688     path changes
demand, derated tracks   53.2%              67.5%
overflow                 109                39,530
======================== ================== ==================

4. Top
======

The first tree stage of the top (run ``top-cts-6``) ran on views written from
the slice's placement, like the placement before it. Their clock tree path on
``clk`` reads 3,865 ps, the delay of the slice's clock net before its own
tree, and the tree builder balanced the top's registers to it, at 11.5 to
12.7 ns. The run was stopped, and the top's stages from the tree on now read
the views of the slice's tree (347 to 508 ps). Run ``top-cts-7`` then aligned
the slices' registers within 8 ps of the top's mean of 1,171 ps. Hold is
-391.8 ps, on input ports (``scan_in[2]``, ``rpt_tready``) into the west
station of the drain merge, whose flops see the clock up to 400 ps after the
ports' reference.

Hold repair at the global route made no pass in 20 minutes (worst -352 ps
at a scan input of the drain merge) and was stopped (run ``top-grt-9``). Run
``top-grt-10``, without hold repair, ended with 344 overflow, all of it on
one net (``u_drain_merge/net6152``) from a buffer in the channel between
columns 0 and 1 to the hub, straight through ``u_slice_5``, where the top has
no horizontal layer. Its driver is an inverter of the drain merge that the
placer had set in that channel, 200 um from both of its connections in the
hub.

The rows were then cut out of the channels between columns 0 and 1 and
between columns 2 and 3, so that no cell could land there. Placement (run
``top-place-9``, -3.6 ps) needed a legalization range of 120 um for the ties
of the outer columns' feedthrough ready inputs, whose pins face those
channels. The global route (run ``top-grt-11``) then overflowed by 7,467 at
the corner where the spine meets the hub, on the control bus, the broadcast
and the drain links, which had used the channels before. That cut was
withdrawn. The top was built again from its floorplan as in run
``top-place-7`` (runs ``top-place-10`` to ``top-grt-12`` repeat it exactly:
-50.3, -144.1 and -453.9 ps, and 344 overflow on one net), and it went on to
detailed routing capped at eight passes (run ``top-drt-5``, 6 threads,
2,986 s). It left 3 violations, two of them the net across ``u_slice_5``::

    violation type: Short
        srcs: inst:u_slice_5 net:u_drain_merge/net10765
        bbox = (250.5600, 53.5680) - (446.0400, 53.6000) on Layer M6

and one M3 short to VSS in the hub. The routed floorplan check
(``scripts/check_routed.tcl`` on the filled database) passes: die 924.048 x
464.400 um (1.990), five chains (four of 846 or 847 flops through the eight
slices, and one of 102 ``pclk`` flops), SLVT 4.3%, 19,235 nets routed, none
above M7 and none in the keep-out.

In a build folder of its own, the rows were then cut only from the middle of
those channels, 40 um clear of each end, so that cells can still sit at the
spine and at the report channel (run ``top-place-11``, 3 threads). The global
route (run ``top-grt-13``) ended with no overflow::

    [INFO GRT-0096] Final congestion report:
    Total         12280699        831752            6.77%             0 /  0 /  0

======================== ================ ================ ================
Figure                   ``top-grt-12``   ``top-grt-11``   ``top-grt-13``
======================== ================ ================ ================
channel rows             all kept         all cut          middle cut
WNS after placement      -50.3 ps         -3.6 ps          -169.2 ps
WNS after the tree       -144.1 ps        not read         -197.6 ps
hold after the tree      -391.8 ps        not read         -471.7 ps
WNS after global route   -453.9 ps        not read         -637.0 ps
overflow                 344              7,467            0
======================== ================ ================ ================

The slack after global route is on placement parasitics, because the stage
report falls back to them when overflow is allowed. The middle cut routes,
at the cost of worse setup slack, and it is the top's floorplan from commit
9c4e80f on. Its detailed route (run ``top-drt-6``, 6 threads, at most 20
passes, 2,485 s) ended with no violations::

    [INFO DRT-0199]   Number of violations = 7117.
    [INFO DRT-0199]   Number of violations = 1443.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Its routed floorplan check passes with the same die and chains as run
``top-drt-5``, SLVT 3.5%, and 19,285 nets routed, none above M7 and none in
the keep-out.

The slice after its tree (run ``slice-cts-8``) is in
``runs/cbt_slice_cts.png``. The routed top of run ``top-drt-6`` was the
picture ``runs/biggar_cbt_routed.png`` until run ``top-drt-7`` replaced it.

5. Not Run
==========

The following was not run on this pass's layout, or did not finish:

- the slice's detailed route (run ``slice-drt-3``, 12 threads), which had
  done two passes (71,683 and 20,429 violations, against 65,910 and 19,198
  in run ``slice-drt-2``) when this record was written, and
  with it the slice's fill, GDS, SPEF and final views,
- the top's final stage and GDS, which need the slice's GDS,
- the sign-off command at either level, flat timing, the scan flush and the
  gate-level bench on the new netlists,
- hold repair on routed parasitics at either level (both stages stopped
  without a pass, and ran again with ``GRT_HOLD_REPAIR=0``).
