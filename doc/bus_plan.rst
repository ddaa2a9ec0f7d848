=====================
Biggar-CBT Bus Plan
=====================

.. ---------------------------------------------------------------------------
.. bus_plan.rst - long buses of the top, their stations and routes
.. ---------------------------------------------------------------------------

1. Buses
========

The top connects a west strip of port registers, a hub column between slice
columns 1 and 2, and eight slices in two rows of four. Every long bus is
registered at least once on its way, so that no net crosses more than half the
die in one cycle. The buses as built in the RTL are listed in the next table.
Widths count the signals on the widest cut of the bus.

============== ======================================== ============================== ===============================
Bus            Width                                    Stations                       Route
============== ======================================== ============================== ===============================
Broadcast      53 shared (start 36, blocks 16, dirty),  launch register (west strip),  west strip along the spine to
               8 selects                                hub station for columns 2, 3   columns 0, 1 and to the hub,
                                                                                       hub along the spine to 2, 3
Status return  3 a slice (valid, status 2), 24 in all   slice status register, hub     spine to the west strip
                                                        station for columns 0, 1,
                                                        west strip collection
Control        12 shared (write, address 3, data 8),    hub station both ways          hub along the spine
               8 selects; read 32 and active 1 a slice
Session table  38 (valid, session 3, NSID 32, lba_4k),  update register (hub), copy    hub along the spine to the
update         8 session active bits                    in the west strip              west strip
Drain links    67 a slice (data 64, valid, last, ready) drain register, feedthrough    slice east edge into the hub,
                                                        station of columns 1 and 2     columns 0 and 3 through 1 and 2
Report stream  155 (data 128, keep 16, user 8, last,    hub station, channel station,  hub south end, report
               valid, ready)                            west station (port register)   channel, west strip
Drain          8 drain starts west, 8 accepted ends     starts: channel register and   hub south end, report
bookkeeping    east                                     west strip register. Ends:     channel, west strip
                                                        west strip register
Resets         2 a slice                                one register pair a slice      spine
============== ======================================== ============================== ===============================

The slices read only the low byte of the control write data, so the top ties
their upper 24 bits low beside each slice. The intake matches commands
against its own copy of the session table in the west strip, which the
control unit writes one entry at a time over the session table update bus.
Loading the whole table every cycle took 264 wires along the spine, and the
top's global route overflowed by 35,840 at the corner of the spine and the
hub (run ``top-grt-18``).

The drain links of columns 0 and 3 cross one slice each, through the
feedthrough station that every slice carries, because all eight share one
abstract. The feedthrough of columns 1 and 2 takes the outer slice's link,
and the unused feedthrough inputs of columns 0 and 3 are tied in the east
margin and the west strip.

2. Layers
=========

The slices use M1 to M6 and block them over their whole outline, and the top
routes on M1 to M7. In ASAP7, M7 is vertical, so over a slice the top has only
north-south tracks, and every east-west signal runs in the spine, in a channel
or on the die's south edge. The horizontal layers below M7 are M2, M4 and M6.
Their tracks across the 11.88 um spine are derived in the next table.

======= =========== ======== ================================
Layer   Pitch (um)  Tracks   Tracks left after the grid (flow)
======= =========== ======== ================================
M2      0.039       304      about 219
M4      0.048       247      about 184
M6      0.064       185      about 126
Total               736      about 529
======= =========== ======== ================================

The right column applies the resource reduction that the global router
reports for these layers (28%, 26% and 32%), which the power grid and the
flow's routing adjustment of 0.25 take. Routing at most 70% of the remainder
leaves about 370 east-west signals for each cut of the spine.

The report stream leaves the hub at its south end and runs west in the
8.64 um report channel along the die's south edge, which gives it about 330
horizontal tracks after the same reductions. Its three stations are held in
boxes at the south end of the hub, in the channel below columns 0 and 1, and at
the south end of the west strip, so that no hop is longer than about 240 um.

