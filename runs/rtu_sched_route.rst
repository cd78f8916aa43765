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
