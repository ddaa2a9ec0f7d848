==============================================================================
Runs slice-synth-7 to slice-place-15: Logic Vt, Placement Repair, Path Fixes
==============================================================================

.. ---------------------------------------------------------------------------
.. place_11.rst - logic Vt, placement repair, slice and top path fixes
.. ---------------------------------------------------------------------------

1. Result
=========

This pass went back to placement on both levels. The logic is now mapped and
kept in LVT, the slice's placement repair works on every violating endpoint
in two calls, the top's drain merge takes its reset from a register in the
hub, and the slice's drain engine, merge, directory and sequencer have
shorter paths, in two rounds. The placed top meets setup. The placed slice
misses by 172.5 ps on 366 endpoints (run ``slice-place-15``), against 293.5
ps on 1,959 before, and every path worse than -78.6 ps is now the
directory search. No tree or route was built in this pass. The placed
pictures are ``runs/cbt_slice_place_15.png`` and
``runs/biggar_cbt_place_13.png``.

The next table gives the runs. Slack is at the slow corner in mode ``func``
on placement parasitics with ideal clocks. Global placement depends on the
thread count, so runs are compared only at equal thread counts.

=================== ============================= ======= ======== ========= ========= ======== ======== ========
Run                 Change                        Threads WNS (ps) TNS (ns)  Endpoints Cells    SLVT     Time (s)
=================== ============================= ======= ======== ========= ========= ======== ======== ========
``slice-place-9``   before this pass              8       -293.5   -285.0    1,959     113,790  4.0%     738
``slice-place-10``  LVT logic from synthesis      8       -315.5   -308.9    2,737     113,960  4.0%     716
``slice-place-11``  LVT kept through placement    8       -182.6   -127.8    1,574     123,374  2.4%     859
``slice-place-12``  repair over every endpoint    5       -207.6   -145.3    1,650     123,095  3.3%     589
``slice-place-13``  slice path fixes, first round 5       -198.7   -39.5     532       123,904  2.8%     1,343
``slice-place-14``  and repair in two calls       5       -164.9   -21.6     383       123,955  3.7%     2,701
``slice-place-15``  and second round of fixes     5       -172.5   -15.9     366       123,872  4.5%     3,191
``top-place-11``    before this pass              3       -169.2   -4.2      not read  14,730   0.1%     not read
``top-place-12``    LVT logic, hub reset register 4       +35.4    0         0         14,647   0.0%     93
``top-place-13``    and repair over every         4       +35.4    0         0         14,647   0.0%     81
                    endpoint
=================== ============================= ======= ======== ========= ========= ======== ======== ========

Cell counts leave out taps, endpoints are those left violating by the
placement repair, and the time is that of the placement stage (global
placement took a further 230 to 275 s). The top was placed on the slice views
of run ``slice-drt-4``, and not again with the second repair call, which has
nothing to repair where the first meets setup.

2. Logic Vt
===========

Synthesis read RVT and LVT and left the choice to ABC, which took RVT for four
cells in five (79,496 RVT and 20,643 LVT cells in the netlist of run
``slice-synth-5``). In run ``slice-synth-7`` ABC saw only the LVT libraries,
and the netlist held 87,449 LVT cells, with the flops and ties in RVT. The
placement of that netlist (run ``slice-place-10``) was no better, because the
slice's buffer trees before global placement moved the logic back to RVT:

====================== =========== =========== ========
Database               RVT cells   LVT cells   SLVT
====================== =========== =========== ========
``4_pdn.odb``          16,879      87,449      0
``5_global_place.odb`` 103,722     9,304       11
====================== =========== =========== ========

With RVT barred for the duration of that step (``flow/global_place.tcl``),
the logic stayed LVT (104,467 LVT cells after placement) and the placed slice
went from -315.5 ps to -182.6 ps (run ``slice-place-11``). The step then
inserted 18,231 buffers in 19,128 nets, against 8,709 in 89,375. The ASAP7
NAND2x1 at SS is about 20% faster in LVT than in RVT, and SLVT, limited to
25% of the cells, is about 15% faster again.

