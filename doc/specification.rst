============================
Biggar-CBT Specification
============================

.. ---------------------------------------------------------------------------
.. specification.rst - design, clocking, units and floorplan
.. ---------------------------------------------------------------------------

1. Design
=========

Biggar-CBT is the changed-block range tracker of a live-migration NVMe SSD
controller. It sits beside the NVMe front end on the 937.5 MHz DRAM-side fabric
clock, in ASAP7. A write descriptor enters at the west edge, is matched against
eight migration sessions and is broadcast to eight tracker slices. The slice
that owns the session records the write as a 64-bit extent in SRAM. On request
a slice drains its extents, and the top merges the eight drain links onto one
128-bit AXI4-Stream report port. The ports, registers and observable behaviour
are given in the Biggar-CBT Interface document.

The design has two levels, named in the table below.

============== ============== ========= ============================ ======================
Level          Module         Instances Size                         Macros
============== ============== ========= ============================ ======================
Top            ``biggar_cbt`` 1         about 15,000 own cells       8 slices
Partition      ``cbt_slice``  8         about 104,000 cells          4 ``fakeram7_64x256``
============== ============== ========= ============================ ======================

The slice is hardened once and placed eight times as ``u_slice_0`` to
``u_slice_7``. Session ``n`` is always served by ``u_slice_n``.

2. Clocks and Modes
===================

The two clocks are asynchronous to each other.

========= ========= =============================== ==========================================
Clock     Period    Origin                          Domain
========= ========= =============================== ==========================================
``clk``   1.0667 ns LPDDR5X CK for 7,500 MT/s       intake, broadcast, slices, drain merge,
                                                    acknowledge, clock half of the APB bridge
``pclk``  10 ns     APB                             APB slave, ``ID`` and ``STATUS``
========= ========= =============================== ==========================================

Setup uncertainty is 32 ps and hold uncertainty 8 ps on both clocks. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well.

Two modes are timed. ``func`` holds ``scan_en`` and ``test_mode`` at 0.
``shift`` holds both at 1 and runs ``clk`` and ``pclk`` at 100 MHz, and the
tester holds ``rst_n`` and ``presetn`` released while it shifts. Scan chains
never mix the two clocks, so no lockup latch is needed between domains.
Clock gates are inferred in synthesis as ASAP7 ``ICGx1`` cells with their
``SE`` pin on ``scan_en``.

3. Resets
=========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
asserts asynchronously and is released through a two-stage synchronizer
(``cbt_reset_sync``) in the top. ``presetn`` is also synchronized into ``clk``,
where it resets the session setup and the clock half of the APB bridge, and
``rst_n`` is synchronized into ``pclk``, where it tells the APB slave that the
``clk`` domain is in reset. Only the synchronizers have asynchronous resets.
All other flip-flops reset synchronously, so that they map to ASAP7 scan
flip-flops, which have no asynchronous reset. In ``test_mode`` each
synchronizer passes its raw reset, so that reset is controllable during scan.

The slice therefore receives two registered resets, ``rst_n`` for the tracker
state and ``cfg_rst_n`` for the session setup. Each slice takes them from a
register pair of its own, placed beside it and loaded from the top units'
reset registers, so a slice leaves reset one edge after the top units and no
reset net crosses the die in one cycle. The drain merge takes its reset from
two copies of the top units' register. The copy in the hub resets the receive
buffers and the arbiter. The copy in the report channel resets the hub and
channel stations of the report stream and the drain bookkeeping beside them.
Both copies are loaded from the same synchronizer output at the same edge, so
they leave reset on the same edge as the other top units. The behaviour of
each reset alone and the minimum lengths are given in the Biggar-CBT Interface
document, section 8.

The registers behind ``cmd_ready``, ``ack_valid`` and ``rpt_tvalid`` take
their reset from the top units' reset register, so they reset only at the
second ``clk`` edge after ``rst_n`` falls. Each of these ports is gated with
the output of an ``rst_n`` synchronizer of its own, which falls with
``rst_n``, so that no transfer takes place at those two edges. The three are
copies of the top units' synchronizer, so that each can be placed beside its
port. A copy may release one edge earlier or later than the synchronizer of
the top units. This is harmless, because the port register holds 0 until the
second edge after that synchronizer releases.

4. Top-Level Units
==================

The top has five units, each a module of its own.

=================== ============================================================ ===================
Unit                Function                                                     Placement
=================== ============================================================ ===================
``cbt_intake``      command port register, copy of the session table, session    west strip
                    match, LBA to unit conversion, range check
