Ray scheduler clock tree, routing and sign-off
==============================================

The scheduler goes through the same stages as the slice: a tree bounded to
30 ps of skew, repair once the tree stands against the port budgets measured
on it, global and detailed routing on M2 to M6, fill and GDS. It has no
SRAM, and its 256 clock gates sit on the tree like the registers' leaves.

Clock tree
----------

The tree reaches 8,183 registers and 256 clock gates at 337 to 352 ps at SS,
with 14.5 ps of skew, and keeps to BUFx10 and its family. Its largest slew at
a register is 59.0 ps, under the 80 ps of the clock paths.

Routing
-------

The scheduler is wire-bound, as planned. Global routing fills 57% of the
tracks of M2 to M6, and 3.4% of the die lies above what detailed routing
can fill, all over the age matrix (2,016 flops) and its pickers in the
upper middle of the block::

    Total          1812580       1030539           56.85%             4 /  2 / 209
    [INFO GRT-9011] Tightest area (44.5, 102.6) (46.7, 104.9) um: 108% of what detailed routing can fill; 3.4% of the die is above 100%.

The 209 tracks lie over the 25% reserve that the kit keeps on every layer,
none over the tracks that exist, so detailed routing was started. It ends
with no violation after nine passes, in 23 s.

Results
-------

The routed block at sign-off (sched-4), with the flow's own report beside it
where sign-off gives no figure:

=====================================  ==========
Figure                                 sched-4
=====================================  ==========
Setup slack, func, SS (ps)             +50.8
Setup slack, shift, SS (ps)            +4,552.9
Hold slack, FF (ps)                    +5.0
Clock latency, SS (ps)                 331.6
Clock skew (ps)                        29.4
Registers at ports, from mean (ps)     17.7
Clock slew at registers, TT (ps)       43.8
Power, workload (mW)                   8.4
IR drop                                0.23%
Router and DRC violations              0 and 0
Placed cells                           70,386
Cell area (um²)                        9,700.1
Wire length (um)                       605,792
Hold buffers (flow's report)           1,513, 1.2% of cell area
SLVT (flow's report)                   5.7% of cells
=====================================  ==========

The supply is fed where the top's via stacks land, every 20 um along each
M6 strap (174 points a net), as for the slice. The worst setup paths run
from the hit-order inputs into a ray's status (18 levels) and from the ray
table through the pickers into the request registers (34 to 37 levels). The
loop edges that the scheduler holds close: 5-6 at 47.0 ps and 6-7 at 86.2 ps
(flow's report).

The whole run took 64 minutes with 4 cores beside other work, at most about
6 GB for sign-off itself. Every check passed but ``gatesim``, in which
``test=stress`` failed on the final netlist with 14 errors from cycle 6619,
all inside the test's scan-shift windows. There scan_en is high, the
layout netlist shifts its stitched chains and the RTL top around it sees
shifted data on the scheduler's outputs; the synthesized netlist has no
chains, and ``equiv`` and ``rtl`` prove the netlist equal with scan_en low.

Once the testbench let the lanes and assertions rest in that window, a
second whole run on the same layout passed every check (27 passed, the rest
not applicable)::

    PASS  gatesim      24 of 24 items passed, 2678 s
    SIGNOFF PASS

Clock-tree ECO (sched-5)
------------------------

The project's clock-slew check read 80.7 ps at SS at
``clkbuf_2_1__f__008244_/A``, one of 10,800 tree pins, over the 80 ps that
the trees are built to. The pin sits on a gated branch (the constants of
``g_ray[22]``) whose first buffer, a BUFx8 at (68, 91) um, drives two loads
about 50 um away on either side, so its edge degrades along 29 fF of wire.

The fix is a scripted ECO stage on the routed database
(``flow/scripts/eco.tcl``, ``make eco-rtu_sched``). It extracts the routed
wires at both corners, gives every tree driver whose loads see more than
``ECO_CLOCK_SLEW_PS`` (78 ps) the next stronger buffer of its own threshold
voltage, repairs hold to 5 ps over the uncertainty, legalises the changed
cells with the rest locked, and reroutes only the nets that they touch. Its
log::

    [INFO FLW-0972] clknet_0__008244_: 80.7 ps at its loads, clkbuf_0__008244_ BUFx8_ASAP7_75t_R to BUFx10_ASAP7_75t_R.
    [INFO FLW-0972] clknet_0__008236_: 78.2 ps at its loads, clkbuf_0__008236_ BUFx12_ASAP7_75t_R to BUFx12f_ASAP7_75t_R.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0973] 2 cells new or resized, 2 rerouted.
    [INFO DRT-0199]   Number of violations = 0.

A first try at a 75 ps target resized five drivers and took fast-corner hold
from +6.0 to -0.2 ps, because the stronger drivers moved their branches'
arrivals; hence the 78 ps target and the hold step after it. The routed
worst slew of the check is now 79.8 ps at ``clkbuf_leaf_0__008236_/A`` (SS),
0.2 ps inside the limit. The rerouted net read worse than the ECO's estimate
before routing (78.2 ps), and the stage does not go round again after
routing, so the margin there is thin.

The whole sign-off run of the ECO layout (sched-5, run from commit 4a11190, ``--out
build/signoff/rtu_sched-eco``, 47 minutes on 4 cores) passed every check,
``gatesim`` with ``test=stress`` included::

    PASS  slack        30 of 30 items passed, 1350 s
    PASS  record       32 of 32 items passed, 0 s
    figures: ... setup_slack_ns=0.050736 hold_slack_ns=0.004513 timed_endpoints=33610 ...
    SIGNOFF PASS rtu_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=====================================  ==========  ==========
Figure                                 sched-4     sched-5
=====================================  ==========  ==========
Setup slack, func, SS (ps)             +50.8       +50.7
Hold slack, FF (ps)                    +5.0        +4.5
Clock skew (ps)                        29.4        29.3
Worst tree pin slew, SS, own check     80.7        79.8
IR drop                                0.23%       0.23%
Router and DRC violations              0 and 0     0 and 0
Placed cells                           70,386      70,386
=====================================  ==========  ==========

Tree wires held to 50 um (sched-6)
----------------------------------

The ECO revision freezes the tree, so the base needs room under the 80 ps of
the clock paths at every tree pin. sched-5 had none: the ten slowest tree
pins at SS, all on gated branches of the ray table, read 75 to 79.8 ps. Each
gate's first buffer sat near the middle of its group and drove four to nine
leaf buffers spread over the block, up to 91 um away on one net::

    79.8 ps  clkbuf_leaf_0__008236_/A  from BUFx12f, 86 um, 5 loads
    77.5 ps  clkbuf_leaf_2__008199_/A  from BUFx12,  89 um, 4 loads
    77.2 ps  clkbuf_leaf_6__008223_/A  from BUFx12,  84 um, 7 loads
    77.0 ps  clkbuf_leaf_7__008237_/A  from BUFx16f, 91 um, 9 loads

The driver of the worst one was already the largest buffer, so the ECO
stage's resizing could not mend it: the wire set the slew. The tree is now
built with no wire of it longer than 50 um (``-distance_between_buffers 50``
with the tree builder's other settings), so such a branch gets a buffer on
the way. That added 214 tree buffers and 38 ps of latency (375 to 390 ps at
SS), and the top's tree was balanced again to the new views. The ECO stage's
clock-drive target went down to 74 ps, and neither of its steps finds work
now.

=====================================  ==========  ==========
Figure                                 sched-5     sched-6
=====================================  ==========  ==========
Tree buffers                           1,052       1,266
Latency at SS, tree builder (ps)       337 - 352   375 - 390
Worst tree pin slew, SS, own check     79.8        64.9
Tree pins over 76 ps at SS             9           0
Setup slack, SS, ECO stage (ps)        +36.3       +30.4
Hold slack, FF, ECO stage (ps)         +6.0        +6.2
Cells resized by the ECO stage         2           0
=====================================  ==========  ==========

The whole sign-off run of sched-6 came from the clean clone at commit
584595e (``make -j2 signoff SIGNOFF_ARGS=--record``, 4 cores a run)::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rtu_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.048833 hold_slack_ns=0.005554 ... placed_cells=71120 power_mw=8.4276

=====================================  ==========  ==========
Sign-off figure                        sched-5     sched-6
=====================================  ==========  ==========
Setup slack, SS (ps)                   +50.7       +48.8
Hold slack, FF (ps)                    +4.5        +5.6
Clock skew (ps)                        29.3        31.2
IR drop                                0.23%       0.21%
Placed cells                           70,386      71,120
Power (mW)                             8.43        8.43
=====================================  ==========  ==========
