========================================
Run checks-1: The Project's Own Checks
========================================

.. ---------------------------------------------------------------------------
.. checks_1.rst - first runs of the reset, scan, latency and flat checks
.. ---------------------------------------------------------------------------

1. Result
=========

The project's own checks were written and run once each, on the data that
existed then. Each was also run on its bad input from ``tests/cases/`` and
failed as it must. None has yet run on a routed database, so none gives a
sign-off figure. The results are listed in the next table.

=========================== ============================ ========== =====================================
Check                       Input                        Verdict    Bad input, seen to fail
=========================== ============================ ========== =====================================
``check-reset-x``           RTL of commit 469cdcf        FAIL       ``reset_x_missing_reset.patch``
``scan-flush``              slice netlist, global place  PASS       ``scan_flush_broken_link.sed``
``ack-latency-gate``        RTL                          PASS (8)   ``--limit 7``
``ack-latency-gate``        synthesized top and slice    FAIL       (not reached)
``flat-timing``             placed netlists, estimates   FAIL       ``flat_timing_renamed_slice.sed``
``check-routed``            placed top                   not routed ``routed_wire_above_layers.tcl``
=========================== ============================ ========== =====================================

2. Four-State Reset
===================

Icarus 13 starts every flip-flop unknown, applies both resets at their minimum
lengths, then each alone, and samples 62 control outputs of the top and of
every slice on 1,355 edges. Icarus 13 cannot elaborate a variable index into a
packed array followed by a further index (three reads in
``cbt_drain_engine.sv``), so the script simulates a copy in which those reads
are written as shifts of the whole vector.

The check fails on ``rpt_tlast`` and on every slice's ``drn_last`` and
``fto_last``. They are bits of data registers without reset (the drain link
register and the skid buffers' head), which the stream protocols read only
while the valid is high. With that rule (``--last-with-valid``) every control
output is known after reset. The strict form stands as the check, and the
fix is a reset on those three bits in the RTL, not made in this run.

3. Scan Flush
=============

The stitched netlist of the slice's global placement (commit 7f19d61) was
simulated in Verilator with the platform's cell models, shifting 64
alternating bits and then random bits through every chain in ``shift`` mode.

====== ====== ====== =======
Chain  Flops  Parity Verdict
====== ====== ====== =======
0      3,256  even   PASS
1      3,256  even   PASS
2      3,256  even   PASS
3      3,254  even   PASS
====== ====== ====== =======

Verilator's zero-delay models let a flip-flop behind a clock gate take its
neighbour's new value, so the script's copy of the sequential models gives QN
a 10 ps delay. An Icarus run with the platform's models unchanged agreed. The
top's chains were not run.

4. Acknowledge Latency at Gate Level
====================================

The monitor reads the top's ports only. On RTL every slice acknowledges in 8
cycles. On a synthesized top with the slice's synthesized netlist (commit
7f19d61) the bench ends in BENCH FAIL: the APB writes to the session registers
complete, but no control access reaches a slice, so no session is enabled.
The control unit passes when simulated alone, from the same netlist. The cause
was not found in this run.

5. Flat Timing
==============

The flat script was run on netlists written from placed databases of commit
7f19d61, with parasitics estimated from placement and ideal clocks. These
figures test the script, not the design.

============ ============ ===========
Mode, corner Setup WNS    Hold WNS
============ ============ ===========
func, slow   -1,630 ps    -6.1 ps
func, fast   -1,033 ps    -5.9 ps
shift, slow  +17.6 ps     -5.7 ps
shift, fast  +403 ps      -5.9 ps
============ ============ ===========

The worst functional path is the top's scan hop from ``u_slice_3`` to
``u_slice_4``, which the scan flip-flop's Liberty times on its SI pin even with
``scan_en`` low, and which crossed the die unbuffered in that placement.