3. Placement Repair
===================

The placement repair worked on the worst 10% of the violating endpoints and
stopped with::

    [WARNING RSZ-0062] Unable to repair all setup violations.

A second repair over every violating endpoint on the database of run
``slice-place-11`` (run ``slice-repair-1``, 4 threads, about 35 minutes)
ended at -68.9 ps with 141 endpoints left, 6,171 SLVT cells and 0.2% more
area. A single repair call over every endpoint gave -207.6 ps on the new
global placement of run ``slice-place-12``, and a second call on that
database reached -132.3 ps (run ``slice-repair-2``), and on that of run
``slice-place-13`` -122.6 ps from -198.7 ps (run ``slice-repair-3``). Each
call stops once its moves no longer gain, and a fresh call finds more, so
the placement stage now makes two calls over every violating endpoint, in at
most 3,000 passes each. On the RTL of run ``slice-place-13`` that gave -164.9
ps after legalization (run ``slice-place-14``), at 2,701 s for the stage
instead of 1,343 s.

4. Slice Path Fixes
===================

The paths that missed in run ``slice-place-11`` were grouped by their start
and end registers. The RTL changes below were made unit by unit, each on its
own branch with the bench and the slice's mutants, and then merged. Each
branch of the first round was also placed alone once at 3 threads, but the
groups of the units that a branch did not touch moved by up to 100 ps
between those placements, so the changes are judged together, against a
placement at the same thread count. No change moves a value at a port to
another cycle.

First round (run ``slice-place-13``):

- Drain engine: the next slot to send is held as a one-hot register
  (``send_pick``, with kept copies for the word select), and the highest slot
  loaded as a one-hot register (``top_load``). The pick and the choice of
  half no longer lie between ``slot_valid`` and ``drn_data``. The order of
  the extents on the drain link is unchanged.
- Merge: the kept entries and the first stage of the compaction network are
  decided in the merge cycle and registered (``pack_move``), and the run ends
  are chained before the clip and the rounding.
- Sequencer: the row bypass select has a register for each byte of the row
  instead of each extent, so no buffer tree lies between it and the merge's
  flag compares. The op start and its rounding flag have search key
  registers of their own, and the walk select has twelve copies.
- Directory: the rework key is taken from stale vectors registered a cycle
  earlier, with a second vector for one granule level up, which the key uses
  in the cycle after a level change.

Second round (run ``slice-place-15``):

- Drain engine: ``drn_valid`` has three kept copies, so ``drn_ready`` reaches
  the pick registers, the slot flags and the link word through enables of
  their own, the link word is chosen from registered flags, the word select
  has a third copy for the length field, and the floor's increment is a
  register a cycle behind the floor. The only use of that increment, the
  split write-back, comes at least two cycles after the floor changes.
- Merge: the insertion point, the ends of the merged range and the removed
  counts start from the flag registers beside the join closure, and the head
  of the first extended run is added by a late select. This rests on the
  absorbed slots forming one block whenever joins are enabled, which follows
  from sorted extents that do not overlap. It was compared with the previous
  formulas on 200,000 random flag sets in a scratch model, not proven.
- Drain engine: the word select reads flat copies of the selects and the
  buffer, because the four-state reset simulation (Icarus) could not
  elaborate the variable indices into the two-dimensional vectors. A local
  run of the CI entry point found this.

The next table compares the groups at 5 threads, before the path fixes (run
``slice-place-12``), after the first round (run ``slice-place-13``), with the
repair in two calls (run ``slice-place-14``) and after the second round (run
``slice-place-15``).

========================================= ========= ========= ========= =========
Group (start to end)                      place-12  place-13  place-14  place-15
========================================= ========= ========= ========= =========
search key to directory search results    -207.6    -198.7    -164.9    -172.5
merge to sequencer ``row_word``           -190.0    -35.3     -35.3     -78.6
drain slot pick to ``drn_data``           -182.6    -105.7    met       -6.4
drain last load to floor                  -180.0    met       met       met
row bypass select to merge flags          -162.4    met       met       met
granule level to rework key               -159.0    -132.8    met       -63.7
merge joins to pack operands              -154.5    -155.9    -106.3    -45.2
merge rounding to run ends                -148.6    -115.5    met       -5.3
SRAM read data to merge flags             hidden    -126.5    -97.6     -30.3
``drn_ready`` to the drain registers      met       -87.6     -62.4     met
clearing to directory entries             -87.9     met       met       met
========================================= ========= ========= ========= =========

