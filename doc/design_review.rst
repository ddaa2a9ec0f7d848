=============================
Biggar-CBT Design Review
=============================

.. ---------------------------------------------------------------------------
.. design_review.rst - review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

1. Findings
===========

The plan was reviewed by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock and
power plans, and the design's own hazards. Each finding below has its failing
case, its severity, the change made, and the test or run that covers it. Bench
runs are named by their plusargs (``test=NAME``).

1.1 First review
----------------

The findings of the first review of the plan are listed in the next table.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
R1   high     Overflow in generation G, bump to G+1, G+1        The mark stores the newest generation that it    ``test=drain``
              writes dropped under the mark, drain to G clears  absorbed, and a drain up to T clears it only if
              the mark and loses them                           that generation is at or below T
R2   high     A drain held a leaf while streaming, so a long    The drain reads and clears a row in the free     ``test=stall``
              report stall overflowed the queue                 cycles of one window and streams from a buffer
R3   high     A granule doubling stopped updates for over 126   The new granule applies at once and the merge    ``test=granule``
              cycles and overflowed the queue                   reworks each leaf when it rewrites it
R4   high     A write acknowledged but still queued was missed  The drain request enters the queue as a marker   ``test=drain``
              by a drain that walked its leaf first             and the walk position is a start key
R5   high     ``rst_n`` alone lost the ``clk`` copy of the      ``presetn`` resets the setup in both domains,    ``test=reset_clk`` for
              session setup; ``presetn`` alone left it          ``rst_n`` keeps it and raises the mark           ``rst_n`` alone,
                                                                                                                 ``test=reset_apb`` for
                                                                                                                 ``presetn`` alone, both
                                                                                                                 runs for both resets
                                                                                                                 together (section 2)
R6   low      Two sessions in one beat could not share one      Per-lane session and end flags in ``rpt_tuser``  ``test=drain``
              ``rpt_tlast``
R7   medium   A split with the new extent in the lower half     A row-swap bit keeps the unchanged row in        ``test=rate``
              needed three writes                               place, so a split writes exactly two words
R8   low      The hub was too narrow for the keep-out and the   Hub width at least ``50 + 2c + abs(s - m)`` and  floorplan check in CI
              east edge had no room for tie cells               an east margin for tie cells
R9   low      A top share of 2% of static IR drop was missed    3% shared as 2.5% top and 0.5% slice, with       ``signoff`` ir, each level
              with point sources                                pad-sized sources
==== ======== ================================================= ================================================ ==========================

1.2 Second review
-----------------

A second review of the plan raised the cases in the next table. Each was settled
in the specification before the RTL was written.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
S1   high     An engine that copied a leaf across windows could No engine holds a leaf across a window. The      ``test=granule``
              write it back over an update merged in between    merge does all reworking, and the drain reads
                                                                and writes a row in two adjacent cycles
S2   high     Old extents outlived a ``presetn`` reset or a     Disabling a session, by register or reset,       ``test=drain`` for a
              disable, and hid new writes of a lower generation clears its slice, and a new enable waits for     disable, ``test=reset_apb``
                                                                the clearing to finish                           for ``presetn`` (section 2)
S3   high     The drain or the granule engine waited for ever   The merge drains or reworks the leaf that it     ``test=stall``,
              on a leaf that updates kept busy                  holds, and an update that lacks a free leaf      ``test=granule``
                                                                is retried at a larger granule
S4   medium   A drain that found no extent never signalled its  Every drain ends with an end transfer, shown as  ``test=drain``
              end, so ``rpt_tlast`` could be missing            an end marker with zero ``tkeep``
S5   high     The directory was unordered, so one compare could The directory is kept sorted by fence and holds  ``test=rate``
              not select the leaf in one cycle                  each leaf's physical number
S6   medium   The drain sent four extents per six cycles under  The drain moves a whole row of 16 extents in     ``test=rate``
              sustained updates                                 each pair of free cycles
==== ======== ================================================= ================================================ ==========================

1.3 Drain port station
----------------------

The drain port station sends the slice's drain link through a two-entry buffer
with a registered ready, so that ``drn_ready`` loads registers only and every
transfer reaches ``drn_*`` one edge later. The change was read against the
Biggar-CBT Specification (sections 3, 4.2, 5.6 and 5.7) and the Biggar-CBT
Interface (sections 3.4, 4.2, 8 and 9), each case in the next table was worked
through its RTL cycle by cycle, and the bench was run on the RTL with the
change. A case that showed no fault has a row of its own.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
L1   none     Two drains side by side with ``rpt_tready``       No fault found. With ``drn_ready`` high the      ``test=rate``
              high, a slice's own link and a feedthrough, with  station holds one transfer and passes one a
              and without updates merging into another leaf,    cycle, and after a stall the transfers resume
              must each reach one extent a cycle                back to back one edge later than before
