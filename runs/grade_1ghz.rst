1 GHz grade: synthesis, layout and sign-off
============================================

The grade was first built with revision A's flow settings and the grade's
own constraints (core_clk 1,000 ps), and its worst paths were read at each
stage before anything was changed. Every figure below is from the working
build of the commit named with it, on the same machine at four threads.

Synthesis
---------

Synthesis maps every level at 1,000 ps with revision A's script. The
scheduler grows by 0.9% of cell area and takes more LVT and SLVT cells,
and its own estimate of the layout leaves 1 ps to spare on the picker paths
(ray table to request registers).

=========  ======  =========  =====  =====  ======  ==========================================
Level      Cells   Area um²   LVT    SLVT   Spare   Latest path by synthesis's estimate
=========  ======  =========  =====  =====  ======  ==========================================
rtu_slice  2,057   357.2      18.7%  13.8%  9 ps    ``box_credit`` register to its port
rtu_sched  54,439  7,776.1    20.1%  6.6%   1 ps    ``g_ray[18]`` arrival to ``req_data_q[125]``
rtu_top    6,042   968.3      3.9%   0.3%   3 ps    ``core_rst_n`` to ``ray_ready``
=========  ======  =========  =====  =====  ======  ==========================================

Revision A's netlists, synthesized again from the same checkout after the
synthesis rules were generalized, are byte for byte the released ones.

Placement
---------

Placed at SS with the scan flops, clock gates, derates and uncertainty in
place, and ideal clocks (the placed timing report, ``make timing-NAME``):

=========  ========  =========  ======  ========================================================
Level      WNS (ps)  Hold (ps)  SLVT    Worst path
=========  ========  =========  ======  ========================================================
rtu_slice  +190.8    -3.6       0.1%    ``u_credit.overflow`` register to ``credit_overflow``
rtu_sched  +65.7     +16.2      21.9%   ``g_ray[40]`` done flag to ``u_done.done_data[21]`` (24
                                        levels); the picker paths follow at +65.8 (29 to 34
                                        levels)
=========  ========  =========  ======  ========================================================

The top's placed figures count the port budgets from the clock port, since
no tree exists yet, and are not read.

Routing and the first findings
------------------------------

All three levels routed with revision A's settings, and the flow's own
routed timing (extracted, propagated clocks) met 1 GHz at each. Three
things were found and fixed, in this order.

**SLVT share of the scheduler.** Setup repair after placement and after the
tree swaps cells to SLVT wherever that is the cheapest move, and the routed
scheduler held 19,595 SLVT cells of 75,602 (25.92%), over the 25% limit.
Of those, 1,949 had more than 100 ps of setup slack at their outputs, so
most had been swapped on paths that later gained slack. The grade's ECO
stage now returns the SLVT cells with the most slack to LVT, which has the
same footprint and pins, until 24% of the cells are SLVT, and takes back
any swap that leaves a cell under 30 ps (``flow/scripts/vt_share.tcl``).

=======================  ===========  ===========
Scheduler, flow timing   Before       After
=======================  ===========  ===========
SLVT cells               25.92%       24.00%
Cells swapped to LVT                  1,451, none taken back
Setup at SS              +21.1 ps     +21.0 ps
Hold at FF               +6.7 ps      +6.7 ps
=======================  ===========  ===========

**Hold in the slice.** Sign-off read -0.2 ps of hold at FF on
``load_index[0]`` to an SRAM address pin, the only end of 2,333 that
missed. Detailed routing had left it at +0.3 ps in the flow's timing, after
the tree-stage repair had taken it to its margin on estimated wires. The
slice now has the ECO stage too, which repairs hold once more on the
extracted wires to 5 ps over the uncertainty.

===================  ===========  ===========
Slice, flow timing   Before       After
===================  ===========  ===========
Hold at FF           +0.3 ps      +6.3 ps
Setup at SS          +117.0 ps    +108.9 ps
===================  ===========  ===========

**The top's pins.** With revision A's floorplan script the top's pins keep
their sides, but 237 of 1,521 moved along them, because the pin placer
follows the new netlist. The grade's top now takes revision A's pins from
a pin map written from A's final top (``make pin-map-rtu_top_1ghz``), and
a trial floorplan read back every pin at A's place. Before the map, the
top's sign-off timing read +24.4 ps of setup and +5.3 ps of hold (a
``--only timing`` run). The flow's timer reads the top's worst paths, all
from ``core_rst_n`` to a ready or valid output, about 84 ps below sign-off,
because it takes the reference register's early arrival at capture
(Molfetta-RTU own checks, Flat timing); with the pin map it read -9.6 ps on
``core_rst_n`` to ``link3_valid`` and +27.0 ps on ``load_valid`` to the load
gate's enable.

A first sign-off run of the top also failed its exceptions check, because
the grade's constraints had lost the one-line reasons above the scan_en
case analysis. They were put back, and every level rebuilt from them to the
same databases.

Sign-off
--------

The grade's three configurations were then signed off in the working build
of commit 9dd76b7 with ``SIGNOFF_ARGS=--record``, partitions first and then
the top on the partitions' views, and every one said SIGNOFF PASS. The
release runs of all three, which add the check of the recorded figures,
passed as well.

==============  ===========  =========  =========  ===========  ======  ===============
Configuration   Setup at SS  Hold       Drop       Cells        Checks  Release run
==============  ===========  =========  =========  ===========  ======  ===============
rtu_slice_1ghz  +109.6 ps    +6.5 ps    0.21%      4,485        28      PASS, 29 checks
rtu_sched_1ghz  +41.4 ps     +5.4 ps    0.30%      75,602       27      PASS, 28 checks
rtu_top_1ghz    +14.4 ps     +7.1 ps    1.83%      14,677       29      PASS, 30 checks
==============  ===========  =========  =========  ===========  ======  ===============

The drop is the worse rail, against 0.5% in each partition and 2.5% at the
top; the top's VDD reads 1.64%. The plan had put the partitions at about
0.25% and the top at about 1.97%.

The top's worst setup path is the one the plan expected, ``load_valid`` to
the load gate's enable::

                              0.5000    1.1279 ^ input external delay
     1    1.3240    0.0158    0.0052    1.1331 ^ load_valid (in)
                    0.0471    0.0068    1.3157 ^ u_load.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                    0.0232    0.0021    1.4340 ^ u_load.u_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                             -0.0350    1.3990   clock uncertainty
                             -0.0689    1.3301   library setup time
                                        0.0144   slack (MET)

The budget counts from the reference register's clock at 628 ps, while the
gate's own clock pin sees the edge at 434 ps, so the gate's early place in
the tree costs 194 ps of the 500 ps that the input has inside.

Its next paths are the dispatch register to the scheduler's ``disp_valid``
pin (+31.5 ps) and a hit-order stage register to the scheduler (+51.4 ps).
Sign-off reads ``core_rst_n`` to the ready and valid outputs well above
these, as it times them with one arrival of the reference register. The
top's worst hold is a link stage register into a slice at FF (+7.1 ps).

The scheduler's worst setup is +41.4 ps, its worst hold +5.4 ps. The
slice's is +109.6 ps and +6.5 ps (the SRAM address path that the ECO stage
repaired).

What was not run
----------------

The grade has not yet been rebuilt from a clean clone, so these figures
are the working build's. The flow's own routed timing of the top reads the
port-to-port paths from ``core_rst_n`` low, as noted above, and the ECO
stage's hold repair reads the same timer; neither changed sign-off's
verdict here.
