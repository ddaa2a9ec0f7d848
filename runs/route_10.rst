==============================================================================
Runs signoff-slice-3 to top-drt-9: Whole Sign-off, Top Tree, Port Budgets
==============================================================================

.. ---------------------------------------------------------------------------
.. route_10.rst - whole sign-off runs, top tree again, slice port budgets
.. ---------------------------------------------------------------------------

1. Result
=========

This pass ran the sign-off command whole on both levels of the routes of
runs ``slice-drt-4`` and ``top-drt-8``, built the top's tree and routes
again on the views of run ``slice-drt-4``, and set the slice's port budgets
again from flat timing. The next table gives the runs. Slack is at the slow
corner in mode ``func``, on extracted parasitics where the stage is routed.

=================== ===================== ======== ========= ======= ========== ========
Run                 Stage                 WNS (ps) Hold (ps) Cells   Violations Time (s)
=================== ===================== ======== ========= ======= ========== ========
``signoff-slice-3`` whole sign-off        -841.0   -13.7     131,238 2          6,967
``signoff-top-6``   whole sign-off        -134.1   -22.4     19,950  stopped    5,201
``signoff-top-7``   whole sign-off        -134.1   -22.4     19,950  0          9,910
``top-cts-12``      clock tree            -126.6   -127.4    17,234  n/a        1,480
``top-grt-17``      global route          -142.5   +4.9      20,141  n/a        774
``top-drt-9``       detailed route        -140.2   -5.7      20,141  0          3,707
``flat-timing-7``   flat timing, budgets  -840.9   +14.9     n/a     n/a        1,708
``signoff-slice-4`` slice timing, budgets -841.0   -13.7     131,238 n/a        3,280
``rtl-names-1``     RTL comparison probe  n/a      n/a       131,238 n/a        565
=================== ===================== ======== ========= ======= ========== ========

Cell counts leave out taps. The tree and global-route rows are on placement
and global-route parasitics, the hold column is the worse of the slow and
the fast corner, and the ``top-drt-9`` row is the sign-off command's timing
of that route (run ``signoff-top-8``).

2. Whole Sign-off Runs
======================

2.1 Slice
---------

The slice's whole run (run ``signoff-slice-3``, ``--record``, 5 threads) on
the route of run ``slice-drt-4`` ended open, with every failure on the
pending list::

    SIGNOFF OPEN cbt_slice (not signed off): 19 passed; open: gatesim, size,
    rtl, routing, power, ir, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The bench, coverage, mutants, goals, equivalence, crossings, placement,
macros, grid, DRC (88 of 440 windows, 46,710 markers in the 13 rules that
stock blocks break too), LVS, corners, parasitics, SDC, constraints and
exceptions pass. The open items carry the figures of run
``signoff-slice-2``, since the route is the same: setup -841.0 ps at the
slow corner, hold -13.7 ps at the fast corner, 1,194 pins over the slew
limit, 29 of 597 port registers beyond the clock bar and the two M4 spacing
violations at the SRAM read data pins. The gate-level runs were tried again
and all 24 fail in the command's Verilator build as before (for example
``extent [0,0] gen 0 without coarse flag covers units never written``), so
power and IR drop stay unmeasured. The run wrote the slice's figures to
``runs/signoff.csv``.

2.2 Top
-------

The first whole run of the top (run ``signoff-top-6``, 10 threads) was
started beside the slice's run, the top's new detailed route and the
slice's routing check. It passed everything up to its DRC as in run
``signoff-top-1`` and was then ended by the kernel's out-of-memory killer
after 5,201 s, while its DRC was cutting the layout into windows::

    Out of memory: Killed process 30275 (python3) total-vm:16174116kB,
    anon-rss:11562388kB

