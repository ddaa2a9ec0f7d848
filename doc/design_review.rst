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
The stretch starts after the last ``DRAIN`` write.

A feedthrough buffer reset by the setup reset instead of ``rst_n`` passes the
bench, because the hub's receive buffers are ready throughout the reset and
take whatever such a buffer still holds. The drain port station is in the same
position. Such a fault is not visible at the ports, so the reset of each
buffer on a link rests on reading.

1.4 Session table update bus
----------------------------

The intake keeps its own copy of the session table (``NSID`` and
``CTRL.lba_4k`` of the eight sessions) in the west strip. The copy used to load
the whole table from the control unit in every cycle. It is now written one
entry at a time over a registered update bus (``update_valid``,
``update_session``, ``update_nsid``, ``update_lba_4k``) and is cleared by the
synchronized setup reset. The same change ties the slices' ``ctl_wdata[31:8]``
low in the top. The change was read against the Biggar-CBT Interface (sections
4.2, 5.1, 6.6, 7 and 8) and the Biggar-CBT Specification (section 3), and each
case in the next table was worked through the RTL before and after the change
cycle by cycle. Both RTLs were also simulated side by side on the same inputs,
in every bench run and in a directed sequence of these cases, with their ports
compared at every edge. Times and edges in the table are those of the directed
sequence.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
U1   none     An ``NSID`` write of an enabled session while     No fault found. The update bus is loaded at the  ``test=regs``
              commands of the old and the new namespace ID      edge at which the write commits and the copy one
              alternate on the port                             edge later, as the old copy was loaded from the
                                                                table. In both RTLs the command accepted one
                                                                edge after the commit edge is the first to match
                                                                the new ID
U2   none     A ``CTRL`` write that flips ``lba_4k`` of an      No fault found. The update carries the session's ``test=regs``
              enabled session while its commands flow           ``NSID`` from the table with the new ``lba_4k``,
                                                                and the command accepted one edge after the
                                                                commit edge is the first converted with the new
                                                                LBA size
U3   none     Writes to two sessions in consecutive commits,    No fault found. A write commits only after its   Not in a bench run as
              and an ``NSID`` and a ``CTRL`` write of one       request has passed the synchronizer and the      such. ``test=regs`` writes
              session back to back                              six-edge wait, and the next access cannot start  sessions 3 and 6 twice
                                                                before the acknowledge has returned in ``pclk``, each, with a drain between
                                                                so the commits of back-to-back accesses lie more the writes
                                                                than 60 edges apart and the bus holds one update
                                                                at a time. Each update is the whole entry of its
                                                                own session as the table holds it after the
                                                                write
U4   low      An ``NSID`` write of session 2 from ``A0`` to     None in the RTL. The completion is seen only in  ``test=regs``, with the
              ``C0`` raises ``psel`` at 509.1 ns, commits at    ``pclk``, so the copy cannot wait for it. The    write's beginning as the
              the ``clk`` edge at 547.4 ns and completes at the row is to give the old value to commands matched bound
              ``pclk`` edge at 578.1 ns. The ``C0`` command     before the write began, as the row for ``GEN``
              accepted one edge after the commit edge is        writes does, and the bench checks that reading.
              acknowledged ``TRACKED``, 28 cycles before the    The Interface row now says so
              write completes. Interface section 7 gives the
              old value to every command matched before the
              write completed, so this command should have
              matched nothing. The RTL before the change
              behaves the same
