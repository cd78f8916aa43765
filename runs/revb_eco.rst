Revision B: the hold and slew ECO at every level
================================================

Revision B (the B-stepping) tightens hold uncertainty from 5 to 10 ps and the
data transition limit from 150 to 110 ps. It is built by ``make revb`` as an
ECO on each level's frozen final database (``flow/scripts/revb_eco.tcl``, in
the flow variant ``revb``), the partitions first and then the top on the
partitions' revision-B views. The clock tree, macros, pins and outline stay
as they are, and the ECO stage stops if it needs more than 4% of a level's
placed cells or moves a cell of the base more than 5 um (the plan, ECO
revision). The figures below come from the ECO on the base of commit 584595e
(revision A as signed off from the clean clone).

What failed at the start
------------------------

Timed with the revision-B constraints on its own extracted wires, each base
missed revision B only at its edges. The slice and the scheduler had hold
below 0 ps at FF with 10 ps of uncertainty (three endpoints each, -0.7 ps at
worst, ``runs/eco_reach.rst``), and the scheduler had 32 data pins on 11 nets
over 110 ps (135.3 ps at worst, ``rebuffer1576/A``, SS). The top met revision
B already, with 3.7 ps of hold at FF where the ECO asks for 5 ps over the
uncertainty.

What the script changed
-----------------------

The script times the start with the revision-B flow constraints at every
corner, repairs slew and capacitance with a fifth of each limit in hand, then
hold to 5 ps over the 10 ps uncertainty, and last recovers setup by resizing
only. In the partitions each port's outside delay is raised in memory for the
repair so that its path keeps the slack it had, because the top was closed
against the base's views. The scheduler's slew repair had first slowed its
``scan_out[1]`` path, which runs on to the top's ``scan_out[7]`` without a
register and took the top's setup to -27.4 ps. Only new and resized cells are
legalised, the rest locked. The nets of every changed cell are rerouted.

=====================================  ===========  ===========  ===========
ECO summary (flow's report)            rtu_slice    rtu_sched    rtu_top
=====================================  ===========  ===========  ===========
Cells added                            26           343          1
Cells resized                          33           294          3
Changes / budget (4%)                  59 / 173     637 / 2,844  4 / 602
Base cells moved, farthest             0            10, 0.76 um  0
Setup at SS, before / after (ps)       +226.4 /     +26.9 /      +33.7 /
                                       +226.5       +14.2        +33.7
Hold at FF, before / after (ps)        +0.9 / +5.4  +1.2 / +5.1  +3.7 / +5.1
Slew and capacitance violators, SS     0 / 0        32 / 0       0 / 0
Hold buffers, share of cell area       6.8%         1.5%         2.2%
SLVT, share of cells                   0.3%         7.1%         2.0%
=====================================  ===========  ===========  ===========

Sign-off's frozen check counted the same changes (cells added, resized,
removed and moved: 26/33/0/0, 343/294/0/10 and 1/3/0/0), and found the
clock tree, pins, pin order, outline, ports and logic unchanged.

Review finding R15
------------------

A revision-B sign-off run must fail when its constraints keep the base's
figures. The slice's revision-B configuration was run once on the revision-B
layout with the base's SDC files in place of the ``_b`` ones
(``--only sdc,slack,electrical``), and failed::

    fail uncertainty/func: core_clk hold: 0.005 ns (above 0 and at least 0.01)
    fail uncertainty/shift: core_clk hold: 0.005 ns (above 0 and at least 0.01)
    SIGNOFF FAIL

The data transition is another matter. The locked limits hold 150 ps, and no
configuration can set a tighter figure, so a run with 10 ps of hold and
``set_max_transition 150`` passed ``sdc`` and ``electrical``. The 110 ps figure
is therefore held by the project's own check ``data_slew`` on revision B
(Molfetta-RTU own checks, Revision B), which reads every data pin against a
fixed 110 ps. On revision A's scheduler it fails (135.3 ps); on revision B it
passes at every level (95.3 ps at worst).

Sign-off of revision B
----------------------

Each level was signed off in its revision-B configuration
(``signoff/revb/LEVEL.toml``, names ``LEVEL-b``, ``--record``, 4 cores a
run) in the working build at commit 6238429, on databases identical to those
that the clean clone of the base would give the ECO (the base's final DEF and
netlist of every level are the same in both builds)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS rtu_slice-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS rtu_sched-b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  levels       2 of 2 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS rtu_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record

A clean clone at commit cb11bb3 later rebuilt both revisions with ``make -j4
signoff release SIGNOFF_ARGS=--record``, and the three revision-B runs said
SIGNOFF PASS there with the same figures (``runs.rst``, Rebuild from a clean
clone), and again with the release bars.

=====================================  ===========  ===========  ===========
Sign-off figure, revision B            rtu_slice    rtu_sched    rtu_top
=====================================  ===========  ===========  ===========
Setup slack, SS (ps)                   +229.2       +30.5        +67.1
Hold slack, 10 ps uncertainty (ps)     +1.8         +3.3         +1.4
Changes (goal: at most)                59 (173)     637 (2,844)  4 (602)
Cells moved                            0            10           0
IR drop                                0.19%        0.21%        1.67%
Placed cells                           4,364        71,463       15,062
=====================================  ===========  ===========  ===========

The ECO aims hold at 5 ps over the uncertainty in its own timing, and
sign-off reads +1.8 ps in the slice, +3.3 ps in the scheduler and +1.4 ps at
the top: the same spread between the flow's extraction and sign-off's that
revision A showed. The top's levels check found the partitions' revision-B
runs by their GDS. The own checks on revision B all pass (Molfetta-RTU own
checks, Revision B), the drop among them at 0.40% and 0.54%, and sign-off's
drop at the top is 1.49% and 1.67%, as in revision A.

The equivalence tool proves each level's final netlist of revision B equal
to the frozen RTL (``make equiv-revb-LEVEL``, scan_en held low and the scan
outputs left out), and so for revision A's (``make equiv-final-LEVEL``): all
six came out equivalent at commit 3d34243.
