Runs
====

WNS and TNS are setup slack at the slow corner in the mode named, from that
mode's own SDC, and hold is the worst hold slack at the fast corner. Up to
``3_place`` clocks are ideal, hold means little and overflow is the global
placer's final figure. From ``6_final`` on the figures are sign-off's, with
propagated clocks and extracted wires; overflow is then global routing's, in
tracks over the adjusted capacity, and DRC counts the router's and the deck's
violations.

=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================
Run      Level      Stage       Mode  WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Cell area (um²)  Cells   Record
=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================
slice-1  rtu_slice  3_place     flow  131.8     0.0         -4.6       0.0995    n/a  635.5            3,725   rtu_slice_place.rst
sched-1  rtu_sched  3_place     flow  22.7      0.0         12.2                 n/a  9,372.2          67,893  rtu_sched_place.rst
top-1    rtu_top    2_4 (grid)                                                   n/a                           rtu_top_floorplan.rst
top-2    rtu_top    3_place     flow  -359.3    -222,196.2  11.0                 n/a  2,305.7          16,705  rtu_top_place.rst
top-3    rtu_top    3_place     func  -265.2    -1,157.1    0.9                  n/a  2,309.3                  rtu_top_place.rst
slice-2  rtu_slice  3_place     func  167.6     0.0         -0.4       0.0974    n/a  631.9            3,760   rtu_slice_place.rst
sched-2  rtu_sched  3_place     func  69.0      0.0         17.7       0.0990    n/a  9,413.0          67,667  rtu_sched_place.rst
top-4    rtu_top    3_place     func  45.4      0.0         0.2        0.0980    n/a  2,120.6          14,230  rtu_top_place.rst
slice-3  rtu_slice  3_place     func  251.7     0.0         -5.0       0.0998    n/a  636.8            3,757   rtu_slice_place.rst
top-5    rtu_top    3_place     func  53.4      0.0         0.6        0.0997    n/a  2,144.3          14,333  rtu_top_place.rst
slice-4  rtu_slice  6_final     func  204.3     0.0         11.4       0         0    655.4            4,562   rtu_slice_route.rst
slice-5  rtu_slice  6_final     func  229.7     0.0         4.2        0         0    631.9            4,338   rtu_slice_route.rst
sched-4  rtu_sched  6_final     func  50.8      0.0         5.0        209       0    9,700.1          70,386  rtu_sched_route.rst
top-6    rtu_top    5_1_grt     flow                                   2,760     n/a                           rtu_top_route.rst
top-8    rtu_top    5_1_grt     flow                                   6,545     n/a                           rtu_top_route.rst
top-9    rtu_top    6_final     func  52.1      0.0         11.5       292       0    2,736.9          21,617  rtu_top_route.rst
top-10   rtu_top    6_final     func  59.7      0.0         7.2        292       404  2,074.5          16,304  rtu_top_route.rst
top-12   rtu_top    6_final     func  60.0      0.0         -1.6       271       0    2,451.0          18,322  rtu_top_route.rst
top-13   rtu_top    6_final     func  51.8      0.0         -0.8       271       0    2,024.5          16,001  rtu_top_route.rst
sched-5  rtu_sched  6_final     func  50.7      0.0         4.5        209       0    9,700.1          70,386  rtu_sched_route.rst
top-14   rtu_top    6_final     func  32.3      0.0         6.8        278       0    1,945.2          15,030  rtu_top_route.rst
top-15   rtu_top    6_final     func  32.3      0.0         6.8        278       0    1,945.2          15,030  rtu_top_route.rst
sched-6  rtu_sched  6_final     func  48.8      0.0         5.6        209       0    9,738.6          71,120  rtu_sched_route.rst
top-16   rtu_top    6_final     func  67.1      0.0         5.4        308       0    1,950.4          15,061  rtu_top_route.rst
slice-b  rtu_slice  6_final B   func  229.2     0.0         1.8                  0    633.9            4,364   revb_eco.rst
sched-b  rtu_sched  6_final B   func  30.5      0.0         3.3                  0    9,762.1          71,463  revb_eco.rst
top-b    rtu_top    6_final B   func  67.1      0.0         1.4                  0    1,950.4          15,062  revb_eco.rst
slice-g  rtu_slice  6_final G   func  109.6     0.0         6.5                  0    642.9            4,485   grade_1ghz.rst
sched-g  rtu_sched  6_final G   func  41.4      0.0         5.4                  0    10,334.4         75,602  grade_1ghz.rst
top-g    rtu_top    6_final G   func  14.4      0.0         7.1                  0    1,897.6          14,677  grade_1ghz.rst
=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================