U5   none     ``presetn`` alone in mid-traffic, and released. A Not identical at the ports. The copy is now      Not in a bench run.
              lone command of the session's own ``NSID``, and   cleared at the first edge of the setup reset,    ``test=reset_apb`` leaves
              one of ``NSID`` 0, accepted at each edge from the one edge before the old copy, which followed the the commands of the first
              second to the eleventh after the fall             table. A command of the session's own ``NSID``   8 cycles of a setup reset
                                                                accepted at the second edge after the fall       unchecked
                                                                matches nothing and is acknowledged after 3
                                                                edges instead of 8. One of ``NSID`` 0 accepted
                                                                there matches the session that is being cleared
                                                                and is acknowledged after 8 edges instead of 3.
                                                                Every such command is acknowledged
                                                                ``UNTRACKED``, as Interface sections 3.3 and 6.6
                                                                require, and the Interface gives no ``clk`` edge
                                                                at which an asynchronous ``presetn`` takes
                                                                effect, so the difference is allowed. ``NSID`` 0
                                                                matches the session that is being cleared in
                                                                both RTLs until ``CTRL.active`` falls, for
                                                                commands accepted up to the fifth edge after the
                                                                fall
U6   none     ``rst_n`` alone in mid-traffic, both resets       No fault found. The copy is reset by the setup   ``test=reset_clk``,
              together, and both cases and U5 again with        reset alone, so it keeps the table through       ``test=reset_apb``. No
              ``test_mode`` set                                 ``rst_n``, and no write commits while the        bench run sets
                                                                ``clk`` domain is in reset. With both resets the ``test_mode``
                                                                copy is cleared as in U5. ``test_mode`` bypasses
                                                                the synchronizers, which feed the table and the
                                                                copy alike, and leaves U5 as it is
U7   none     ``ctl_wdata[31:8]`` tied low at each slice, with  No fault found. The slice registers its control  ``test=regs``
              writes of ``GEN`` and ``CTRL`` that set the upper write data from bits 7:0 alone, so the upper
              bits                                              bits never reached a register
==== ======== ================================================= ================================================ ==========================

In the twelve bench runs no port of the two RTLs differed, and their copies of
the table differed only at the first edge of each of the 13 setup resets of
``test=reset_apb``. In the directed sequence, with and without ``test_mode``,
the ports differed only for the lone commands of U5.

The register run (``test=regs``) now writes ``NSID`` and then ``CTRL.lba_4k`` of
session 3, and ``CTRL.lba_4k`` and then ``NSID`` of session 6, while the
session's commands flow. An ``NSID`` write is met by a single-LBA write every
three cycles, alternating the old and the new namespace ID, and a ``CTRL``
write by one every window. A command matched before the write began must take
the old entry and one accepted after the write completed the new one, both at
the acknowledge port and at its unit in the drain that follows. The bench
already has the twelve runs that the sign-off command allows, so the case is
part of the register run instead of a run of its own.

Four faults were put into scratch copies of the RTL. The register run fails on
each of them and passes on the RTL of the change. The results are given in the
next table.

=========================================================================== ==================================================
Fault                                                                       Result
=========================================================================== ==================================================
``update_session`` held at 0                                                ``test=regs`` fails before the new case, at the
                                                                            first commands of session 0
An ``NSID`` update that takes the table's old entry                         ``test=regs`` fails in the new case. ``test=ack``
                                                                            and one of the three ``test=random`` runs fail too
A ``CTRL`` update that keeps the old ``lba_4k``                             ``test=regs`` fails before the new case
An update that the intake drops while it holds a command in its match stage ``test=regs`` fails in the new case, and the
                                                                            register run before the case passes on it.
                                                                            ``test=ack`` and one ``test=random`` run fail too
=========================================================================== ==================================================

1.5 Report port end flag and port reset
---------------------------------------

