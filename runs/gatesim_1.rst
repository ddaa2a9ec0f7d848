=================================================
Run gatesim-1: Clock-Gated Flops at Zero Delay
=================================================

.. ---------------------------------------------------------------------------
.. gatesim_1.rst - cause of the gate-level bench failures
.. ---------------------------------------------------------------------------

1. Failure
==========

The sign-off command's gate-level simulation (item gatesim) failed every
bench run on both levels in runs slice-drt-2 and top-drt-3. With the slice
netlist, drained extents came out empty. With the top netlist, the first
error was an APB read of a session's merge width.

::

  BENCH FAIL at 3303.801 ns: session 1: extent [0,0] gen 0 without coarse flag covers units never written (Interface 6.5)
  BENCH FAIL at 670.781 ns: CTRL.merge_width reads 0, not 16 or 32 (Interface 4.2)

The formal equivalence items of the same runs passed at both levels, so the
netlists compute what the RTL computes.

2. Diagnosis
============

The command flattens the netlist and builds it with Verilator. Each
``ICGx1`` clock gate becomes a latch that is open while the clock is low,
ANDed with the clock. Each flop behind it is written as a process on the
gated clock. The slice has 103 clock gates, which clock 9,432 of its 11,535
flops, and the top has 46.

The command's own flattened slice netlist (synthesized, from run
slice-drt-2) was copied, and every process on a gated clock was rewritten as
a process on the clock itself with the latch output as its enable. Nothing
else changed: the same latch, the same logic and the same Verilator command
line from the command's ``build.log.cmd``. The runs were repeated from their
``.cmd`` files. The next table gives the results.

======================== ================== ==================
Slice run, start seed 1  As built           Clock gates folded
======================== ================== ==================
``test=drain seed=4``    31 errors, stopped BENCH PASS
``test=workload seed=1`` 31 errors, stopped BENCH PASS
``test=ack seed=2``      31 errors, stopped BENCH PASS
======================== ================== ==================

Under Verilator, a flop on a gated clock therefore takes the value that a
flop on the ungated clock writes at the same edge. An event-driven simulator
triggers both before any update, and in the layout the gated flops capture
with their hold margin. A first rewrite that clocked the latch on the
falling edge instead changed the failures but kept them, as expected,
because the flops stayed on the gated clock.

The same rewrite of the top netlist (46 gates, 2,482 flops moved) did not
make the top pass. Its first error changed from a merge width of 0 to 66,
and acknowledges then return status 2. The top's logic behind its APB port
is fed by signals that the bench writes through a virtual interface, and in
an earlier simulation of the project's own, such logic was evaluated once,
at time zero, under Verilator. This is the likely cause at the top, but it
was not shown in the command's own build.

3. Own Gate-Level Bench
=======================

The project's gate-level bench (``scripts/ack_latency_gate.sh``) now runs
every bench run that the sign-off configuration lists, on the netlists, with
the kit's combinational models and its own models of the sequential cells
and the SRAM (``tests/models/``). Each flop, latch and SRAM read output
changes 10 ps after its edge, and every input of a netlist, the clocks
included, is copied by a process. The next table gives the results, with
build and run times at two threads on a loaded machine.

============================== ============ =========== ============= ========
Netlists                       Runs passed  Build (s)   Runs (s)      Latency
============================== ============ =========== ============= ========
slice synthesized, top RTL     12 of 12     702         371           8
both synthesized               12 of 12     764         476           8
both routed (run slice-drt-2)  12 of 12     849         536           8
============================== ============ =========== ============= ========

The latency column is the largest acknowledge latency over the eight slices
in clk cycles (limit 11). ``make gate-bench-selftest`` ties one entry load of
the update queue low in the routed slice netlist
(``tests/cases/gate_bench_entry_load_low.sed``), and the workload run then
fails with all-zero extents, as expected.

A control build with the earlier zero-delay models and the same input copies
also passed the workload, drain and ack runs, so this bench does not show the
race by itself. The delay stays as a safeguard.

4. Result
=========

Both levels' netlists pass every bench run in the project's own gate-level
simulation, and the slice's failure in the command was traced to its model of
clock-gated flops. The gatesim rows of both levels, and the power and IR-drop
rows whose workload is the gate-level workload run, stand in the pending list
as 'tool:' rows, with ``make gate-bench`` standing in for them. The top's
cause is stated there as likely, not shown.

Not run: the clock-gate rewrite was not applied to the routed netlists, and
only three of the twelve runs were repeated with it, from one start state
each. The own bench runs in two-state Verilator without SDF, so it covers
neither timing nor unknown values.
