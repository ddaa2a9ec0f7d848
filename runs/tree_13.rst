===========================================================================
Runs slice-place-19 to slice-grt-14: Clock Gates Split by Register Clusters
===========================================================================

.. ---------------------------------------------------------------------------
.. tree_13.rst - slice clock gates by cluster, chains by gate group
.. ---------------------------------------------------------------------------

1. Result
=========

The slice's clock gates are now split after global placement, so that each
gate drives at most 16 registers that lie near it, and the scan chains run
through the registers of one gate before those of the next. On the RTL of the
last record (run ``slice-synth-11``) the tree spreads the registers over
61.3 ps instead of 126.4 ps, and the tree stage ends 0.4 ps short of setup
and 11.9 ps inside hold at the fast corner, with 1,142 hold buffers where
run ``slice-cts-13`` needed 7,748 and still missed hold by 54.2 ps. Global
route on that tree ends with 34 overflows instead of 111, most of them below
the pin corner of the west SRAM stack, so the stage failed as designed and
no detailed route was started.

The next table compares the runs. Slack is at the slow corner in mode
``func`` on placement parasitics, hold at the fast corner. The spread is the
range of the registers' clock latency (late arrival, slow corner), with the
SRAMs left out.

================ ========== ========== =========== ============== ========= ======== ========= ============ ========
Run              Placement  Gates      Spread (ps) Start (ps)     Setup     TNS      Hold (ps) Hold buffers Overflow
================ ========== ========== =========== ============== ========= ======== ========= ============ ========
``slice-cts-13`` place-17   104        126.4       -133.7 (1,121) -2.5      -8.3 ps  -54.2     7,748        n/a
``slice-grt-13`` place-17   104        n/a         n/a            -263.3    -36.9 ns -77.5     8,563        111
``slice-cts-14`` place-19   642        61.3        -85.5 (645)    -0.4      -0.4 ps  +11.9     1,142        n/a
``slice-grt-14`` place-19   642        n/a         n/a            not run   not run  not run   not run      34
================ ========== ========== =========== ============== ========= ======== ========= ============ ========

The start is the setup slack on the built tree before repair, with the count
of violating endpoints. A probe on the database of run ``slice-cts-14``, with
the stage's clock wire setting at the slow corner, took as port registers the
468 flip-flops that an input port reaches or that reach an output port (clock,
reset and scan ports aside). Their clock arrives at 374.7 to 401.6 ps, at most
14.8 ps from their mean of 389.6 ps, where the command's bar is 53.3 ps; on the
routed slice of the RTL of commit 740e688, 29 of 597 were over it. Placement ``slice-place-19`` (5 threads) is the same
RTL and flow as ``slice-place-18`` with the split gates and the new chain
order. It misses setup by 3.3 ps (TNS -11.5 ps, against -15.1 ps) with 699
more cells. Run ``slice-cts-14`` took 3,490 s at 8 threads and run
``slice-grt-14`` 1,968 s.

2. Cause
========

Synthesis gives one clock gate to each enable, however many registers it
has. The slice had 105 gates: five of 1,024 to 1,347 registers (the merge's
leaf registers, the drain engine's stream buffer, the sequencer's row), 20
queue gates of 80, and the directory's 32 gates of 36 and 32 of 12. After
global placement the gates lay up to 150 um from the centre of their
registers. The tree builder gives each gate a tree of its own, two to five
levels deep, and then levels the groups with delay buffers, which left the
registers of the small groups up to 90 ps behind those of the large ones
(record "Runs slice-cts-11 to slice-cts-13"). Every remaining hold violation
of run ``slice-cts-13`` was a scan input between registers of different
gates, because the chains were stitched in a serpentine over the whole core
and stepped from one gate's register to a neighbour of another gate at
almost every flop.

A probe on the database of run ``slice-cts-13`` also showed why every
register was late. The SRAM stacks' clock buffers were hung on a trunk net
near the root, with their wire to the north edge, and disconnecting them
moved the registers' mean latency from 470.6 ps to 417.6 ps:

.. code-block:: text

   with SRAM buffers: n 12272 min 421.4 mean 470.6 max 549.7
   buffer 0 on net delaynet_48_clk driver delaybuf_48_clk BUFx12f_ASAP7_75t_L
   without SRAM buffers: n 12272 min 365.1 mean 417.6 max 493.3

3. Fix
======

- After global placement (flow script ``clock_gates.tcl``) each gate's
  registers are cut into compact clusters of at most 16 by halving the longer
  side, and every cluster beyond the first gets a copy of the gate with the
  same enable, test enable and clock, placed at the cluster's centre. The
  gate itself is moved to the centre of the first cluster. The slice then has
  642 gates (71 split into 537 copies), each two tree levels above its
  registers.
- The chains take the registers group by group (``scan_stitch.tcl``): each
  gate's registers, and the 2,638 ungated registers in location clusters of
  16, 807 groups in all, in a serpentine of the groups' centres. The four
  chains keep their lengths.
- The SRAM stack's clock leaves the tree through a tap buffer beside the
  driver of the chosen net, so the wire to the stack no longer loads the
  trunk. In run ``slice-cts-14`` the west stack's tap sat on the clock port
  net, 153.8 ps ahead of its leaf, but the east stack's best tap was
  58.3 ps ahead, because a single buffer drove up to 260 um of wire. The
  stage now splits that wire by repeaters every 80 um. A probe of the tree
  step alone gave 158.9 ps for the west stack and still 55.4 ps for the east
  stack with four repeaters, so the east stack's lead stays open (section 5).

The tree builder reports the split gates as 642 sinks of a gate tree beside
the 2,638 ungated registers, and still builds two buffer levels below each
gate of 8 to 16 registers. The delay chain step of the last record moved 53
and then 42 cells up their chains and removed 26 of the 62 delay buffers.

4. Global Route
===============

Run ``slice-grt-14`` ended with 34 overflows after its 20 extra rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1297997        918349           70.75%             0 /  2 /  5
   M4             1001125        546462           54.58%             1 /  1 /  4
   M5             1017726        462417           45.44%             0 /  3 / 25
   Total          4978560       2785755           55.96%             1 /  6 / 34

Of the 15 congested regions, 14 lie in a band from x = 29.6 to 40.5 um at
y = 127.1 to 129.4 um, under the pin corner of the west SRAM stack, where the
read data of ``u_sram.g_bank[1]`` turns from the pin edge into the logic
(picture ``runs/cbt_slice_grt_14.png``). The stage fails on overflow by
design, so no repair on routed parasitics and no detailed route ran on it.

5. Open
=======

- The overflow under the west stack's pin corner.
- The east SRAM stack's clock leads its leaf by about 55 ps instead of
  150 ps, so its inputs take hold buffers at the fast corner. Why the
  repeaters did not shorten its chain was not found.
- The tree builder's two buffer levels below every small gate add about
  50 ps of latency that a gate of 16 registers does not need.
- Run ``slice-cts-14`` is of the RTL of commit f19bf8d. The RTL of this
  commit adds the drain port station and the one-bit split of kept registers
  in synthesis, and its tree has not been built yet.