L2   none     Four drains under a held port, of four, six and   No fault found. ``drn_last`` is the station's    ``test=stall``, the model
              40 extents and an empty one, two of them through  flag bit, cleared with its count, and the hub's  in every run
              feedthroughs, then released together: one end     end markers and ``rpt_tlast`` are unchanged
              marker each, after the session's last extent,
              and ``rpt_tlast`` on the last of them only
L3   none     ``rst_n`` while three drains fill the links,      No fault found. The station's count and flag     ``test=reset_clk``
              stations and feedthroughs, once with              are reset at the slice's first reset edge, and
              ``rpt_tready`` held low and once streaming: no    the slice leaves reset one edge after the hub,
              stale beat after the reset, and every slice       so no transfer from before the reset is sent
              empty with its mark at the session's generation
L4   low      A drain of two extents behind a held port:        Interface section 4.2 now gives bit 8 as the     ``test=stall``, where the
              ``DRAIN`` bit 8 falls as the end transfer enters  drain engine's drain, which ends as the end      slice holds three or more
              the station, while that transfer, and up to one   transfer enters the drain port station (section  transfers
              extent ahead of it, are still in the slice.       9). The top keeps the drain active until its end
              Interface section 4.2 still gave the bit as a     marker is accepted, so no request is lost
              drain in progress in the slice
L5   none     ``rpt_tready`` held low for 400 cycles during a   No fault found. The station and the link         ``test=stall``
              drain while updates arrive at the rated rate,     register hold three transfers, the walk reads
              and the end of the stall                          a row only while the stream buffer has room,
                                                                and no update is refused
==== ======== ================================================= ================================================ ==========================

The bench checks of these cases are rules of the two documents, with no cycle
count of either RTL, so the same bench passes on the RTL before and after the
change. The link rate is taken at the report port, because the bench does not
reach inside the design. With ``rpt_tready`` high and at most two links busy,
the extents of a stretch in which every row read holds a window's worth must
reach the port one a cycle, with eight cycles allowed for the hub's buffers.
The stretch starts after the last ``DRAIN`` write, because the hub takes no
new beat while a ``DRAIN`` write is performed.

A feedthrough buffer reset by the setup reset instead of ``rst_n`` passes the
bench, because the hub's receive buffers are ready throughout the reset and
take whatever such a buffer still holds. The drain port station is in the same
position. Such a fault is not visible at the ports, so the reset of each
buffer on a link rests on reading.
2. Reset Tests
==============

2.1 Requirements and runs
-------------------------

The reset behaviour of the Biggar-CBT Interface, section 8, is tested in the
two reset runs. Both start from random register values, apply both resets at
their minimum length, and then run the cases below. Each reset is driven
asynchronously, and its minimum length is the low time at the pin, 4 ``clk``
cycles for ``rst_n`` and 2 ``pclk`` cycles for ``presetn``. Each requirement
and the run that covers it are listed in the next table.

==== ============================== ================== ==================================================================
No.  Requirement                    Run                Case and check
==== ============================== ================== ==================================================================
T1   ``rst_n`` alone in mid-traffic ``test=reset_clk`` ``rst_n`` for 4 cycles during traffic on every session.
                                                       ``cmd_ready``, ``ack_valid`` and ``rpt_tvalid`` stay low from the
                                                       fourth edge after the fall to the edge after the rise, no command
                                                       taken before the reset is acknowledged, and sessions 0, 1 and 7
                                                       read the mark and send the whole-namespace extent first. A 300 ns
                                                       ``rst_n`` in traffic and four across ``DRAIN`` writes follow.
T2   ``presetn`` alone in           ``test=reset_apb`` ``presetn`` for 20 ns during traffic, with a drain held by a
     mid-traffic                                       stalled report port. The drain ends with its end marker,
                                                       ``cmd_ready`` stays high for 60 cycles, every session reads 0 in
                                                       ``CTRL`` bits 9:0, and the namespace IDs held before the reset
                                                       match nothing. Sessions 0 and 1 then report only writes made after
                                                       it.
T3   Command in the first cycle     ``test=reset_clk`` A matched write held on the port through ``rst_n`` at its minimum
     after ``rst_n``                                   length is taken within 5 edges of the rise and acknowledged
                                                       ``DIRTY``. Every enabled session then reads the mark at its
                                                       generation, level 0 and 32 free leaves.