``cbt_broadcast``   launch register, hub station for columns 2 and 3, one        west strip, spine,
                    select line per slice                                        hub
``cbt_ack``         status return stations, in-order release, ``ack_*``          west strip, hub
                    port register
``cbt_drain_merge`` link receive buffers, two-lane packing, end markers and      hub, west strip
                    ``rpt_tlast``, report port register
``cbt_control``     APB3 slave, ``pclk`` to ``clk`` bridge, ``NSID`` and         hub, south end
                    ``lba_4k`` table with one entry update a write to the
                    intake's copy, control bus to slices
=================== ============================================================ ===================

4.1 Command and acknowledge pipeline
------------------------------------

The command pipeline is fixed, so that matched commands are acknowledged in
order without a reorder buffer. The registers from the accepting edge are given
below for the farthest slices (columns 2 and 3). Columns 0 and 1 take the
broadcast one edge earlier, and their status is delayed by one edge in the hub
so that all slices return status on the same edge.

===== ===================================================================================
Edge  Register
===== ===================================================================================
0     command accepted into the port register
1     session match and unit conversion
2     broadcast launch in the west strip
3     hub station (slice input register in columns 0 and 1)
4     slice input register, columns 2 and 3
5     slice queue entry or wholly-dirty mark, slice status register
6     hub status station
7     status collected in the west strip
8     ``ack_*`` port register
===== ===================================================================================

A matched command is therefore acknowledged 8 edges after it was accepted,
three under the bound of 11. The acknowledge unit holds a 16-entry in-order
queue of tags, written at edge 2 from a register after the session match. An
unmatched command has its status from edge 2 and leaves as soon as it reaches
the head of the queue.

4.2 Drain merge
---------------

Each link ends in a two-entry receive buffer in the hub. A round-robin arbiter
takes up to two transfers a cycle, from two different links, into a two-lane
beat. The beat passes a station at the hub's south end and one in the report
channel, each a two-entry buffer with a registered ready, before the report
port register in the west strip, which is a buffer of the same kind. A bit per
session in the hub records an active drain from the ``DRAIN`` write until its
end marker is accepted, for ``STATUS`` and for refusing a second ``DRAIN``
write. A copy of these bits in the west strip decides ``rpt_tlast`` at the
edge at which a beat becomes the head of the port register, and the port
register then holds it with the beat.

5. Tracker Slice
================

5.1 Storage
-----------

A slice holds 1,024 extents of 64 bits in four ``fakeram7_64x256`` single-port
SRAMs (64 words of 256 bits, four extents a word), behind the wrapper
``cbt_sram_64x256``. A leaf is 32 extents. Physical leaf ``p`` occupies words
``2p`` and ``2p+1`` of all four SRAMs, so one access to the same address in the
four SRAMs moves a row of 16 extents. The stored extent format differs from the
report format only in its length field, which holds the offset of the last unit
within its ``2**19`` region, so that the merge compares without adders.

============== ======= ===================================================================
Field          Bits    Stored extent
============== ======= ===================================================================
``start``      35:0    first unit. All ones marks an empty slot
``last_low``   54:36   bits 18:0 of the last unit
``generation`` 62:55   newest generation
``coarse``     63      coarse flag
============== ======= ===================================================================

5.2 Directory
-------------

The directory holds 32 entries in flip-flops, kept sorted by fence. Entry ``i``
covers the keys from its fence up to the next valid entry's fence minus one,
and the first entry's fence is always 0. Each entry holds the fields below. The
valid entries are always entries 0 to ``n - 1``, and entry 0 is always valid.

============ ======= ========================================================================
Field        Bits    Meaning
============ ======= ========================================================================
``fence``    36      lowest key of the leaf's range
``leaf``     5       physical leaf number
``fill``     6       logical slots in use (0 to 32); slots at or above it are ignored
``swap``     1       logical row 0 is physical row 1
``level``    4       granule level at which the leaf was last rewritten
``valid``    1       entry in use
============ ======= ========================================================================

A split inserts an entry and shifts the entries above it up by one. A leaf that
a drain leaves without extents is removed, the entries above it shift down, and
its physical leaf returns to the free list, unless it is the only leaf. The
directory changes only in the pack cycle, or in cycle 1 of a window that carries
no merge, where a leaf that a drain emptied is removed. The entry to be removed
is found by comparing its physical leaf against every entry in cycle 0.

5.3 Update pipeline
-------------------

