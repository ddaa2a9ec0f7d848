===========================================================
Runs power-ir-1 and power-ir-2: Workload Power and IR Drop
===========================================================

.. ---------------------------------------------------------------------------
.. power_ir_1.rst - own power and static IR drop of both routed levels
.. ---------------------------------------------------------------------------

1. Result
=========

The sign-off command's power and IR checks cannot run on this design, because
their workload is the command's own gate-level workload run, which fails in
its simulator build. ``make power-ir`` stands in for them. It reads each
level's final database, its typical SPEF and the activity of the project's
own gate-level workload run, reports power by group at the typical corner and
runs OpenROAD's static IR analysis on VDD and VSS against the level's
``ir_drop_pct``.

Both runs are on the routed databases in the main build, which are of the RTL
of commit 740e688, not of the RTL of this commit. The next table gives the
verdicts.

============ ============== ========== ============ ============ ======= =======
Run          Level          Power (mW) VDD drop     VSS drop     Limit   Verdict
============ ============== ========== ============ ============ ======= =======
power-ir-1   ``cbt_slice``  41.899     0.630%       0.587%       0.5%    FAIL
power-ir-2   ``biggar_cbt`` 340.683    2.086%       2.329%       2.5%    PASS
============ ============== ========== ============ ============ ======= =======

The slice exceeds its share of the drop on both rails, by 0.9 mV on VDD, and
the top meets its share with 1.2 mV to spare on VSS. Taken together they come
to 2.72% on VDD and 2.92% on VSS, inside the 3% per rail, but the slice's
share is not met, so the requirement is not met as it is divided.

2. Activity
===========

The activity is that of the sustained workload run (``+test=workload
+seed=1``) of the project's gate-level bench on the routed netlists of both
levels, with every slice a copy of the slice netlist. The run ended in BENCH
PASS after 19,098 clk cycles at 1.0667 ns (20.36 us), with 11,608 commands,
an update interval of 6.00 cycles, a merge width of 32 and an acknowledge
latency of 8 cycles. ``scripts/ack_latency_gate.sh --saif`` writes the run's
activity as SAIF from Verilator (build 2,485 s at three threads, run 245 s).

Only ``u_slice_0`` of the eight slices is traced, because with all eight
Verilator wrote about 2,000 C++ files, which did not build in useful time.
Slice 0 took 1,683 commands, as many as slices 1 to 3 (1,675 to 1,694), while
slices 4 to 7 took 332 to 385. The slice is analysed on the activity of
``u_slice_0``, and the top counts every slice at that slice's power, which
overstates slices 4 to 7.

OpenSTA's SAIF reader takes no ``/`` inside a name, and most cell names of
the flattened netlists carry one from their modules. The driver therefore
writes such names with ``__`` in a copy of the SAIF, and the analysis renames
the same cells in its session before ``read_saif``. The copy also leaves out
inner nets whose names carry a ``/`` (never ports) and the bench's package
scopes after the first top scope, which the parser rejects. The next table
gives the share of pins that the SAIF annotated, counted by
``report_activity_annotation``. The top's share stands just at the 95% that
the sign-off command asks for, because the ports of slices 1 to 7 are not
traced.

============ ======================================== ======== ========= =======
Run          Scope                                    Pins     Annotated Share
============ ======================================== ======== ========= =======
power-ir-1   ``biggar_cbt_tb/dut/u_gates/u_slice_0``  450,322  447,652   99.4%
power-ir-2   ``biggar_cbt_tb/dut/u_gates``            64,711   61,489    95.0%
============ ======================================== ======== ========= =======

3. Power
========

Power is taken at the typical corner (TT, 0.7 V), which the sign-off command
uses when the configuration names no ``[power]`` corner, with the typical
SPEF and the mode ``func`` constraints. The groups are those of OpenSTA's
``report_power``. Each SRAM counts with what the kit's
``fakeram7_64x256`` Liberty gives (2.66 mW, its internal and leakage power)
plus the 4 mW of ``[power] macro_mw``, which the sign-off command adds to
each instance. At the top each slice is a macro whose timing view has no
power, and it counts with the 41.899 mW of run ``power-ir-1``. The next table
gives the power by group in mW.

============== ============ ============
Group          power-ir-1   power-ir-2
============== ============ ============
Sequential     3.575        1.482
Combinational  7.013        0.838
Clock          4.673        3.171
Macro          26.638       335.192
Total          41.899       340.683
============== ============ ============

The slice's macro row holds 10.638 mW from the SRAMs' Liberty and 16.000 mW
fixed, and the top's holds eight slices at 41.899 mW. The slice leaks
0.706 mW at TT in all. Leakage at SS is about 7 times that at TT, which would
add about 4 mW a slice, but the power check is judged at TT.

4. Static IR Drop
=================

OpenROAD's ``analyze_power_grid`` solves each net at the power of the
session, with each SRAM and each slice given its power above as instance
power. The kit's LEF gives M8 and M9 no resistance, which stops the solver
(PSM-0021), so they take the extraction rules' figures by ``set_layer_rc``
(8.4e-3 on M8, 8.9e-3 on M9). Every other layer and via keeps the LEF's
resistance.

