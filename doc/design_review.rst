==========================
Molfetta-RTU design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary traffic, limits, errors and mode
changes, and the budgets. Every finding below has a failing case that was
shown on the plan, and the plan was fixed before the RTL started. R1 to R15
come from the first review and S1 to S3 from a second review of the revised
plan. The last column records the result of the covering test or run and is
filled in as they land.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - R1
     - With node ``n`` in slice ``n mod 4``, 64 coherent rays in one octant
       take near children of one parity and fetch from two slices only, so
       the rate stops near 2 per cycle.
     - high
     - Node ``n`` in slice ``{n[1], n[0] ^ n[2]}`` at local index
       ``n[10:2]``.
     - ``+test=octant`` (no slice above about 30% of the fetches, rate met)
     - passes at ce92a66: 3.345 fetches per cycle, largest slice 29.9%. The per-slice totals would balance under ``n mod 4`` too, so the rate is the part that shows the fix
   * - R2
     - On a seven-node tree, a subtree ray left its subtree through the root's
       sibling, a root miss followed the unused sibling link until its limit,
       a masked-out leaf terminated an occlusion query, and a terminate on
       the limit fetch was lost.
     - high
     - An ordered rule table (culling, terminate, root, moves, then the
       limit), a finish on reaching the root from a child without a fetch,
       and the mask test in the slice.
     - ``+test=rules``, ``+test=limit``
     - passes at ce92a66
   * - R3
     - A short core reset in mid-traffic cleared the link credits while the
       lanes still owed pulses, so the count wrapped to 0 (hang) or rose to
       16 (lane overrun), and a stale return with serial 0 moved a new ray.
     - high
     - Lanes reset by core_rst_n, credits start at 12 and an excess pulse is
       dropped and flagged, a return needs its fetch outstanding with the
       same serial, valid-only inputs are ignored in reset, and the minimum
       reset length covers the lanes' drain.
     - ``+test=core_reset``, ``+test=both_resets``
     - passes at ce92a66 (14 reset offsets)
   * - R4
     - A ray table entry behind its own clock gate kept its valid bit through
       reset, because the gate's enable stayed 0, and later completed as a
       ghost ray. From an unknown start, ``done_valid`` stayed unknown after
       reset.
     - high
     - Every clock gate's enable includes the reset, and the minimum length
       counts the gate's latch.
     - four-state reset simulation, ``+test=core_reset``
     - passes at ce92a66; the four-state reset simulation is not run yet
   * - R5
     - A fetch between the two beats of a node read the new low half with the
       old links. A core reset between the beats shifted every later node by
       half a node.
     - high
     - The slice holds the low beat and writes both SRAMs of the bank at
       once, and the load stream restarts at a node boundary after
       core_rst_n.
     - ``+test=load``, ``+test=core_reset``
     - passes at ce92a66
   * - R6
     - Counting its blocks at 64 rays put the scheduler at about 9,000 scan
       flops and 28,000 to 60,000 cells against an estimate of 22,000, and
       choosing ``RAYS`` by cells alone could pick 96, where the goal of 3.75
       fetches per cycle is within 1% of what four slices sustain.
     - high
     - Only the two candidate moves are staged, the scheduler's site may grow
       to about 125 um square, and ``RAYS`` is chosen among values that the
       reference model shows meeting the scaled rate with 10% to spare.
     - first synthesis of every level at the chosen ``RAYS``, and the
       reference model's rate at ``RAYS`` from 48 to 96
     - sizing run: 53,780 cells at 64 rays, RAYS set to 64
   * - R7
     - The 548 link nets of u_slice1 and u_slice3 cross a partition on M7
       with no repeater and reach about 137 ps, inside 150 ps but over the
       ECO revision's 110 ps. Resizing them takes 548 of the about 580
       changes allowed at the top, before any hold fix.
     - high
     - Nets that cross a partition and port nets are built to 110 ps from
       the start, and the top keeps hold margin on port and cross-level
       paths.
     - timing of the routed base at SS and FF with the ECO constraints,
       counting changes against 4% of each level's instances
     - frozen base at commit 584595e, ``make eco-reach`` (``runs/eco_reach.rst``):
       no top net over 110 ps, no tree pin over 80 ps, and a trial repair
       takes 56 of 173 changes (slice), 315 of 2,844 (scheduler) and 33 of
       602 (top, none over a partition or across a level); the ECO of
       revision B then took 59, 637 and 4 (``runs/revb_eco.rst``). At
       239732e two scheduler tree pins (82.1 and 80.9 ps) were out of the
       ECO's reach, which the rebuilt tree mended.
   * - R8
     - With one pool of request credits, a lane that held back its credits for 30
       cycles let box fetches fill the slice's queue, and a parent fetch
       waited about 36 cycles instead of 7.
     - medium
     - A 2-entry parent queue in each slice with its own request credits.
     - ``+test=parent_stall``
     - passes at ce92a66: three parent fetches in 26 cycles against a bound of 29
   * - R9
     - The kit's SRAM model ORs a write into the word, so a first load read
       back unknown and a first child of 2 reloaded over 4 read 6.
     - medium
     - The project's own simulation model of the macro, with overwrite and
       the kit's unknown behaviour.
     - ``+test=load`` (a second scene over the first, read back)
     - passes at ce92a66 (reload of every node read back on the links)
   * - R10
     - A dispatch of tag 9 while ray 9 had a parent fetch in flight rewrote
       the entry, and the old link return moved the new ray.
     - medium
     - A dispatch with a tag of ``RAYS`` or more, or a tag in flight, is
       dropped and counted with no completion.
     - ``+test=rules`` (busy tag, tag ``RAYS``)
     - passes at ce92a66
   * - R11
     - With the limit counted over all dispatches and a 10-bit total, a
       traversal of 3,070 fetches was suspended at 1,023 and every resume was
       suspended at once.
     - medium
     - The limit counts the fetches of this dispatch, and the spent count
       only seeds the serial and the saturating total.
     - ``+test=limit`` (a full-tree hit with limit 256, resumed until it
       finishes)
     - passes at ce92a66
   * - R12
     - A one-cycle core event counted by axi_clk logic was seen or missed
       with the divider's phase, an AXI write strobe acted twice on
       core_clk, and a plain generated clock hid the later arrival of
       axi_clk.
     - medium
     - Counters and flags on core_clk, AXI actions as levels, no logic that
       depends on the phase, and the arrival window as uncertainty between
       the two clocks.
     - ``+test=axi_phase``, ``+test=axi_reset``, top timing with the window
     - passes at ce92a66 on both divider phases; placed top timing with the window: +53.4 ps
   * - R13
     - A partition fed along its whole M6 pins never sees the drop along M6
       between the top's via stacks, 0.64% at a 50 um pitch, so both levels
       pass while the total reaches 3.64%.
     - medium
     - Via stacks every 20 um or less, and each partition's IR run fed at
       those landing points.
     - slice IR run fed at the landing points
     - routed partitions fed at the top's via-stack landing points every 20 um (c9dd8a3): 0.19% (slice), 0.23% (scheduler); the comparison with whole-pin feeding was not run
   * - R14
     - A 2-cycle lane model shortens both loops and passes a design that
       misses with the real lane, and a build at 32 rays scores 2.6 with 1.3
       fetches per cycle.
     - medium
     - Goals of 6 box-test cycles and 48 to 96 rays on the workload run.
     - ``+test=workload`` with the sign-off goals
     - workload at ce92a66: 3.651 fetches per cycle, 64 rays, 6-cycle lane
   * - R15
     - An ECO configuration that includes the locked limits cannot set the
       data slew again, and an added catch-all uncertainty entry is never
       reached.
     - low
     - ECO configurations tighten uncertainty by entries that name core_clk
       and axi_clk, and the 110 ps slew stands in the ECO constraints and the
       project's own check.
     - an ECO sign-off run whose constraints keep 5 ps or 150 ps must fail
     - The slice's revision-B configuration run on the revision-B layout
       with the base constraints fails sdc at ``uncertainty/func`` and
       ``uncertainty/shift`` (core_clk hold 0.005 ns, at least 0.01). With
       10 ps hold and 150 ps data transition the same run passes sdc and
       electrical, so sign-off does not catch the slew, and the 110 ps
       figure must be held by the project's own revision-B slew check.
   * - S1
     - The load stream has no defined start index, so a second scene, or a
       reload after a reset, could land at the wrong nodes.
     - high
     - The LOAD_START register with a start index and a restart toggle.
     - ``+test=load``
     - passes at ce92a66
   * - S2
     - The top's IR run has no stated load for the partitions, so it could
       pass with the partitions drawing nothing.
     - medium
     - The rule under Power in the specification: each partition loaded with
       its own signed-off power, 2 mW per SRAM included, at its M6 landing
       points, and a failure where a figure is missing.
     - the top's IR run, at a later stage (not built yet)
     - top IR run at c9dd8a3 counts each partition at its own run's power: 2.45% on VDD, over its 2%
   * - S3
     - A ray that returns to its root from a child exactly on its fetch limit
       could be suspended there, and its resume would then climb out of its
       subtree.
     - high
     - The finish at (root, from-child) comes before the limit check, and a
       dispatch that starts in that state finishes without a fetch.
     - ``+test=rules``, ``+test=limit``
     - passes at ce92a66

Two points were weighed and left as they are. The cell ceilings stay at twice
each level's estimate, and the total of all levels is held to 110,000 by the
project's own check. The next-node logic stays in the scheduler, where the
requirements place it, rather than moving into the slices.
