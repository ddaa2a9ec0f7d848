==========================
Biggar-CBT Interface
==========================

.. ---------------------------------------------------------------------------
.. interface.rst - ports, registers and observable behaviour
.. ---------------------------------------------------------------------------

1. Overview
===========

Biggar-CBT records which 4 KiB units of up to eight namespaces have been
written while those namespaces are being migrated. Each write descriptor on the
command port is matched against eight sessions, is acknowledged in command
order, and is recorded by the tracker slice of its session as an extent. On
request a slice drains its extents onto the report port.

This document gives everything that is visible at the ports and registers of
the top (``biggar_cbt``) and of the tracker slice (``cbt_slice``). It is the
reference for the testbench and its model.

2. Conventions
==============

A transfer on a valid/ready port takes place at a rising edge of ``clk`` at
which both signals are high. Latencies are counted in ``clk`` edges from the
edge at which the command transfer takes place. A unit is 4 KiB of namespace
space. A range of units is written ``[first, last]`` and includes both ends.

Generations are 8-bit numbers that wrap. Generation ``a`` is at or below
generation ``b`` when ``(b - a) mod 256 < 128``. Software must drain or clear a
session at least once in every 127 generation bumps for this order to hold.

3. Top-Level Ports
==================

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the table below.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     core clock, 937.5 MHz
``rst_n``       in    1     ``clk`` domain reset, active low, asynchronous assertion
``pclk``        in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in    1     APB domain and session setup reset, active low
``scan_en``     in    1     scan shift enable, 0 in functional mode
``test_mode``   in    1     bypasses the reset synchronizers, 0 in functional mode
``scan_in``     in    5     scan chain inputs (chains 0 to 3 ``clk``, chain 4 ``pclk``)
``scan_out``    out   5     scan chain outputs
=============== ===== ===== ==========================================================

3.2 Command port
----------------

The command port takes one write descriptor per cycle. The fields of
``cmd_data`` are given in the next table.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``cmd_valid``   in    1     descriptor valid
``cmd_ready``   out   1     low only while the ``clk`` domain is in reset
``cmd_data``    in    128   descriptor, fields below
=============== ===== ===== ==========================================================

============ ========= ==================================================================
Field        Bits      Description
============ ========= ==================================================================
``nsid``     31:0      namespace ID
``slba``     95:32     starting LBA
``nlb``      111:96    number of logical blocks, zero-based as in NVMe (``nlb + 1`` LBAs)
``tag``      127:112   returned unchanged on the acknowledge port
============ ========= ==================================================================

3.3 Acknowledge port
--------------------

The acknowledge port has no ready. Every accepted command gets exactly one
acknowledge, in command order, at most one per cycle.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``ack_valid``   out   1     one acknowledge this cycle
``ack_tag``     out   16    tag of the command
``ack_status``  out   2     outcome, codes below
=============== ===== ===== ==========================================================

The status codes are given in the next table.

====== ============= ======================================================================
Code   Name          Meaning
====== ============= ======================================================================
0      ``TRACKED``   the write is queued in its session's slice and will be recorded
1      ``DIRTY``     the write was absorbed by the session's wholly-dirty mark (section 6.4)
2      ``UNTRACKED`` no enabled session matched the namespace ID, or the matched session
                     was being disabled when the write reached its slice
3      reserved      never returned
====== ============= ======================================================================

3.4 Report port
---------------

The report port is an AXI4-Stream master with two 64-bit lanes. Lane 0 is
``rpt_tdata[63:0]`` with ``rpt_tkeep[7:0]`` and ``rpt_tuser[3:0]``. Lane 1 is
``rpt_tdata[127:64]`` with ``rpt_tkeep[15:8]`` and ``rpt_tuser[7:4]``.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``rpt_tvalid``  out   1     beat valid, held with its data until accepted
``rpt_tready``  in    1     beat accepted
``rpt_tdata``   out   128   two extents
``rpt_tkeep``   out   16    ``8'hFF`` for a lane that carries an extent, else ``8'h00``
``rpt_tuser``   out   8     per lane: bit 3 end of drain, bits 2:0 session
``rpt_tlast``   out   1     the beat ends the last active drain
=============== ===== ===== ==========================================================