The widest cut of the spine lies between column 1 and the hub. It carries the
shared broadcast bus, which taps columns 0 and 1 and the hub station (53), the
control read data of four slices (128), the shared control bus to columns 0
and 1 (12), the session table update (38) and active bits (8), the selects (8
broadcast, 4 control), the status of eight slices (24) and the resets of four
slices (8), about 280 signals before the clock tree and the pin escapes of the
slices.

The drain links enter the hub through the east edges of columns 1 and 2. Each
slice places its ``drn_*`` and ``fto_*`` pins from 16 um above its spine edge
on every tenth M4 track, so that the 536 link wires of the four inner slices
reach the hub spread over about 70 um on each side of the spine, and the
hub's corners with the spine are left to the buses that turn there.

3. Results
==========

3.1 Segments from Flat Timing
-----------------------------

The tables of this section are generated by ``make bus-plan`` from the
segment files of the four flat timing runs (``func`` and ``shift``, each at
the slow and the fast corner) and from the top's placement report, and are
included here as written. Their figures are of the routed pair of commit
740e688, and will be regenerated on the closed pair. The same runs give the
per-slice figures of section 5 again in ``func`` at both corners, so the pair
is that of runs ``top-drt-8`` and ``slice-drt-4``. It was built
before the slice's drain port station and the top's hub copy of the reset
were added, so the rows that start or end at those stations have no figure,
and the flat timing runs fail on them. The lengths of this pair were
measured on its own placement with the station patterns of the top's
placement report.

.. include:: bus_plan_segments.rst

3.2 First Pass
--------------

Neither level reached detailed routing in the first pass, so its segment
slacks came from the top's placement (run ``top-place-2``, estimated
parasitics, slice views from the slice's clock tree). The segments that it
timed (the report port, the scan hops and the control bus at the hub) are
now covered by the flat figures of section 3.1.

The top's global route overflowed along the spine on M2, M4 and M6, with
65,050 overflow before the congestion rounds and 46,614 after 20 of them. The
demand of the cut above lies close to the routable estimate, and the pin
escapes of eight slices, the clock tree and the top's own cells in the spine
come on top. The plan therefore needs more east-west room than the spine
gives. The following changes are open, in order of cost:

- the control read data cut to 16 bits a slice, as first planned, which
  removes 64 signals from the widest cut,
- the report stream kept off the spine entirely (it runs on the south edge
  today),
- a feedthrough in each slice for the control and status buses, which moves
  them off the spine at the cost of one station a slice.

The second change was made, with a channel station between the hub and port
stations, and the slice's drain link pins were spread along the hub edges.
The top's global route then converged with no overflow on the previous
pass's slice views (run ``top-grt-3``). On this pass's slice views it ended
with 709 overflow on two scan-chain hops through ``u_slice_5`` (run
``top-grt-4``). The control read data was left at 32 bits a slice.

4. Flat Slack of the Routed Pass
================================

The top of run ``top-drt-7`` and the slice of run ``slice-drt-3`` were timed
flat (run ``flat-timing-2``, ``scripts/flat_timing.sh``) with the routed
netlists and the SPEF of each level, in mode ``func`` at the slow corner.
The fast corner follows below. At the slow corner the whole design has a setup WNS of -1,740.8 ps, which lies
inside the slices, and a hold WNS of -68.4 ps. The next table gives the worst
slack of each segment for each slice, setup over hold, in ps.

