# Biggar-CBT

Biggar-CBT is the changed-block range tracker of a live-migration NVMe SSD
controller, in ASAP7 at 937.5 MHz. It matches each write descriptor against
eight migration sessions, acknowledges it in command order, and records the
written range as an extent in the tracker slice of its session. On request a
slice drains its extents, and the top merges the eight drain links onto a
128-bit AXI4-Stream report port. The design has two levels: eight hardened
tracker slices (`cbt_slice`, four `fakeram7_64x256` each) under the top
(`biggar_cbt`).

![Biggar-CBT top, routed](runs/biggar_cbt_drt_13.png)

The picture shows the routed top of this RTL (run `top-drt-13`, on views of
the slice's global route), with the eight slices in two rows, the hub between
columns 1 and 2 with the keep-out centred on the north edge at its north end,
the top's cells in the west strip, the spine, the hub and the south channel,
and the column channels with no rows in their middle. It is written by
`flow/image.tcl`, which shows the cells and the wires on M1 and M2.

## Status

The design is **not signed off**. Neither level of this RTL has been routed
to a final database, and the sign-off command has not run on this RTL beyond
its function checks.

This RTL repairs five faults of the previous one, each with a bench or
floorplan check that fails before the repair (record "Runs bench-10 to
top-drt-11" in Biggar-CBT Runs). A `DRAIN` write completes whatever the
report port does, and `rpt_tlast` is decided as a beat is presented. The
granule doubles once for each fall of the free leaves to two or fewer. Every
leaf that a drain empties is removed, by a flag for each physical leaf.
`cmd_ready`, `ack_valid` and `rpt_tvalid` are low at every edge at which
`rst_n` is low, each gated by a reset synchronizer of their own. The keep-out
is centred on the die's north edge, with the hub widened to 84.024 um and
the west strip narrowed to 40.608 um inside the frozen outline. A design
review of the repairs found a drain walk race that lost 16 acknowledged
extents (Biggar-CBT Design Review, section 1.6, row E4), which is repaired
with a bench check. Row P8 of section 1.5 stays open: the ports' fall with
`rst_n` runs through the synchronizers' clear arcs, which static timing does
not time.

The bench passes all 12 runs at both levels, with 100% line and 99.8% branch
coverage and 27 of 30 mutants caught (17 of 20 in control). Its drain run now
also disables a session during its own writes, its drain and a `DRAIN` write
with no quiesce; that phase found a fault of the reference model, which took
a disable to act only when its `CTRL` write completed, and the Interface now
states that it acts during the write (record "Runs bench-11 to top-drt-12",
section 6).

The slice of this RTL, with a placement blockage of 16 x 18 um under each
SRAM stack's inner corner (its global route had overflowed there, run
`slice-grt-22`), is placed at -6.8 ps (run `slice-place-25`), its tree ends
at -4.7 ps setup and +13.9 ps hold at FF on placement parasitics (run
`slice-cts-20`), and its global route has no overflow and ends at -28.5 ps
setup and +11.8 ps hold on the route estimate (run `slice-grt-25`). Its
detailed route ended with no violation and no antenna violation (run
`slice-drt-6`). On its extraction it misses setup by 114.3 ps at SS on 579
endpoints, worst from a merge lane register into the sequencer's row
register, and meets hold at FF by 3.8 ps. The ECO stage's route of the
changed nets alone stopped with 8.9 million violations (run `slice-eco-6`),
so the stage now reroutes every signal net, as it already did at the top.
Run `slice-eco-7` repeated the ECO with it. Its route has no violation, but
on its extraction the slice misses setup by 295.3 ps at SS, and by 109.4 ps
on 60 endpoints after its Vt swaps, and hold by 11.2 ps at FF and 67.0 ps at
SS, worse than before the ECO. Its final database, timed one corner a session
on each corner's SPEF, meets setup at TT (+58.7 ps) and FF (+109.9 ps) and
misses hold at all three corners (-67.0, -19.5 and -11.2 ps at SS, TT and
FF). Its views were being written and have not been read.

The top of this RTL was placed and routed on slice views written from the
global route database of run `slice-grt-25`, whose abstract has the routed
slice's outline and pins. The scan stage rebuilds every plain flop as a
scan flop, which lost the floorplan's holds of the top reset registers
`core_rst_n` and `report_rst_n`, so `report_rst_n` came out in the hub and
its repeaters crossed `u_slice_5` and overflowed the global route (run
`top-grt-24`). The holds now follow the scan swap. The top is placed at
-1.8 ps (run `top-place-26`), routed globally with no overflow at -12.9 ps
setup and +14.1 ps hold (run `top-grt-25`) and in detail with no violation
and no antenna violation, and the routed check passes with no signal net in
the keep-out (run `top-drt-13`).
Its ECO on these views left -53.5 ps setup on the grant logic, read
in a fresh session at the slow corner, and -11.2 ps hold at FF on 22
endpoints (run `top-eco-8`). The worst paths are the drain
merge's grant registers behind the slices' `fto_valid`, which these views,
on placement parasitics, put about 130 ps later than the slice's own route
estimate does.

The last routed pair is of the RTL before these repairs (commit 6a95b2d):
the slice routed with no violation and missed setup by 137.2 ps on its
extraction, and the top routed on views of the slice's global route and met
hold with -59.4 ps setup after its ECO (record "Runs slice-grt-17 to
top-drt-10"). The last whole sign-off runs are of the RTL of commit 740e688
(slice SIGNOFF OPEN, run `signoff-slice-3`; top open on timing, clocks, slew
and the gate-level runs, run `signoff-top-7`). Those figures are kept in the
table below where no run of this RTL has replaced them, each with its RTL.

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-53 ps) at SS | slice -6.8 ps; top -1.8 ps on views of the slice's global route | `slice-place-25`, `top-place-26` |
| Slice clock tree | port registers within 53.3 ps of their mean; hold at FF | setup -4.7 ps and hold +13.9 ps at FF, placement parasitics; port registers not measured on this RTL | `slice-cts-20` |
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice -114.3 ps setup at SS and +3.8 ps hold at FF on its extraction before the ECO, and -109.4 ps setup, -11.2 ps hold at FF and -67.0 ps hold at SS after the ECO's whole reroute and Vt swaps; top -53.5 ps setup and -11.2 ps hold at FF after its ECO, on views of the slice's global route. RTL of commit 6a95b2d: slice -137.2 ps setup and -62.6 ps hold at SS on its extraction before the ECO; top -59.4 ps setup, hold met, after its ECO on views of the slice's global route. RTL of commit 740e688: slice -841.0 ps setup at SS, -13.7 ps hold at FF; top -134.1 ps setup at SS, -22.4 ps hold at FF; routed | `slice-eco-6`, `slice-eco-7`, `top-eco-8`, `slice-eco-2`, `top-eco-5`, `signoff-slice-3`, `signoff-top-7` |
| Update interval | one update per 6 cycles at merge width 32 | 6 cycles, RTL bench of this commit | `bench-10` |
| Merge compare width | 16 to 32 | 32, the merge step's width as `CTRL.merge_width` reads it; the flag unit compares 16 extents a cycle (Specification, section 5.3) | `bench-10` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles, RTL bench of this commit; 8 cycles on every slice at gate level on the routed netlists of commit 740e688 | `bench-10`, `gatesim-3` |
| Slice size | about 104,000 cells (ceiling 208,000) | 102,688 cells after synthesis, RTL of this commit (105,516 with `MERGE_WIDTH` 16 on an earlier RTL) | `slice-synth-16`, `slice-synth-13` |
| Slice utilization | 53% at RTL freeze | 54.8% placed with the corner blockage; 57.3% after its global route | `slice-place-25`, `slice-grt-25` |
| Top size | about 15,000 own cells | 16,974 cells placed, taps aside | `top-place-26` |
| Die outline | about 2:1, long side east-west; slice at most 45,000 um2, top at most 450,000 um2 | slice 198.072 x 223.560 um (44,281 um2), top 951.264 x 473.040 um (449,986 um2, 2.011), placed | `slice-place-25`, `top-place-26` |
| Keep-out | 50 x 50 um centred on the north edge, no cells or signal wires on M1 to M7 | x 450.632 to 500.632 um about the die's middle at 475.632 um, blocked on M1 to M7, no cell in it; floorplan check passes, and the routed check finds no signal net in it | `top-place-26`, `top-drt-13` |
| SLVT share | at most 25% of cells | slice 2.9% after its global route; top 1.9% routed | `slice-grt-25`, `top-drt-13` |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, RTL and bench of this commit | `bench-10` |
| Coverage | lines and branches at least 90% | 100% lines, 99.8% branches, RTL and bench of this commit | `bench-10` |
| Scan flush | every chain | not run on this RTL; slice 4 chains and top 5 chains, routed netlists of commit 740e688 | `slice-drt-4`, `top-drt-8` |
| Four-state reset | no control output unknown | passes (62 control outputs), RTL of this commit | `bench-10` |
| Global route | no overflow | slice 0 with the corner blockage (21 without it on its tree); top 0 on views of the slice's global route, 810 there before the reset registers' holds followed the scan swap | `slice-grt-25`, `slice-grt-22`, `top-grt-25`, `top-grt-24` |
| DRC, LVS, antennas | clean | slice and top detailed routes with no violation and no antenna violation, the top's with no signal net in the keep-out, the command's checks not run; RTL of commit 740e688: slice DRC and LVS pass, 2 route violations; top DRC, LVS and routing pass | `slice-drt-6`, `top-drt-13`, `signoff-slice-3`, `signoff-top-7` |
| IR drop | 3% per rail (2.5% top, 0.5% slice) | not run on this RTL; own stand-in on the routed pair of commit 740e688: slice 0.630% VDD and 0.587% VSS (misses 0.5%), top 2.086% and 2.329%, top fed from an earlier list of 200 bumps (220 for this outline now) | `power-ir-1`, `power-ir-2` |
| Flat timing, both modes and corners | closed | not run on this RTL; on the routes of runs `top-drt-8` and `slice-drt-4` (commit 740e688): func setup -840.9 ps at SS inside the slices, slice-boundary segments down to -193.9 ps setup (drain links, SS) and -33.6 ps hold (broadcast, FF); shift hold -50.4 ps at FF | `flat-timing-4`, `flat-timing-5`, `flat-timing-6` |

Open items stand in `signoff/pending` with their figures. The project's own
checks are `make check-reset-x`, `scan-flush`, `flat-timing`, `gate-bench`,
`ack-latency-gate` and `check-routed`, each with a `-selftest` target that
shows it failing on a bad input from `tests/cases/`. `make gate-bench` stands
in for the command's `gatesim` until that check runs again on this bench.
`make power-ir` stands in for the command's `power` and `ir` checks, which
need its gate-level workload: it takes the activity of the project's own
gate-level workload run, counts each SRAM at 4 mW, and runs OpenROAD's static
drop analysis on both rails with the sign-off configuration's supply sources
(`make power-ir-selftest` shows it failing on a grid without its M8 straps).
`make signoff` rebuilds both levels and runs the command and these checks in
order.

## Tools

The project needs the following, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS is a sign-off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, used through synthesis)
  with the ASAP7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA and KLayout.

