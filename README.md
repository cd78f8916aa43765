# Molfetta-RTU

Molfetta-RTU is the ray traversal unit of an embedded ray-tracing accelerator.
It walks a bounding volume hierarchy of up to 2,048 nodes for occlusion, audio
and physics queries without a stack: every node stores its parent and sibling
links, so a ray that has finished a subtree backs up by fetching its parent.
The unit is built in ASAP7 at 850 MHz as a top level (`rtu_top`) with two
hardened partitions, four node slices (`rtu_slice`, each with four
`fakeram_256x128`) and one ray scheduler (`rtu_sched`), and keeps 64 rays in
flight. A 1 GHz grade of the A-stepping, the same RTL in revision A's
outlines and pins, is built beside the two released revisions.

![Routed top level](doc/images/rtu_top_route.png)

The routed top level: the scheduler in the middle of the north row, the four
slices around it and the PLL keep-out in the southeast corner.

## Targets and results

The base, revision A (the A-stepping), is frozen at commit 584595e.
Revision B (the B-stepping) is the hold and slew ECO on its final databases
(`runs/revb_eco.rst`). A clean clone of commit cb11bb3 with an empty build
folder ran `make -j4 signoff release SIGNOFF_ARGS=--record` (see Test
command), which rebuilt both revisions and signed off all six
configurations; the figures below are that run's, and equal those of the
earlier runs named in `runs/runs.rst` (slice-5, sched-6 and top-16 for A;
slice-b, sched-b and top-b for B). Timing is sign-off's, at SS (0.63 V,
100 C) and FF with 5% OCV, extracted parasitics and propagated clocks. The
SRAMs have a typical view only, so figures on their paths are estimates.
The 1 GHz grade's figures come from its sign-off runs in the working build of
commit 9dd76b7 (runs `slice-g`, `sched-g` and `top-g` in `runs/runs.rst`). A
clean clone of commit d2f8ca3 with an empty build folder rebuilt A, B and
the grade and gave every figure of this table again (Release 1.1 below).

| Target | Revision A: required | Revision A: measured | Revision B: required | Revision B: measured | 1 GHz grade: required | 1 GHz grade: measured |
|---|---|---|---|---|---|---|
| core_clk, setup at SS | 850 MHz, setup uncertainty 35 ps, WNS 0 or better | slice +229.7, scheduler +48.8, top +67.1 ps; flat +38.2 ps | same | slice +229.2, scheduler +30.5, top +67.1 ps; flat +14.2 ps | 1 GHz, setup uncertainty 35 ps, WNS 0 or better | slice +109.6, scheduler +41.4, top +14.4 ps; flat +1.7 ps |
| Hold, SS and FF | 5 ps uncertainty, 0 or better | slice +4.2, scheduler +5.6, top +5.4 ps; flat +5.9 ps | 10 ps uncertainty | slice +1.8, scheduler +3.3, top +1.4 ps; flat +5.1 ps | 5 ps uncertainty, 0 or better | slice +6.5, scheduler +5.4, top +7.1 ps; flat +6.7 ps |
| Data transition | 150 ps | sign-off's electrical passes | 110 ps | electrical passes; own check 95.3 ps at worst | 150 ps | sign-off's electrical passes |
| Clock-path slew | 80 ps at every tree pin | slice 60.4, scheduler 64.9, top 62.7 ps | 80 ps | 64.8 ps at worst | 80 ps at every tree pin | slice 59.6, scheduler 65.5, top 70.4 ps |
| Hold buffers | under 10% of cell area per level | 6.67% at most (slice) | same | 6.80% at most (slice) | under 10% of cell area per level | 8.76% at most (slice) |
| SLVT | 25% of cells at most | 7.1% at most | same | 7.1% at most | 25% of cells at most | 24.0% at most (scheduler) |
| Static IR drop | 3% a rail, 1% per partition and 2% at the top | slice 0.19%, scheduler 0.21%; top 1.49% (VDD) and 1.67% (VSS) | same | top 1.49% and 1.67% in sign-off, 0.40% and 0.54% by the own check; partitions 0.19% and 0.21% | 3% a rail, 0.5% per partition and 2.5% at the top | slice 0.21%, scheduler 0.30%; top 1.64% (VDD) and 1.83% (VSS) |
| ECO changes | | | 4% of each level's cells, cells moved locally | slice 59 of 173, scheduler 637 of 2,844, top 4 of 602; no cell moved over 0.76 um |  | last repairs at every level: hold on the extracted wires, and the scheduler's SLVT share from 25.9% to 24.0% |
| Frozen | | | clock tree, macros, pins, outline; logic unchanged | sign-off's frozen and equiv pass at every level | revision A's outlines, pin sides, PLL keep-out and partition sites | all as revision A's, and the top's 1,521 signal pins at A's places |
| DRC, LVS, routing | clean | clean at every level | clean | clean at every level | clean | clean at every level |
| Parent-fetch loop | 8 cycles or less | 7 cycles (`+test=latency`) | same | same RTL | same, in cycles | same RTL; the twelve bench runs pass at every level |
| Sustained rate, 6-cycle lane | 2.5 x RAYS / 64 fetches per cycle | 3.651 at 64 rays (`+test=workload`) | same | same RTL | same | 3.651 at 64 rays |
| Cells, all levels routed | about 110,000 | 103,533 (4 x 4,338 + 71,120 + 15,061) | about 110,000 | 103,981 | about 110,000 | 108,219 (4 x 4,485 + 75,602 + 14,677) |
| Top outline | about 1.6:1, PLL keep-out 15% | 404.8 x 256.2 um (1.58:1), keep-out 15.0% | frozen | unchanged | revision A's | 404.8 x 256.2 um, keep-out 15.0% |
| Sign-off | SIGNOFF PASS at every level | rtu_slice, rtu_sched, rtu_top: SIGNOFF PASS, also with the release bars | SIGNOFF PASS at every level | rtu_slice-b, rtu_sched-b, rtu_top-b: SIGNOFF PASS, also with the release bars | SIGNOFF PASS at every level | rtu_slice_1ghz, rtu_sched_1ghz, rtu_top_1ghz: SIGNOFF PASS, also with the release bars (clean clone of d2f8ca3) |