T4   APB access in the first cycle  ``test=reset_clk`` A ``GEN`` write starts in the first ``pclk`` cycle after the rise
     after ``rst_n``                                   of ``rst_n`` in T1. It either ends with PSLVERR and leaves ``GEN``
                                                       unchanged, or takes effect.
T5   APB access in the first cycle  ``test=reset_apb`` An ``NSID`` write in the first ``pclk`` cycle after the rise
     after ``presetn``                                 lands, in T2 and after each ``presetn`` of T11.
T6   Commands after ``presetn``     ``test=reset_apb`` The traffic's commands are taken through ``presetn`` and after it
                                                       and are acknowledged as the model expects. Writes to the namespace
                                                       IDs of the disabled sessions are acknowledged ``UNTRACKED``.
T7   ``rst_n`` alone at its minimum ``test=reset_clk`` 4 ``clk`` cycles and 10 ps, asserted at a random point of the
     length                                            cycle in T1 and T3, and in every ``rst_n`` of T11.
T8   ``presetn`` alone at its       ``test=reset_apb`` 20.01 ns in T2 and in every ``presetn`` of T11.
     minimum length
T9   Both at their minimum length   both               At power-on, 10 cycles after the random start of T10, with
     together                                          ``rst_n`` asserted while ``presetn`` is low, ending last in
                                                       ``test=reset_clk`` and first in ``test=reset_apb``. Twice more
                                                       from traffic in ``test=reset_apb``, once in each order. Every
                                                       session then matches no command and reads ``STAT`` with no mark,
                                                       level 0 and 32 free leaves, and with ``rst_n`` last 0 in ``CTRL``
                                                       bits 9:0. An ``NSID`` write in the first ``pclk`` cycle after
                                                       ``presetn`` agrees with its PSLVERR. Two cases with one reset
                                                       longer than its minimum, asserted into a ``GEN`` write, check the
                                                       setup of one session and ``STAT`` of another.
T10  From a random start            both               ``+verilator+rand+reset+2`` gives every register of the design a
                                                       random value at time zero, and both resets stay high until the
                                                       power-on resets of T9. Each run then passes in full.
T11  In each cycle of a ``pclk`` to both               ``rst_n`` at its minimum length asserted into a ``GEN`` write, in
     ``clk`` transfer                                  every ``clk`` cycle from 18 before ``pready`` to 3 after, where
                                                       the ``clk`` half holds the request, and once in each ``pclk``
                                                       cycle before that (27 offsets in ``test=reset_clk``). Each write
                                                       ends with PSLVERR and leaves ``GEN`` unchanged, or ends without it
                                                       and takes effect, and both outcomes must occur. ``presetn`` at its
                                                       minimum length asserted in each ``pclk`` cycle of a ``GEN`` write
                                                       (8 offsets in ``test=reset_apb``), after which ``GEN`` reads 0.
T12  Access to a ``clk`` domain     ``test=reset_clk`` Writes of ``CTRL``, ``NSID``, ``GEN``, ``DRAIN`` and ``UPDATES``
     register during ``rst_n``                         during a 560 ns ``rst_n`` end with PSLVERR and none takes effect.
                                                       ``ID`` and ``STATUS`` answer without PSLVERR, and ``STATUS`` bit 0
                                                       reads 0.
T13  No port takes a transfer while every run          A run fails on ``cmd_ready``, ``ack_valid`` or ``rpt_tvalid`` high
     the logic behind it is in                         in the reset window of T1, and on ``pready`` high at a ``pclk``
     reset                                             edge after one at which ``presetn`` was low.
==== ============================== ================== ==================================================================

The ``rst_n`` sweep of T11 steps by one ``clk`` cycle only where the ``clk``
half of the bridge holds the request, and by one ``pclk`` cycle elsewhere,
because a step in every ``clk`` cycle of the 60 ns write would add about 6,500
cycles to the run. The
``presetn`` sweep steps by one ``pclk`` cycle and moves the ``clk`` phase by
0.29 cycle each time, so it does not reach every ``clk`` cycle either.

Four faults put into scratch copies of the RTL pass these runs: the ``clk``
half of the APB bridge reset by ``rst_n`` instead of ``presetn``, which
returns to idle by itself; the wholly-dirty mark set on every session during
``rst_n``, whose mark on a disabled session is cleared by itself; the slice's
control bus register also cleared by ``rst_n``; and a skid buffer's count
without reset, which the links empty during the reset, so that only the
``DRAIN`` sweep of ``test=reset_clk`` fails on it. Whether a port can
observe the other three was not settled.

The four-state simulation of ``make check-reset-x`` applies both resets from
unknown values, then each alone, at their minimum length without traffic. It
requires every control output of the top and of the slices to be known.