A ``DRAIN`` write no longer waits while the report port holds a beat with
``rpt_tlast``, and the hub station keeps taking beats during the write.
``rpt_tlast`` is decided in the west strip at the edge at which a beat
becomes the head of the report port register, from a copy of the active-drain
bits, and is held with the beat. The same change gates ``cmd_ready``,
``ack_valid`` and ``rpt_tvalid`` with the output of the ``clk`` reset
synchronizer. The change was read against the Biggar-CBT Interface (sections
3, 4, 6, 7, 8 and 9) and the Biggar-CBT Specification (sections 3 and 4), and
each case in the next table was worked through the RTL before and after the
change cycle by cycle. The RTL after the change passes the twelve bench runs
of the sign-off command and the four-state reset check (``make
check-reset-x``). Both RTLs were simulated side by side in the same twelve
runs, with their ports compared at every edge, and the two reset runs were
repeated with ``test_mode`` forced high. The drain merge was also simulated
alone against a checker of Interface sections 3.4 and 8.1, called the harness
below. No synthesis, layout or timing run was made of this RTL, so the timing
rows rest on reading and on the figures of earlier runs.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
P1   none     An end marker held at the port with ``rpt_tlast`` No fault found. A drain committed three or more  ``test=stall``, with two
              while one, two or three other drains commit, from edges before the head edge clears the flag, and  drains requested under a
              six edges before the beat becomes the head of the one committed later leaves it set, on all three  held end marker. A commit
              port register to while it waits, for a beat       loads. A drain whose ``DRAIN`` write has         three edges before the
              loaded into the empty register, after a give and  completed committed at least 18 edges before,    head edge occurs once, in
              from the tail                                     because ``pready`` follows the commit by two     ``test=drain``
                                                                ``pclk`` cycles at least, so it always counts.
                                                                Each drain that commits while the beat waits is
                                                                ended by a later ``rpt_tlast``
P2   none     Two end markers in one beat, with no other drain  No fault found. Both sessions of the beat are    ``test=granule`` (four
              active and with a third drain active              left out of the test for other drains, and the   such beats),
                                                                acceptance clears both bits one edge later       ``test=workload``,
                                                                                                                 ``test=random`` with seeds
                                                                                                                 10 and 12
P3   none     An end marker accepted at the edge at which       No fault found. The acceptance clears only the   None. No bench run accepts
              another ``DRAIN`` write commits, and at each of   bits of its own sessions. The start reaches the  an end marker within three
              the two edges after it                            hub copy two edges and the west strip copy three edges of a commit
                                                                edges after the commit, and sets the bit of its
                                                                own session only
P4   none     A beat loaded into the empty port register at the No fault found. Two edges after the commit the   None at these edges
              edge at which a drain start reaches the west      drain does not yet count, and the beat can carry
              strip, two edges after its commit, and one edge   ``rpt_tlast``. Interface section 3.4 allows
              later                                             this, because the ``DRAIN`` write is still in
                                                                progress. From the third edge the drain counts
P5   none     The last beat of the only active drain, loaded    No fault found. The flag is set on all three     ``test=drain``,
              into the empty register, after a give and from    loads, and both copies clear the drain's bit one ``test=stall``
              the tail                                          edge after the acceptance
P6   none     A ``DRAIN`` write refused because its drain is    No fault found. The write is refused at its      ``test=regs``
              active, while that drain's beats wait at a held   start from the hub copy and raises no start. It
              port                                              no longer holds the hub station
P7   low      ``rst_n`` falling between two edges, at six       None in the RTL, which meets Interface section   ``test=reset_clk`` for
              points of the cycle, while a beat waits at a held 8.1 in this case. The assertion in the testbench ``cmd_ready`` and
              port and a command is offered, and rising 4       top should check ``ack_valid`` as well           ``rpt_tvalid``. None for
              cycles later. Before the change ``cmd_ready`` was                                                  ``ack_valid``
              high at 86 edges with ``rst_n`` low in
              ``test=reset_clk``, and ``ack_valid`` and
              ``rpt_tvalid`` at 4 edges each. After it no port
              was. The testbench checks ``cmd_ready`` and
              ``rpt_tvalid`` at every such edge, but
              ``ack_valid`` only from the fourth edge after the
              fall. With the gate of ``ack_valid`` removed in a
              scratch copy both reset runs pass
