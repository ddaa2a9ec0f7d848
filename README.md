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

The picture shows the routed top (run `top-drt-7`), with the eight slices in
two rows, the hub and the keep-out at the north edge, the top's cells in the
west strip, the spine and the hub, and the column channels with no rows in
their middle. The routed slice (run `slice-drt-3`) is in
`runs/cbt_slice_routed.png`, with its SRAM stacks at the north corners. The
pictures are written by `flow/image.tcl`.

## Status

The design is **not signed off**. The RTL is frozen at commit 740e688: every
file under `rtl/` is as it was there, and the bench has 99.7% line and 99.4%
branch coverage on it (run `bench-5`, coverage in CI). The die outline
follows from the slice's area at 53% utilization and is derived in the
Biggar-CBT Integration Notes, section 1.

Both levels are routed and streamed on this RTL. The sign-off command ran
whole at the slice (run `signoff-slice-1`), and at the top every check but
DRC and the closing project checks, which had not finished when this pass
was recorded (run `signoff-top-1`; routing ran on its own and passes). The records are in
`runs/route_8.rst`. The slice passes 17 checks, among them the
bench, coverage, mutants, equivalence, crossings, grid, placement, DRC and
LVS, and misses setup by 1,740.8 ps at the slow corner. Its worst paths are
long nets that no stage buffered: one drain-engine net is routed over 513 um
to 21 loads and has 912 ps of wire delay, where placement repair saw a slew
of 213 ps. The slice also misses its size bar (98,786 cells against 78,000),
the slew limit on 2,276 pins, the port-register clock spread (70.8 against
53.3 ps) and its RTL comparison, whose unpaired registers are not yet
diagnosed.

The top's clock was rebuilt in this pass with its own trunk to the slice
pins and one shared delay line ahead of its register tree (commit 069d054),
which took the routed top on the same slice from -705.1 to -135.5 ps setup and
from -612.1 to -132.8 ps hold at the slow corner. It routes with no violations
(run `top-drt-7`) and meets setup at the typical and fast corners. In its sign-off run the
top passes the bench, coverage, mutants, equivalence, the RTL comparison,
crossings, grid, placement, LVS, constraints and exceptions, and misses
setup at the slow corner (-135.5 ps, the slice-to-slice feedthrough ready),
hold at the command inputs (-84.9 to -119.1 ps), the shift mode's APB reset
removal (-832.8 ps), the port-register clock spread (80.9 ps) and slew on 14
pins. Its DRC had checked 133 of 875 windows when this pass was recorded.

An ECO stage on the routed database (`make slice-eco`, `make top-eco`)
repaired slew and hold on both levels' extracted parasitics, judged on the
estimate for the changed nets, but its incremental route failed at the top
(314 nets left unjoined, run `top-eco-1`) and was stopped at the slice, so
the chain that `make` builds leaves it out and the fill reads the detailed
route. The gate-level failures of the
sign-off command (`gatesim`, and with it `power` and `ir`) come from its
simulation model of clock-gated flops and stand as 'tool:' rows. The
project's own gate-level bench (`make gate-bench`) stands in for it. On the routed
netlists of runs `top-drt-7` and `slice-drt-3` it passes all 12 bench runs,
with 8 cycles of acknowledge latency on every slice (run `gatesim-2`).

The targets and the measured results are given in the next table. Each figure
names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 937.5 MHz (1.0667 ns) at SS, 5% OCV | slice -1,740.8 ps setup at SS, -13.0 ps hold at FF; top -135.5 ps setup at SS (met at TT and FF), -119.1 ps hold at SS and -84.9 ps at FF; all routed | `signoff-slice-1`, `signoff-top-1` |
| Update interval | one update per 6 cycles at merge width 32 | 6 cycles | `signoff-slice-1` |
| Merge compare width | 16 to 32 | 32 | `signoff-slice-1` |
| Acknowledge latency | at most 11 cycles, every slice | 8 cycles on every slice, gate level, routed netlists | `gatesim-2` |
| Slice size | about 26,000 cells (bar 78,000) | 98,786 cells routed, buffers and ties aside (100,139 after synthesis) | `signoff-slice-1` |
| Slice utilization | 53% | 56.4% routed | `slice-drt-3` |
| Top size | about 15,000 own cells | 17,431 cells routed, taps aside | `top-drt-7` |
| Die outline | about 2:1, long side east-west | 924.048 x 464.400 um (1.990) | `top-drt-7` |
| SLVT share | at most 25% of cells | slice 4.0%, top 2.1%, routed | `slice-drt-3`, `top-drt-7` |
| Mutants | 85% of 30, 70% of 20 in control | top passes; slice's own draw passes | `signoff-top-1`, `signoff-slice-1` |
| Scan flush | every chain | slice 4 chains, top 5 chains with the slices' traced chains, routed netlists | `slice-drt-3`, `top-drt-7` |
| Four-state reset | no control output unknown | passes (62 control outputs) | commit bfc3dea |
| Global route | no overflow | slice 109, top 0 | `slice-grt-8`, `top-grt-14` |
| DRC, LVS, antennas | clean | slice DRC and LVS pass, 2 route violations; top LVS and routing pass, DRC not finished | `signoff-slice-1`, `signoff-top-1` |
| IR drop | 3% per rail (2.5% top, 0.5% slice) | not measured: the command's gate-level workload fails under its model | `signoff-slice-1` |
| Flat timing, both modes and corners | closed | func: setup -1,740.8 ps at SS and -963.7 ps at FF, inside the slices; hold -68.4 ps at SS, -76.0 ps at FF; slice-boundary segments down to -198.8 ps (drain links, SS); shift at SS: setup +14.6 ps, hold -834.4 ps on presetn; shift at FF not run | `flat-timing-2` |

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
| `make slice-eco top-eco` | repair on the routed database's extracted parasitics, on request (not yet routing clean) |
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
written from the slice's placement (run `top-place-11`), and from the tree on
(runs `top-cts-11` to `top-drt-7`) on the final views of run `slice-drt-3`,
with `GRT_HOLD_REPAIR=0` and `DETAIL_ROUTE_ITERATIONS=20`. `make` runs the
same scripts on the final views throughout.

The sign-off command's `--record` wrote `runs/signoff.csv` in run
`signoff-slice-1`; the top's run ended before its record check.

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
