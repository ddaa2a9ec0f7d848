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

5. Top Bench Inputs
===================

The top's build was repeated from the command's own command lines of run
signoff-top-7, on copies of its flattened synthesized and final netlists,
with the RTL and bench of this commit and the same Verilator options. The 46
clock gates of the top netlist were folded into enables as in section 2, so
2,482 flops moved onto their ungated clock. The slice RTL holds no clock gate
of its own, because every gate is inferred in synthesis, and nothing was
folded in the slices, which this build simulates as RTL. The runs still
failed, exactly as before the fold.

::

  BENCH FAIL at 918.093 ns: CTRL.merge_width reads 66, not 16 or 32 (Interface 4.2)

The bench's APB log showed that all 56 accesses of the workload run ended
as local accesses of the APB slave, which return ID (4342_5401h) or STATUS.
The CTRL read therefore returned ID, whose bits 23:16 are 42h, or 66. Probes
on the address decode of the folded netlist gave the first wrong signal. The
address bits reach the netlist, and so do the two gates that are high when
their address bits are all 0 (``u_control._2487_`` and ``_2491_``). The NAND
of the two (``_2492_``), which is high for an access outside the local
block, keeps the value that it had at time zero, when ``paddr`` was 0. The
next table gives the probe at the pclk edge in the setup phase of the second
access.

============ ======= ============ ============ ============ ============
Time (ns)    paddr   ``_2487_``   ``_2491_``   ``_2492_``   Expected
============ ======= ============ ============ ============ ============
208.023      108h    0            0            0            1
============ ======= ============ ============ ============ ============

Under Verilator, netlist logic fed from signals that the bench class writes
through its virtual interface is therefore not always evaluated again after
a write. A first probe that read only the address bits and ``_2492_`` gave
the same result. The RTL bench passes with the same drive, so this is a
fault of the bench under this simulator, not of the design. The decode is
combinational, and the top's formal equivalence item passed.

The testbench now copies every input of the top 1 ps after it changes, by a
process of the testbench module (``cbt_tb_copy``), the clocks included, so
that all inputs keep their relative timing. The outputs still drive the
interface directly. The next table gives the results with the four start
states of the command (all ones and three random seeds), on builds without
probes.

============================ ============ ============== ===================
Top netlist (signoff-top-7)  Clock gates  Bench          Runs passed
============================ ============ ============== ===================
synthesized                  as built     of that run    0 of 48 (command)
final                        as built     of that run    0 of 48 (command)
synthesized                  as built     before the fix 0 of 3
synthesized                  folded       before the fix 0 of 5
synthesized                  as built     input copies   48 of 48
synthesized                  folded       input copies   48 of 48
final                        as built     input copies   48 of 48
============================ ============ ============== ===================

The command's runs used the bench as it was at the time, and the rows
marked before the fix used the bench of this commit without the input
copies. The three runs were workload, drain and ack from random seed 1,
which failed at the same read of 0 as the command's. The five runs were the
same three and workload from all ones and from a zero start. In the
command's own runs of the netlists as built, the first read returned a value
set by the start state (255 from all ones, the same value in every run of
one seed). This fits the APB read data register, which sits behind a clock
gate on pclk, keeping its start state, but it was not probed.

The bench still passes on RTL in the sign-off command. The design and bench
groups passed for both configurations (16 of 16 bench items at the top, 15
of 15 at the slice), with an update interval of 6 cycles, a merge width of
32 and an acknowledge latency of at most 8 cycles. The project's gate-level
bench in its RTL mode also passed all 12 runs with a largest latency of 8
cycles.

The top's gate-level failure is thus explained by the bench, and the clock
gates of the top netlist need no fold.

6. Slice with the Input Copies
==============================

The slice's build of run signoff-slice-3 was repeated in the same way, on
copies of the command's flattened slice netlists with their 103 clock gates
as built, nothing folded, and with the input copies of section 5. In this
build the slice netlist sits in the top's RTL, so its clock gates are
clocked from the bench's clk through the top's ports alone. The next table
gives the results, again with the command's four start states.

============================= ============== ==================
Slice netlist                 Bench          Runs passed
============================= ============== ==================
synthesized                   of that run    0 of 48 (command)
final                         of that run    0 of 48 (command)
synthesized                   before the fix 0 of 3
synthesized                   input copies   48 of 48
final                         input copies   20 of 20
============================= ============== ==================

The final slice netlist runs about five times slower than the synthesized
one, so it ran the 12 runs from random seed 1 and the first 8 from seed 2
only. The three runs before the fix (workload, drain and ack from random
seed 1) failed as the command's did.

::

  BENCH FAIL at 3114.053 ns: session 0: extent [0,0] gen 0 without coarse flag covers units never written (Interface 6.5)

The slice's gated flops pass as the command builds them, so the failures
of section 1 did not come from the command's model of clock-gated flops, and
the reading of section 2 does not hold for these runs. The fold of section 2
moved every gated flop onto the bench's clock, which is likely why it passed
as well, but no probe was taken inside the slice netlist.

The command's own gatesim check has not been run again with the fixed bench
at either level. The runs above used the netlists of runs signoff-top-7 and
signoff-slice-3, not netlists of this commit's RTL.
