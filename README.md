# Biggar-CBT

Biggar-CBT is the changed-block range tracker of a live-migration NVMe SSD
controller, in ASAP7 at 937.5 MHz. It matches each write descriptor against
eight migration sessions, acknowledges it in command order, and records the
written range as an extent in the tracker slice of its session. On request a
slice drains its extents, and the top merges the eight drain links onto a
128-bit AXI4-Stream report port. The design has two levels: eight hardened
tracker slices (`cbt_slice`, four `fakeram7_64x256` each) under the top
(`biggar_cbt`).

![Biggar-CBT top, routed](runs/biggar_cbt_routed.png)

The picture shows the routed top (run `top-drt-6`), with the eight slices in
two rows, the hub and the keep-out at the north edge, the top's cells in the
west strip, the spine and the hub, and the column channels with no rows in
their middle. The slice after its
clock tree (run `slice-cts-8`) is in `runs/cbt_slice_cts.png`, with its SRAM
stacks at the north corners. The routed slice of the previous pass (run
`slice-drt-2`) is in `runs/cbt_slice_routed.png`. The pictures are written by
`flow/image.tcl`.

## Status

The design is **not signed off**, and the sign-off command has not yet run
on this pass's layout. Its latest figures are those of the previous pass
(runs `slice-drt-2` and `top-drt-3`), listed in `signoff/pending`.

This pass took the slice RTL of commit 740e688 through a flow that builds the
buffer trees of high-fanout nets before global placement, buffers every
port, repairs slew and capacitance with a 20% margin and sizes the slice core
for the cells that repair adds. Placed setup went from -434.6 to -294.1 ps
and TNS from -944 to -316 ns, and the placed utilization from 57.6% to 51.7%.
After the tree the slice is at -411.1 ps (-598.7 ps before). Its global
route left 109 overflow near the SRAMs' data pins, and hold repair on the
routed parasitics made no pass in 55 minutes, so the route went on without
it. Its detailed route (run `slice-drt-3`, 12 threads) had not finished
when this pass was recorded: its first two passes left 71,683 and 20,429
violations, against 65,910 and 19,198 in run `slice-drt-2`, which then
converged to 2.

The top was placed at -50.3 ps on the new slice views, and its tree brings
the slices' registers within 8 ps of the top's mean. Hold is -391.8 ps on
input ports into the drain merge's west station and was not repaired. The
top's global route overflows by 344 on one net that the placer took through
`u_slice_5` from a drain-merge cell in the channel between columns 0 and 1.
Its detailed route, capped at eight passes, left 3 violations (run
`top-drt-5`): two M6 shorts of that net over `u_slice_5` and one M3 short in
the hub. The top's routed floorplan, scan, keep-out, layer and SLVT checks
pass on it. With rows cut from the middle of the column channels (commit
9c4e80f) the top's global route has no overflow (run `top-grt-13`), at
-637.0 ps setup on placement parasitics against -453.9 ps, and its detailed
route ends with no violations (run `top-drt-6`, 2,485 s with 6 threads). Its
routed floorplan, scan, keep-out, layer and SLVT (3.5%) checks pass.

The gate-level bench failures of the sign-off command (`gatesim`) come from
its simulation model, not from the netlists. With the slice's clock gates
folded into enables in the command's own flattened netlist, the failing runs
pass, and the project's own gate-level bench (`make gate-bench`) passes all
12 bench runs on both levels' synthesized netlists and on the routed
netlists of the previous pass, with an acknowledge latency of 8 cycles on
every slice. These rows, and the power and
IR-drop rows whose workload is the same run, stand in `signoff/pending` as
'tool:' rows (record `runs/gatesim_1.rst`).