P8   low      ``rst_n`` falling shortly before an edge. The     Interface section 8.1 should give the ports low  None. The bench has no
              fall reaches the three ports through the          from the first edge at which ``rst_n`` has been  delays, so it cannot show
              synchronizer's clear arc, which OpenSTA does not  low for a stated time, and STA should bound that this
              time (``sta_preset_clear_arcs_enabled`` is 0 by   time from ``rst_n`` through the clear arc to the
              default), and the SDC bounds ``rst_n`` only to    three ports
              the synchronizers, at 1000 ps. With the 430 ps
              that ``cmd_*`` keep outside, a fall less than
              1430 ps before an edge, more than a ``clk``
              period, is not sure to find ``cmd_ready`` low at
              that edge. Interface section 8.1 gives no such
              margin
P9   none     ``test_mode`` at 1, with the synchronizer         No fault found. The gates take ``rst_n`` itself, None. No bench run sets
              bypassed, and ``rst_n`` asserted and released as  and the registers behind them reset at the       ``test_mode``. Both reset
              in row P7                                         second edge, as in ``func``. The ports rise 2    runs pass with it forced
                                                                edges after the release at the earliest. In      to 1
                                                                ``shift`` the path from ``rst_n`` to the ports
                                                                has 2000 ps inside the 10000 ps bound, with 4000
                                                                ps outside at each end
P10  none     ``rpt_tready`` to ``rpt_tlast`` at 1.0667 ns,     No fault found by reading. ``rpt_tready``        None. No timing run of
              with 590 ps outside, which leaves 444.7 ps after  selects among candidates from registers, one mux this RTL
              the 32 ps uncertainty                             ahead of the ``rpt_tlast`` register, as it
                                                                selects the port register's head. That path
                                                                missed by 175.2 ps in run ``flat-timing-4`` and
                                                                the acceptance registers by 32.3 ps in run
                                                                ``top-grt-20``, so the new endpoint joins a
                                                                group that already misses
P11  none     Channel station to ``rpt_tlast``. The candidates  No fault found by reading. The hop had 399.1 ps  None. No timing run of
              decode the end bits of the channel station's head of setup slack in run ``flat-timing-4``, with    this RTL
              and compare them with the west strip copy, about  only the port register's input mux behind it
              six gate levels on a hop of up to about 240 um
P12  none     Synchronizer output to ``cmd_ready``,             No fault found by reading. The rise is timed     None. No layout run of
              ``ack_valid`` and ``rpt_tvalid``, with 604.7,     from the synchronizer's second stage, although   this RTL
              554.7 and 444.7 ps inside the period. Placement   the other input of each gate stays low for two
              finds no port register for these ports any more,  more edges, so a miss there would be false.
              because the gate is not a buffer                  Placement holds neither the synchronizer nor the
                                                                registers behind the gates beside a pin, so
                                                                where they land decides the slack
P13  low      The bench's check of ``rpt_tlast``. The model     The model should judge the flag against the      None. The harness fails
              lets the flag be fixed as early as the later of   drains at the edge at which the beat is offered, the scratch copy in three
              the last edge with the port empty and the         which the bench records. The RTL meets that rule of its four runs
              acceptance of the fourth beat ahead. A scratch    in the harness
              copy that fixes a tail beat's flag as it enters
              the tail passes all twelve runs, although it
              breaks Interface section 3.4 when a drain's write
              completes while the beat waits in the tail
==== ======== ================================================= ================================================ ==========================

In the side-by-side runs an end marker was presented at least 15 edges after
its own commit, so the west strip copy, which counts a drain from the third
edge after its commit, always holds the drain before its end marker arrives.
The command and acknowledge ports of the two RTLs differed only at edges with
``rst_n`` low and from the random start of the two reset runs. The report
ports parted between 2,050 and 11,306 ns into each of the other ten runs,
each time at an edge at which the RTL before the change held its hub station
for a ``DRAIN`` write. The APB ports differed in ``test=drain`` and
``test=stall``, where ``DRAIN`` writes under a held port completed at other
edges.