A lane carries one of three things. An extent has ``tkeep`` all ones and the end
bit clear. An end marker has ``tkeep`` zero and the end bit set, and closes one
session's drain. An empty lane has ``tkeep`` zero, the end bit clear and session
0. Lane 1 is used only when lane 0 is. Every beat carries at least one extent or
end marker. The transfers of one session appear in the order in which its slice
sent them, lane 0 before lane 1 within a beat.

``rpt_tlast`` is set on the beat that carries the end marker of a drain when no
other drain is active at the edge at which that beat is first presented. A beat
keeps the ``rpt_tlast`` with which it was presented, and a drain that becomes
active while the beat waits is ended by a later ``rpt_tlast``. A drain is active
from the completion of its APB request until its end marker is accepted. A
drain whose ``DRAIN`` write is still in progress when a beat is presented may
count as active for that beat.

The extent format on the report port is given in the next table.

============== ======= ===================================================================
Field          Bits    Description
============== ======= ===================================================================
``start``      35:0    first unit
``length_m1``  54:36   number of units minus one
``generation`` 62:55   newest generation of the writes that the extent holds
``coarse``     63      the extent may cover units that were not written
============== ======= ===================================================================

The whole-namespace extent has ``start`` all ones, ``length_m1`` all ones,
``coarse`` set and the generation of the wholly-dirty mark. It stands for every
unit of the namespace.

3.5 APB3 port
-------------

The APB3 slave is on ``pclk``. ``paddr[1:0]`` are ignored. Every access takes
at least two ``pclk`` cycles in the access phase, because registers other than
``ID`` and ``STATUS`` are in the ``clk`` domain. No access waits on the report
port.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``psel``        in    1     select
``penable``     in    1     access phase
``pwrite``      in    1     write
``paddr``       in    12    byte address
``pwdata``      in    32    write data
``prdata``      out   32    read data, valid with ``pready``
``pready``      out   1     access complete
``pslverr``     out   1     access failed and had no effect
=============== ===== ===== ==========================================================

4. Registers
============

4.1 Map
-------

The register map is given below. Session ``n`` (0 to 7) has its registers at
``0x100 + 0x20 * n``. Addresses not listed read as zero, ignore writes and
complete without error.

========================= ====== =========================================================
Address                   Access Register
========================= ====== =========================================================
``0x000``                 RO     ``ID``, reads ``0x43425401``
``0x004``                 RO     ``STATUS``
``0x100 + 0x20n + 0x00``  RW     ``CTRL``
``0x100 + 0x20n + 0x04``  RW     ``NSID``
``0x100 + 0x20n + 0x08``  RW     ``GEN``
``0x100 + 0x20n + 0x0C``  RW     ``DRAIN``
``0x100 + 0x20n + 0x10``  RO     ``STAT``
``0x100 + 0x20n + 0x18``  RW     ``UPDATES``
``0x100 + 0x20n + 0x1C``  RW     ``BUSY``
========================= ====== =========================================================

4.2 Fields
----------

The fields of each register are listed in the next table. Reserved bits read as
zero.

============ ======= ====== ================================================================
Register     Bits    Reset  Field
============ ======= ====== ================================================================
``STATUS``   0       0      ``clk`` domain out of reset (synchronized into ``pclk``)
``STATUS``   15:8    0      drain active, one bit per session. Set when the ``DRAIN`` write
                            completes, and clear at most 4 ``pclk`` cycles after the end
                            marker is accepted
``CTRL``     0       0      ``enable``: write 1 to enable the session, 0 to disable it
``CTRL``     1       0      ``lba_4k``: LBA size is 4096 bytes when set, else 512 bytes
``CTRL``     8       0      ``active``: the session matches commands (read only)
``CTRL``     9       0      ``clearing``: the slice is clearing its state (read only)
``CTRL``     23:16   32     ``merge_width``: merge step width in extents (read only)
``NSID``     31:0    0      namespace ID of the session
``GEN``      7:0     0      current generation
``DRAIN``    7:0     0      write: start a drain up to this generation. read: last tag written
``DRAIN``    8       0      drain in progress in the drain engine (read only, section 9)
``STAT``     5:0     32     free leaves, 32 while the slice holds no extent, once the leaves
                            that a drain emptied have been removed (one in each window
                            without an update, Specification section 5.6)