## Use

The test command, which continuous integration runs, is:

    make test

It runs the function checks of both levels (`lock`, `design`, `bench`,
`coverage` and `mutants` at the top, `lock`, `design` and `bench` at the slice),
takes the slice through global placement with the flow and floorplan checks,
shows once that the floorplan check, the GDS stream step and the four-state
reset check reject their bad inputs, and runs
`signoff run --early` on the slice's placed database and on the top's
synthesized netlist.

Other targets:

| Target | Result |
|---|---|
| `make slice-place` | slice through detailed placement (`build/cbt_slice/6_place.odb`) |
| `make slice-cts slice-global-route slice-route slice-final` | slice clock tree, routes, fill, final database, GDS, netlist and SPEF per corner |
| `make slice-eco top-eco` | repair on the routed database's extracted parasitics and reroute, ahead of the fill; fails on any route violation or open net |
| `make views` | slice abstract and timing views from the final slice, one corner a session |
| `make top-final` | top through the same stages on the slice's views |
| `make handoff` | database, GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode of each level in `build/handoff/LEVEL`, each read back once in a fresh tool |
| `make handoff-readback` | the read-back alone, on an existing `HANDOFF` folder |
| `make power-ir power-ir-selftest` | power and static IR drop of both final levels on the gate-level workload's activity, and the check failing on a grid without its M8 straps |
| `make signoff` | both levels to GDS, `signoff run` whole on the slice and then the top, then flat timing, scan flush of both levels, the four-state reset, the gate-level acknowledge latency and the floorplan and routed checks; fails unless both verdicts are SIGNOFF PASS and every check passes (results in `build/signoff_steps`) |
| `make images` | placed pictures of both levels |
| `make check-flow check-floorplan` | flow and floorplan checks of both placed levels |
| `make check-reset-x scan-flush flat-timing gate-bench ack-latency-gate check-routed` | the project's own checks; `gate-bench` runs every bench run on the routed netlists |
| `make bench-cases` | shows the bench failing on each bad RTL edit in `tests/cases/bench_*.sed` |