top-1 stopped in the supply grid and has no timing. Blank overflow figures were
not kept from those runs. Cell counts leave out taps; the top's count leaves
out the partitions. Placed cell areas count the taps, sign-off's do not.
top-6 and top-8 stopped in global routing (GRT-0116). top-9 and top-12 are
the flow's own report of the routed top (extracted, the DRC figure the
router's); top-10 and top-13 are sign-off's. top-15 is top-14's layout with the
bumps in a checkerboard, and the first whole run of the top to say SIGNOFF
PASS. sched-6 and top-16 are the frozen base, revision A. The rows marked B
are revision B, the ECO on that base; their hold is timed with revision B's
10 ps of uncertainty, and their overflow was not recorded. Both revisions
were rebuilt from clean clones at commits cb11bb3 and d2f8ca3 with the same
figures (below). The rows marked G are the 1 GHz grade of the A-stepping,
timed at 1,000 ps with revision A's uncertainty, from its sign-off runs in
the working build of commit 9dd76b7, which the clean clone at d2f8ca3
gave again; their overflow was not recorded.

Rebuild from a clean clone
--------------------------

Release 1.1: a clean clone at commit d2f8ca3 ran ``make -j4 signoff release
SIGNOFF_ARGS=--record`` from an empty build folder in 6 h 32 min. It built revision A,
ran the revision-B ECO on A's final databases, built the 1 GHz grade, and
ran the nine configurations, four threads each, four runs side by side::

    SIGNOFF PASS rtu_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_slice-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched-b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rtu_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rtu_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equalled the one in ``signoff.csv``, so ``--record`` left the
file unchanged: A, B and the grade rebuild exactly from the committed
files, and the grade's figures are those of slice-g, sched-g and top-g. The
own checks at ``6_final`` passed for revision A (flat setup +38.2 ps and
hold +5.9 ps, clock-path slew 64.9 ps, drop 0.40% and 0.54%, 103,533
cells), for revision B (flat +14.2 and +5.1 ps, clock-path slew 64.8 ps,
data slew 95.3 ps, drop 0.40% and 0.54%, 103,981 cells) and for the grade
(SLVT 24.0%, hold buffers 8.76%, clock-path slew 70.4 ps, flat +1.7 and
+6.7 ps, drop 0.42% and 0.59%, 108,219 cells); the drop and data slew
checks failed on their bad inputs, and the equivalence tool proved all
nine final netlists equal to the RTL. Each configuration then ran again
with the release bars, the tops' runs reading the partitions' release
runs::

    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_slice-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_sched_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_sched-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rtu_top-b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the check of the recorded figures, which passed in
all nine. make ended without an error after 6 h 32 min. In the same clone,
while the tops' runs went on, ``make handoff`` built the views of A, B and the
grade and read them back. Against release 1.0's hand-off, every file of A
and B is equal byte for byte but the GDS files, which differ only in the
dates of their library and structure records, and the stamps and manifests
that hold those files' hashes and the commit; the grade's views equal the
working build's in the same way.

Release 1.0: a clean clone at commit cb11bb3 ran ``make -j4 signoff release
SIGNOFF_ARGS=--record`` from an empty build folder in 3 h 35 min, and make
ended without an error. It built revision A, ran the revision-B ECO on A's
final databases, and ran the six configurations, four threads each, the
two revisions side by side::

    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_slice-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched-b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_top-b: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equalled the one in ``signoff.csv``, so ``--record`` left the
file unchanged: the layouts of both revisions rebuild exactly from the
committed files. The own checks at ``6_final`` passed for revision A
(flat setup +26.4 ps and hold +5.9 ps, clock-path slew 64.9 ps, drop 0.40%
and 0.54%) and for revision B (flat +14.2 and +5.1 ps, clock-path slew
64.8 ps, data slew 95.3 ps, drop 0.40% and 0.54%), the drop and data slew
checks failed on their bad inputs, and the equivalence tool proved all six
final netlists equal to the RTL. Each configuration then ran again with the
release bars (Release 1.0 in the README), the tops' runs reading the
partitions' release runs::

    SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_slice-b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_sched-b: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rtu_top-b: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the check of the recorded figures, which passed in all
six. In the same clone, ``make handoff`` built the views of both revisions
and read them back, and each file but the GDS equals the working build's
byte for byte; the GDS files differ only in the dates of their library and
structure records.

The run at commit 584595e below is the freeze of revision A.


A clean clone at commit 584595e, the frozen base, ran ``make -j2 signoff
SIGNOFF_ARGS=--record`` from an empty build folder in 2 h 18 min, and make
ended without an error. The partitions' runs went side by side on 4 cores
each::

    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It recorded the figures of the three runs in ``signoff.csv``. The slice's
layout equals slice-5's; the scheduler's and the top's are sched-6 and
top-16. The own checks at ``6_final`` all passed (scan shift through every
chain, four-state reset, SLVT 7.1% at most, hold buffers 6.67% at most,
utilization, 103,533 cells, clock-path slew 64.9 ps at worst, flat timing
setup +26.4 ps and hold +5.9 ps, the top's drop 0.40% and 0.54%), and the
drop check failed on its bad input. The working build's final DEF and
netlist of every level are identical to the clone's, so revision B was
built from the same base.

An earlier clean clone at commit f17fb07 ran ``make -j2 signoff`` in
2 h 11 min on the layouts of slice-5, sched-5 and top-14, before the bump
map and the later changes.
