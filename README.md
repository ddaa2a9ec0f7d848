# Biggar-CBT

Biggar-CBT is the changed-block range tracker of a live-migration NVMe SSD
controller, in ASAP7 at 937.5 MHz. It matches each write descriptor against
eight migration sessions, acknowledges it in command order, and records the
written range as an extent in the tracker slice of its session. On request a
slice drains its extents, and the top merges the eight drain links onto a
128-bit AXI4-Stream report port. The design has two levels: eight hardened
tracker slices (`cbt_slice`, four `fakeram7_64x256` each) under the top
(`biggar_cbt`).

![Biggar-CBT top, routed](runs/biggar_cbt_eco_9.png)

The picture shows the final top of this RTL (run `top-eco-9`, on the views of
the final slice), with the eight slices in two rows, the hub between columns
1 and 2 with the keep-out centred on the north edge at its north end, and the
top's cells in the west strip, the spine, the hub and the south channel. It
is written by `flow/image.tcl`, which shows the cells and the wires on M1 and
M2.

## Status

The design is **not signed off**. Both levels of this RTL have a final
database built by make, and the sign-off command ran whole on the slice
(run `signoff-slice-7`) and on the top in three parts (runs
`signoff-top-10` to `signoff-top-12`). Both levels end SIGNOFF FAIL, and
each open item stands in `signoff/pending` with its figure (record "Runs
slice-drt-7 to signoff-top-12" in Biggar-CBT Runs).

This RTL repairs five faults of the previous one, each with a bench or
floorplan check that fails before the repair (record "Runs bench-10 to
top-drt-11"). A `DRAIN` write completes whatever the report port does, and
`rpt_tlast` is decided as a beat is presented. The granule doubles once for
each fall of the free leaves to two or fewer. Every leaf that a drain
empties is removed, by a flag for each physical leaf. `cmd_ready`,
`ack_valid` and `rpt_tvalid` are low at every edge at which `rst_n` is low.
The keep-out is centred on the die's north edge. Row P8 of the Design
Review, section 1.5, stays open.

The slice routed with no violation (run `slice-drt-7`), and its ECO takes
the setup and slew misses by Vt swaps, which change no wire (run
`slice-eco-9`). It misses setup by 40.3 ps at SS on 21 endpoints and meets
hold at every corner. The top, routed on the views of that slice and
repaired with a whole reroute (run `top-eco-10`), misses setup by 29.0 ps at
SS from `rpt_tready` and hold by 7.2 ps at FF on one endpoint in the
command's timing (run `signoff-top-11`). The ECO stage extracts in a session
of its own, so the final databases keep the patches that the router wrote.
The DRC, LVS and routing checks pass at both levels, and neither final GDS
has a metal gap under the layer's minimum (runs `spacing-1` and
`spacing-2`). Still open at the slice are setup, slew, clock slew, IR drop
(0.644% and 0.682% against 0.5%) and the RTL comparison ('tool:' row). Still
open at the top are setup and hold, port register skew and slew. Flat timing
in func at SS reads -110.6 ps at the report port and -12.1 ps on a drain
link (run `flat-timing-12`); the fast corner ran out of memory and mode
shift was not run.

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-53 ps) at SS | slice -6.8 ps; top -1.8 ps on views of the slice's global route | `slice-place-25`, `top-place-26` |
| Slice clock tree | port registers within 53.3 ps of their mean; hold at FF | setup -4.7 ps and hold +13.9 ps at FF, placement parasitics; port registers not measured on this RTL | `slice-cts-20` |
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice -40.3 ps setup at SS, hold met at every corner (+5.2 ps at FF); top -29.0 ps setup at SS, -7.2 ps hold at FF, final databases in the command's timing | `signoff-slice-7`, `signoff-top-11` |
| Update interval | one update per 6 cycles at merge width 32 | 6 cycles, RTL bench of this commit | `bench-10` |
| Merge compare width | 16 to 32 | 32, the merge step's width as `CTRL.merge_width` reads it; the flag unit compares 16 extents a cycle (Specification, section 5.3) | `bench-10` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles, RTL bench of this commit; 8 cycles on every slice at gate level on the routed netlists of commit 740e688 | `bench-10`, `gatesim-3` |
| Slice size | about 104,000 cells (ceiling 208,000) | 102,688 cells after synthesis, RTL of this commit (105,516 with `MERGE_WIDTH` 16 on an earlier RTL) | `slice-synth-16`, `slice-synth-13` |
| Slice utilization | 53% at RTL freeze | 54.8% placed with the corner blockage; 57.3% after its global route | `slice-place-25`, `slice-grt-25` |
| Top size | about 15,000 own cells | 16,974 cells placed, taps aside | `top-place-26` |
| Die outline | about 2:1, long side east-west; slice at most 45,000 um2, top at most 450,000 um2 | slice 198.072 x 223.560 um (44,281 um2), top 951.264 x 473.040 um (449,986 um2, 2.011), placed | `slice-place-25`, `top-place-26` |
| Keep-out | 50 x 50 um centred on the north edge, no cells or signal wires on M1 to M7 | x 450.632 to 500.632 um about the die's middle at 475.632 um, blocked on M1 to M7, no cell in it; floorplan check passes, and the routed check finds no signal net in it | `top-place-26`, `top-drt-13` |
| SLVT share | at most 25% of cells | slice 5.1%, top 3.3%, final databases | `slice-eco-9`, `top-eco-10` |
| Mutants | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20, RTL and bench of this commit | `bench-10` |
| Coverage | lines and branches at least 90% | 100% lines, 99.8% branches, RTL and bench of this commit | `bench-10` |
| Scan flush | every chain | passes: slice 4 chains and top 5 chains, final netlists of this RTL | `slice-eco-8`, `top-eco-9` |
| Four-state reset | no control output unknown | passes (62 control outputs), RTL of this commit | `bench-10` |
| Global route | no overflow | slice 0 with the corner blockage (21 without it on its tree); top 0 on views of the slice's global route, 810 there before the reset registers' holds followed the scan swap | `slice-grt-25`, `slice-grt-22`, `top-grt-25`, `top-grt-24` |
| DRC, LVS, antennas | clean | both routes 0 violations and 0 antenna in the router; slice: DRC (also with `--seed 1`), LVS and routing pass; top: DRC, LVS and routing pass; no metal gap under the minimum in either final GDS | `slice-drt-7`, `top-drt-15`, `signoff-slice-7`, `signoff-slice-8`, `signoff-top-10`, `signoff-top-12`, `spacing-1`, `spacing-2` |
| IR drop | 3% per rail (2.5% top, 0.5% slice) | slice 0.644% VDD and 0.682% VSS (misses 0.5%) on 46.9 mW; top passes its share | `signoff-slice-7`, `signoff-top-11` |
| Flat timing, both modes and corners | closed | func at SS: setup -110.6 ps at the report port, -12.1 ps on the drain link of `u_slice_1`, hold +5.0 ps; func at FF ended by the out-of-memory killer; shift not run | `flat-timing-12`, `flat-timing-13` |