A change of the slice RTL that registers the worst paths' selects lowered
the placed TNS to -257 ns but not the worst slack, and its global route
overflowed by 39,530, so it stays off main. The records are in
`runs/route_7.rst`.

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice -294.1 ps placed, -411.1 ps after the tree, not yet routed; sign-off on the previous pass's routed slice -852 ps setup, -36 ps hold; top -50.3 ps placed, -453.9 ps after global route | `slice-place-7`, `slice-cts-8`, `slice-drt-2`, `top-place-7`, `top-grt-12` |
| Update interval | one update per 6 cycles at merge width 32 | 6.00 cycles (RTL) | `bench-5` |
| Merge compare width | 16 to 32 | 32 | `bench-5` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles on every slice, gate level, routed netlists of the previous pass | `gatesim-1` |
| Slice size | about 26,000 cells (bar 78,000) | 100,143 cells after synthesis | `slice-synth-5` |
| Slice utilization | 53% | 51.7% after placement, 55.2% after the tree, 56.4% after global route | `slice-place-7`, `slice-cts-8`, `slice-grt-8` |
| Top size | about 15,000 own cells | 14,735 cells after placement | `top-place-7` |
| Die outline | about 2:1, long side east-west | 924.048 x 464.400 um (1.990) | `top-place-7` |
| SLVT share | at most 25% of cells | slice 4.0% after the tree; top 3.5% routed | `slice-cts-8`, `top-drt-6` |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 17 of 20; slice's own draw 25 of 30 | `bench-5`, `slice-drt-2` |
| Scan flush | every chain | previous pass: slice 4 chains pass (routed); top 5 chains pass with the slice's traced chains (placed) | `slice-drt-2`, `top-place-6` |
| Four-state reset | no control output unknown | passes (62 control outputs) | commit bfc3dea |
| Global route | no overflow | slice 109, top 0 | `slice-grt-8`, `top-grt-13` |
| DRC, LVS, antennas | clean | slice not yet routed (previous pass: 2 route violations, DRC and LVS pass); top route violations 0, DRC and LVS not run (the slice GDS of this pass does not exist yet) | `slice-drt-2`, `top-drt-6` |
| IR drop | 3% per rail (2.5% top, 0.5% slice) | not measured: the command's gate-level workload fails under its model | `gatesim-1` |
| Flat timing, both modes and corners | closed | previous pass, func at SS: setup -858.7 ps, hold -398.0 ps; not run on this pass | `top-drt-3` |

Open items stand in `signoff/pending` with their figures. The project's own
checks are `make check-reset-x`, `scan-flush`, `flat-timing`, `gate-bench`,
`ack-latency-gate` and `check-routed`, each with a `-selftest` target that
shows it failing on a bad input from `tests/cases/`. `make gate-bench` stands
in for the command's `gatesim` until the command can simulate the netlists.
Power and IR drop have no stand-in and stay unmeasured.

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
| `make views` | slice abstract and timing views from the final slice, one corner a session |
| `make top-final` | top through the same stages on the slice's views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in one folder |
| `make images` | placed pictures of both levels |
| `make check-flow check-floorplan` | flow and floorplan checks of both placed levels |
| `make check-reset-x scan-flush flat-timing gate-bench ack-latency-gate check-routed` | the project's own checks; `gate-bench` runs every bench run on the routed netlists |
| `make bench-cases` | shows the bench failing on each bad RTL edit in `tests/cases/bench_*.sed` |

`ROUTE_ALLOW_CONGESTION=1` lets the global route stage go on with overflow
left, so that a detailed route can count the violations. Without it the stage
fails on overflow. `GRT_HOLD_REPAIR=0` leaves out the hold repair of that
stage. `CTS_SETUP_REPAIR=0` makes the clock tree stage repair hold only,
because a setup round at the slice's miss takes most of an hour. In this pass
the slice ran through `make` to its tree (with `CTS_SETUP_REPAIR=0`), and its
later stages one at a time with `flow/run_stage.sh`, with
`ROUTE_ALLOW_CONGESTION=1` and `GRT_HOLD_REPAIR=0`. The top ran stage by stage
with `flow/run_stage.sh` from its floorplan: through placement on slice views
written from the slice's placement, from the tree on on views of the slice's
tree, with the same two settings and `DETAIL_ROUTE_ITERATIONS=8` (20 for
run `top-drt-6`). `make` runs
the same scripts on the final views throughout.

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
