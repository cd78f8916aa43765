Top clock tree, routing and sign-off
====================================

The top is built on the routed views of the partitions: their LEF, and
Liberty written from the routed blocks at each corner in a session of its
own. The partitions' clock pins carry their own latency as clock tree paths,
about 300 ps at SS, and the top's tree is balanced to it, so the top's
registers see the clock about 580 ps after the port at SS.

Scan enable in the flow's SDC (top-6)
-------------------------------------

The flow's SDC leaves scan_en free, so that the shift paths get hold repair.
It also timed scan_en at the functional period, and at the top that failed by
602.2 ps over 2,162 endpoints, a 22-level tree from the west edge to every
scan flop and partition. scan_en only switches in a scan test, between
cycles of the 10 ns test clock, and both sign-off modes hold it constant, so
the flow's SDC now bounds the paths from scan_en by ``set_max_delay`` at
60% of the shift period (6,000 ps), the part that the scan ports' 40% budget
leaves. This is the flow's SDC alone; the functional and shift SDCs that
sign-off reads are unchanged. On the same placement (top-5) the flow mode
went from -602.2 ps to +53.4 ps, with the worst scan_en path at 1,456 ps.

Congestion at the south row (top-6 to top-9)
--------------------------------------------

The first global routing of the top failed (GRT-0116) with 2,760 tracks of
overflow, nearly all vertical in the 9.6 um channel between u_slice0 and
u_slice2::

    Total          4622561        629155           13.61%             9 / 11 / 2760
    [INFO GRT-9011] Tightest area (139.1, 111.7) (141.4, 114.0) um: 135% of what detailed routing can fill

Both south-row slices had their scheduler-side pins, 238 each, on the edges
that face that channel, u_slice2 being mirrored. Placing the pins on every
eighth track in place of every fourth moved the overflow into the middle band
above (6,545 tracks), since all of those nets still rise through the channel
mouth. u_slice2 now stands in R0, so that its pins face the 17.9 um gap
between it and the PLL keep-out, right under the scheduler's pins for slice 2,
and each south-row slice has a channel of its own. Its links then also leave
in the order of the lane pins below. The scheduler-side pins stay on every
eighth track.

That left 2,725 tracks over the kit's 25% reserve, at the channel beside
u_slice0's pins and in the middle band above the keep-out, where u_slice3's
274 link nets run west to the gap. Global routing of the top now keeps 5% of
the vertical layers and 15% of the horizontal ones in reserve. The overflow
over that reserve is 292 tracks, none over the tracks that exist, and
detailed routing ends with no violation after ten passes.

=====================================  ==========  ==========  ==========
Global routing                         top-6       top-8       top-9
=====================================  ==========  ==========  ==========
u_slice2                               MY          MY          R0
Slice pins                             4 tracks    8 tracks    8 tracks
Reserve, vertical / horizontal         25% / 25%   5% / 25%    5% / 15%
Overflow (tracks)                      2,760       6,545       292
Result                                 GRT-0116    GRT-0116    routes
=====================================  ==========  ==========  ==========

Reset path to the links
-----------------------

core_rst_n gates every ready and valid output in the cycle, and after the
tree core_rst_n to link3_valid was 27.8 ps short. That path crosses the die
from the reset pin to the far lane, and at the top it also pays the derates on
the 580 ps of clock latency at the reference register, since the input and
output budgets both count from it and no common path is credited. The reset
pin stood at the foot of the host stack, 173 um up the west edge. It now
stands 64 um up, some 110 um nearer the lanes, and the worst reset path is
core_rst_n to load_ready at +30.3 ps (routed, extracted).

Hold buffers
------------

The first routed top (top-9, with the repair as it comes) had 6,246 hold buffers,
19.4% of the cell area, against a target of 10%. Almost all stood on the
paths from the partitions' outputs into the top's link and channel
registers: 1,600 on u_slice2's link alone. Those paths need 10 to 40 ps,
because the partition outputs leave their registers as the top's registers
are clocked, but the repair padded them far past its margin (an endpoint
that lacked 17.5 ps got 53.7 ps more) and stopped at its cap of 4,553
buffers. With the repair told to keep nothing in hand beyond the margin, the
same stage met the 10 ps margin with 1,731 buffers, and the routed top has
758, 2.7% of the cell area. The partitions were rebuilt the same way (slice
9.4% to 6.1%, scheduler 1.9% to 1.2%).

