=======================================================
Runs top-grt-2 and top-grt-3: The Top Routes Globally
=======================================================

.. ---------------------------------------------------------------------------
.. top_grt_3.rst - report channel and spread link pins at the top
.. ---------------------------------------------------------------------------

1. Result
=========

The top's global route converged for the first time in run ``top-grt-3``,
with no overflow after two congestion rounds. Both runs took the top from
synthesis through global route with 4 threads, on slice views of run
``slice-cts-2`` (the previous pass's slice clock tree), because the slice of
this pass was still being placed. Run ``top-grt-3`` used an abstract written
from this pass's slice floorplan, with that pass's timing views. The next table
compares them with run ``top-grt-1`` of the previous pass.

============= ======================================== ================== ==================
Run           Change                                   Overflow, start    Overflow, end
============= ======================================== ================== ==================
``top-grt-1`` none (report stream along the spine)     65,050             46,614 (20 rounds)
``top-grt-2`` report channel on the south edge         not read           10,134 (20 rounds)
``top-grt-3`` link pins spread on the slice edges      not read           0 (2 rounds)
============= ======================================== ================== ==================

2. Cause
========

In run ``top-grt-1`` the overflow lay along the whole spine on M2, M4 and M6.
The report stream (155 signals) ran there from the hub to the west strip,
beside the broadcast, status and control buses, and the top's placer filled
the spine's west half with the stream's repeaters.

The south edge was therefore widened from 4.32 um to an 8.64 um report
channel, the ``rpt_*`` pins moved to the south end of the west edge, and the
flops of the hub station and of the port station were held in boxes at the
south ends of the hub and of the west strip through global placement. Run
``top-grt-2`` then overflowed only at the corner where the spine meets the
hub, and almost all of it (9,558 of 9,902) in global-route cells inside
``u_slice_1`` and ``u_slice_5`` within 30 um of their east edges, where the
capacity is zero. The nets there were the drain links and the control bus::

    3246 netN          1356 drn_data[]      1184 ctl_wdata[]
     791 u_control/*    362 u_drain_merge/*  146 fto_valid[]

The slice placed its 134 ``drn_*`` and ``fto_*`` pins on every fourth M4
track within 32 um of its spine edge, so the four inner slices brought 536
link wires into the hub at the same corner as the spine's buses, and the
router detoured through the blocked slices. The slice floorplan now starts
the link pins 16 um from the spine edge on every tenth M4 track, which
spreads them over about 70 um of each hub edge. Run ``top-grt-3`` routed::

    [INFO GRT-0096] Final congestion report:
    Total         28248575        801392            2.84%             0 /  0 /  0

3. What Followed
================

The tree stage of these runs showed two faults that the routing runs did not
depend on, and both were fixed before the top was built again:

- With the stations 470 um apart, the port station's ready reached the hub
  station's 294 enables late (-305 to -748 ps after the tree), so a channel
  station was added in the report channel below columns 0 and 1.
- The top's registers spread from 1,001 to 1,582 ps of clock latency at the
  slow corner, because the tree builder's delay line overshot and most clock
  gates stayed on the slices' branches (``flow/clock_align.tcl`` now aligns
  them, see the Integration Notes, section 5).

Neither run went on to repair on routed parasitics or to detailed routing. The
timing of these runs rests on the previous pass's slice views and is not
reported here.