`ROUTE_ALLOW_CONGESTION=1` lets the global route stage go on with overflow
left, so that a detailed route can count the violations. Without it the stage
fails on overflow. `GRT_HOLD_REPAIR=0` leaves out the hold repair of that
stage. `CTS_SETUP_REPAIR=0` makes the clock tree stage repair hold only,
because a setup round at the slice's miss takes most of an hour. The slice of run
`slice-drt-4` ran stage by stage with `flow/run_stage.sh` from the global
placement of run `slice-drt-3`: its tree with `CTS_SETUP_REPAIR=0`, its
global route with `ROUTE_ALLOW_CONGESTION=1` and `GRT_HOLD_REPAIR=0`, and its
detailed route with `DETAIL_ROUTE_ITERATIONS=30`. The top of run `top-drt-8`
ran from its tree of run `top-cts-11` on the final views of run `slice-drt-3`, with hold repair
in its global route and `DETAIL_ROUTE_ITERATIONS=20`. The slice runs of
record "Runs slice-grt-17 to top-drt-10" ran stage by stage from the tree
database of run `slice-cts-16`, and the top's from its synthesis on slice
views written from the database of run `slice-grt-16`. The slice runs of
record "Runs bench-10 to top-drt-11" ran through `make` from synthesis, the
global route of run `slice-grt-19` with `ROUTE_ALLOW_CONGESTION=1`, and the
top's ran stage by stage from synthesis on slice views written from the tree
database of run `slice-cts-17`, one corner in each session. In record "Runs
bench-11 to top-drt-12" the slice's tree and global route stages ran through
`make`, the trial routes `slice-grt-20` to `slice-grt-24` from scripts
outside the flow on copies of its databases, and the top's ECO, placement,
tree and routes stage by stage on the same slice views. In record "Runs
slice-drt-6 to top-eco-8" the slice's detailed route and ECO ran through
`make`, and the top ran stage by stage from synthesis to its ECO on slice
views written from the global route database of run `slice-grt-25`, one
corner in each session. `make` runs the same scripts on the final views
throughout.

The sign-off command's `--record` wrote `runs/signoff.csv` in runs
`signoff-slice-3` and `signoff-top-7`.

`build/` may be a link to a cache folder. A stage is redone when the content of
its inputs changes.

## Documents

The documents are in `doc/` and `runs/`: the Biggar-CBT Specification (design,
clocks, resets, units and floorplan), the Biggar-CBT Interface (ports,
registers and observable behaviour), the Biggar-CBT Integration Notes
(floorplan derivation, slice port budgets, power grid, clock and scan plans,
running the flow), the Biggar-CBT Design Review (findings, fixes and the tests
that cover them), the Biggar-CBT Bus Plan (buses, stations, layers and
the spine's track budget) and Biggar-CBT Runs (the run table, with a record for each
deciding run).
