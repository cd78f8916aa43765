Top placement timing
====================

The top is 404.8 × 256.2 um (1.58:1). The partitions stand on the grid of the
floorplan with 9.6 um channels, the AXI registers take a 12 um strip west of
the scheduler, and the PLL keep-out is 15.0% of the outline. The partitions are
read as views of their placed blocks, so their clocks are ideal and the
figures below are estimates until the partitions have clock trees.

First placements (top-2, top-3)
-------------------------------

The place stage repairs slew, capacitance and fanout only. Timed in
functional mode (top-3, the same flow on a newer netlist), 22 endpoints failed
at SS, the worst by 265.2 ps::

    -265.2  18 levels  scan_in[5] -> u_slice3/scan_in
    -250.2  17 levels  u_slice3/scan_out -> scan_out[5]
    -105.5  24 levels  u_load.slice_load_data[23]$_DFF_P_/QN -> u_slice3/load_data[23]
     -32.3  12 levels  core_rst_n -> link3_valid

The load path shows the cause. The load register sits near the west edge and
feeds all four slices; to u_slice3, about 300 um away, it ran through 23
buffers from slew repair, mostly BUFx2, and took 985 ps. Timing-driven
placement had spread the cells well, but nothing had sized that chain for
delay.

Timed with the flow's own SDC, which leaves scan_en free, top-2 failed far
worse (-359.3 ps, 1,297 endpoints), all on scan_en into the SE pins and on the scan ports. Those
paths carry data only in shift mode, which times them at 10 ns.

Fix (top-4)
-----------

A setup repair now follows detailed placement at every level. It reads the
functional SDC over the flow's, holding scan_en low as sign-off does, so that
no buffer is spent on shift-only paths, and it keeps to the flow's list of
barred cells. The later stages read the flow's SDC again.

=====================================  ===========  ===========
Functional mode at SS                  top-3        top-4
=====================================  ===========  ===========
WNS (ps)                               -265.2       45.4
TNS (ps)                               -1,157.1     0.0
Failing endpoints                      22           0
Buffers                                10,752       8,169
Cell area (um²)                        2,309.3      2,120.6
=====================================  ===========  ===========

top-5 takes the slice views after slice-3 and comes to 53.4 ps, with no
failing endpoint. The worst functional paths are the port gates on the valid
outputs and the completion queue's ready (top-4)::

    45.4  11 levels  core_rst_n -> link3_valid
    69.9  11 levels  done_ready -> u_done_queue.head_valid
    73.3   8 levels  u_sched/scan_out[1] -> scan_out[7]

core_rst_n enters on the west edge and gates the link valids on the south
edge, up to 300 um away, inside one period with the link's own 40%. That is
the thinnest path of the top and will lose more once the clock tree is in. The
scan ports of the partitions (scan_in[5] to u_slice3, 103.9 ps to spare) are
still timed in functional mode, because the scan flops' SI checks do not
depend on scan_en. The loop edges that the top holds close with room:

===============================================  ==========
Loop edge (top-5)                                Slack (ps)
===============================================  ==========
0-1 scheduler issue to channel register          661.8
1-2 channel register to slice request register   776.7
4-5 slice read data to return register           764.7
5-6 return register to ray table                 157.4
===============================================  ==========

With every edge held in one cycle, issue to re-issue stays at the RTL's 7
cycles; no register was added by the layout.

Open
----

In the flow's SDC the top still fails on scan_en by 602.2 ps (2,162
endpoints, a 22-level tree from the west edge over the whole die at the
functional period). The clock tree stage repairs with that SDC and would
spend buffers there. Not checked here: the clock tree, hold, routing, the
supply drop and flat timing across the levels.
