=======================================
Run top-place-2: Top on Slice CTS Views
=======================================

.. ---------------------------------------------------------------------------
.. top_place_2.rst - top placement with per-slice reset registers
.. ---------------------------------------------------------------------------

1. Cause
========

In run ``top-place-1`` the top missed by 106 ps on the core reset register,
which drove all eight slices' reset pins across the die, and by 65 ps on
``rpt_tready`` into the west station.

2. Fix
======

Commit 11b976b gives each slice a reset register pair of its own, loaded from
the top units' reset registers and kept apart in synthesis, and the intake's
ready register is kept apart from them as well. ABC maps without buffering.

3. Result
=========

The slice's abstract and timing views were written from the slice's clock
tree database (run ``slice-cts-2``, RTL of commit 469cdcf), one corner a
session, and the top of the same commit was taken through placement with 4
threads. Slack is at SS in mode ``func`` with placement parasitics and ideal
clocks at the top, so the figures are estimates.

================================ ============== ==============
Figure                           top-place-1    top-place-2
================================ ============== ==============
top own cells after synthesis    11,894         11,128
die                              948 x 473 um   922.3 x 460.1 um
WNS, all paths                   -106 ps        -398 ps
WNS, functional paths            -106 ps        -38 ps
TNS                              -7.9 ns        -3.1 ns
SLVT share                       3.9%           6.2%
================================ ============== ==============

The reset paths no longer appear among the violations. The worst functional
path is ``rpt_tready`` into the west station's head register (-38 ps), within
the 5% target. The four worst paths overall, down to -398 ps, run from the
last scan flip-flop of ``u_slice_7`` to the ``scan_out`` ports, and one (-85
ps) is the top's scan hop from ``u_slice_3`` to ``u_slice_4``. In mode
``func`` both are timed because the slice's timing model times ``scan_in``
and ``scan_out`` whatever ``scan_en`` holds. They are scan paths, whose
functional budget in the sign-off configuration is the project's own choice,
and they are left for a budget or a written exception once the flat timing
shows them with the slices' own netlists.

4. Clock Tree
=============

The top's clock tree stage (hold repair only) was also run: WNS -540 ps, TNS
-32.8 ns and hold -16.5 ps at placement parasitics, 19,433 cells. The tree
clocks each slice pin ahead of the top's registers by the slice's insertion
delay, and the top's gated registers sit on the macro tree with the slices
(Biggar-CBT Integration Notes, section 5.2), so the top's own paths lost
slack. The paths of this stage were not read in this pass. The picture
beside this record shows the top at this stage.
