====================================================================
Runs bench-10 to top-drt-11: Five Repairs and the Centred Keep-Out
====================================================================

.. ---------------------------------------------------------------------------
.. relayout_15.rst - five repairs, keep-out on the die's middle, relayout
.. ---------------------------------------------------------------------------

1. Result
=========

Five faults were repaired in the RTL and the floorplan, each with a bench or
floorplan check that fails before the repair and passes after it, and a
sixth, a drain walk race that a design review of the repairs found
(section 7). The build cache was empty at the start, so both levels were laid
out again from synthesis. The slice of the five repairs was placed, built its
tree and was routed globally, with 39 overflow and a setup repair that had
not finished its first iteration after 56 minutes, when it was stopped
(runs ``slice-synth-15`` to ``slice-grt-19``). The slice with the walk repair
was then started again from synthesis and placed (runs ``slice-synth-16``
and ``slice-place-23``), and its tree stage had not finished when this
record was written. The top was placed on the new floorplan in four trials,
which found two timing faults of the repaired RTL at the ports and in the
drain merge's reset, and then placed, built its tree and routed on views of
the slice's tree database: no overflow, -24.2 ps setup and +4.0 ps hold on
its global route, and a detailed route with no violation (runs
``top-place-23`` to ``top-drt-11``). Neither level has an ECO, fill, final
database or sign-off run on this RTL.

2. Repairs and Their Checks
===========================

The faults and their checks are given in the next table. Each check was run
on the RTL of commit 6a95b2d, where it fails, and on the repaired RTL, where it
passes (run ``bench-10``, ``signoff run --only design,bench``).

==== ================================= ============================================ =====================================================
No.  Fault                             Repair                                       Check, and its line on the RTL before the repair
==== ================================= ============================================ =====================================================
1    A ``DRAIN`` write waited while    The wait is removed. ``rpt_tlast`` is        ``test=stall``, phase "beside a held end": ``DRAIN
     the report port held a beat with  decided in the west strip as a beat becomes  write of session 2 took 53 pclk cycles in its access
     ``rpt_tlast``                     head of the port register, and held with it  phase while an end marker with rpt_tlast waited at
                                       (Interface section 3.4)                      the port, limit 16``
2    The granule kept doubling at two  A further low-water doubling needs fewer     ``test=granule``, phase "single doubling": ``session 0
     free leaves up to 256 units       free leaves than the last one (Specification at granule level 2 with 2 free leaves 0 cycles after
                                       section 5.5)                                 560 units two apart, expected level 1``
3    Leaves emptied by a drain beyond  A removal flag for each physical leaf        ``test=drain``, phase "emptied leaves": ``session 1
     the four-entry removal list were  (Specification section 5.6)                  has 13 free leaves once the writes stopped, after a
     not returned                                                                   drain emptied 20 of its 23 leaves, expected 29``
4    ``cmd_ready`` and ``rpt_tvalid``  ``cmd_ready``, ``ack_valid`` and             an assertion in every run: ``cmd_ready 1 and
     high at the first two edges of a  ``rpt_tvalid`` gated by a reset              rpt_tvalid 1 at a clk edge with rst_n low``
     reset                             synchronizer of their own                    (``test=reset_clk``, ``test=regs``, ``test=reset_apb``)
5    Keep-out centred on the hub,      Keep-out at the die's middle, hub widened to the floorplan check on the floorplan of commit
     16.3 um east of the die's middle  84.024 um, strip narrowed to 40.608 um       6a95b2d: ``the keep-out centred on the die, 442.208
                                                                                    to 492.208 um, is not a 2.0 um halo inside the hub``
==== ================================= ============================================ =====================================================

The whole continuous integration command (``.ci/run`` with an empty home
folder, 3 threads) passed on the repaired RTL with the walk repair of
section 7 in 51 minutes on the loaded machine: bench, coverage (100% of lines,
99.8% of branches), mutants (27 of 30, 17 of 20 in control), the slice's flow
through global placement with its floorplan and flow checks, the check
self-tests and the early checks of both levels. The bench's twelve runs took
44 s of simulation, over the command's 40 s note.

