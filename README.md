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

The picture shows the top after its clock tree (run `top-place-2`), with the
eight slices in two rows, the hub and the keep-out at the north edge, and the
top's own cells in the west strip, the spine and the hub. The slice after its
clock tree is in `runs/cbt_slice_cts.png`.

## Status

The design is **not signed off**. The RTL, the testbench and the flow are
complete at full size, and the flow now has its own stages from synthesis to
GDS (clock tree, global and detailed route, fill, final database, GDS, SPEF
and views). In this pass the slice went through its clock tree (run
`slice-cts-2`) and into global routing, which was still removing overflow when
the pass ended, so neither level has a routed database or a full `signoff run`
yet. The top was placed on views written from the slice's clock tree database
(run `top-place-2`). The slice is 1.6 times the size bar and misses setup by
523 ps after placement, because four of its pipeline steps each need about
1.5 ns of logic as written (run `slice-place-2`).

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice WNS -523 ps after detailed placement, -624 ps after the tree; top -38 ps on functional paths, -398 ps on scan ports in `func` | `slice-place-2`, `slice-cts-2`, `top-place-2` |
| Update interval | one update per 6 cycles at merge width 32 | 6.00 cycles | `bench-2`, `test=workload` |
| Merge compare width | 16 to 32 | 32 | `bench-2` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles on every slice (RTL); the gate-level bench fails | `checks-1` |
| Slice size | about 26,000 cells (bar 78,000) | 125,146 cells after synthesis (124,351 at width 16) | `slice-synth-2` |
| Slice utilization | 53% | 57.2% after placement, 61.3% after the tree | `slice-place-2`, `slice-cts-2` |
| Top size | about 15,000 own cells | 11,128 cells after synthesis | `top-place-2` |
| Die outline | about 2:1, long side east-west | 922.3 x 460.1 um (2.005) | `top-place-2` |
| SLVT share | at most 25% of cells | slice 2.3%, top 6.2% after placement | `slice-place-2`, `top-place-2` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `bench-2` |
| Scan flush | every chain | slice: 4 chains pass; top not run | `checks-1` |
| Four-state reset | no control output unknown | fails on the last flags `rpt_tlast`, `drn_last`, `fto_last` | `checks-1` |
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

`CTS_SETUP_REPAIR=0` makes the clock tree stage repair hold only, which run
`slice-cts-2` used because a setup round at the slice's miss takes most of an
hour.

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
