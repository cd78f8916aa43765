Reach of the revision-B ECO on the routed base
==============================================

The B-stepping takes every level to 10 ps of hold uncertainty and 110 ps of
data transition, with the clock tree, macros, pins and outline frozen and at
most 4% of a level's instances added or resized. Before the base is frozen we
timed each signed-off level with the revision-B constraints and ran the ECO's
repair on it as a trial, to see what the ECO would have to change and what it
can't reach. The figures come from the base at commit 239732e, with
``make eco-reach`` (one level at a time as ``make eco-reach-LEVEL``, 4 threads).

What was run
------------

Each level is timed in the functional and shift modes of revision B
(``LEVEL_func_b.sdc``, ``LEVEL_shift_b.sdc``) at SS and at FF, one corner a
session, on sign-off's own extracted parasitics. Sign-off's SS, TT and FF
files of a level are the same extraction, so the corners differ in their
libraries only. The layout is the one that sign-off kept (its
``layout/final.def``), because the scheduler's flow database has been rebuilt
since sign-off and would no longer match those parasitics. Sign-off kept no
layout of the top, which is read from the flow's ``eco/6_final.odb`` with the
partitions' views of the same sign-off. A session fails if any driver is left
without parasitics.

The trial then loads both corners with the flow variant of revision B
(``LEVEL_flow_b.sdc``), takes the fill cells out, and runs ``repair_design``
with a 20% slew and capacitance margin and ``repair_timing -hold`` to a 5 ps
margin with the flow's repair options, all in memory. Old cells are locked
while the new ones are legalised, as in the flow's ECO script. Instances are
counted as sign-off counts placed cells: cells in the rows with signal pins,
so neither fill nor tap cells, nor macros or partitions. The script's count
equals sign-off's ``placed_cells`` on every level, and the budget is 4% of
it. At the top each change and each miss is also placed: over a partition
(where no cell can go), on a net or path that crosses a level (partition pin
to top register or between partitions), on a port, or within the top.

Results
-------

Hold endpoints are those with negative slack at 10 ps of uncertainty. Cap
and fanout violators were none in any run and are left out of the tables.

======================================  ==========  ==========  ==========  ==========
rtu_slice (4,338 cells, budget 173)     func SS     func FF     shift SS    shift FF
======================================  ==========  ==========  ==========  ==========
Hold endpoints (worst, ps)              0 (+24.3)   3 (-0.7)    0 (+24.3)   3 (-0.7)
Data nets over 110 ps                   0           0           0           0
Clock pins over 80 ps                   0           0           0           0
Setup WNS (ps)                          +229.1      +340.0      +3,759.2    +3,869.6
======================================  ==========  ==========  ==========  ==========

======================================  ==========  ==========  ==========  ==========
rtu_sched (70,386 cells, budget 2,815)  func SS     func FF     shift SS    shift FF
======================================  ==========  ==========  ==========  ==========
Hold endpoints (worst, ps)              0 (+1.2)    3 (-0.7)    0 (+1.2)    3 (-0.7)
Data nets over 110 ps                   3           0           3           0
Clock pins over 80 ps                   2           0           2           0
Setup WNS (ps)                          +41.8       +319.7      +4,512.7    +4,731.7
======================================  ==========  ==========  ==========  ==========

======================================  ==========  ==========  ==========  ==========
rtu_top (15,030 cells, budget 601)      func SS     func FF     shift SS    shift FF
======================================  ==========  ==========  ==========  ==========
Hold endpoints (worst, ps)              0 (+22.1)   0 (+1.8)    0 (+22.1)   0 (+1.8)
Data nets over 110 ps                   0           0           0           0
Clock pins over 80 ps                   0           0           0           0
Setup WNS (ps)                          +31.9       +132.4      +2,155.2    +2,300.4
======================================  ==========  ==========  ==========  ==========

The trial, against the budget:

=====================================  ============  ============  ============
Trial repair (flow mode, SS and FF)    rtu_slice     rtu_sched     rtu_top
=====================================  ============  ============  ============
Cells added                            33            216           39
Cells resized                          23            114           13
Changes / budget                       56 / 173      330 / 2,815   52 / 601
Worst hold after, SS / FF (ps)         +24.3/+5.2    +8.7/+5.1     +22.9/+5.1
Data nets over 110 ps after            0             0             0
Clock pins over 80 ps after            0             2             0
Setup WNS at SS after (ps)             +229.0        +18.4         +29.7
Largest move in legalisation (um)      0.0           0.0           0.0
Verdict                                fits          fails         fits
=====================================  ============  ============  ============

