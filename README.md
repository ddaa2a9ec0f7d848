# Biggar-CBT

Biggar-CBT is the changed-block range tracker of a live-migration NVMe SSD
controller, in ASAP7 at 937.5 MHz. It matches each write descriptor against
eight migration sessions, acknowledges it in command order, and records the
written range as an extent in the tracker slice of its session. On request a
slice drains its extents, and the top merges the eight drain links onto a
128-bit AXI4-Stream report port. The design has two levels: eight hardened
tracker slices (`cbt_slice`, four `fakeram7_64x256` each) under the top
(`biggar_cbt`).

![Biggar-CBT top after the clock tree](runs/biggar_cbt_cts.png)

The picture shows the top after its clock tree (run `top-cts-4`), with the
eight slices in two rows, the hub and the keep-out at the north edge, the
top's cells in the west strip, the spine and the hub, and the three report
stations at the south ends of the west strip and the hub and in the report
channel. The slice after its clock tree (run `slice-cts-5`) is in
`runs/cbt_slice_cts.png`. Both pictures are written by `flow/image.tcl`.

## Status

The design is **not signed off**. Neither level has a detailed route, a GDS
or a full `signoff run` yet. In this pass the slice RTL of commit 693c7bc
(100,090 cells) was placed for the first time and reached global routing, as
did the top on its views. The slice placed at -274 ps (-514 ps for the
previous netlist) and reached -491 ps after its tree with hold repair only.
Its global route ended with 1,128 overflow, almost all of it on merge nets in
the middle of the die (run `slice-grt-4`; 86 for the previous, larger die).
The top's global route ended with 1,320 overflow on two repair-buffer nets
that cross a slice (run `top-grt-5`). The scan-chain hops that overflowed in
the previous pass are gone, since the top's chains now follow the channels.

The top's acknowledge queue is now written from a register after the session
match (commit b6a4c45). The top is fed for the IR check from a stated bump
pattern on M9 (`signoff/biggar_cbt.power.toml`, from `make power-sources`).

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice WNS -274 ps after placement, -491 ps after the tree (hold repair only); top -164 ps after the tree | `slice-place-4`, `slice-cts-5`, `top-cts-4` |
| Update interval | one update per 6 cycles at merge width 32 | 6.00 cycles | `bench-3`, `test=workload` |
| Merge compare width | 16 to 32 | 32 | `bench-3` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles on every slice, RTL and synthesized netlists; routed netlists not run | `bench-3`, `checks-1` and commit 8b5d731 |
| Slice size | about 26,000 cells (bar 78,000) | 100,090 cells after synthesis | `slice-synth-3` |
| Slice utilization | 53% | 57.4% after placement, 61.1% after the tree | `slice-place-4`, `slice-cts-5` |
| Top size | about 15,000 own cells | 11,848 cells after synthesis | `top-place-3` |
| Die outline | about 2:1, long side east-west | 865.3 x 438.5 um (1.973) | `top-place-4` |
| SLVT share | at most 25% of cells | slice 3.8%, top 3.2% after the tree | `slice-cts-5`, `top-cts-4` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `bench-3` |
| Scan flush | every chain | slice: 4 chains pass (previous pass); top not run (model build stopped at 25 GB) | `checks-1`, `top-place-4` |
| Four-state reset | no control output unknown | passes (62 control outputs) | commit bfc3dea |
| Global route | no overflow | slice 1,128, top 1,320 | `slice-grt-4`, `top-grt-5` |
| IR drop | 3% per rail (2.5% top, 0.5% slice) | not run | none |
| Flat timing, both modes and corners | closed | not run on routed data | `checks-1` |
| DRC, LVS, antennas | clean | not run | none |

Open items stand in `signoff/pending` with their figures. The project's own
checks are `make check-reset-x`, `scan-flush`, `flat-timing`,
`ack-latency-gate` and `check-routed`, each with a `-selftest` target that
shows it failing on a bad input from `tests/cases/`.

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
| `make check-reset-x scan-flush flat-timing ack-latency-gate check-routed` | the project's own checks |
| `make bench-cases` | shows the bench failing on each bad RTL edit in `tests/cases/bench_*.sed` |

`ROUTE_ALLOW_CONGESTION=1` lets the global route stage go on with overflow
left, so that a detailed route can count the violations. Without it the stage
fails on overflow. `CTS_SETUP_REPAIR=0` makes the clock tree stage repair hold
only, as runs `slice-cts-2`, `slice-cts-4` and `slice-cts-5` did, because a
setup round at the slice's miss takes most of an hour. In this pass the stages
after synthesis were run one at a time with `flow/run_stage.sh`, and the top
was built on slice views from the slice's placed and tree databases instead
of its final one. `make` runs the same scripts.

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