=====================================  ==========  ==========
Routed top, SS and FF, flow's report   top-9       top-10
=====================================  ==========  ==========
Setup WNS, func (ps)                   +52.1       +30.3
Hold WNS (ps)                          +11.5       +8.1
Hold buffers                           6,246       758
Hold buffer area                       19.4%       2.7%
Cells (top's own)                      21,617      16,304
Cell area (um²)                        2,736.9     2,275.8
=====================================  ==========  ==========

Supply feed
-----------

The top is fed at flip-chip bumps: 16 um pads in rows 30 um apart and in
columns on the M9 straps, VDD and VSS columns in turn at least 30 um apart.
Each bump is given to sign-off as points every 2 um along its own net's M9
strap under the pad, generated from the routed top
(``make bumps-rtu_top``). The partitions are fed in their own runs where the
top's via stacks land on their M6 straps, every 20 um for each net
(``make landings-LEVEL``), so that their drop along M6 between stacks is
counted as well.

First whole sign-off (top-10)
-----------------------------

The top on the routed views passed 23 checks, with every slack item met
(+59.7 ps setup at SS, +7.2 ps hold at FF, clock latency 520 ps, skew
29.8 ps, registers at ports within 17.9 ps of the mean), LVS and routing,
and 89.7 mW of power on the workload. It failed four::

    fail drop/VDD: 2.4484 % (at most 2), 17.1 mV at u_slice0 (73.035, 66.076)
    fail drop/VSS: 2.191 % (at most 2), 15.3 mV at u_slice3 (343.677, 178.636)
    fail rule/M7.W.2: 404 of 'Max. horizontal width of M7 : 640nm' at (146.08, 231.54) ...
    fail port_buffers: 2 ports meet logic with no buffer or pad between: done_ready, load_valid
    fail constant_output: 2 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], s_axi_rresp[0]

The AXI response bits are tied low by design (OKAY or SLVERR only) and now
have an ``[[allow]]`` entry. The other three took changes to the layout.

Fixes after top-10 (top-11 to top-13)
-------------------------------------

- M7.W.2. The via stacks from the M9 straps down to the M6 straps took the
  whole crossing of the two, which left a pad 1.39 um across on M7, a
  vertical layer limited to 0.64 um across. The stacks now have two columns
  of cuts, which keeps the pad at 0.63 um.
- Port buffers. Port buffering passes over an input whose only load is the
  gate that holds it off in reset. A hook after global placement now buffers
  every data input that has none (9 ports, the scan inputs among them).
- Drop. With half the cuts in each stack, the M8 and M9 straps of each net
  now stand 10 um apart rather than 20, so that the stacks and the mesh keep
  their total. That did not win the drop back: on top-12 the drop came to
  3.28% on VDD and 2.88% on VSS (``--only power,ir``), worse than top-10, the
  worst points at the middle of u_slice2 and u_slice0.
- scan_en. In top-11 the scan_en tree came out short, and hold repair padded
  its 2,500 SE pins one by one (3,569 buffers, 13.5% of the cell area). Six
  buffers behind the port's own now delay the whole tree, and the SE pins
  need none.
- Estimates. After global routing the platform's layer values put the top's
  long clock branches about 40 ps later at FF than extraction, so repair
  padded link and channel paths that extraction found met (an endpoint at
  -21.2 ps by the estimate was +21.4 ps extracted, and +61.8 ps after the
  padding). The top's repairs after the tree now estimate from the
  extraction rules, as the tool's make include gives them.

=====================================  ==========  ==========  ==========
Routed top, flow's report              top-11      top-12      top-13
=====================================  ==========  ==========  ==========
Setup WNS, func (ps)                   +48.6       +60.0       +13.9
Hold WNS (ps)                          -1.9        -1.6        +2.9
Hold buffers                           4,280       2,890       1,031
Hold buffer area                       13.5%       10.1%       3.8%
Cells (top's own)                      19,941      18,322      16,001
=====================================  ==========  ==========  ==========

With straps every 10 um the bump columns fall 35 um apart: 99 bumps with 426
VDD and 355 VSS points, against 117 bumps at 20 um straps.

Whole sign-off of top-13
------------------------

With both partitions signed off (``SIGNOFF PASS``) on the GDS that the top
merges, the top's run passed 26 checks, among them DRC (no M7.W.2 marker
left), LVS, gate simulation (24 of 24 runs) and the levels check. It failed
on three small items and the drop::

    fail hold/func/FF: -0.000761 ns (at least 0), u_done_queue.g_entry[4].data[8]$_DFF_P_/QN to u_load.slice_load_data[22]$_DFF_P_/SI; 1 of 6095 endpoints miss
    fail slew/func/SS: 1 pins over; worst rebuffer13007/A 0.1234 ns (at most 0.11)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ray_valid
    fail drop/VDD: 3.275 % (at most 2), 22.9 mV at u_slice2 (196.779, 66.076)