One operation is started in each window of 6 cycles (merge compare width 32).
An operation is a piece of an update, a rework step of the granule engine or
nothing. The SRAMs are read by the operation in cycles 1 and 2, and written with
its result in cycles 0 and 4 of the next window. Cycles 3 and 5 are free for the
drain engine.

===== ========= =====================================================================================
Cycle Stage     Work
===== ========= =====================================================================================
0     Search    compare the rounded start against 32 fences, register the entry, its physical leaf
                and the leaf's key range; round the range end to the granule
1     Read 0    read logical row 0; cut the range at the leaf's key range and the region; the drain
                searches its walk position with the same comparators
2     Read 1    read logical row 1; capture row 0 and compare its 16 extents, rounded and clipped,
                against the new range
3     Compare   capture row 1 and compare its 16 extents; register the flags of all 32 slots
4     Merge     close the absorbed run, place the new extent, count the extents to remove, decide
                which entries are kept and the first step of their compaction
5     Pack      compact, split a full leaf, update the directory
6, 10 Write     write logical row 0 and logical row 1 (cycles 0 and 4 of the next window)
===== ========= =====================================================================================

The search key is registered in the cycle before its compare, in four copies
that serve eight fences each. The operation's start is therefore rounded in
cycle 5 of the window before, with the granule that holds in its search cycle,
and the drain's walk position is registered in cycle 0.

The search of the next operation in cycle 6 sees the directory that the pack
wrote in cycle 5. The next operation reads its rows in cycles 7 and 8, before
row 1 is written in cycle 10, so a read of that row takes the pending write
data instead of the SRAM output. Every SRAM input is driven from a register
through at most two gates, so the strobes and the address are registered a
cycle ahead of their SRAM cycle.

The merge compare width is the number of a leaf's extents that the merge step
takes in one cycle, and it is 32. The merge step works on the flags of all 32
slots and the new extent in cycle 4. The flag unit ahead of it compares one row
of 16 extents a cycle, row 0 in cycle 2 straight from the SRAM read data beside
the read of row 1, and row 1 in cycle 3. No cycle compares 32 extents, and the
comparison adds no cycle beyond the second read. ``CTRL.merge_width`` reads the
merge step's width, and the bench prints it as the figure ``merge_width``.

``MERGE_WIDTH`` selects 32 or 16, and no other value is built. It changes
neither the flag unit nor the merge step. At 16 the flag unit takes each row
from the leaf registers a cycle after its capture, row 0 in cycle 3 and row 1
in cycle 4, so the merge and pack move to cycles 5 and 6 and the window is 7
cycles long. That build is larger (section 5.8) and slower without a narrower
merge, so the slice is built at 32.

A range that reaches past the leaf's key range, or past a multiple of ``2**19``
units, is cut there. The rest is held as a remainder and is processed in the
next window, ahead of the queue.

5.4 Split
---------

A merge whose result holds 33 extents splits the leaf into a low leaf of 17 and
a high leaf of 16, or the reverse, so that exactly one of the old leaf's two
rows is unchanged. That row stays where it is, and its leaf becomes the half
that it belongs to, with the ``swap`` bit set where the row is physical row 1.
The other half, 17 extents, is written into both rows of a free physical leaf.
A split therefore always writes exactly two words, in the same cycles as a
plain merge. The high half's first start becomes its fence.

A split needs a free leaf. When none is free, nothing is written, the granule
is doubled and the update is retried in the next window, where the merge rounds
the leaf to the new granule and coalesces it. At 256 units the update is dropped
and raises the wholly-dirty mark.

Rounding can make stored extents overlap or abut, so the merge coalesces them
too. A run of stored extents that touches the new range joins it. A run that
does not keeps its first extent's start and its last extent's end and takes the
session's current generation. Where the leaf holds empty slots left by a drain
and needs rounding, the merge only compacts it in that window and repeats the
operation in the next, because coalescing is decided between neighbouring
slots.

5.5 Granule engine
------------------

The granule engine holds the slice's granule level. It doubles the granule when
the free leaves fall to two or fewer and every leaf has been reworked at the
current level, and when an update needs a free leaf that is not there.

A rework frees no leaf, so the low-water doubling is taken once for each fall
of the free leaves. The engine keeps the number of free leaves at its last
doubling, and doubles again at low water only when fewer leaves are free. Once
more than two leaves are free, the next fall to two or fewer doubles the
granule again. Where the writes coalesce at the new granule, the level
therefore stays where the first doubling put it.