The feed points follow the sign-off configuration. The top is fed at the
900 points of each net in the bump list of its power configuration, 100 bumps
a net on M9. Each point covers its strap's width across and 2 um along, so
the nine points of a bump join into one 18 um stretch of strap. The slice
names no sources, and the sign-off command feeds a block without sources over
its pins on their highest layer. The slice's supply pins are all on M6, 51
straps a net, so it is fed over those straps whole. Other pin shapes become
plain wires of the grid.

The drop is the solver's worst node, in percent of the corner's 0.7 V, and
the place is that of the worst instance in the solver's voltage file. The
next table gives the drop of each rail.

============ ====== ========= ======== =========================== ========================
Run          Rail   Drop (mV) Drop     Worst instance              Place (um)
============ ====== ========= ======== =========================== ========================
power-ir-1   VDD    4.41      0.630%   ``FILLER_800_679``          (37.80, 217.35)
power-ir-1   VSS    4.11      0.587%   ``FILLER_802_679``          (37.80, 217.62)
power-ir-2   VDD    14.60     2.086%   ``max_length8246``          (448.69, 128.79)
power-ir-2   VSS    16.30     2.329%   ``max_length8246``          (448.69, 128.52)
============ ====== ========= ======== =========================== ========================

The slice misses its 0.5% on both rails. Its worst drop lies at the north
edge of the core (y = 217.35 um of a 219.24 um die, x = 37.8 um), at filler
cells of the last rows, so the rails of the top rows are the first place to
look. The top's worst drop lies near the middle of the die on both rails, at a
repeater, and the voltage file gives 16.34 mV there on VSS, 0.04 mV more than
the solver's worst node. The slice's own drop comes on top of the top's at
each slice's pins, since each level is fed ideally at its own sources.

5. Self-Test
============

``make power-ir-selftest`` runs the top with
``tests/cases/power_grid_without_m8.tcl``, which destroys the 22 M8 straps of
each net in the session's copy of the database before the feed points are
placed. The bumps on M9 then reach nothing below, and the check fails as it
must::

  case: 22 M8 straps of VDD removed
  case: 22 M8 straps of VSS removed
  FAIL grid VDD: not in one piece from its feed points to every cell (PSM-0069)
  FAIL grid VSS: not in one piece from its feed points to every cell (PSM-0069)
  power_ir rejected tests/cases/power_grid_without_m8.tcl as expected

6. Commands
===========

The workload was simulated once, and the analyses were run from the worktree
with the routed pair of the main build, one OpenROAD thread each::

  scripts/ack_latency_gate.sh --top /work/main/build/biggar_cbt/11_final.v \
    --slice /work/main/build/cbt_slice/11_final.v --threads 3 \
    --work build/power_ir/activity --saif build/power_ir/workload.saif
  make power-ir POWER_IR_FINAL=/work/main/build THREADS=1
  make power-ir-selftest POWER_IR_FINAL=/work/main/build THREADS=1

The first command is the recipe of ``build/power_ir/workload.saif`` in
``make power-ir``, with three build threads in place of one. The next table
gives the exit status of each step.

=================================== ============================ ======
Step                                Last line                    Exit
=================================== ============================ ======
``ack_latency_gate.sh --saif``      PASS (gate_top, 1 of 1 runs) 0
``power_ir.sh --level cbt_slice``   FAIL (cbt_slice, exit 1)     1
``power_ir.sh --level biggar_cbt``  PASS (biggar_cbt)            0
``make power-ir``                   Error 1 (recipe exit 1)      2
``make power-ir-selftest``          rejected as expected         0
=================================== ============================ ======

7. Estimates and Open Points
============================

These figures stand in for the sign-off command's power and IR checks, which
did not measure them. The following parts are estimates or were not done.

- Every figure is of the routed databases of the RTL of commit 740e688. The
  RTL of this commit has not been routed.
- The SRAM power is the kit's ``fakeram7_64x256`` Liberty, a single typical
  view, plus a fixed 4 mW an instance. Neither follows the SRAMs' real use.
- The slice's power comes from ``u_slice_0`` alone, and the top counts all
  eight slices at that figure. The ports of slices 1 to 7 have no activity of
  their own, which leaves the top's annotation at 95.0%.
- M8 and M9 take the extraction rules' resistance by ``set_layer_rc``. The
  sign-off command uses the kit's own figures, which were not compared.
- The drop is static, at the workload's average power, from two-state
  Verilator activity without delays. Dynamic drop, current density and the
  SS corner were not analysed.
- The drop is judged at the solver's worst node. At the slice the worst
  instance next to it is a filler cell, which draws no current itself.
- The feed points of each bump reach 1 um past the 16 um bump at both ends.
- ``make power-ir`` simulates the workload only when its SAIF is missing, so
  the SAIF must be removed after new netlists.