=====================================  ==========  ==========
Figure, sign-off                       top-10      top-13
=====================================  ==========  ==========
Setup slack, func, SS (ps)             +59.7       +51.8
Setup slack, shift, SS (ps)            +2,275.4    +2,191.8
Hold slack, FF (ps)                    +7.2        -0.8
Clock latency, SS (ps)                 520.1       546.7
Clock skew (ps)                        29.8        33.6
Registers at ports, from mean (ps)     17.9        18.6
Power, workload (mW)                   89.7        89.6
IR drop, VDD / VSS                     2.45% /     3.28% /
                                       2.19%       2.88%
DRC markers (M7.W.2)                   404         0
Placed cells (top's own)               16,304      16,001
Cell area (um²)                        2,074.5     2,024.5
Cells of all levels                    67,515      67,515
=====================================  ==========  ==========

The drop is the open item that needs more than a setting. sign-off reports
each partition's supply at its middle, and the worst points are the middles
of the south-row slices. The first reading was that the path from the bumps
down the stacks limits; the top-14 record below shows that it is how the
solver loads a partition.

Next changes, tried on the flow alone
-------------------------------------

top-13's whole run meets three small misses that the flow
does not foresee: one input (ray_valid) whose buffer repair took out again
after global placement, one net over the 110 ps slew limit after detailed
routing (rebuffer13007/A, 123.4 ps at SS), and one scan input 0.8 ps short
of hold at FF. A trial of the top in a scratch work folder, not signed off,
kept every port's buffer through the repairs (the tool's setting for it) and
had repair aim 20% under the slew limits (``SLEW_MARGIN``):

=====================================  ==========  ==========
Routed top, flow's report              top-13      trial
=====================================  ==========  ==========
Setup WNS, func (ps)                   +13.9       +47.3
Hold WNS, func (ps)                    +2.9        +0.7
Hold buffer area                       3.8%        2.0%
Inputs that meet logic unbuffered      1           0
Slew over the limit at SS (pins)       1           0
=====================================  ==========  ==========

Hold at +0.7 ps leaves no room for the 3 to 4 ps by which sign-off has read
hold below the flow's report, so the trial wants a larger hold margin at the
top as well before its whole run.


ECO stage and whole sign-off (top-14)
-------------------------------------

The top now ends in the scripted ECO stage (``flow/scripts/eco.tcl``, ``make
eco-rtu_top``) on the routed database, on the scheduler's ECO views (sched-5).
Flow repairs aim 20% under the slew and capacitance limits, repair after the
tree and global routing keeps every buffer (it had removed the one on
ray_valid), and the ECO puts back any port buffer that placement repair took,
repairs slew and capacitance, and repairs hold on the extracted wires to
10 ps over the uncertainty. Holding the port buffers as dont_touch was tried
first and dropped: the router could not buffer behind them, and link inputs
reached 365 ps of slew. The ECO's log::

    [INFO FLW-0970] before slow: setup 30.4 ps, hold 26.0 ps
    [INFO FLW-0970] before fast: setup 138.4 ps, hold 6.4 ps
    [INFO FLW-0960] Buffered 1 input ports that had no buffer.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO FLW-0973] 20 cells new or resized, 20 rerouted.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0970] after fast: setup 130.7 ps, hold 10.1 ps

The whole run (``--out build/signoff/rtu_top``, 68 minutes on 4 cores, run
from commit d8b5f62 with ``--record``) passed 28 checks, the levels check on
the slice's (74f36dc) and the scheduler's (sched-5) passing runs among them,
and left only the drop open::

    PASS  slack        36 of 36 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  gatesim      24 of 24 items passed, 2032 s
    PASS  drc          3 of 3 items passed, 4064 s
    OPEN  ir           0 of 2 items passed, 1550 s
            fail drop/VDD: 3.274 % (at most 2), 22.9 mV at u_slice2 (196.779, 66.076) [open: tool: ...]
            fail drop/VSS: 2.8766 % (at most 2), 20.1 mV at u_slice0 (73.035, 65.692) [open: tool: ...]
    SIGNOFF OPEN rtu_top (not signed off): 28 passed; open: ir