======= ============== ============== ============== ============== ============== ============== ============== ==============
Segment ``u_slice_0``  ``u_slice_1``  ``u_slice_2``  ``u_slice_3``  ``u_slice_4``  ``u_slice_5``  ``u_slice_6``  ``u_slice_7``
======= ============== ============== ============== ============== ============== ============== ============== ==============
bc      264.7 / 123.3  185.3 / 271.3  194.8 / 230.5  -61.9 / 407.5  286.2 / 139.9  177.1 / 284.0  190.4 / 217.6  -61.4 / 359.2
st      427.4 / 86.0   629.9 / 51.7   43.9 / 108.4   -77.8 / 232.6  440.2 / 113.6  631.5 / 57.7   63.5 / 113.9   -80.6 / 242.4
ctl     2.1 / 176.7    254.1 / 183.3  260.9 / 146.6  21.7 / 325.4   1.8 / 153.0    260.1 / 177.0  267.0 / 128.8  21.7 / 317.3
link    -197.5 / 237.9 -197.5 / 44.4  -198.0 / 48.4  -198.0 / 236.5 -197.5 / 238.1 -197.5 / 64.7  -198.8 / 57.7  -198.8 / 236.5
======= ============== ============== ============== ============== ============== ============== ============== ==============

The report stream at the top's ports has -163.3 ps setup and +43.5 ps hold.
The worst path across a slice boundary runs from the feedthrough's skid count
in ``u_slice_6`` into the drain data register of ``u_slice_7`` (-198.8 ps),
and every drain link misses by about the same, so the miss lies in the
slices' own feedthrough and drain logic, not in the channel. The broadcast
and the status return miss only at column 3 (``u_slice_3`` and
``u_slice_7``), the farthest from the hub station. With the top's own clock
trunk every segment now meets hold, where the flat timing of run
``top-drt-3`` had the links of columns 1 and 2 missing hold by up to 118 ps.

At the fast corner (same run) every segment meets setup, and the whole
design has -963.7 ps of setup inside the slices and -76.0 ps of hold. The
next table gives the segments at the fast corner, setup over hold, in ps.

======= ============== ============== ============== ============== ============== ============== ============== ==============
Segment ``u_slice_0``  ``u_slice_1``  ``u_slice_2``  ``u_slice_3``  ``u_slice_4``  ``u_slice_5``  ``u_slice_6``  ``u_slice_7``
======= ============== ============== ============== ============== ============== ============== ============== ==============
bc      593.3 / -26.8  627.2 / 72.7   629.6 / 67.2   385.2 / 199.5  592.1 / -17.9  602.6 / 78.7   631.2 / 60.3   384.9 / 150.2
st      707.7 / -0.6   833.5 / -18.9  355.8 / 44.2   263.6 / 128.2  729.9 / 22.5   837.1 / -16.2  378.2 / 50.4   262.1 / 140.8
ctl     414.8 / 5.4    642.0 / 75.9   592.5 / 29.3   450.6 / 169.4  414.5 / -5.5   613.2 / 73.8   641.7 / 22.0   450.3 / 165.8
link    251.7 / 99.6   251.7 / 31.0   252.1 / 29.8   252.1 / 99.6   251.9 / 99.9   251.9 / 31.2   251.7 / 19.4   251.7 / 99.6
======= ============== ============== ============== ============== ============== ============== ============== ==============

The report stream has +65.5 ps setup and -2.5 ps hold at the fast corner.
The hold misses of up to 26.8 ps are at column 0 (broadcast and control) and
column 1 (status return), the slices nearest the west strip, and follow the
top's clock spread after routing (slice registers 44 to 54 ps after the top's
mean at the slow corner). They are the kind that the ECO stage's hold repair
is for. In mode ``shift`` (run ``flat-timing-3``, same routes, with the reset
ports bounded and cut for hold as in ``func``) every segment meets setup at
both corners. At the slow corner every segment meets hold, and the design
meets setup by 14.6 ps and misses hold by 28.7 ps. At the fast corner the
segments miss hold as in ``func`` (down to -26.8 ps on the broadcast of
``u_slice_0``, and -33.4 ps at the report port), and the design misses hold
by 76.0 ps.

5. Flat Slack of the Latest Routes
==================================

The top of run ``top-drt-8`` and the slice of run ``slice-drt-4`` were timed
flat in mode ``func`` at the slow corner (run ``flat-timing-4``) and at the
fast corner (run ``flat-timing-5``). Inside the slices setup misses by
840.9 ps at the slow and 454.0 ps at the fast corner. The next table gives
the worst slack of each segment at the slow corner, setup over hold, in ps.