Figures are in ps, and "met" means that no endpoint of the group is left
violating, and "hidden" that the group's endpoints had worse paths from
another start point (in run ``slice-place-12`` the row bypass select, in the
same cone as the SRAM read data). In run ``slice-place-15`` every path
worse than -78.6 ps is the directory search, started at the granule mask,
the search key registers or the drain's walk key. The
slice's synthesized netlist grew from 100,441 to 100,946 cells (0.5%) and
from 11,535 to 11,946 flops (run ``slice-synth-9``; 101,213 and 11,859 after
the first round, run ``slice-synth-8``). Both benches pass with 6 cycles an
update, merge width 32 and 8 cycles of acknowledge latency. The top's
coverage is 99.7% of lines and 99.4% of branches, and the mutants pass at
the slice's own draw (90% and 90% in control) and the top's (90% and 85%),
with the survivors listed in section 6 (run ``bench-6``, on the RTL of run
``slice-place-15``).

5. Top Reset
============

The placed top's worst paths all ran from ``core_rst_n`` in the west strip to
the drain merge's registers in the hub, through repeaters spaced up to 260 ps
apart along the spine::

     7   21.71   72.37   43.19  167.37 ^ _2409_/Y (INVx8_ASAP7_75t_R)
     2   42.91  165.61  239.77  480.32 v u_drain_merge/_4613_/Y (INVx8_ASAP7_75t_R)
     1   38.16   66.31  262.88  743.20 v u_drain_merge/place6135/Y (BUFx5_ASAP7_75t_L)
                                -169.23   slack (VIOLATED)

The drain merge's receive buffers, arbiter, hub and channel stations and drain
bookkeeping now reset from ``hub_rst_n``, a kept copy of ``core_rst_n`` loaded
from the same synchronizer output on the same edge, so the units leave reset
as before. The placed top meets setup with 35.4 ps to spare (runs
``top-place-12`` and ``top-place-13``), and its worst paths are the APB read
return and ``rpt_tready``.

6. Open and Not Run
===================

The slice misses the placed target of about -53 ps. The directory search
(-172.5 ps) is the one-cycle fence compare of the specification: the key,
the 31 compares and the 36-bit selects of the fences spread over the core.
Its key starts at the granule mask, which applies to the key's low bits in
the search cycle because the granule can step in the select cycle, at the
search key registers and at the drain's walk key, which the drain engine
sets in the cycle before. Registering the rounded key or the walk key a
cycle earlier needs the granule's next mask and the drain's next position at
the sequencer, which was not done. The merge into ``row_word`` (-78.6 ps)
and the rework key (-63.7 ps) follow. Placements differ by up to 100 ps in a
group from run to run, so the groups' figures carry that spread.

No clock tree, route or sign-off run was made on this pass. The routed
databases of runs ``slice-drt-4`` and ``top-drt-8`` and the sign-off results
in the README are of the RTL of commit 740e688 and the flow before it.

The mutant survivors of run ``bench-6`` are listed below, the same at each
draw on the first and the second round's RTL. At the slice's draw: a
feedthrough skid reset (``cbt_slice_input.sv``), ``end_clipped[25]`` and
``run_link[16]`` of the merge, ``step_now`` of the drain engine and
``hold`` in the sequencer's remainder valid. At the top's draw: the reset
value of bit 4 of ``grant_second`` in the drain merge, an SRAM enable, a run
link of the merge, and three control terms of the sequencer (``sram_write``,
``read_next``, ``remainder_last``). The drain merge's grant registers are
loaded again in the first cycle after reset, while no link can yet be valid,
so the grant survivor has no effect at the ports; that is an argument from
the RTL, not a proof. No test was added for any of them in this pass.