``STAT``     11:8    0      granule level ``g``: the granule is ``2**g`` units (0 to 8)
``STAT``     16      0      wholly-dirty mark set
``STAT``     31:24   0      generation of the wholly-dirty mark
``UPDATES``  31:0    0      updates taken from the queue. Any write clears ``UPDATES`` and ``BUSY``
``BUSY``     31:0    0      ``clk`` cycles in which the queue held an update. Any write clears both
============ ======= ====== ================================================================

``NSID`` and ``CTRL.lba_4k`` are reset by ``presetn`` alone. ``CTRL.enable``
and ``GEN`` are reset by ``presetn`` alone. ``STAT``, ``UPDATES``, ``BUSY`` and
``DRAIN`` are reset by ``rst_n``. The ratio ``BUSY / UPDATES`` is the mean number
of cycles per update while the queue is not empty.

4.3 Errors
----------

An access completes with ``pslverr`` set, and has no effect, in these cases:

- any address but ``ID`` and ``STATUS`` when the ``clk`` domain is in reset at
  the moment the bridge would perform the access there. An access that the
  ``clk`` side has already performed completes without error and keeps its
  effect, even if a ``clk`` reset follows before ``pready``;
- a write to ``DRAIN`` of a session that is not active, or whose drain is still
  active (``STATUS`` bit ``8 + n``).

5. Command Processing
=====================

5.1 Session match and unit conversion
-------------------------------------

A command matches session ``n`` when ``CTRL.active`` of that session is set and
its ``NSID`` equals the command's ``nsid``. Where several sessions match, the
lowest numbered one wins. With 512-byte LBAs the units are
``[slba >> 3, (slba + nlb) >> 3]``, and with 4 KiB LBAs ``[slba, slba + nlb]``.

The tracked space is units 0 to ``2**36 - 2``. A write whose last unit lies
beyond it, or whose ``slba + nlb`` overflows 64 bits, cannot be recorded. It
raises the session's wholly-dirty mark and is acknowledged ``DIRTY``.

5.2 Acknowledge
---------------

A command that matches no session is acknowledged ``UNTRACKED`` as soon as all
older commands have been acknowledged, and at the earliest three edges after it
was accepted. A command that matches a session is acknowledged with the status
that its slice returns. Without contention every acknowledge comes at most 11
edges after its command was accepted. The acknowledge latency of a matched
command is fixed and is the same for all eight sessions.

The slice returns ``TRACKED`` when the update enters its queue, and ``DIRTY``
when the queue already holds 16 updates, when the session's wholly-dirty mark
absorbs the write (section 6.4), or when the write lies beyond the tracked
space. It returns ``UNTRACKED`` when the session is clearing.

6. Tracking
===========

6.1 Extents
-----------

Each slice holds up to 1,024 extents of its session. Extents never overlap, and
an extent never crosses a multiple of ``2**19`` units. Each write is recorded as
the range of units that it touched, rounded outward to the current granule and
split at each multiple of ``2**19``. The slice coalesces a new range with the
extents that it overlaps or abuts where they lie in the same leaf (section 7),
so adjacent extents in different leaves may remain separate. A merged extent
takes the generation of the write merged into it, which is the newest of its
parts because ``GEN`` only moves forward. ``GEN`` must therefore not be
decreased while the session holds extents. Its coarse flag is the OR of its
parts' flags. Where a granule rework coalesces several stored extents without a
new write, the result takes the session's current generation, which may defer
its units to a later drain but never drops them.

Each queued update carries the session's generation at the moment it entered
the queue.

6.2 Granule
-----------

