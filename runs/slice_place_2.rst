==================================================
Runs slice-synth-2 and slice-place-2: Slice Paths
==================================================

.. ---------------------------------------------------------------------------
.. slice_place_2.rst - synthesis without ABC buffers, second slice placement
.. ---------------------------------------------------------------------------

1. Cause
========

The slice of commit 7f19d61 was resynthesized and repaired at global placement
(``repair_design`` only, 4 threads) to read its paths before timing repair.
Its worst path ran from the drain engine's floor register through the drain
decision compare into the merge's join flags.

========================================= ========= =========
Path group at global placement            Slack     Endpoints
========================================= ========= =========
``u_drain/floor_unit`` to merge flags     -1,409 ps 31
``u_drain/slot_valid`` to ``drn_data``    -941 ps   8
``u_merge/round_active`` to ``res_slots`` -709 ps   102
``u_sequencer/bypass`` to merge flags     -680 ps   6
========================================= ========= =========

The merge loads its flags in the cycle after the drain's decision, so the
registered decision holds the same value there. Most paths of the list also
ran through chains of ``BUFx2`` buffers, each driving nine loads and the next
buffer, for up to 900 ps on one net. They came from ABC's own buffering.

2. Fix
======

The following changes were made in commit 11b976b:

- the merge takes the drain's registered decision,
- the merge step's start and end candidate compares move into the flag cycle,
- the bypass select is a register for each of the 16 extents of a row,
- each slice gets a reset register pair of its own at the top,
- ABC maps without buffering (``flow/abc_map.script``), and fan-out is left to
  the placement stage's repair,
- the drain's next floor is computed from its floor register.

3. Result
=========

Synthesis counts are listed in the next table. The slice RTL compares the same
32 slots in one cycle at both merge widths, so width 16 saves only 0.6% of the
cells and costs a cycle per update. A bench run at width 16 gave an update
interval of 7.01 cycles, 0.01 over that width's bar, so the width stays 32.

=================== ====================== =========== ========
Run                 RTL                    Merge width Cells
=================== ====================== =========== ========
``slice-gpl-2``     7f19d61, ABC buffers   32          140,521
``slice-synth-2``   11b976b                32          125,146
``slice-synth-2``   11b976b                16          124,351
=================== ====================== =========== ========

The slice of commit 469cdcf was then placed with the flow (``make
slice-place``, 4 threads, 2,617 s). Slack is at SS in mode ``func`` with
placement parasitics and ideal clocks.

========================= ============= ===============
Figure                    slice-place-1 slice-place-2
========================= ============= ===============
cells, taps aside         147,108       133,440
utilization                             57.2%
WNS                       -420 ps       -523 ps
TNS                       -1,520 ns     -1,929 ns
SLVT share                2.6%          2.3%
========================= ============= ===============

The worst path groups after placement are given in the next table.

============================================================ ========= =========
Path group                                                   Slack     Endpoints
============================================================ ========= =========
merge join flags to the removed-count prefix (merge step)    -523 ps   65
merge insertion point to the compaction network (pack step)  -521 ps   1,787
``u_sequencer/phase`` to ``u_directory/found_hi`` (search)   -520 ps   23
``u_drain/slot_valid`` to ``drn_data``                       -519 ps   45
``u_regs.drain_tag`` to the SRAM write data (drain row step) -517 ps   170
``u_queue/read_pointer`` to ``u_sequencer/op_start``         -482 ps   36
============================================================ ========= =========

The worst path is 27 logic levels: the join closure, the removal flags and a
five-level prefix adder. Removing ABC's buffers saved 15,400 cells but did not
move the worst slack, because the merge step, the pack step, the directory
search and the drain's row step each need about 1.5 ns of logic as written.

4. Open
=======

Each of the path groups above needs a pipeline change in the RTL: the removed
count split from the closure (for example counted per row in the flag cycle),
the compaction network's first stage moved into the merge step, the search's
key selected a cycle early, and the drain row step's compares moved off the
SRAM read data. None of these was made in this run. Timing repair was limited
to the worst 10% of the violating endpoints.