At the top the 52 changes are 17 on nets to or from a partition pin, 5 on
port nets and 30 within the top, and none over a partition. No top endpoint
misses hold at 10 ps and no top net is over 110 ps, so these changes only
buy the 5 ps margin. The top was built to 110 ps from the start, and its
worst endpoint at FF (``u_dispatch.pin_data[46]``, a scan input) keeps
1.8 ps in revision B.

What the ECO can't reach
------------------------

The scheduler fails the trial on two leaf buffers of its clock tree, whose
inputs see more than the 80 ps that clock paths are held to in both
revisions::

    clkbuf_leaf_0__008236_/A               80.00   82.09   -2.09 (VIOLATED)
    clkbuf_leaf_2__008199_/A               80.00   80.88   -0.88 (VIOLATED)

The tree is frozen in the ECO, so these must be fixed in the base: the
branches from the clock gates to these leaves need a buffer on the way. The
three data nets over 110 ps (worst ``rebuffer1524/A`` at 117.5 ps) and every
hold miss were repaired by the trial within the budget, but the scheduler's
setup at SS fell from +42.4 to +18.4 ps in the flow mode, which leaves little
for the routing of the new cells.

Everything else fits with room: the slice needs a third of its budget and the
top a twelfth.

The frozen base
---------------

The scheduler's tree was then rebuilt with no tree wire over 50 um (sched-6,
``runs/rtu_sched_route.rst``), and the top was built again on its new views
with the denser M9 grid (top-16). ``make eco-reach`` was run again in the
clean clone of commit 584595e, on its sign-off layouts and parasitics. The
slice is unchanged and reads as above.

======================================  ==========  ==========  ==========  ==========
rtu_sched (71,120 cells, budget 2,844)  func SS     func FF     shift SS    shift FF
======================================  ==========  ==========  ==========  ==========
Hold endpoints (worst, ps)              0 (+3.5)    0 (+0.6)    0 (+3.5)    0 (+0.6)
Data nets over 110 ps                   5           0           5           0
Clock pins over 80 ps                   0           0           0           0
Setup WNS (ps)                          +34.3       +311.3      +4,508.7    +4,723.3
======================================  ==========  ==========  ==========  ==========

======================================  ==========  ==========  ==========  ==========
rtu_top (15,061 cells, budget 602)      func SS     func FF     shift SS    shift FF
======================================  ==========  ==========  ==========  ==========
Hold endpoints (worst, ps)              0 (+14.2)   0 (+0.7)    0 (+14.2)   0 (+0.7)
Data nets over 110 ps                   0           0           0           0
Clock pins over 80 ps                   0           0           0           0
Setup WNS (ps)                          +24.6       +136.5      +2,152.6    +2,296.8
======================================  ==========  ==========  ==========  ==========

=====================================  ============  ============  ============
Trial repair on the frozen base        rtu_slice     rtu_sched     rtu_top
=====================================  ============  ============  ============
Cells added                            33            207           21
Cells resized                          23            108           12
Changes / budget                       56 / 173      315 / 2,844   33 / 602
Worst hold after, SS / FF (ps)         +24.3/+5.2    +7.9/+5.1     +16.4/+5.1
Clock pins over 80 ps after            0             0             0
Setup WNS at SS after (ps)             +229.0        +17.3         +31.8
Verdict                                fits          fits          fits
=====================================  ============  ============  ============

Every level now fits. No tree pin needs a change, the scheduler's five data
nets over 110 ps and the top's one hold miss at FF in the flow mode are
within the ECO's reach, and the top's 33 changes are 7 on port nets and 26
within the top, none over a partition or on a net that crosses a level. The
ECO itself (``runs/revb_eco.rst``) then needed 59, 637 and 4 changes. The
scheduler keeps the least setup after the trial (+17.3 ps in the flow mode),
so its ECO recovers setup by resizing after the hold repair.

