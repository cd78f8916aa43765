==========================
Molfetta-RTU release notes
==========================

Release 1.0 of Molfetta-RTU was built and signed off from commit cb11bb3,
tagged ``release-1.0``. Later commits change only documents, run records and
one comment in the flow's makefile. The release delivers the ray traversal
unit in two revisions of one RTL (frozen at d91b7eb): revision A, the
A-stepping, and revision B, the B-stepping. Each revision holds the top
level ``rtu_top`` and its two hardened partitions, the node slice
``rtu_slice`` (four copies) and the ray scheduler ``rtu_sched``.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is
     - Timing it closes
   * - A
     - the base layout of every level, frozen at commit 584595e
     - 850 MHz at SS, hold uncertainty 5 ps, data transition 150 ps
   * - B
     - an ECO on revision A's final databases that adds and resizes cells
       only (hold buffers and sizing), partitions first and then the top on
       the partitions' revision-B views; clock tree, macros, pins, outline and
       logic are revision A's
     - 850 MHz at SS, hold uncertainty 10 ps, data transition 110 ps

Both revisions share the clock transition limit of 80 ps, setup uncertainty of
35 ps, the hold buffer and SLVT limits and the static drop limits. Revision B
changes 59 of the slice's 4,338 cells, 637 of the scheduler's 71,120 and 4
of the top's 15,061, against a budget of 4% a level, and moves no cell of
the base by more than 0.76 um.

Sign-off
--------

A clean clone of commit cb11bb3, with an empty build folder, ran ``make -j4
signoff release SIGNOFF_ARGS=--record`` in 3 h 35 min. Every configuration
said SIGNOFF PASS, first in the normal run and then with the release bars:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off run
     - Release run
     - Setup at SS
     - Hold
   * - ``rtu_slice``
     - PASS, 28 checks
     - PASS, 29 checks
     - +229.7 ps
     - +4.2 ps
   * - ``rtu_sched``
     - PASS, 27 checks
     - PASS, 28 checks
     - +48.8 ps
     - +5.6 ps
   * - ``rtu_top``
     - PASS, 29 checks
     - PASS, 30 checks
     - +67.1 ps
     - +5.4 ps
   * - ``rtu_slice-b``
     - PASS, 29 checks
     - PASS, 30 checks
     - +229.2 ps
     - +1.8 ps
   * - ``rtu_sched-b``
     - PASS, 28 checks
     - PASS, 29 checks
     - +30.5 ps
     - +3.3 ps
   * - ``rtu_top-b``
     - PASS, 30 checks
     - PASS, 31 checks
     - +67.1 ps
     - +1.4 ps

Hold is timed with 5 ps of uncertainty in revision A and 10 ps in revision B.
A release run adds the check of the recorded figures (``runs/signoff.csv``),
which the normal runs skip while they record, and a top's release run reads
its partitions' release runs. The own checks of both revisions passed in the
same run (Molfetta-RTU own checks), and the equivalence tool proved every
final netlist of both revisions equal to the RTL. The full run record is in Runs, Rebuild from a clean clone.

Hand-off
--------

``make handoff`` builds the views that an integrator receives for every
level of both revisions (Molfetta-RTU integration notes, Hand-off): GDS, LEF,
Liberty at SS, TT and FF, the gate netlist, SPEF and the SDC of each mode,
with a manifest of hashes. In the same clean clone it built both revisions
in under two minutes and read every view back. Each file equals the one
built earlier in the working build, byte for byte, except the GDS files,
which differ only in the dates of their library and structure records. The
views are built, never committed.

Rebuilding
----------

Clone the commit, point ``build`` at an empty folder and run::

    make -j4 signoff release SIGNOFF_ARGS=--record

This synthesizes every level, lays out revision A, runs the revision-B ECO
on its final databases, runs the six sign-off configurations with four
threads each (both revisions side by side, partitions before their top), the
own checks of each revision and the equivalence tool on every final netlist,
and then each configuration once more with the release bars. ``make
signoff-a`` or ``make signoff-b`` runs one revision, and ``make handoff``
builds the hand-off views of both (Molfetta-RTU integration notes,
Hand-off). The tools and their versions are listed in Tools.

Known limits
------------

- The SRAMs have a typical view only, so every figure on their paths is an
  estimate.
- Sign-off holds data transition at the locked 150 ps in both revisions.
  Revision B's 110 ps is held by the own data slew check alone (95.3 ps at
  worst).
- Revision B's hold margins in sign-off are small: +1.8 ps (slice),
  +3.3 ps (scheduler) and +1.4 ps (top), at 10 ps of uncertainty.
- In revisions A and B the partitions' and the top's scan budgets count on the same time
  on the path from the scheduler's last scan flop to the top's
  ``scan_out[7]``. Both revisions meet it, and the revision-B ECO keeps the
  partitions' port paths at their base slack.
- The testbench's known gaps are listed in Testbench, Known gaps.

Release 1.1
-----------

Release 1.1 adds the 1 GHz grade of the A-stepping. Revisions A and B stay
as released, with their RTL, constraints, scripts and configurations, and
rebuild to the same databases. The grade is the same RTL, cycle for cycle,
with core_clk at 1 GHz, axi_clk at 500 MHz and scan shift at 100 MHz. It
takes revision A's outlines, pin sides, PLL keep-out and partition sites,
and the top's signal pins at revision A's places, so it drops into revision
A's place on the chip.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold
     - Drop
   * - ``rtu_slice_1ghz``
     - +109.6 ps
     - +6.5 ps
     - 0.21%
   * - ``rtu_sched_1ghz``
     - +41.4 ps
     - +5.4 ps
     - 0.30%
   * - ``rtu_top_1ghz``
     - +14.4 ps
     - +7.1 ps
     - 1.83%

Release 1.1 is commit d2f8ca3 (tag ``release-1.1``). A clean clone of it
with an empty build folder ran ``make -j4 signoff release
SIGNOFF_ARGS=--record``: all nine configurations, A's, B's and the grade's,
said SIGNOFF PASS in their sign-off runs and again with the release bars,
every recorded figure came out equal, and the own checks and the
equivalence tool passed for all three. The figures above are the grade's
from that run, equal to those of its runs in the working build of commit
9dd76b7. Revisions A and B rebuilt to release 1.0's databases: their
hand-off views from that clone equal release 1.0's apart from the dates in
the GDS files. Rebuilding release 1.1 is as under Rebuilding, from commit d2f8ca3:
the same command then runs nine configurations, ``make signoff-1ghz`` runs
the grade alone, and ``make handoff`` builds the grade's views into
``build/handoff/1ghz`` beside A's and B's. The grade's own limits and where its time
comes from are in the specification (1 GHz grade), and its runs in the run
records.

Further known limits of the grade:

- The top closes with +14.4 ps on ``load_valid`` to the load gate's enable.
  The gate's clock pin sees the edge 194 ps before the registers' mean
  arrival, which the port budget counts from.
- The own flat check reads +1.7 ps on the scheduler's scan chain 6 to
  ``scan_out[6]``, where the grade's 40/10/50 split of the scan paths is
  timed across both levels at once.
- The partitions' pins are the grade's own; only the top's pins are
  revision A's.