The granule starts at one unit (4 KiB). When the free leaves of a slice fall to
two or fewer, the granule is doubled, up to 256 units (1 MiB). It is doubled
again only when the free leaves fall further, or when an update needs a leaf
that is not there (below), and a fall to two or fewer after more than two
leaves were free doubles it once more. A new granule
applies at once to updates merged after it. Stored extents are rounded outward
to the granule, within their leaf's key range, and coalesced whenever their leaf
is rewritten. An extent rounded at a granule above one unit, or made from a
write rounded so, has its coarse flag set. The granule returns to one unit when
a drain leaves the slice without extents.

An update that would need a new leaf when none is free is retried with the
granule doubled. At a granule of 256 units it is dropped and raises the
wholly-dirty mark.

6.3 Queue
---------

A slice takes one update from its queue every 6 cycles at a merge compare
width of 32, or every 7 cycles at a width of 16. An update that spans leaves or
crosses a multiple of ``2**19`` units is merged in pieces, one piece per update
slot. The queue never stalls the command port.

6.4 Wholly-dirty mark
---------------------

Each session has a wholly-dirty mark with a generation. The mark is raised by a
write that is dropped (full queue, no free leaf at the largest granule, or
beyond the tracked space) and by the end of a ``clk`` reset while the session is
enabled. Raising a clear mark gives it the session's current generation.
Raising a set mark gives it the newer of its own and the current generation.

While the mark is set, a write whose generation is at or below the mark's is
absorbed by it and acknowledged ``DIRTY``. A write of a newer generation is
recorded as usual.

6.5 Drain
---------

Writing ``T`` to ``DRAIN`` starts a drain up to generation ``T``. The drain
begins only after every update that was in the slice's queue when the request
reached the slice has been merged. It first sends the whole-namespace extent if
the wholly-dirty mark is set, and clears the mark if its generation is at or
below ``T``. It then walks the extents in ascending order of start unit, sends
each extent whose generation is at or below ``T`` and removes it from the slice.
Extents of a newer generation stay. Every drain ends with exactly one end
transfer, which appears on the report port as an end marker.

The report of a drain up to ``T`` holds every unit of every write of the
session that was acknowledged ``TRACKED`` before the ``DRAIN`` write began, that
had a generation at or below ``T``, that no earlier drain reported, and whose
extent holds no write of a newer generation. Because an extent takes the newest
generation of its parts, a write that shares an extent with a newer write is
deferred to the drain that reports the newer one. With a granule of one unit,
two writes share an extent only where their ranges overlap or abut. A drain up
to the current generation, with no write in flight, leaves the slice holding no
extent of that session's earlier writes. A write
acknowledged ``DIRTY`` is covered by the whole-namespace extent of the first
drain whose ``T`` is at or above the mark's generation at the time of the
write. An extent with the coarse flag clear covers only units that were written
to the session since it was last cleared. Within one drain, the extents other
than the whole-namespace extent come in strictly ascending, non-overlapping
order of start unit.

Each slice sends at most one extent per cycle. The report port carries up to two
extents per cycle from two different slices.

6.6 Disabling a session
-----------------------

Writing 0 to ``CTRL.enable``, or a ``presetn`` reset, disables the session. The
session stops matching at once, and its slice clears its directory, queue,
wholly-dirty mark and granule. A drain in progress ends with its end transfer;
extents that it has already sent stay valid. ``CTRL.clearing`` is set until the
clearing has finished. The clearing finishes once a drain in progress has ended
(section 9), so a stalled report port can keep ``CTRL.clearing`` set. A write
of 1 to ``CTRL.enable`` during the clearing is kept and takes effect once the
clearing has finished, and ``CTRL.active`` then rises.

The disable takes effect at one ``clk`` edge while its write is in progress,
so the end transfer of a drain can be accepted before the write completes. A
drain that a disable ends sends only the transfers already on their way to the
report port. Its report therefore need not hold the whole-namespace extent or
the writes that section 6.5 would otherwise require.

7. Requests That Meet
=====================

The outcome where two requests meet on one leaf, session or register is given
in the next table.

================================================ =============================================
Case                                             Outcome
================================================ =============================================
two updates to one leaf                          merged in queue order, each sees the other's
                                                 result
update and drain on one leaf                     the slice merges the update and drains the
                                                 leaf in one step, or in either order. An
                                                 extent is never lost and never sent twice
                                                 by one drain
