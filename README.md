# Molfetta-RTU

Molfetta-RTU is the ray traversal unit of an embedded ray-tracing accelerator.
It walks a bounding volume hierarchy of up to 2,048 nodes for occlusion, audio
and physics queries without a stack: every node stores its parent and sibling
links, so a ray that has finished a subtree backs up by fetching its parent.
The unit is built in ASAP7 at 850 MHz as a top level (`rtu_top`) with two
hardened partitions, four node slices (`rtu_slice`, each with four
`fakeram_256x128`) and one ray scheduler (`rtu_sched`), and keeps 64 rays in
flight.

![Placed top level](doc/images/rtu_top_place.png)

The placed top level: the scheduler in the middle of the north row, the four
slices around it and the PLL keep-out in the southeast corner.

## Targets and results

Figures from commit ce92a66 (testbench and synthesis) and ddf47e1
(placement). Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
35 ps uncertainty, scan flops and clock gates in, and ideal clocks, because no
level has a clock tree yet. Records are in `runs/`.

| Target | Required | Measured | State |
|---|---|---|---|
| core_clk | 850 MHz (1.176 ns) | placed WNS: slice +251.7 ps, scheduler +69.0 ps, top +53.4 ps | met at placement; not signed off |
| Placed WNS at every level | -59 ps or better | all positive | met |
| Parent-fetch loop | 8 cycles or less | 7 cycles, every edge closes in one cycle at placement | met |
| Sustained rate, 6-cycle lane | 2.5 x RAYS / 64 fetches per cycle | 3.651 at 64 rays (`+test=workload`) | met |
| RAYS | 48 to 96 | 64 | set |
| Cells, all levels placed | about 110,000 | 97,028 (4 x 3,757 + 67,667 + 14,333) | see `doc/plan.rst`, Sizing |
| Scheduler synthesized cells | 66,000 (1.5 x 44,000) | 53,780 | met |
| SLVT | 25% of cells at most | 0.1% slice, 7.5% scheduler, 1.6% top (placed) | met at placement |
| Top outline | about 1.6:1, PLL keep-out 15% | 404.8 x 256.2 um (1.58:1), keep-out 15.0% | met |
| Hold, transition, IR drop, DRC, LVS | as in the specification | not measured | open |
| Sign-off | SIGNOFF PASS at every level | not run whole yet | open |

## What is closed and open

| Item | State |
|---|---|
| Specification, interfaces, integration notes, review table (`doc/`) | written |
| Reference model and test cases (`model/`, `tests/cases/`) | written, self-test passes |
| RTL of every level at full size | written; RAYS set to 64 |
| Testbench, ten runs | all pass in Verilator and in the simulator |
| Coverage and mutants | coverage passes; mutants run in CI |
| Constraints per level and mode | written; early sign-off passes on slice and scheduler |
| Placement of every level | done, WNS positive at SS |
| Clock trees, routing, GDS, whole sign-off | not done |
| Project's own checks (scan shift, four-state reset, SLVT, hold buffers, cells, clock slew, flat timing) | not written yet |
| Hold-and-slew ECO, hand-off | not started |

Every miss stands in `signoff/pending` with its reason. The design is not
signed off.

## Test command

    make ci

It runs the quick sign-off groups (lock, design, bench, mutants) on every
level, the layout flow of the node slice through global placement with its
checks, the equivalence of that netlist with the RTL, the early constraint
checks on every level and the floorplan check with its failing example.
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