=====================================  ==========  ==========
Figure, sign-off                       top-13      top-14
=====================================  ==========  ==========
Setup slack, func, SS (ps)             +51.8       +32.3
Setup slack, shift, SS (ps)            +2,191.8    +2,199.3
Hold slack, FF (ps)                    -0.8        +6.8
Clock latency, SS (ps)                 546.7       540.0
Clock skew (ps)                        33.6        20.2
Registers at ports, from mean (ps)     18.6        11.2
Power, workload (mW)                   89.6        89.5
IR drop, VDD / VSS, sign-off           3.28% /     3.27% /
                                       2.88%       2.88%
IR drop, VDD / VSS, own check                      0.71% /
                                                   0.76%
DRC, LVS, router violations            0, clean,   0, clean,
                                       0           0
Placed cells (top's own)               16,001      15,030
Cell area (um²)                        2,024.5     1,945.2
Wire length (um)                       348,293     348,038
=====================================  ==========  ==========

The worst setup path is load_valid into u_load.position_node[8] (+32.3 ps),
and the worst hold u_done_queue.done_data[0] into u_dispatch.pin_data[46]/SI
at FF (+6.8 ps).

Drop at the top
~~~~~~~~~~~~~~~

The top's own cells around u_slice2 sit at 0.694 V or more in sign-off's
voltage file of top-13, 6 mV below the supply, while the node of u_slice2
itself is at 0.677 V. The solver makes one node at the middle of each
supply pin shape of a macro instance and draws the instance's whole power
there; each partition's pins are its M6 straps, which run across it, so each
partition's current (18.9 mW a slice) leaves the mesh through the few via
stacks nearest the middles of its straps and runs along M6 (1.32 ohm/um) to
them. With the same layout, power and feed, and each partition's pin shapes
cut into 2 um pieces so that the current is drawn along the straps, the
solver reads 0.75% and 0.78%; with pieces as long as the straps it gives
sign-off's 3.28% and 2.88% again. The row in ``signoff/pending`` says so
(``tool:``), and the own check ``ir_partitions`` stands in, at 0.71% and
0.76% on top-14. The layout tool's own solver read 1.34% and 2.13% on the
inputs of top-13, and 2.13% on VSS again on top-14; OpenROAD's snapping of
feeds and stacks to 0.8 um nodes on M9 explains only up to 0.13% of the gap
(``doc/owncheck.rst``, Not covered), and the rest is not settled.

Bumps in a checkerboard (top-15)
--------------------------------

The drop solver of the layout tool spreads a macro pin's current along the
pin, and it read 2.13% on VSS at u_slice3 on top-14, over the top's 2%. A hand
solve (a nodal solve of the same straps and stacks in NumPy) agreed with it,
on a small case and on the top cut down to M6 to M9 (15.92 mV against the
tool's 15.56 mV at u_slice3). The own check had read 0.76% because OpenROAD,
where it ran, ties every pin shape of an instance to one node, so the 2 um
pieces shorted each partition's stacks together (Molfetta-RTU own checks,
Static drop at the top).

The cause was the bump map. Each net had whole columns of bumps, 70 um
apart, and over u_slice3 only the VSS strap at x = 336.08 um was fed. The
other ten VSS straps over the slice took their current from the M8 straps at
the slice's edges, or along the slice's 0.29 um M6 straps (1.32 ohm/um). The
fed strap carried 14.9 of the slice's 27 mA. M8 over the partitions was tried
on the floorplan and lost most of the via stacks (the plan, Power). The same
99 bumps now alternate between VDD and VSS along each row and each column, and
each bump feeds every strap of its net that lies wholly under its 16 um pad.
The layout is unchanged (DEF and GDS identical after a rebuild).

=====================================  ==========  ==========
Drop at the top                        top-14      top-15
=====================================  ==========  ==========
Sign-off, VDD                          3.27%       1.81%
Sign-off, VSS                          2.88%       1.996%
Own check (spread along pins), VDD     1.34%       0.98%
Own check (spread along pins), VSS     2.13%       0.77%
Feed points, VDD / VSS                 426 / 355   554 / 579
=====================================  ==========  ==========

The whole run (``--out build/signoff/rtu_top``, 83 minutes on 4 cores, from
commit 7e1a704 with ``--record``) passed every check, the levels check on the
partitions' passing runs of the clean-clone rebuild among them::

    PASS  slack        36 of 36 items passed, 662 s
    PASS  lvs          7 of 7 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 2089 s
    PASS  gatesim      24 of 24 items passed, 2302 s
    PASS  drc          3 of 3 items passed, 4969 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its drop items::

    drop/VDD: 1.8127 % (at most 2), 12.7 mV at u_slice0 (73.035, 66.076)
    drop/VSS: 1.9964 % (at most 2), 14 mV at u_slice0 (73.035, 65.692)

The VSS figure passes by 0.004%. Sign-off's solver still draws each
partition's whole current at the middle of each of its pin shapes, which
reads high against the spread figure (0.77%); the pass does not rest on the
own check. Every other figure equals top-14's.

Drop with room for the ECO (top-16)
-----------------------------------

top-15 passed the drop by 0.004% on VSS (1.9964% against 2%), worst at the
middle of u_slice0's straps. Hold buffers of the ECO revision or more
activity would take it over, so the top's grid was changed for a figure of
1.8% or less on both nets, with the partitions' pin shapes as they are.

To find what limits the feed, the top's floorplan with its grid and bumps was
solved in OpenROAD with sign-off's model (each partition's current drawn at
the middle of its M6 pin shapes, partition power only), which gave sign-off's
figures again (12.7 mV and 14.0 mV). Making one kind of wire ideal at a time
gave, on VSS:

=====================================  ==========
Made ideal                             VSS drop
=====================================  ==========
nothing                                14.0 mV
M6 (the partitions' supply straps)     1.1 mV
M9                                     9.4 mV
stacks M6 to M9                        12.9 mV
M7                                     14.0 mV
=====================================  ==========

Nearly all of the drop was the run along the partitions' 0.29 um M6 straps to
the middle of each strap, and most of the rest lay in M9. Over a partition
there is no M8, so an M9 strap that no bump covers is fed only along its
length from the partition's edge or through the partition's own M6 straps.
Over u_slice0 the straps nearest the middle of the slice lay between two
bump columns, and each M6 strap took its current from stacks 2 and 8 um away
(VSS) or 3 and 7 um away (VDD). u_slice3, whose middle lies under a bump
column, read half as much.

The M9 straps of each net now stand 5 um apart instead of 10 (1.5 um wide,
1.0 um from the other net's). A first try at 1.6 um with 0.9 um between them
gave 159 spacing markers on M9 in the router's check, because straps over
1 um wide need 1.0 um. Each partition strap now has a stack every 5 um of
each net, and the bump script, which puts a column of pads on an M9 strap
every 30 um or more, finds 12 columns instead of 11 (108 bumps instead of
99), each pad over three straps of its net. M8 over the partitions, placed in
the gaps between the partitions' strap pairs so that it would not push the
stacks away, was tried next but stopped the grid generator (PDN-0179,
unrepaired channels) and was dropped. The model read 1.47% and 1.66% for the
new grid before the layout was run again.

=====================================  ==============  ==============
Worst drop at each partition (mV)      top-15          top-16
=====================================  ==============  ==============
u_slice0, VDD / VSS                    12.69 / 13.97   10.45 / 11.68
u_slice1, VDD / VSS                    12.40 / 12.79   10.05 / 10.45
u_slice2, VDD / VSS                    6.58 / 6.33     9.93 / 9.38
u_slice3, VDD / VSS                    7.23 / 11.23    3.66 / 6.30
u_sched, VDD / VSS                     5.16 / 5.01     1.54 / 2.46
Sign-off, VDD                          1.81%           1.49%
Sign-off, VSS                          1.996%          1.67%
Worst point                            u_slice0 (73.035, 65.692), VSS, in both
Bumps, feed points VDD / VSS           99, 554 / 579   108, 1086 / 1086
=====================================  ==============  ==============

u_slice2 reads worse than before, because the bump columns moved with the
new strap pitch and its middle no longer lies under one. Every other
partition reads better, and the worst stays at u_slice0.

The layout was run again from the floorplan with the scheduler's new views
(sched-6), so the top's tree was balanced again to their later latency.
The ECO stage then found 29 cells to change for hold at FF (+7.6 to +10.1 ps
in its own timing), and detailed routing left no violation. top-16's figures
are from the clean clone at commit 584595e.

A run of the ir check alone (``--only ir``) read 0.32% and 0.29%, worst at a
clock buffer of the top, because such a run loads no partition power (each
partition's figure in its script was 0 W). Only the whole run's figure is the
top's.