On the RTL before the repair the bench failed 6 of its 12 runs: the four runs
above and ``test=regs`` and ``test=reset_apb``, which also hit the reset
assertion. On the repaired RTL all 12 runs pass at the top and at the slice.
One existing check, R6 of ``test=drain`` (two drains interleaved on the report
port), no longer made its case, because the two drains no longer overlapped
once a ``DRAIN`` write stopped holding the hub station. Its stimulus now
requests both drains while ``rpt_tready`` is held low, so 75 beats carry both
sessions. A scratch copy of the RTL with the lanes' session fields swapped in
two-lane beats fails it.

The changes to the report port and the port resets, and to the removals and
the granule, were reviewed by reviewers who did not write them (Design
Review, sections 1.5 and 1.6). The floorplan check also rejects the settings
of the old strip and hub widths (``tests/cases/settings_keepout_on_hub.tcl``,
``make check-floorplan-selftest``).

3. Floorplan
============

The die is now 951.264 x 473.040 um (449,986 um2, ratio 2.011), inside the
frozen 450,000 um2. The keep-out spans x 450.632 to 500.632 um, centred on the
die's middle at 475.632 um, 2 um from ``u_slice_1`` and 32.024 um from
``u_slice_2`` (Integration Notes, section 1.3). The floorplan check on the
placed top of run ``top-place-22`` passes:

::

    keep-out 450.632 to 500.632 um, die middle 475.632 um, hub 448.632 to 532.656 um
    scan flops 3497, on chains 3497
    check_floorplan: biggar_cbt passed

On a top floorplan made with the scripts of commit 6a95b2d, the same check
fails on the keep-out in three ways:

::

    FAIL the keep-out centred on the die, 442.208 to 492.208 um, is not a 2.0 um halo inside the hub, 451.224 to 515.808 um
    FAIL instance u_slice_1 lies in the keep-out
    FAIL the keep-out is not blocked on M1

4. Top Placement Trials
=======================

The top was placed four times on slice views written from a global placement
of the slice of commit 6a95b2d (4 threads). The views have the pins of the
repaired slice, whose floorplan and pin placement did not change, but not its
timing, so these runs judge the top's own paths. The results are given in
the next table, at the slow corner with placement parasitics.

================= ============================================ ======== ======== ========
Run               Top                                          WNS (ps) TNS (ps) Hold (ps)
================= ============================================ ======== ======== ========
``top-place-19``  RTL of commit 6a95b2d, new floorplan         -47.7    -582.4   +8.5
``top-place-20``  repaired RTL, one synchronizer for the gates -252.5   -821.0   +8.5
``top-place-21``  one synchronizer for each gated port         -121.7   -926.4   +8.5
``top-place-22``  synchronizers and reset registers fixed      -33.4    -35.8    +8.5
================= ============================================ ======== ======== ========

Run ``top-place-20`` showed that one synchronizer cannot gate all three
ports. It sat in the hub, and its output reached the west edge through
600 ps of wire:

::

    u_clk_reset_sync.stage_2 -> rpt_tvalid   -252.5 ps
    u_clk_reset_sync.stage_2 -> ack_valid    -247.0 ps
    u_clk_reset_sync.stage_2 -> cmd_ready    -213.7 ps

Each gated port now has a synchronizer of its own. In run ``top-place-21``
global placement set the three about 200 um from their ports, at x 200 to
250 um and y 196 to 235 um, pulled by their die-wide ``rst_n`` and
``test_mode`` nets (``rpt_tvalid`` -121.7 ps). The top floorplan now fixes
each in its pin's row.

The other worst paths of runs ``top-place-19`` to ``top-place-21`` ran from
``hub_rst_n`` into the drain merge's receive buffers and arbiter (-49.7 ps).
Synthesis had merged the top units' reset register ``core_rst_n`` into that
kept copy, so one flop at the spine drove the top units, the slice reset
registers, the receive buffers, the hub station at the hub's south end and
the channel station 250 um to the west. ``core_rst_n`` is now kept too, and a
third copy, ``report_rst_n``, resets the stations and the drain bookkeeping
along the report channel. The floorplan fixes ``core_rst_n`` in the hub just
south of the status stations and ``report_rst_n`` east of the channel
station. Both copies load from the same synchronizer output at the same edge,
so the logic behaves as before (bench and four-state reset runs pass).