Stored leaves are reworked by the merge. Whenever the merge rewrites a leaf
whose ``level`` is below the current one, it rounds all the leaf's extents and
coalesces them in the same step. In windows with no update and no drain, the
engine sends a rework step for the lowest entry whose ``level`` is below the
current one through the update pipeline. No engine ever holds a copy of a leaf
across a window, so no update can be overwritten by an engine's old copy.

5.6 Drain engine and drain link
-------------------------------

A drain request reaches the slice over the control bus. The engine records the
queue's write position at that moment, and begins once every update before that
position has been taken and merged. It first sends the whole-namespace extent if
the mark is set.

The walk position is a start key ``P``, starting at 0, with a row number ``r``.
In each window where the stream buffer has room, the engine searches ``P`` with
the shared search comparators in cycle 1, reads logical row ``r`` of that leaf
in cycle 3, registers which extents it sends in cycle 4, and writes the row back
in cycle 5 with every extent that it sends replaced by an empty slot. A drain
read of a row whose write is still pending takes the pending data. After row 0 the engine moves to row 1, or straight on
where the leaf holds 16 extents or fewer. After row 1 it moves ``P`` to the next
entry's fence, or ends the walk.

The engine sends the extents whose generation is at or below ``T`` and that lie
above a floor, the highest last unit that the drain has sent so far. An extent
that straddles the floor is split there: the part above is sent and the part
below is written back. The floor keeps the report in ascending order where a
write that arrived after the request merges into a leaf that the walk has
partly read, because such a leaf is read again from row 0.

Where the operation of the window holds the leaf that the drain needs, and the
stream buffer is empty and the leaf lies wholly above the floor, the merge
drains the whole leaf in the same step instead: it removes the drainable
extents from its result, hands them to the stream buffer, and the engine moves
to the next entry. The engine steps row 1 only where every search since its
row 0 step has found the same physical leaf at ``P`` and no merge has rewritten
that leaf. Otherwise it repeats the leaf from row 0, because a merge may move
extents between rows, and a removed leaf that a split takes again holds other
extents under the same number. A split can take a removed leaf no earlier than
the window after the removal, whose search already finds another leaf at ``P``.
Where updates rewrite a partly read leaf in every window, the engine asks the
sequencer for up to two windows without an update, so that the walk cannot
starve. It asks only with an empty stream buffer, so a stalled report port
never stops the updates.

A leaf that a walk finds empty is marked for removal by a flag of its physical
leaf, one flag for each of the 32 leaves, so the mark stays however long updates
hold off the removals. A merge into the leaf clears its flag. A window that
carries no update, and that the drain engine has not asked to keep free,
removes the lowest flagged leaf, and removals go ahead of the granule engine's
rework steps. The walk never waits for a removal.

A walk that reads a leaf in the window of its removal sees the directory from
before the removal and may flag the leaf again after it is free. Such a flag is
cleared when its removal finds no entry that holds the leaf, or earlier, while
the leaf is the lowest free leaf. A split takes only that leaf, and the
directory names it at least a cycle before, so no split takes a flagged leaf.

The stream buffer holds 32 extents with a valid mask and sends one a cycle on
the drain link. The walk reads a row only while the buffer has room for 16
more, and a merge hands over a whole leaf only while the buffer is empty. A
stalled report port therefore holds no leaf, only the drain itself.

Each transfer passes two registers on its way to the port. The engine's link
register takes it from the stream buffer at an edge where the register is
empty or its transfer leaves, and the drain port station, a two-entry buffer
with a registered ready, takes it at the next edge. The station's head
registers drive ``drn_valid``, ``drn_last`` and ``drn_data``, and ``drn_ready``
loads only the station's registers. The ready that the link register sees is
decoded from the station's count register, so the port's ready never reaches
the stream buffer or the walk. The stages of one transfer are given in the
next table.

===== ===========================================================================
Edge  Register
===== ===========================================================================
0     link register loaded, slot cleared in the stream buffer
1     port station, ``drn_valid`` high with the transfer's ``drn_last`` and
      ``drn_data``
2     earliest acceptance at the port
===== ===========================================================================

A transfer is therefore on the port one edge later than from the link register
alone. While ``drn_ready`` stays high the link carries one transfer a cycle and
the station holds one. When ``drn_ready`` falls, the station takes one more
transfer and the link register holds a third, and the transfers resume back to
back at the edge where ``drn_ready`` is high again.