======= ============== ============== ============== ============== ============== ============== ============== ==============
Segment ``u_slice_0``  ``u_slice_1``  ``u_slice_2``  ``u_slice_3``  ``u_slice_4``  ``u_slice_5``  ``u_slice_6``  ``u_slice_7``
======= ============== ============== ============== ============== ============== ============== ============== ==============
bc      306.0 / 113.2  199.7 / 263.8  205.3 / 231.8  -57.1 / 408.8  284.6 / 125.3  200.7 / 283.2  201.8 / 218.1  -56.6 / 361.1
st      427.2 / 84.7   591.2 / 103.6  40.5 / 106.9   -84.6 / 231.3  442.6 / 111.6  597.9 / 99.9   58.7 / 104.9   -82.7 / 241.0
ctl     89.7 / 175.1   263.8 / 186.3  267.8 / 152.9  29.4 / 318.5   78.8 / 154.5   269.8 / 179.5  273.9 / 133.0  29.3 / 311.8
link    -192.8 / 240.9 -192.8 / 49.8  -193.2 / 54.9  -193.2 / 239.7 -192.8 / 241.3 -192.8 / 56.1  -193.9 / 53.7  -193.9 / 239.8
======= ============== ============== ============== ============== ============== ============== ============== ==============

The report stream at the top's ports has -175.2 ps setup and +43.6 ps hold
at the slow corner. The next table gives the segments at the fast corner,
setup over hold, in ps.

======= ============== ============== ============== ============== ============== ============== ============== ==============
Segment ``u_slice_0``  ``u_slice_1``  ``u_slice_2``  ``u_slice_3``  ``u_slice_4``  ``u_slice_5``  ``u_slice_6``  ``u_slice_7``
======= ============== ============== ============== ============== ============== ============== ============== ==============
bc      615.1 / -33.6  635.5 / 92.4   643.6 / 67.5   401.5 / 194.9  591.8 / -25.9  620.7 / 70.3   645.1 / 60.2   401.2 / 150.7
st      707.8 / -1.7   814.7 / 4.7    353.5 / 42.6   259.4 / 126.8  731.1 / 21.1   820.5 / 2.3    374.7 / 43.4   260.9 / 139.3
ctl     478.7 / 3.6    645.7 / 74.1   599.3 / 32.9   442.0 / 168.6  478.4 / -5.8   618.8 / 70.6   646.3 / 24.6   441.8 / 165.4
link    281.2 / 101.3  281.2 / 36.2   281.6 / 25.7   281.6 / 101.3  281.4 / 101.6  281.4 / 26.9   281.4 / 15.8   281.4 / 101.4
======= ============== ============== ============== ============== ============== ============== ============== ==============

The report stream has +71.6 ps setup and -5.1 ps hold at the fast corner.
The segments miss as they did on the routes before: the drain links and the
far column's broadcast and status return in setup at the slow corner, and
the broadcast of column 0 in hold at the fast corner. The new slice route
changed neither the slice's feedthrough and drain logic nor its pins, so the
link misses stay where the slice's own paths put them. In mode ``shift``
(run ``flat-timing-6``) the slow corner passes, and at the fast corner the
segments miss hold as in ``func`` and the report port by 35.1 ps.

6. Port Budgets from Flat Timing
================================

The flat run of these routes was repeated with the share that each slice
port spends outside the slice (run ``flat-timing-7``, the same slack as run
``flat-timing-4``), and the slice's port budgets were set again from it. The
Biggar-CBT Integration Notes, section 2, give the shares, the rules and the
new budgets. On the drain links the sending slice now keeps 32% of the
period for its drain data and 27% for the feedthrough ready, and 5% is left
for the channel. The link misses above come from the receiving slice's ready
path, which spends 82.6% of the period inside, against 65% in the new
budget. The status return of column 3 spends 79.1% outside the slice, where
the budget gives the top 72%.