The top's setup at SS reads +24.6 ps here, where sign-off read +67.1 ps on
the same layout. The own flat timing check read +26.4 ps then. Both worst
paths run from the ``core_rst_n`` input to the ``done_valid`` output, which
sign-off times at +108.7 ps, and the gap on that path was traced in the
functional mode at SS. Both port budgets count from one register's clock pin
(``-reference_pin``). The layout tool's timer launches from that pin's late
arrival and captures at its early arrival, with no reconvergence credit,
while sign-off's timer (OpenSTA) takes the late arrival at both ends, so
there the latency cancels:

=========================================  ==========  ==========  ==========
Port to port, SS, functional (ps)          Sign-off    Flat check  This trial
=========================================  ==========  ==========  ==========
Reference pin, launch (late)               563.7       562.7       566.9
Logic, ``core_rst_n`` to ``done_valid``    209.1       207.7       209.1
Reference pin, capture                     563.7       479.0       482.8
Slack                                      +108.7      +26.4       +24.6
=========================================  ==========  ==========  ==========

Of the 82.3 ps between sign-off and the flat check, 83.7 ps is that choice
of arrival and 1.4 ps comes back from the flow's extraction. Timed with
derates of 1.0, the layout tool reads the path at +88.3 ps, so about 52 ps
of the split is the 5% derate and 32 ps an early and late spread at the pin
that was not traced further. On sign-off's own worst path (``load_valid`` to
the load gate's clock gate enable, +67.1 ps) the flat check reads +67.4 ps
and this trial +64.1 ps. The layout tool's figures are therefore pessimistic
on every path from an input to an output, and stricter on paths to an
output, but they are not a miss. The 14 ps between the flat check's next
path inside the scheduler (+38.2 ps at ``req_data_q[92]``) and the
scheduler's own sign-off (+52.5 ps) was not traced, nor were the shift mode
and FF.

The own flat timing check has since been changed to time a path from an
input to an output with one arrival of the reference pin, by adding the
pin's late minus early arrival back to its slack (Molfetta-RTU own checks,
Flat timing). ``make owncheck-flat-timing OWNCHECK_STAGE=6_final``, and the
same with ``OWNCHECK_REVISION=B``, on commit f6e4ffc with that change and on
the final databases rebuilt on 2026-12-26, read ``core_rst_n`` to
``done_valid`` at +110.1 ps in both revisions, 1.4 ps above sign-off, with a
spread of 83.7 ps (A) and 84.5 ps (B) at the reference pin. The check's worst
setup at SS is then the path inside the scheduler, +38.2 ps in revision A and
+14.2 ps in revision B. The trial's column above is the layout tool's timer
alone and keeps the gap.

What was not checked
--------------------

- The trial stops at legalisation. The new cells are neither routed nor
  extracted, so their wires are estimates, and DRC, equivalence, IR drop and
  the final sign-off of an ECO database were not run.
- The top was timed with the partitions' revision-A views, and not flat
  across the hierarchy. Flat timing has read hold inside a block 4 to 6 ps
  worse than a block's own timing, and the top keeps only 1.8 ps at FF in
  revision B, so flat timing in revision B must follow.
- The trial loads both corners in one session, as the flow does, and then
  reads fast-corner hold up to 0.2 ps differently from a session of one
  corner.
- In the layout tool the scheduler's setup at SS reads 41.8 ps where
  sign-off read 50.7 ps on the same layout and parasitics. The slice and the
  top agree within 0.6 ps. The cause was not found.
- A net counts as over a partition when its routed box overlaps one, which
  can also count a wire that goes round a partition's corner.

Revision A unchanged
--------------------

The revision-A mode files are unchanged, and the body now reads the revision
from a variable that only the ``_b`` files set. For every revision-A mode
file (11 of them), the timer read it on the routed database at SS before and
after the change, wrote it with ``write_sdc``, and logged every call of the
commands that ``write_sdc`` leaves out (derates, case analysis, driving cells,
the design's max transition and max delays), objects by name. Both outputs
were identical before and after. The revision-B files differ from A only in
the hold uncertainties (5 to 10 ps, and 65 to 70 ps from core_clk to axi_clk)
and in the design's max transition of the partitions (150 to 110 ps).

The check itself fails on a bad input (``make eco-reach-selftest``): with the
slice's parasitics missing it prints ``input build/eco_reach/missing.spef is
missing``, and with the top's parasitics on the slice it prints ``parasitics
miss 3559 drivers and cover 1460 in part``. Both exit 1.