update and granule doubling on one leaf          the merge rounds the leaf's extents and the
                                                 update together
drain request against queued updates             the updates queued before the request merge
                                                 first (section 6.5)
write acknowledged after a drain request         may or may not be in that drain's report
generation bump against writes in flight         a command accepted after the ``GEN`` write
                                                 completed carries the new generation. A
                                                 command acknowledged before the write began
                                                 carries the old one. Otherwise either
two sessions with one namespace ID               the lowest numbered active session takes
                                                 every matching write
``NSID`` or ``CTRL.lba_4k`` written while         commands matched before the write began use
enabled                                          the old value, those accepted after it
                                                 completed use the new one. Otherwise either
``CTRL.enable`` written 0 while enabled          commands accepted before the write began are
                                                 matched, those accepted after it completed
                                                 are acknowledged ``UNTRACKED`` as unmatched.
                                                 Otherwise either. A drain of the session may
                                                 end at any point of the write (section 6.6)
``CTRL.enable`` written 1 while disabled and not  commands accepted after the write completed
clearing                                         match the session, those accepted before it
                                                 began do not. Otherwise either. A write
                                                 during a clearing takes effect when the
                                                 clearing has finished (section 6.6)
``DRAIN`` written while that drain is active      ``pslverr``, no effect
access while the ``clk`` domain is in reset      ``pslverr``, no effect (``ID`` and ``STATUS``
                                                 excepted)
two drains of different sessions                 interleaved on the report port, each session
                                                 in order with its own end marker
================================================ =============================================

8. Resets
=========

8.1 Behaviour
-------------

``rst_n`` resets the ``clk`` domain: intake, broadcast, acknowledge, drain
merge, and every slice's extents, queue, pipelines, granule, counters and drain.
It keeps the session setup (``NSID``, ``CTRL``, ``GEN``). Commands accepted but
not acknowledged before the reset are never acknowledged, and a drain in
progress ends without an end marker. ``cmd_ready``, ``ack_valid`` and
``rpt_tvalid`` fall when ``rst_n`` falls, without waiting for a ``clk`` edge.
They are low at every ``clk`` edge at which ``rst_n`` is low, and stay low until
the domain has left reset. When the reset ends, every enabled session raises
its wholly-dirty mark at its current generation, because writes may have been
lost.

``presetn`` resets the APB slave and, through a synchronizer, the session setup
in the ``clk`` domain. Every session is disabled and cleared as in section 6.6.
Extents, acknowledges and drains of other sessions are not affected, since
every session is disabled.

Both resets together reset everything. Either may end first.

8.2 Minimum length
------------------

Both resets assert asynchronously and are released through two-stage
synchronizers, so each clock domain sees at least two edges in reset. The
minimum lengths are given in the next table.

=========== ================= ===============================================================
Reset       Minimum low time  Reason
=========== ================= ===============================================================
``rst_n``   4 ``clk`` cycles  two synchronizer stages and the registered reset fan-out tree
``presetn`` 2 ``pclk`` cycles two ``pclk`` stages, after which the ``clk`` copy has been
                              asserted for many ``clk`` edges
=========== ================= ===============================================================

``cmd_ready`` rises at most 4 ``clk`` edges after ``rst_n`` rises. APB accesses
may start in the first ``pclk`` cycle after ``presetn`` rises.

9. Tracker Slice Ports
======================

The slice is hardened once and placed eight times. Its ports are listed by
interface in the next table. All are on ``clk``.