The drain ends at the edge at which its end transfer enters the station, where
``DRAIN`` bit 8 falls. The end transfer, and at most one extent ahead of it,
may then still wait in the station. A new drain cannot begin before they leave,
because the top holds the session's drain active until the end marker is
accepted at the report port. Clearing leaves the link register and the station
alone, so the transfers in them are sent and the end transfer follows. A reset
empties both, and the transfers held there are lost with the drain.

The ready that the top returns on each link comes from the count register of a
receive buffer in the hub (section 4.2) or of the neighbouring slice's
feedthrough, and the feedthrough's own ``fto_ready`` loads only its buffer's
registers. Every ready thus runs from a register across at most one channel
into registers.

5.7 Clearing
------------

When the session's enable falls, the slice discards its queue and remainder,
lets the pipeline finish its window without writing the SRAMs, invalidates every
directory entry but entry 0, which it empties, returns every other leaf to the
free list, clears the mark and the granule, and ends a drain with its end
transfer. ``st_active`` is low from the enable's fall until the clearing has
finished and the enable is set again.

5.8 Size
--------

The slice synthesizes to 102,688 cells at ``MERGE_WIDTH`` 32 (run
``slice-synth-16``), against a planned size of 104,000 cells. The count
includes 12,235 flip-flops, 103 clock gates and the four SRAM macros, which
count as one cell each. The standard cells take 12,476 um2 before scan
insertion.

The cells of each unit are given below, from the synthesis statistics of the
modules that synthesis keeps as a hierarchy. The units under 2,000 cells are
flattened into the slice and are counted together as the rest: the register
block, the input register, the granule engine, the feedthrough station and the
skid buffers.

================ ======= ========== =====
Unit             Cells   Flip-flops Share
================ ======= ========== =====
merge            50,707  3,932      49%
directory        21,414  2,086      21%
drain engine     16,417  2,756      16%
sequencer        8,623   1,610      8%
update queue     3,527   1,377      3%
SRAM macros      4       0          0%
rest             1,996   474        2%
total            102,688 12,235     100%
================ ======= ========== =====

The slice is four times the first estimate of 26,000 cells. The merge alone is
about twice that estimate. Its merge step works on the flags of all 32 slots in
one cycle, through closure, scan and count networks that span the leaf, and its
compaction network, which places up to 33 entries into a row of 16, is built
once for each 32-bit half of the extent word. It also holds the leaf in 2,048
flip-flops. The directory holds its 32 sorted entries in 1,696 flip-flops, with a
fence comparator and the insert and remove shifts for every entry. The drain
engine holds a stream buffer of 32 extents, two rows of 16, with the selection
of the extents that it sends. The sequencer's row register and the bypass and
write masks around it span the 1,024 bits of a row, and the update queue holds
16 entries of 80 bits.

The widths were compared on the RTL before the drain engine's removal flags
(section 5.6), which leave the merge unchanged. At ``MERGE_WIDTH`` 16 (run
``slice-synth-13``) the slice had 105,516 cells and 12,274 flip-flops, with
12,735 um2 of standard cells, against 103,528 cells at 32 (run
``slice-synth-12``). The merge grows by
2,042 cells, because its flag unit selects each row from one of the two halves
of the leaf registers, and the other units change by 53 cells or fewer. The
width of 16 is therefore both larger and slower, and ``MERGE_WIDTH`` stays at
32.

6. Floorplan
============

The die is a rectangle of about 2:1, long side east-west. The slices stand in
two rows of four. The channel between the rows is the spine, and every channel
between slices is 12 um wide. A hub column of the top separates columns 1 and 2.
The 50 x 50 um keep-out for the chip's process and thermal monitor is centred
on the die's north edge and lies in the hub's north end. A west strip holds
the port registers, the intake and the acknowledge unit, and an east margin
holds the tie cells of column 3's unused feedthrough inputs. The hub is
therefore at least 50 um plus twice the keep-out's clearance plus the
difference between the west strip and the east margin wide, so that the
keep-out centred on the die clears both slices beside the hub.

Slice orientation follows the data flow. The north row is R0 and the south row
MX, so that the broadcast, status and control pins face the spine. The east half
is mirrored again (MY and R180), so that the drain and feedthrough pins of every
slice face the hub. Column 0 (and 3) sends its drain link into the feedthrough
input of column 1 (and 2), across the 12 um channel, so each link crosses at
most one slice.

Slices route on M1 to M6 and the top on M1 to M7. The sizes of the slice, the
hub and the die follow from the slice's area at 53% utilization and are derived
in the floorplan section of the Biggar-CBT Integration Notes.
