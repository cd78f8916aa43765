ECO revisions
=============

The base (revision A) is frozen: its RTL, constraints and flow scripts stay as
they are, and make rebuilds its databases unchanged. Revision B, the
B-stepping, tightens hold uncertainty to 10 ps and data transition to 110 ps.
It changes no RTL and no test, so it is a layout ECO alone, run by
``flow/scripts/revb_eco.tcl`` on each level's final database of the base.

Patches
-------

A revision that changes RTL or a test keeps that change here as a unified
diff against the frozen tree, one file per change (``eco/REVISION_TOPIC.patch``).
make applies it to a copy of the sources under ``build/`` and synthesizes the
revision from that copy, so the frozen files are never touched. Revision B has
no patch, and make applies none.

Running revision B
------------------

Each level runs in the flow variant ``revb`` beside the base, with its files
under ``build/flow/LEVEL/results/asap7/LEVEL/revb``. The partitions go first,
because the top reads their revision-B views.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``revb-LEVEL``
     - the ECO on a copy of the base's final database (``6_start.odb``), then
       ``6_final.{odb,def,v,gds,spef,sdc}``
   * - ``views-revb-LEVEL``
     - a partition's LEF and Liberty (slow, typical, fast) in
       ``build/flow/LEVEL/views_revb``; the LEF must equal the base's
   * - ``revb``
     - every level, partitions first
   * - ``revb-check-LEVEL``, ``revb-check``
     - revision-B timing at SS and FF in the functional and shift modes, one
       corner a session, and the clock tree, macros, pins and outline
       compared with the start

A stage reruns when the content of its inputs changes, the base's final
database included. The ECO stops with an error when a level needs more than
4% of its placed cells added, resized or removed, when a cell of the start
moves more than 5 um, when a clock net, a cell on one, a macro or a pin
changes, when routing leaves a violation, or when revision B is missed at
the end. Its last line, also in ``reports/.../revb/6_revb_summary.txt``,
gives the counts, the largest move and the slack before and after at each
corner.

The frozen start that sign-off compares each revision-B database with is the
base's final DEF:

=========  ==================================================================
Level      Frozen start
=========  ==================================================================
rtu_slice  ``build/flow/rtu_slice/results/asap7/rtu_slice/base/6_final.def``
rtu_sched  ``build/flow/rtu_sched/results/asap7/rtu_sched/eco/6_final.def``
rtu_top    ``build/flow/rtu_top/results/asap7/rtu_top/eco/6_final.def``
=========  ==================================================================
