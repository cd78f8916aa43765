# Molfetta-RTU

Molfetta-RTU is the ray traversal unit of an embedded ray-tracing accelerator.
It walks a bounding volume hierarchy of up to 2,048 nodes for occlusion, audio
and physics queries without a stack: every node stores its parent and sibling
links, so a ray that has finished a subtree backs up by fetching its parent.
The unit is built in ASAP7 at 850 MHz as a top level (`rtu_top`) with two
hardened partitions, four node slices (`rtu_slice`, each with four
`fakeram_256x128`) and one ray scheduler (`rtu_sched`), and keeps 64 rays in
flight.

![Routed top level](doc/images/rtu_top_route.png)

The routed top level: the scheduler in the middle of the north row, the four
slices around it and the PLL keep-out in the southeast corner.

## Targets and results

Figures from the whole sign-off runs of the routed levels at commit c9dd8a3
(`runs/rtu_slice_route.rst`, `runs/rtu_sched_route.rst`,
`runs/rtu_top_route.rst`) and from the testbench at commit 0af5a6b. Timing
is sign-off's, at SS (0.63 V, 100 C) and FF with 5% OCV, extracted
parasitics and propagated clocks. The SRAMs have a typical view only, so
figures on their paths are estimates.

| Target | Required | Measured | State |
|---|---|---|---|
| core_clk, setup | 850 MHz (1.176 ns), WNS 0 or better | slice +229.7 ps, scheduler +50.8 ps; top: every slack item passes (36 of 36) | met at every level |
| Hold, base revision | 5 ps uncertainty, 0 or better | slice +4.2 ps, scheduler +5.0 ps; top passes | met |
| Parent-fetch loop | 8 cycles or less | 7 cycles (`+test=latency`: 14 box to box, 21 through a parent fetch) | met |
| Sustained rate, 6-cycle lane | 2.5 x RAYS / 64 fetches per cycle | 3.651 at 64 rays (`+test=workload`) | met |
| RAYS | 48 to 96 | 64 | set |
| Cells, all levels routed | about 110,000 | 104,042 (4 x 4,338 + 70,386 + 16,304) | own check passes |
| Clock-path slew | 80 ps at every tree pin | slice 60.4 ps, top 65.0 ps, scheduler 80.7 ps at one pin | missed by 0.7 ps |
| Data transition | 150 ps (110 ps on crossing and port nets) | electrical passes on both partitions | met; top misses port buffers |
| SLVT | 25% of cells at most | 5.7% at most | met |
| Hold buffers | under 10% of cell area per level | slice 6.67%, scheduler 1.18%, top 3.02% | met |
| Static IR drop | 1% per partition, 2% at the top | 0.19% slice, 0.23% scheduler; top 3.28% (VDD) at 3e6579f | top missed |
| DRC, LVS, routing | clean | clean at every level (top at 3e6579f) | met |
| Flat timing of the hierarchy | met at every corner | setup -453.9 ps, hold -441.3 ps at port paths | open, cause not settled |
| Top outline | about 1.6:1, PLL keep-out 15% | 404.8 x 256.2 um (1.58:1), keep-out 15.0% | met |
| Sign-off | SIGNOFF PASS at every level | rtu_slice and rtu_sched: SIGNOFF PASS; top (3e6579f): 26 checks pass, hold -0.76 ps at one scan endpoint, slew, one port buffer and IR drop (3.28%) open | not signed off |

## What is closed and open

| Item | State |
|---|---|
| Specification, interfaces, integration notes, review table (`doc/`) | written |
| Reference model and test cases (`model/`, `tests/cases/`) | written, self-test passes |
| RTL of every level at full size | written; RAYS set to 64 |
| Testbench, twelve runs | all pass in Verilator and in the project's simulator |
| Coverage and mutants | 100% of lines, 98.7% of branches; mutants caught 30/30, 30/30 and 28/30 |
| Constraints per level and mode | written; sdc, constrained and exceptions pass at every level |
| Placement, clock trees, routing, GDS of every level | done |
| Whole sign-off of the partitions | rtu_slice SIGNOFF PASS at 74f36dc; rtu_sched SIGNOFF PASS |
| Whole sign-off of the top | open: IR drop, one hold endpoint, one slew pin, one port buffer (see `signoff/pending`) |
| Project's own checks (`doc/owncheck.rst`) | written; clock slew and flat timing miss |
| RTL freeze | not declared |
| Hold-and-slew ECO, hand-off | not started |

Every miss stands in `signoff/pending` with its figure. Both partitions are
signed off; the top, and so the design, is not.

## Test command

    make ci

It runs the quick sign-off groups (lock, design, bench, mutants) on every
level, the layout flow of the node slice through global placement with its
checks, the equivalence of that netlist with the RTL, the early constraint
checks on every level, the floorplan check and the own checks on their
failing examples, and the model's self-test.
`.ci/run` calls it. The testbench alone runs with `tb/run.sh`, and
`python3 -m model.selftest` checks the reference model.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD-flow-scripts and its ASAP7 platform.
- Verilator 5, Python 3.11 with NumPy, GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the project's SRAM model |
| `model/` | reference model, case generator and rate estimate |
| `tests/` | generated cases and the floorplan check's bad input |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement scripts and checks |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification and notes |
| `runs/` | run table and records |