Open items stand in `signoff/pending` with their figures. The project's own
checks are `make check-reset-x`, `scan-flush`, `flat-timing`, `gate-bench`,
`ack-latency-gate`, `check-routed` and `check-spacing`, each with a
`-selftest` target that shows it failing on a bad input from `tests/cases/`.
`make check-spacing` stands in for the command's `drc` on metal spacing: the
flow's deck, which the command runs, drops every M1 to M3 spacing marker that
touches an edge of 36 nm or less (it passes an M3 wire end 12 nm from another
wire), and the command reads only a sample of a large die's windows. The
check measures every gap of each final GDS against the layer's smallest
spacing, over the whole die. `make gate-bench` stands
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
shows once that the floorplan check, the GDS stream step, the metal spacing
check and the four-state reset check reject their bad inputs, and runs
`signoff run --early` on the slice's placed database and on the top's
synthesized netlist.

Other targets:

| Target | Result |
|---|---|
| `make slice-place` | slice through detailed placement (`build/cbt_slice/6_place.odb`) |
| `make slice-cts slice-global-route slice-route slice-final` | slice clock tree, routes, fill, final database, GDS, netlist and SPEF per corner |
| `make slice-eco top-eco` | repair on the routed database's extracted parasitics (Vt swaps at the slice, new cells, a reroute and Vt swaps at the top), ahead of the fill; fails on any route violation or open net |
| `make views` | slice abstract and timing views from the final slice, one corner a session |
| `make top-final` | top through the same stages on the slice's views |
| `make handoff` | database, GDS, LEF, netlist, Liberty and SPEF per corner and SDC per mode of each level in `build/handoff/LEVEL`, each read back once in a fresh tool |
| `make handoff-readback` | the read-back alone, on an existing `HANDOFF` folder |
| `make power-ir power-ir-selftest` | power and static IR drop of both final levels on the gate-level workload's activity, and the check failing on a grid without its M8 straps |
| `make signoff` | both levels to GDS, `signoff run` whole on the slice and then the top, then flat timing, scan flush of both levels, the four-state reset, the gate-level acknowledge latency, the floorplan and routed checks and the metal spacing check; fails unless both verdicts are SIGNOFF PASS and every check passes (results in `build/signoff_steps`) |
| `make images` | placed pictures of both levels |
| `make check-flow check-floorplan` | flow and floorplan checks of both placed levels |
| `make check-reset-x scan-flush flat-timing gate-bench ack-latency-gate check-routed check-spacing` | the project's own checks; `gate-bench` runs every bench run on the routed netlists |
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