The harness drives the eight links with drains of up to four extents after a
random delay, commits drains at random edges while a session's next write
waits until its hub bit has cleared, holds and releases ``rpt_tready`` at
random, and asserts ``rst_n`` for 4 to 8 cycles at random points of the cycle.
Its nine runs of 1,000,000 cycles held 549,700 drains and 508,269 beats with
end markers, 13,669 of them with two. In them 39,573 drains committed while a
beat with ``rpt_tlast`` waited, an end marker was accepted 41,114 times at the
commit edge of another drain and 224,649 times one to three edges after it,
and ``rst_n`` was asserted 14,408 times, 11,089 of them with ``test_mode``
set. The harness found no fault in the RTL. A further run that let ``rst_n``
fall at the time of an edge left ``rpt_tvalid`` high at that edge in each of
its 6 such resets, which is row P8 seen without delays. The checker of the
harness fails on each of four faults put into scratch copies of the drain
merge: the accepted head's sessions kept in the test for other drains, the
registered acceptances left out of it, a tail beat's flag fixed as it enters
the tail, and ``rpt_tvalid`` without its gate.

Five faults were put into scratch copies of the RTL and run in the bench. The
results are given in the next table.

================================================= ===================================================
Fault                                             Result
================================================= ===================================================
``ack_valid`` without its gate                    ``test=reset_clk`` and ``test=reset_apb`` pass
``cmd_ready`` without its gate                    ``test=reset_clk`` and ``test=reset_apb`` fail at
                                                  an edge with ``rst_n`` low
``rpt_tvalid`` without its gate                   ``test=reset_clk`` fails and ``test=reset_apb``
                                                  passes
The accepted head's sessions left in the test     ``test=workload``, ``test=granule`` and
                                                  ``test=random`` with seeds 10 and 12 fail
A tail beat's flag fixed as it enters the tail    all twelve runs pass
================================================= ===================================================

After this review the bench's reset assertion checks ``ack_valid`` as well
(P7), and the model judges ``rpt_tlast`` against the drains at the edge at
which the beat is first presented, with the tolerance of Interface section
3.4 for a ``DRAIN`` write still in progress (P13). With that bench the first
scratch fault fails ``test=reset_clk`` and ``test=reset_apb`` at an edge with
``rst_n`` low, and the last fails ``test=reset_clk`` (``rpt_tlast set on an end
marker presented ... while the drain of session 6 was active``), which is the
only run that sets up its case. Each gated port has since got a reset
synchronizer of its own, and the top's reset registers were split (Biggar-CBT
Specification, section 3). This review did not read those changes. Row P8
stays open: the ports' fall with ``rst_n`` is not timed, and the Interface
gives no time by which ``rst_n`` must fall ahead of an edge.

1.6 Leaf removal flags and granule doubling
-------------------------------------------

The drain engine's four-entry removal list, which dropped a request when it was
full, is replaced by a removal flag for each of the 32 physical leaves. The
directory now finds the entry to remove by comparing the flagged physical leaf
against every entry. A removal still runs only in a window without an update,
and the walk never waits for it. The granule engine's low-water doubling is now
taken once for each fall of the free leaves. It doubles again at low water only
when fewer leaves are free than at its last doubling, or when more than two
leaves have been free in between. The doubling for an update that finds no free
leaf is unchanged. The change was read against the Biggar-CBT Specification
(sections 5.2 to 5.6) and the Biggar-CBT Interface (sections 4.2, 6.2, 6.6 and
7), and each case in the next table was worked through the RTL before and after
the change cycle by cycle. Both RTLs were then simulated at the slice level on
the same stimulus, in directed sequences of these cases and in 28 random
sequences of writes, drains, port stalls and clearings. Times in the table are
those of the directed sequences.

==== ======== ================================================= ================================================ ==========================
No.  Severity Failing case                                      Fix                                              Covered by
==== ======== ================================================= ================================================ ==========================
E1   none     A walk empties a leaf in window W, and the update No fault found. The flag is set at the end of W, ``test=drain``,
              of window W+1 merges into it                      and the walk never steps the leaf that its own   ``test=stall``
                                                                window merges. The merge of W+1 clears the flag
                                                                at its window end and places its extent. Where
                                                                the leaf's empty slots need rounding, the merge
                                                                only compacts it, and the retry that places the
                                                                extent goes ahead of every removal
