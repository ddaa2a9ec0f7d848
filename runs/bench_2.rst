===================================
Run bench-2: Deeper Bench, Mutants
===================================

.. ---------------------------------------------------------------------------
.. bench_2.rst - bench strengthened against surviving mutants
.. ---------------------------------------------------------------------------

1. Cause
========

``signoff run --only mutants`` on commit 7f19d61 caught 22 of 30 mutants over
all modules (26 needed) and 17 of 20 in control logic. A mutant is planted in
one slice instance, and most of the bench's deep traffic went to one session,
so mutants in the other slices survived. Survivors sat in the directory search
and fences, the compaction network, the granule control, the drain merge's
pairing and the slice registers.

2. Fix
======

The bench, still written from the specification alone, now gives every
session deep traffic at low and very high start units, drains of an older
generation that leave holes in leaves, and later writes that compact them. The
granule run drives every slice down to two free leaves and checks the granule
level in STAT, the granule boundaries of the drained extents and the return to
level 0. Drains run in groups of two to four sessions, a sparse walk checks
the drain rate per leaf, and pairs of slices drained with ``rpt_tready`` high
must give beats that carry both sessions. The registers run checks CTRL and
STAT after reset and the UPDATES and BUSY counts of every session. The
reference model now checks that every unit written up to a drain's limit was
reported.

3. Result
=========

The figures before and after are given in the next table (RTL of commit
469cdcf, 12 runs).

=========================== ========= =========
Figure                      bench-1   bench-2
=========================== ========= =========
runs passed                 12 of 12  12 of 12
simulated time, all runs    141 us    184 us
RTL simulation time         20.0 s    29.1 s
mutants caught, all         22 of 30  26 of 30
mutants caught, control     17 of 20  19 of 20
update interval             6.00      6.00
acknowledge latency         8         8
=========================== ========= =========

The survivors are a split's entry level at an odd granule level, the SRAM
enable stuck at 1 (idle reads only, probably without effect), one fence bit
of one directory entry, the level of one directory entry, and the sequencer's
remainder registers loaded by other operations (probably without effect,
since they are read only while a remainder is pending). 26 is exactly the bar,
so a new draw after RTL edits may fall below it.

4. Found
========

A DRAIN register write does not complete while a beat with ``rpt_tlast`` waits
at a stalled report port, so software that requests drains before it opens the
report port waits. The Interface gives only the access's minimum length, so
this is listed as a weakness and not tested as an error. The bench releases
its hold after 200 cycles without a completed request.