The flat figures are the own flat timing check's, renewed on the rebuilt
layouts of both revisions at commit 1228805. A path from an input to an
output is timed there with one arrival of the port budgets' reference
register, as sign-off times it (`core_rst_n` to `done_valid` reads +110.1 ps,
sign-off +108.7). The worst flat setup path of both revisions lies inside the
scheduler (`g_ray[29]` node to the request register), 14 ps below the
scheduler's own sign-off in revision A; that gap is not traced
(Molfetta-RTU own checks, Flat timing).

The base keeps room for the ECO revision: the scheduler's clock tree was
rebuilt so that no tree pin reads over 76 ps at SS (64.9 ps), and the top's
drop reads 1.8% or less on both nets in sign-off. The reach of the ECO was
measured on the base before the freeze (`runs/eco_reach.rst`).

## What is closed and open

| Item | State |
|---|---|
| Specification, interfaces, integration notes, review table (`doc/`) | written; the dispatch queue's latency and tag reuse are stated |
| Reference model and test cases (`model/`, `tests/cases/`) | written, self-test passes |
| RTL of every level at full size | frozen at d91b7eb, RAYS 64 (`doc/plan.rst`, RTL freeze) |
| Testbench, twelve runs | all pass in Verilator and in gate simulation at every level; in the project's simulator every run fails, because it reads one port expression of the bench's lane connection as unknown (`tb/README.rst`, Known gaps) |
| Dispatch order bench (`tests/rtu_order_tb.sv`) | passes in Verilator and in the project's simulator; the top's faults check plants the age matrix without its column terms, which the twelve runs miss, and this bench fails on it; sign-off counts it for coverage and mutants at the top and the scheduler, not at a release |
| Coverage and mutants | 100% of lines at every level, 100% of branches in the partitions and 99.4% at the top; mutants caught 28/30 (slice), 30/30 (scheduler) and 30/30 (top); coverage runs in CI, and CI at 9999c7d, with the order bench counted at the top and the scheduler, gave the same figures |
| Revision A, every level | frozen at 584595e; SIGNOFF PASS at every level from clean clones of cb11bb3 and d2f8ca3, with the release bars too; own checks pass at `6_final` |
| Revision B, every level | ECO stage at every level within 4%; SIGNOFF PASS at every level from clean clones of cb11bb3 and d2f8ca3, with the release bars too; own checks pass; every final netlist equivalent to the RTL |
| Hand-off views (`make handoff`) | both revisions built and read back in the clean clone of cb11bb3, and again in that of d2f8ca3, equal to release 1.0's but for the GDS dates |
| Release 1.0 | built and signed off from commit cb11bb3; the six release runs say SIGNOFF PASS (Release 1.0 below) |
| 1 GHz grade, every level | SIGNOFF PASS at every level from a clean clone of d2f8ca3, also with the release bars; own checks pass at `6_final` (flat setup +1.7 ps, on the scheduler's scan chain 6 to `scan_out[6]`); every final netlist equivalent to the RTL; no RTL change |
| 1 GHz grade, hand-off views | built into `build/handoff/1ghz` and read back in the clean clone of d2f8ca3 |
| Own flat timing check | times paths from an input to an output with one arrival of the reference register, as sign-off does; fails on its new bad input; renewed for both revisions |
| Scan port budgets | split 40/10/50 between the top's outside, its wires and the partition in the grade's constraints; revision A's and B's constraints stay as released, with the overlap |
| Hand-off notes | the sentence on the AXI response bits now matches the top's Liberty of both revisions |
| Bad inputs of the own checks | moved under `tests/cases/owncheck` and `tests/cases/floorplan`; each check still fails on its input |
| Release 1.1 | built and signed off from commit d2f8ca3 (tag `release-1.1`); the nine sign-off runs and the nine release runs say SIGNOFF PASS in a clean clone, with every figure as recorded (Release 1.1 below) |

No sign-off item is open, so there is no `signoff/pending`. Sign-off's drop
solver draws each partition's whole current at the middle of each of its M6
pin shapes, which reads higher than the own check `ir_partitions`, whose
solver spreads that current along the pins (Molfetta-RTU own checks, Static
drop at the top).

Known weaknesses are listed in `tb/README.rst` (the testbench), in
`doc/owncheck.rst` (Not covered) and in the run records. Among them: in
revisions A and B the partitions' scan budgets (60% of the period inside)
and the top's (40% outside the top) count on the same time on the paths
that run from the top's scan ports straight to the partitions' and back;
both revisions meet them, and revision B's ECO keeps each partition's port
paths at their base slack for that reason. The grade's constraints split
those paths so that the shares add up to the period. The grade's top closes
with +14.4 ps on `load_valid` to the load gate's enable, whose clock pin
sees the edge 194 ps before the registers' mean, and the grade's partition
pins are its own, not revision A's (only the top's pins are revision A's).
The top's static drop is signed off only with the bump map that the layout
places (Molfetta-RTU integration notes, Power); no other map has had a drop
run.

## Release 1.0

Release 1.0 was built and signed off from commit cb11bb3 (tag
`release-1.0`); later commits change only documents, run records and one
comment in the flow's makefile. A clean clone of that
commit with an empty build folder ran `make -j4 signoff release
SIGNOFF_ARGS=--record` in 3 h 35 min. Every configuration said SIGNOFF PASS
in its sign-off run and again with the release bars:

| Configuration | Sign-off run | Release run |
|---|---|---|
| rtu_slice | PASS, 28 checks | PASS, 29 checks |
| rtu_sched | PASS, 27 checks | PASS, 28 checks |
| rtu_top | PASS, 29 checks | PASS, 30 checks |
| rtu_slice-b | PASS, 29 checks | PASS, 30 checks |
| rtu_sched-b | PASS, 28 checks | PASS, 29 checks |
| rtu_top-b | PASS, 30 checks | PASS, 31 checks |

The release runs add the check of the figures recorded in
`runs/signoff.csv`, which the recording runs leave out. The own checks of
both revisions passed and the equivalence tool proved all six final
netlists equal to the RTL in the same run. The release note
(`doc/release.rst`) says what each revision is and how to rebuild it.

## Release 1.1

Release 1.1 was built and signed off from commit d2f8ca3 (tag
`release-1.1`); later commits change only documents and run records. It
adds the 1 GHz grade of the A-stepping to revisions A and B, which keep
their RTL, constraints, scripts and configurations. The grade is the same
RTL, cycle for cycle, with core_clk at 1 GHz in revision A's outlines, pin
sides, keep-out and partition sites, and with revision A's top pins
(`runs/grade_1ghz.rst`, and the plan's 1 GHz grade section).

![Routed top level of the 1 GHz grade](doc/images/rtu_top_1ghz_route.png)

The grade's routed top (`make doc/images/rtu_top_1ghz_route.png`), with
revision A's floorplan and pins.

A clean clone of commit d2f8ca3 with an empty build folder ran `make -j4
signoff release SIGNOFF_ARGS=--record` in 6 h 32 min, and make ended
without an error. Every configuration said SIGNOFF PASS in its sign-off run
and again with the release bars:

| Configuration | Sign-off run | Release run |
|---|---|---|
| rtu_slice | PASS, 28 checks | PASS, 29 checks |
| rtu_sched | PASS, 27 checks | PASS, 28 checks |
| rtu_top | PASS, 29 checks | PASS, 30 checks |
| rtu_slice-b | PASS, 29 checks | PASS, 30 checks |
| rtu_sched-b | PASS, 28 checks | PASS, 29 checks |
| rtu_top-b | PASS, 30 checks | PASS, 31 checks |
| rtu_slice_1ghz | PASS, 28 checks | PASS, 29 checks |
| rtu_sched_1ghz | PASS, 27 checks | PASS, 28 checks |
| rtu_top_1ghz | PASS, 29 checks | PASS, 30 checks |

Every figure equalled the one in `runs/signoff.csv`, so `--record` left
the file unchanged, and the release runs' check of the recorded figures
passed: revisions A and B rebuild to release 1.0's databases, and the
grade to the figures of its runs in the working build. The own checks of
A, B and the grade passed and the equivalence tool proved all nine final
netlists equal to the RTL in the same run (`runs/runs.rst`, Rebuild from a
clean clone). In the same clone, `make handoff` built the views of A, B and
the grade and read them back; A's and B's equal release 1.0's byte for
byte apart from the dates in the GDS files (and the manifests and stamps
that hold the GDS hashes and the commit). The release note
(`doc/release.rst`) says what the grade is and what it leaves open.

## Test command

    make ci

It runs the quick sign-off groups (lock, design, bench, coverage, mutants,
faults) on every level of revision A and of the 1 GHz grade, the layout flow of the node
slice through global placement with its checks, the equivalence of that
netlist with the RTL, the early constraint checks on every level of both, the
floorplan check and the own checks on their failing examples, and the
model's self-test.
`.ci/run` calls it; from a clean clone at commit 4b4de18 with an empty HOME
it passed all 18 steps in 47 minutes, and at commit 9999c7d, in a checkout
whose build folder held only testbench builds, in 40 minutes. The testbench alone runs with `tb/run.sh`, the dispatch
order bench with `make bench-order`, and `python3 -m model.selftest` checks
the reference model.

The full build is `make signoff`. It synthesizes every level, runs the
layout flow of revision A to GDS (with the ECO stage of the scheduler and the
top), the revision-B ECO on A's final databases and the 1 GHz grade's own
flow (with an ECO stage at every level), partitions first, and then the
nine sign-off runs, each level's partitions before its top. With `make -j4`
the runs go side by side, four threads each. After the runs come the own
checks of each revision and of the grade at `6_final` (revision A's with
their bad inputs) and the equivalence tool on every final netlist.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `make signoff-a`, `make
signoff-b` and `make signoff-1ghz` run one of the three, and `make release`
runs the nine configurations again with the release bars into
`build/release`. `make handoff` builds the hand-off views of both revisions
and the grade into `build/handoff` (Molfetta-RTU integration notes,
Hand-off).

A clean clone at commit cb11bb3 ran `make -j4 signoff release
SIGNOFF_ARGS=--record` end to end in 3 h 35 min, and make ended without an
error (Release 1.0 below).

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
| `tests/` | generated cases, and the bad inputs of the own checks and the floorplan check |
| `constraints/` | SDC by level and mode (`constraints/1ghz/` for the grade) |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement scripts and checks |
| `tools/` | everything that names a particular tool |
| `signoff/` | sign-off configurations and limits (`signoff/revb/` for revision B, `NAME_1ghz` for the grade) |
| `eco/` | how revision B is built; RTL or test patches of a revision (none) |
| `doc/` | specification and notes |
| `runs/` | run table and records |
