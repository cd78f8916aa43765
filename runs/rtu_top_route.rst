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

The first routed top (top-9 with the stock repair) had 6,246 hold buffers,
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

The top is fed at flip-chip bumps: 117 pads of 16 um on a 30 um grid, in
columns on the M9 straps, VDD and VSS columns in turn, so each net has a bump
every 60 um along a row and every 30 um down a column. Each bump is given to
sign-off as points every 2 um along its own net's M9 strap under the pad
(426 VDD and 497 VSS points), generated from the routed top
(``make bumps-rtu_top``). The partitions are fed in their own runs where the
top's via stacks land on their M6 straps, every 20 um for each net
(``make landings-LEVEL``), so that their drop along M6 between stacks is
counted as well.