E2   none     A freed leaf is flagged again by a walk (E3), and No fault found. A split takes only the lowest    Not in a bench run. No
              a split needs a free leaf before the removal of   free leaf, which the directory registers from    bench run flags a freed
              that flag runs                                    the free map a cycle ahead. The flag of that     leaf
                                                                leaf is cleared in every cycle from the second
                                                                cycle after the leaf is freed, and a set in the
                                                                same cycle loses. No split took a flagged leaf
                                                                in any simulation. Up to 4 such flags were
                                                                raised in a directed sequence of E3, each
                                                                cleared as the lowest free leaf or by a removal
                                                                that found no entry
E3   none     A removal in cycle 1 of a window whose walk step  No fault found. The walk's search in cycle 1     ``test=rate`` (three such
              reads the same leaf, for leaves of one row and of sees the directory from before the removal, so   windows, none with a
              two rows, in entry 0 and above it                 the walk steps the freed leaf, writes its empty  second flag)
                                                                row back in cycle 5 and may flag it again. That
                                                                flag is cleared as in E2. No op writes the leaf
                                                                in the same window, because the window carries
                                                                no update. After a removal of entry 0 the walk
                                                                finds the entry that moved down and restarts
                                                                there at row 0
E4   high     The walk steps row 0 of a leaf of two rows in the Repaired after this review. A walk decision that ``test=stall``, phase
              window of its removal, and the split of the next  finds a reason to restart (another leaf at the   "freed leaf walk", which
              window takes the freed leaf. Leaf 1 (fill 24,     position, or a merge into the walk's leaf) now   lost 16 extents in 2 of
              emptied by a drain up to generation 19) is        clears the row 1 step, so a leaf removed and     its 9 alignments before
              removed at 2,043 ns, where the walk of a drain up taken again restarts at row 0 (Specification     the repair
              to generation 20 steps its row 0. Leaf 0 now      section 5.6)
              covers the range and holds 32 extents, units 0 to
              62 two apart, written at generation 20 and
              acknowledged ``TRACKED`` while the port was held.
              A write of unit 100 splits it at 2,053 ns, and
              leaf 1 takes the upper half with fence 32. At
              2,056 ns the walk finds leaf 1 at its position 64
              with no merge since its row 0 step, so it steps
              row 1, sends unit 100 and flags leaf 1 as empty
              from the old row 0. Leaf 1 is removed at 2,067 ns
              with 16 extents (units 32 to 62), and a drain up
              to generation 20 after the writes reports units 0
              to 30 only. The RTL before the change loses the
              same 16 extents at 2,073 ns
E5   none     The only leaf emptied by a drain (fill 20), and   No fault found. The removal finds the leaf in    Every run. ``test=drain``
              walked again at once by a second drain            entry 0 with no entry above it, so it sets the   and ``test=granule`` check
                                                                fill to 0 and leaves the free map. STAT then     STAT after it
                                                                reads 32 free leaves and the level returns to 0.
                                                                The second flag of the leaf is removed in the
                                                                same way
E6   none     A drain up to generation 20 empties 20 of 23      No fault found. The 20 flags are held through    ``test=drain`` (20 flags
              leaves while one update a window rewrites the top the updates, with STAT at 9 free leaves, and the at once), ``test=granule``
              leaves, and the updates then stop                 20 removals run one a window once the updates    (31 flags at once)
                                                                stop, which leaves 29. Before the change 16 of
                                                                the 20 requests were dropped, and STAT read 13
                                                                with 16 empty leaves left
E7   none     ``CTRL.enable`` written 0 while 21 flags are set  No fault found. Clearing resets the flags and    Not in a bench run.
              and updates run                                   the request in its first cycle and masks         ``test=drain`` disables a
                                                                ``rm_en``. After the re-enable STAT reads 32     session during a drain,
                                                                free leaves at level 0, and the next writes and  with no flag set
                                                                their drain pass
E8   none     ``rst_n`` for 4 cycles while 21 flags are set     No fault found. The flags are reset with the     ``test=reset_clk`` (one
                                                                drain engine. The removal leaf and the           reset with a flag set)
                                                                directory's removal index have no reset, but no
                                                                removal is selected before a flag is set again,
                                                                and ``remove_live`` follows the flags a cycle
                                                                later. STAT reads 32 free leaves, level 0 and
                                                                the mark set. ``make check-reset-x`` passes
E9   none     A whole-leaf drain by the merge (Specification    No fault found. The merge drains only stored     ``test=drain``,
              section 5.6) that leaves its leaf without extents extents and places the op's own extent in the    ``test=stall``,
                                                                result. A pass that only compacts places none,   ``test=rate``,
                                                                and its retry into the same leaf follows in the  ``test=granule`` (1 to 6
                                                                next window. No simulated whole-leaf drain left  whole-leaf drains each)
                                                                an empty leaf
E10  none     Units 16 apart, one every 40 cycles, take leaves  No fault found. The granule doubles at 2, 1 and  ``test=granule`` (4 to 6
              at levels 0 to 3, and every leaf is reworked      0 free leaves and once more for a missing leaf,  low-water doublings in
              before the free leaves fall again                 to level 4, where the writes coalesce. Before    each slice)
                                                                the change it doubled eight times while 2 or 1
                                                                leaves were free, to level 8
E11  none     Units 4 or 8 apart, one every 6 or 8 cycles, so   No fault found. No doubling is taken at 1 free   ``test=granule`` (slices 0
              that the free leaves fall from 2 to 0 while the   leaf while a leaf is still stale (Specification  and 1)
              rework of the first doubling runs                 section 5.5). At 0 the update that finds no leaf
                                                                doubles the granule once a window until it fits,
                                                                to level 2 or 3. The low-water mark then holds
                                                                0, so the end of the rework brings no further
                                                                doubling. Before the change the granule went on
                                                                to level 8
E12  none     A drain returns 4 leaves after the first          No fault found. The low-water mark returns to 3  ``test=granule`` (3 to 5
              doubling, from 2 free leaves to 6, and the writes above 2 free leaves, so the next fall to 2       such doublings in each
              then take them again                              doubles once more and the falls to 1 and 0       slice)
                                                                follow, to level 4. A return from 1 to 2 free
                                                                leaves keeps the mark at 1, so the next fall to
                                                                1 does not double and a fall to 0 does. That
                                                                return was read, not simulated
E13  none     Units 512 apart, which never coalesce, up to      No fault found. Missing leaves double the        Not in a bench run.
              level 8                                           granule in 7 consecutive windows, to level 8,    ``test=granule`` reaches
                                                                where the updates are dropped and raise the      level 4
                                                                wholly-dirty mark. No doubling is taken at level
                                                                8, and the level returns to 0 once a drain has
                                                                emptied the slice
==== ======== ================================================= ================================================ ==========================

Every edge of the slice simulations was checked for a free map that agrees with
the free count, for a physical leaf held by more than one entry or both held and
free, for a removal of an entry that holds an extent, and for a split that takes
a flagged leaf. At each quiet point the slice had to hold no empty leaf, and
STAT had to give 32 free leaves less those holding extents. A final drain up to
the current generation had to report every unit written before it. On the RTL after
the change every sequence passed except that of E4. On the RTL before the change
E4 failed in the same way, and the leaves left empty by dropped requests failed
E6, a sequence of drains between doublings and 5 of the 28 random sequences.
The unit check does not count a write that follows a drain request and lies
under an extent that the drain read before the write, so the loss of E4 was
found by the removal check and confirmed from the report of the last drain.

The twelve bench runs pass on the RTL after the change, and the four-state
reset check (``make check-reset-x``) passes. The bench was not run on the RTL
before the change. The bench runs named in the table were found by counting
each case in a scratch copy of the slice during the twelve runs. That copy is
not part of the design, and the bench itself checks none of these cases inside
the slice.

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