=============== ===== ===== ==================================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================================
``clk``         in    1     core clock
``rst_n``       in    1     tracker reset, synchronous, active low
``cfg_rst_n``   in    1     session setup reset, synchronous, active low
``scan_en``     in    1     scan shift enable
``test_mode``   in    1     test mode
``scan_in``     in    4     scan chain inputs
``scan_out``    out   4     scan chain outputs
``bc_valid``    in    1     an update for this slice
``bc_start``    in    36    first unit
``bc_blocks``   in    16    number of units minus one
``bc_dirty``    in    1     the write lies beyond the tracked space
``st_valid``    out   1     status of one update, exactly two edges after ``bc_valid``
``st_status``   out   2     status code (section 3.3)
``st_active``   out   1     the session is enabled and not clearing
``ctl_valid``   in    1     register access to this slice
``ctl_write``   in    1     write
``ctl_addr``    in    3     register, ``paddr[4:2]`` of the session block
``ctl_wdata``   in    32    write data, bits 7:0 read, bits 31:8 tied low by the top
``ctl_rdata``   out   32    read data, valid two edges after ``ctl_valid`` and held
``drn_valid``   out   1     drain link transfer valid
``drn_ready``   in    1     drain link transfer accepted
``drn_last``    out   1     end transfer, carries no extent
``drn_data``    out   64    extent (section 3.4), zero in an end transfer
``fti_valid``   in    1     feedthrough input valid
``fti_ready``   out   1     feedthrough input accepted
``fti_last``    in    1     feedthrough input end transfer
``fti_data``    in    64    feedthrough input extent
``fto_valid``   out   1     feedthrough output valid
``fto_ready``   in    1     feedthrough output accepted
``fto_last``    out   1     feedthrough output end transfer
``fto_data``    out   64    feedthrough output extent
=============== ===== ===== ==================================================================

``rst_n`` and ``cfg_rst_n`` are held low for at least 4 edges.

The drain link and the feedthrough each leave the slice from a two-entry
buffer with a registered ready. The feedthrough buffer runs from ``fti_*`` to
``fto_*`` and has no other function. The drain port buffer takes the drain
engine's transfers. ``drn_*`` and ``fto_*`` are driven from the head registers
of their buffers, and ``drn_ready`` and ``fto_ready`` load only the registers
of their own buffer. ``fti_ready`` is decoded from the feedthrough buffer's
count register. Neither a link nor a feedthrough therefore has a combinational
path through the slice, and a ready that enters the slice reaches registers
only.

A transfer is held on its port, with its ``last`` and data, until it is
accepted. ``drn_last`` and ``fto_last`` carry meaning only while their
``valid`` is high. While the receiving ready stays high each port carries one
transfer a cycle. The timing of the two buffers is given in the next table,
counted in edges as in section 2.

=============================== ===================================================================
Path                            Timing
=============================== ===================================================================
``fti_*`` to ``fto_*``          a transfer taken at ``fti_*`` at edge ``e`` is accepted at ``fto_*``
                                at edge ``e + 1`` at the earliest
drain engine to ``drn_*``       one edge in the buffer, after the engine's own link register
                                (Biggar-CBT Specification, section 5.6)
``fto_ready`` to ``fti_ready``  ``fti_ready`` is low while the buffer holds two transfers, so it
                                changes only at an edge and never with ``fto_ready``
=============================== ===================================================================

A drain ends in the slice, and ``DRAIN`` bit 8 falls, at the edge at which its
end transfer enters the drain port buffer. The end transfer, and at most one
extent ahead of it, may then still wait at ``drn_*``. The session's drain stays
active at the top until the end marker is accepted at the report port, so a
new drain of the session cannot begin before they have left.

Disabling a session in mid-transfer empties neither buffer, so the transfers
in them are sent and the drain's end transfer follows them (section 6.6).
``rst_n`` empties both buffers at its first edge. ``drn_valid`` and
``fto_valid`` are low and ``drn_last`` and ``fto_last`` are 0 from that edge,
and the transfers that the buffers held are lost, as is the drain in progress
(section 8.1). ``drn_data`` and ``fto_data`` are not reset. From the first
edge of the reset until it ends, ``fti_ready`` is high and a transfer taken at
``fti_*`` is dropped.

The slice registers that ``ctl_addr`` selects are ``CTRL`` (0), ``GEN`` (2),
``DRAIN`` (3), ``STAT`` (4), ``UPDATES`` (6) and ``BUSY`` (7), with the fields
of section 4.2 that the slice holds. ``NSID`` and ``CTRL.lba_4k`` are held in
the top. ``ctl_valid`` is high for one edge per access, and accesses are at
least 4 edges apart.