The command's own process held 11.6 GB at that point, so the second run
(run ``signoff-top-7``, ``--record``, 12 threads, 9,910 s) was started with
only short jobs of under 6 GB beside it. It is the top's first whole run
that reached its end::

    FAIL  drc          3 of 4 items passed, 9880 s
            fail pending/*: nothing fails under the pending row biggar_cbt:drc: remove the row
            note: the deck ran on 875 of the die's 4371 windows; --seed draws others
            note: 604520 markers lie in 19 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
            fail cbt_slice: build/signoff/cbt_slice/report.json says OPEN
    SIGNOFF FAIL biggar_cbt (not signed off): 20 passed; failed: drc, goals,
    record; open: gatesim, power, ir, slack, clocks, electrical, levels;
    not applicable: frozen, antenna, rebuilt, faults

The three failures are pending rows under which nothing failed any more.
The DRC passes on the 875 windows that the command drew, the goals pass
(6 cycles an update, merge width 32, 8 cycles of acknowledge latency), and
the record check wrote the top's figures to ``runs/signoff.csv``. The rows
were removed, so the same run on this commit ends open. The bench, coverage,
mutants, size, equivalence, the RTL comparison, structure, crossings,
placement, macros, grid, routing, LVS, corners, parasitics, SDC,
constraints and exceptions pass as well. The open items are those of run
``signoff-top-5`` on the same route: setup -134.1 ps at the slow corner on
the feedthrough ready between two slices, ``scan_out[2]`` -27.5 ps in
``func``, hold -22.4 ps at the fast corner at the slice reset of
``u_slice_0``, 1 of 299 port registers beyond the clock bar at the slow
corner, 11 pins over the slew limit, the slice's open run (``levels``), and
the gate-level runs with power and IR drop, which fail in the command's
build as before.

3. Top Tree on the New Slice Views
==================================

The top's delay line had been tuned to the views of run ``slice-drt-3``. The
tree was built again from the top's placement on the views of run
``slice-drt-4`` (run ``top-cts-12``, 3 threads), which gave one more delay
buffer::

    Register tree delay: 22 buffers of 12.7 ps, top's registers -3.0 ps from the slices' on the mean of the corners

The global route stage (run ``top-grt-17``, 4 threads) ended with no
overflow. Its port register step took the registers from -74.7 to +63.7 ps
(57 beyond 53.3 ps) to -35.0 to +54.9 ps (17 beyond) on the router's
estimate, and its hold repair inserted 2,655 buffers, with hold at +4.9 ps on
the estimate. The detailed route (run ``top-drt-9``, 4 threads, 3,707 s)
ended with no violation in its 9th pass. The routed floorplan check passes
(20,141 cells, 21,110 nets routed, none above M7 and none in the keep-out,
SLVT 1.8%), and the scan flush passes all five chains with the slice of run
``slice-drt-4`` (973 s in Verilator).

The sign-off command's timing on it (run ``signoff-top-8``, ``--only
slack,clocks,electrical,routing``, 2 threads) is compared in the next table
with the route of run ``top-drt-8`` on the same slice views (runs
``signoff-top-5`` and ``signoff-top-6``).

============================== ======================== =========================
Figure                         ``top-drt-8``            ``top-drt-9``
============================== ======================== =========================
setup, slow                    -134.1 ps, ``fti_ready`` -140.2 ps, ``rpt_tready``
hold, slow                     met                      -5.7 ps (1 endpoint)
hold, fast                     -22.4 ps (41 endpoints)  met
``scan_out`` in ``func``       -27.5 ps                 met
port registers beyond 53.3 ps  1 of 299 (SS), 2 (FF)    91 of 299 (SS), 2 (FF)
pins over the slew limit, slow 11, worst 880 ps         9, worst 564 ps
clock pins over 60 ps, typical 1, 61.8 ps               1, 76.4 ps
============================== ======================== =========================

The new route fixes the fast-corner hold and the scan output, but 91 port
registers lie beyond the bar at the slow corner, against 1 before. The
router's estimate had left 17 beyond, so the estimate that the port register
step works on misses the routed clock by more than the step's margin. The
new worst setup path is the report stream's ready, which the locked budget
brings in at 590 ps and which then passes two hold buffers (120 ps) and a
fan-out of 59 to the west station's data registers. Since neither route is
better in every figure, the top keeps the route of run ``top-drt-8``, on
which the whole run of section 2.2 was made.

4. Slice Port Budgets
=====================

The slice's port budgets were the first estimate, in which a slice's output
share and the next slice's input share add up to the whole period on the
drain links. The flat timing script now reports, for each slice port group,
the share of the period that the flat design spends outside the slice and
the largest budget that the slice's own path leaves (room), both against the
mean clock arrival at the slice's registers. Run ``flat-timing-7`` (mode
``func``, slow corner, 4 threads, 1,708 s, on the routes of runs
``top-drt-8`` and ``slice-drt-4``) gives the same slack as run
``flat-timing-4`` and these shares::

    group      dir   pins            outside               room
    bc         in     432      634.4 (59.5%)      576.7 (54.1%)
    ctl        in     104      584.8 (54.8%)      604.7 (56.7%)
    rst        in      16      367.8 (34.5%)      263.7 (24.7%)
    fti        in     264      487.5 (45.7%)      507.1 (47.5%)
    drn_ready  in       8      348.6 (32.7%)      153.7 (14.4%)
    fto_ready  in       4      289.0 (27.1%)      331.8 (31.1%)
    st         out     32      844.0 (79.1%)      728.4 (68.3%)
    ctl_rdata  out    256      664.3 (62.3%)      719.3 (67.4%)
    drn        out    528      666.1 (62.4%)      524.9 (49.2%)
    fti_ready  out      4      885.1 (83.0%)      698.7 (65.5%)
    fto        out    264      635.1 (59.5%)      589.8 (55.3%)

The new budgets and the rules that set them are in the Integration Notes,
section 2, and the SDC and the sign-off configuration of the slice carry
them. The sign-off command's timing of the same slice route on them (run
``signoff-slice-4``, ``--only slack,clocks,sdc,constrained``, 3 threads)
gives the next figures against run ``signoff-slice-2``.

===================== ========================== ==========================
Figure                first budgets              new budgets
===================== ========================== ==========================
setup, slow           -841.0 ps, 4,611 endpoints -841.0 ps, 4,535 endpoints
output setup, slow    -49.1 ps, 15 of 173        -102.4 ps, 15 of 173
output setup, typical met                        -0.2 ps, 1 of 173
===================== ========================== ==========================

The worst outputs are the drain data, whose port registers' clock arrives
up to 96 ps after the slice's mean. The input paths that the new budgets
shorten (broadcast, resets, drain ready) are among the setup endpoints that
already missed.

5. Slice RTL Comparison
=======================

The command's RTL comparison of the slice finds 8,280 of 11,491 registers
with another next state than the RTL's, 60 RTL registers without a partner
(among them ``u_merge.pack_total``) and 6 netlist registers without one
(``u_directory.entries``, the entry count register, which synthesis names
after the output port it drives). The RTL's packed two-dimensional fields of
the directory (``fill``, ``level``, ``leaf``) appear in the netlist with one
flat index. To see whether the names are the cause, a copy of the final
database with those 486 registers renamed to the RTL's two indices and the
count register renamed to ``count`` was compared alone (run
``rtl-names-1``, 565 s)::

    fail registers: 7799 of 11550 registers' next states differ from the RTL
    note: 489 registers of the RTL have no partner: u_merge.pack_total[0],
          u_directory.leaf[3], ...

The renamed registers lost their partners instead, and the difference count
hardly moved, so the names are not the cause. The cause was not found in
this pass.

6. Not Run
==========

- The port register step was not run at the slice, and the slice was not
  placed or routed again on its new budgets.
- Flat timing was not repeated in mode ``shift`` or at the fast corner on
  the budget script.
- The ECO stage was not run.