In run ``top-place-22`` the worst path is the scan output of chain 0 in mode
``func`` (-33.4 ps), from ``u_slice_4`` through the column channel, which
earlier tops met after their route. The next is -2.4 ps.

5. Top Tree and Route
=====================

The top's tree and route need slice views with the slice's own clock tree,
because the tree stage balances the top's registers against the insertion
delay inside the slice. Run ``top-cts-16`` built the tree of run
``top-place-22`` on the views of a global placement, whose ideal clock gave
the slice an insertion of 29.5 ps. The stage then delayed the top's own
registers by a chain of 177 buffers to about 3.4 ns, and read -689.2 ps
setup into the slice reset pins and -492.4 ps hold. Its global route
overflowed by 396, almost all on M3 (run ``top-grt-21``). Neither run is of
use beyond that lesson. The views of the slice's tree database (run
``slice-cts-17``) were then written, one corner in each session, and the top
was synthesized and placed on them again.

================= ============================================ ======== ========= ========= ======== ========
Run               Stage                                        WNS (ps) TNS (ps)  Hold (ps) Overflow Time (s)
================= ============================================ ======== ========= ========= ======== ========
``top-place-23``  placement on views of ``slice-cts-17``       -3.2     -3.2      +8.5      n/a      428
``top-cts-17``    tree                                         -0.4     -0.4      -168.8    n/a      2,025
``top-grt-22``    global route with setup and hold repair      -24.2    -177.4    +4.0      0        421
``top-drt-11``    detailed route                               not read not read  not read  n/a      3,724
================= ============================================ ======== ========= ========= ======== ========

The widened hub routes without overflow, where the top of the old floorplan
needed 0.15 of M6 and M7 kept back and still overflowed at the corner of the
spine and the hub before the session table update bus (record "Runs
slice-grt-17 to top-drt-10"). The worst paths are again the drain merge's
grant logic behind the feedthrough output of ``u_slice_1``:

::

    Startpoint: u_slice_1 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_drain_merge/grant_last[2]$_SDFF_PN0_
                                    -24.22   slack (VIOLATED)

and the scan output of chain 1 in mode ``func`` from ``u_slice_4``
(-22.2 ps).

The detailed route ended with no violation and no antenna violation after
its ninth iteration (run ``top-drt-11``, 4 threads). The project's routed
check on that database passes, with no signal net in the keep-out:

::

    SLVT 446 of 20925 cells, 2.1% (limit 25%)
    routed nets 21882, unrouted 0, above M7 0
    signal nets in the keep-out 0
    check_routed: biggar_cbt passed

Its timing was not read on an extraction, and it has no ECO.

6. Slice
========

The slice ran through ``make`` from synthesis at 8 threads, on the slice RTL
of commit 6d537af, before the walk repair of section 7. The next table gives
its runs. Slack is at the slow corner in mode ``func``, hold at the fast
corner, on placement parasitics up to the tree.

================== ========================================== ======== ========= ========= ======== ========
Run                Stage                                      WNS (ps) TNS (ps)  Hold (ps) Overflow Time (s)
================== ========================================== ======== ========= ========= ======== ========
``slice-synth-15`` synthesis, 103,183 cells                   n/a      n/a       n/a       n/a      306
``slice-place-22`` global and detailed placement              -3.6     -27.2     +14.2     n/a      1,128
``slice-cts-17``   tree                                       -0.5     -0.5      +9.9      n/a      2,528
``slice-grt-18``   global route, stops on overflow            not read not read  not read  39       1,702
``slice-grt-19``   global route, overflow allowed, repair      -504.6   -130,543  not read  39       stopped
================== ========================================== ======== ========= ========= ======== ========

The global route of run ``slice-grt-18`` left 39 overflow in the west SRAM
stack's pin corner (x 33 to 50 um, y 107 to 130 um), on M2 to M5, among SRAM
read data, the sequencer's row word and merge nets:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              969640        616118           63.54%             2 /  0 /  2
    M3             1298046        898675           69.23%             0 /  1 /  5
    M4             1001024        546342           54.58%             1 /  0 /  9
    M5             1144608        480487           41.98%             0 /  1 / 23
    Total          5200468       2813703           54.10%             3 /  2 / 39

The previous RTL's route of the same floorplan had none there (run
``slice-grt-17``). The stage stops on any overflow, so run ``slice-grt-19``
repeated it with ``ROUTE_ALLOW_CONGESTION=1``, which goes on to the setup
repair and leaves the overflow to the detailed route. On the route estimate
before its repair the slice missed setup by 504.6 ps on 1,323 endpoints, in
the merge's lane logic (``u_merge/g_lane[1].first_move``), against 180.6 ps
before the repair of run ``slice-grt-17``. Its first repair iteration had
not ended after 56 minutes:

::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
      0* | ... | -504.635 |   -77153.6 |  -130542.9 |   1323 | u_merge/g_lane\[1\].first_move\[47\]$_DFF_P

The run was stopped there, because its RTL was by then superseded by the
walk repair and the slice of that RTL was on its way to the same stage. The
cause of the larger miss on the route estimate was not found. The worst
paths at the tree, on placement parasitics, met within 0.5 ps, so the route
estimate adds about 500 ps on the merge's lane logic, which lies between the
two SRAM stacks.

7. Reviews, the Walk Repair and the Mutants
===========================================

Both changes of architecture were reviewed by reviewers who did not write
them (Design Review, sections 1.5 and 1.6). The review of the report port
found no fault in the RTL but two places where the bench was looser than the
Interface: the reset assertion left out ``ack_valid``, and the model judged
``rpt_tlast`` against an earliest bound instead of the presentation edge. Both
checks are now as strict as the Interface, and each fails on a scratch copy of
the RTL with its fault (rows P7 and P13). Row P8, the ports' fall with
``rst_n`` through untimed clear arcs, stays open.

The review of the removal flags found a drain walk race that the RTL before
this work had too (row E4): a walk that stepped row 0 of a leaf in the window
of its removal resumed at row 1 of the same physical leaf once a split had
taken it, flagged it empty from the old row 0, and the removal dropped 16
acknowledged extents. A walk decision that finds a reason to restart now
clears the row 1 step (six lines of ``cbt_drain_engine.sv``, no flop added).
The stall run's new phase "freed leaf walk" sweeps its writes over 9
alignments. Before the repair 2 of them lose 16 extents:

::

    BENCH FAIL at 22471.813 ns: freed leaf walk: drains of session 2 up to generation 13 did not report
    units 132, 138, 148, 154, 164, 170, 180, 186, 196, 202, 212, 218, 228, 234, 244, 250, 16 of the 32
    fill writes acknowledged TRACKED (writes 15 cycles late, Interface 6.5)

After it every run passes at both levels. The slice of this RTL was started
again from synthesis at 8 threads (run ``slice-synth-16``, 102,688 cells)
and placed at -4.8 ps (run ``slice-place-23``). Its tree stage (run
``slice-cts-18``) had not finished when this record was written, and the
session ended before its global route.

The mutation check of the CI run (``bench-10``) caught 27 of 30 mutants and
17 of 20 in control. Each of the six survivors was worked through the RTL
and run in all twelve bench runs beside the unmutated RTL with every output
compared at every edge. None changed an output: they act only during a reset
(a grant register's reset value), rewrite the intake's session copy with the
value it already holds, load remainder registers that are read only when a
flag set with them is high, hold SRAM read enables on where no read data is
used, or let one write through in the cycle a clearing begins into a row that
the cleared directory no longer covers. No test was added for them. That
comparison started both copies from zero, so the random start of the two
reset runs was not covered. A scratch test written for the last survivor,
which disables a session during its own writes and its drain without the
bench's usual wait, failed on the unmutated RTL as well. Whether the model
or the RTL is at fault there was not examined.

8. Not Run
==========

No level of this RTL has an extraction, ECO, fill, final database, GDS or
views from a routed database. The sign-off command ran only its function
checks and, in continuous integration, its early checks. Flat timing, the
scan flush, the gate-level bench, the acknowledge latency gate, the routed
checks and the power and IR stand-in were not run on this RTL. The power
grid's supply bumps were generated again for the wider die (220 bumps), and
no IR analysis has used them.
