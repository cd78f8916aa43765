=======================
Molfetta-RTU own checks
=======================

Sign-off judges timing, layout, equivalence and the testbench, but a few of
the specification's targets are left to us: the scan chains, the outputs after
a reset from an unknown state, the SLVT share, the hold buffer area, the
utilization, the total cell count, the clock slew and timing across the
hierarchy. One more check stands in for sign-off's static drop at the top,
which draws each partition's current at the middle of its pin shapes. The
scripts in ``scripts/`` measure these on the layout flow's databases of every
level and print one result line each. A check that can't read its inputs
fails, as does one that finds nothing to measure.

Every check reads one stage of the flow, given by ``OWNCHECK_STAGE``. The
default is ``3_place``, the placed databases. Once the flow has written the
final databases, ``OWNCHECK_STAGE=6_final`` reads those, with the flow's
``6_final.spef`` (or a corner's own ``6_final_slow.spef`` and
``6_final_fast.spef`` where they exist). The tools that run the scripts are
named in ``tools/owncheck.mk``.


Checks and limits
=================

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Check
     - What is measured
     - Limit
   * - ``scan_shift``
     - Every chain of every level, shifted through in simulation
     - Each chain gives back its pattern after exactly as many cycles as it
       has scan flops, with the polarity its flops and inverters give
   * - ``reset_four_state``
     - Control outputs of ``rtu_top`` after the minimum resets from all X,
       on the RTL, the synthesized netlists and the stage's netlists
     - None unknown in the 64 core cycles after both resets end
   * - ``slvt_share``
     - SLVT cells among the logic cells of each level
     - 25% at most (specification)
   * - ``hold_buffer_area``
     - Area of the buffers that hold repair inserted, against the logic
       cell area of each level
     - Under 10% (specification)
   * - ``utilization``
     - Outline utilization by the synthesized netlist, and utilization at the
       stage
     - Within 1 point of the plan's 52% (slice) and 50% (scheduler)
   * - ``total_cells``
     - Logic cells of all levels, each partition counted once per copy
     - About 110,000 (specification), read as 99,000 to 121,000
   * - ``clock_path_slew``
     - Slew at every pin of every clock tree, each level, corner and mode
     - 80 ps (specification), and a level without a built tree fails
   * - ``flat_timing``
     - Setup and hold of the whole hierarchy, flat, each corner and mode
     - No negative slack
   * - ``ir_partitions``
     - Static drop of the top on VDD and VSS at sign-off's power, fed at the
       bumps, with each partition's current drawn along its M6 straps
     - 2% of 0.7 V (14 mV), the top's share of the 3% per rail
   * - ``data_slew`` (revision B only)
     - Slew at every pin off the clock trees, each level, corner and mode,
       on extracted parasitics
     - 110 ps (specification, ECO revision)


How to run
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Runs
   * - ``make owncheck``
     - every check below, and fails if any of them fails
   * - ``make owncheck-scan-shift``
     - ``scan_shift`` on each level
   * - ``make owncheck-reset``
     - ``reset_four_state`` on the RTL, the synthesized netlists (``make
       synth`` first) and the stage's netlists
   * - ``make owncheck-slvt``, ``owncheck-hold-buffers``,
       ``owncheck-utilization``, ``owncheck-total-cells``
     - the cell census of each level's database at the stage and after
       synthesis, then the check
   * - ``make owncheck-clock-slew``
     - ``clock_path_slew``, 12 sessions (three levels, two corners, two modes)
   * - ``make owncheck-flat-timing``
     - ``flat_timing``, 4 sessions (two corners, two modes)
   * - ``make owncheck-ir-partitions``
     - ``ir_partitions``, 2 sessions (VDD and VSS) on the top's DEF
       (``OWNCHECK_IR_DEF``), with sign-off's power (``OWNCHECK_IR_POWER``,
       ``OWNCHECK_IR_PARTITION_RUNS``); it needs ``OWNCHECK_STAGE=6_final``
   * - ``make owncheck-data-slew``
     - ``data_slew``, 12 sessions (three levels, two corners, two modes); part
       of ``make owncheck`` for revision B only
   * - ``make owncheck-selftest``
     - every script on its bad input in ``tests/cases/owncheck``, and passes only
       when each fails with its expected message
   * - ``make owncheck-selftest-layout``
     - the drop and data slew checks on their bad inputs, which need the
       final layouts and sign-off's power

Results and logs go to ``build/owncheck/STAGE``, to
``build/owncheck/B/STAGE`` for revision B, or to ``build/owncheck/1ghz/STAGE``
for the 1 GHz grade. Each check prints a line per level or session and a
closing line, for example::

    slvt_share: PASS worst 10.2% SLVT (rtu_sched), limit 25%


Scan shift
==========

The script first traces each chain through the netlist, from ``scan_in[k]``
to ``scan_out[k]``, through buffers and inverters and into the partitions'
own netlists. It counts the scan flops and inversions on the way, and fails
on a chain that breaks, forks or loops, on a scan flop that no chain holds,
and on a register without scan. At the top the chains run as follows, so the
top's check reads the partitions' netlists too.

======  =====================  ===============
Chain   Scan flops             Clock
======  =====================  ===============
0       the top's own          axi_clk
1       the top's own          core_clk
2 to 5  u_slice0 to u_slice3   core_clk
6, 7    u_sched                core_clk
======  =====================  ===============

The level is then simulated in four states with scan_en high, both clocks at
100 MHz in phase and every other input low. A random pattern of the longest
chain's length plus 160 bits goes into every chain at once. Each output must
give back its own pattern after exactly as many cycles as the chain has scan
flops. ASAP7's scan flop has only QN, so every flop inverts and a chain of odd
length comes out inverted. The script also tries every other delay and
polarity, so a chain that is too short or too long is reported with the
length it showed.

The kit ships cell models for RVT only. The script writes run-time copies for
LVT and SLVT under the other names, and gives the registers a 50 ps output
delay, because in a zero-delay run data can overtake a clock that passes more
gates (a clock gate, or the tree after routing) and a flop is then skipped.


Four-state reset
================

``scripts/reset_x_bench.sv`` drives ``rtu_top`` with core_clk at 1.176 ns and
axi_clk rising on every second core_clk edge. Every register starts unknown.
core_rst_n is held low for 16 core cycles and axi_rst_n for 4 axi cycles, the
specification's minimum lengths, both from time zero. Valid and ready inputs
are unknown while their domain is in reset and low after it, data inputs stay
unknown throughout, and scan_en is low. The design's own assertions are off
until both resets end, because from all X they fire on the first edge.
The 1 GHz grade's runs clock core_clk at 1.0 ns instead
(``reset_x.py --core-period``). No gate has a delay in these runs but the
50 ps at register outputs, so the period changes only the time between edges.

The control outputs watched are ``ray_ready``, ``done_valid``, ``load_ready``,
``link0_valid`` to ``link3_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid`` and
``s_axi_rresp``. Data outputs are left out, since they count only with their
valid. ``scan_out`` is left out because it shows the last flop of a chain,
which may be a data register without a reset.


Cell census
===========

``scripts/cell_census.tcl`` counts each level's database once, and the four
cell checks read its figures. Logic cells are all cells but taps, fillers,
decaps, SRAMs and partitions. The threshold voltage is read from the cell
name (``_SL``, ``_L``, ``_R``). Hold buffers are known by the name hold repair
gives them, ``holdN`` (see ``tools/owncheck.mk``). The same naming holds in
placement, after the clock tree and after global routing.

Utilization counts logic cells, taps and macros over the core area, as the
plan does. The outline figure puts the synthesized netlist's cells and macros
(the census of ``1_synth``) into the stage's core, which is what set the
outline. The specification gives no utilization for the top, whose outline
follows from its partitions, channels and keep-out. Its figure is printed and
marked not judged.

The total counts the top's own cells and, for each partition, its cells times
the number of its instances at the top. The requirements ask for about
110,000 placed cells, and we read "about" as within 10%.


Clock slew
==========

``scripts/clock_slew.tcl`` reads one level at one corner and mode: the
database, the kit's Liberty for the corner (SS or FF, all three threshold
voltages), the SRAM's typical view and, at the top, the partitions' views. It
sets every clock propagated and walks each clock from its port through
buffers, inverters, clock gates and any other gate, to the clock pins of
registers, SRAMs and partitions. The slew at every pin on the way, the worse
of rise and fall, must be 80 ps or less.

A level has a built tree only if every clock sink hangs from a buffer or an
inverter. Where a sink hangs straight from a clock port or a clock gate, the
check fails with "no clock tree", whatever the slews. Before routing the
parasitics are estimated from placement, and at a routed stage the flow's SPEF
is required. The flow writes one SPEF, so both corners read the same parasitics
unless a corner's own file exists.


Flat timing
===========

``scripts/flat_timing.tcl`` links the top's netlist with both partitions'
netlists and reads the top's SPEF, then each partition's SPEF under each of
its instance paths (four for the slice). It times the top's constraints in
the mode with propagated clocks, one corner a session, and reports the worst
setup and hold slack with their paths. The top's constraints see each
partition as a block, so the script applies the slice's derate on the
SRAM's typical view (10%) itself.

The port budgets in the top's constraints count from the mean clock arrival
at the registers once the session says that the tree is built, and from the
clock port otherwise. The script sets that switch and reads the parasitics
first, so the mean is taken over every register of the flat design on
extracted wires. Without it, the first runs read about 445 ps of false setup
and hold misses at the ports, which is how far the registers' clocks arrive
behind the clock port at the slow corner.

Every port budget of the top counts from one register's clock pin
(``-reference_pin``), one pin for core_clk and one for axi_clk, so on a path
from an input to an output (for example ``core_rst_n`` to ``done_valid``)
both budgets count from the same pin. The layout tool's timer launches such a
path at the pin's late arrival and captures it at the pin's early arrival,
with no reconvergence credit, although both ends are the same clock edge at
the same pin. At the slow corner that costs about 84 ps on core_clk.
Sign-off's timer takes one arrival of the pin at both ends, so there the
pin's latency cancels. The layout tool's timer does give that credit to a
path that the reference register itself launches to an output.

The script therefore times these paths apart. It reads the port budgets back
from the session with ``write_sdc`` and groups the ports by the clock, clock
edge and reference pin that their delays count from. Where inputs and outputs
share a reference pin, it finds the worst setup and the worst hold path from
those inputs to those outputs and adds the pin's late minus early arrival
(from ``report_arrival``) to their slack. Those input and output pairs are
then cut from the rest of the run with ``set_false_path``, so every path is
timed once, and the worse of the two readings is the result. Paths between
registers, from an input to a register and from a register to an output keep
the timer's own reading, as do port pairs whose budgets count from different
pins or edges and any port with delays from more than one pin. The log gives
both readings of each clock's port pairs.

A delay that can't be read back, a delay on anything but a port, and a
reference pin without exactly one early and one late arrival of its clock
edge fail the check. An output that misses on both kinds of path counts once
in the TNS, at its worse slack.

The bad input ``ports_budget.sdc`` has a path from ``rst_n`` to ``done`` with
210.5 ps of gates in a 550 ps period, less 150 ps of input and 200 ps of
output budget. With one arrival of the reference pin it misses by 10.5 ps,
and the timer alone reads 37.7 ps worse, the pin's spread::

    flat_timing: inputs to outputs on clk from reference/CLK, 37.7 ps spread credited: setup -10.5 ps (-48.2 ps as timed) rst_n to done; hold 277.6 ps (239.9 ps as timed) rst_n to done

The check fails when any netlist or SPEF is missing. ``OWNCHECK_FLAT_TRIAL=1``
times the netlists without parasitics to try the run before routing, and its
result is still a failure.

Final databases of both revisions
---------------------------------

``make owncheck-flat-timing OWNCHECK_STAGE=6_final`` (revision A) and the same
with ``OWNCHECK_REVISION=B`` were run on 2026-12-26, on commit f6e4ffc with
the handling of port pairs above, after the final databases of both revisions
had been rebuilt that day. Both pass.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Rev.
     - Corner, mode
     - Worst setup (ps) and path
     - Worst hold (ps) and path
   * - A
     - SS, func
     - +38.2, in u_sched, ``g_ray[29].u_entry.node_q[2]`` to
       ``req_data_q[92]``
     - +8.6, in u_sched, ``g_ray[57].u_entry.node_q[2]`` to
       ``g_ray[53].u_entry.root_q[1]`` (SI)
   * - A
     - SS, shift
     - +2,189.8, ``axi_rst_n`` to ``s_axi_awready``
     - +8.6, as in func
   * - A
     - FF, func
     - +176.9, ``core_rst_n`` to ``load_ready``
     - +5.9, in u_slice2, ``u_load.held_data[12]`` to the SRAM's
       ``wd_in[12]``
   * - A
     - FF, shift
     - +2,317.2, ``axi_rst_n`` to ``s_axi_awready``
     - +5.9, as in func
   * - B
     - SS, func
     - +14.2, in u_sched, ``g_ray[29].u_entry.node_q[2]`` to
       ``req_data_q[94]``
     - +8.0, in u_sched, ``req_data_q[54]`` to
       ``g_ray[31].u_entry.end_q[0]`` (SI)
   * - B
     - SS, shift
     - +2,189.8, ``axi_rst_n`` to ``s_axi_awready``
     - +8.0, as in func
   * - B
     - FF, func
     - +176.9, ``core_rst_n`` to ``load_ready``
     - +5.1, in u_sched, ``g_ray[8].u_entry.miss_node_q[2]`` to
       ``g_ray[1].u_entry.root_q[7]`` (SI)
   * - B
     - FF, shift
     - +2,317.2, ``axi_rst_n`` to ``s_axi_awready``
     - +5.1, as in func

The reference pins' spread was 83.7 ps (A) and 84.5 ps (B) on core_clk and
43.2 ps on axi_clk at SS, and 45.5 ps, 44.9 ps and 23.8 ps at FF. The
previous script, run by hand on the same databases, read the same worst hold
in all eight sessions, and the same worst setup wherever that path did not
run from an input to an output. It also read exactly its earlier results on
the layouts before the rebuild, so the rebuild reproduced them. The port
pairs moved by their spread. ``core_rst_n`` to ``done_valid`` at SS in the
functional mode went from +26.4 to +110.1 ps (A) and from +25.6 to +110.1 ps
(B), the worst setup at FF in the functional mode from +131.4 (A) and +132.0
(B) to +176.9 ps, and the shift mode's worst setup from +2,146.6 to
+2,189.8 ps (SS) and from +2,293.4 to +2,317.2 ps (FF). Revision B's worst
setup at SS was inside the scheduler before and stays there.

Sign-off's runs of the top of the same day, on the layouts before the
rebuild, read setup at +67.1 ps in both revisions and hold at +5.4 ps (A)
and +1.4 ps (B). The table puts the flat check beside them on their worst
paths, read in sessions set up as the check's and queried by path.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path (ps)
     - Sign-off
     - Flat, A
     - Flat, B
   * - ``core_rst_n`` to ``done_valid``, setup, SS, func
     - +108.7
     - +110.1
     - +110.1
   * - ``load_valid`` to the load gate's clock gate enable, setup, SS, func
       (sign-off's worst)
     - +67.1
     - +67.4
     - +66.9
   * - ``load_data[118]`` into ``u_load``, hold, FF, func (sign-off's worst
       in A)
     - +5.4 (A)
     - +9.1
     - 
   * - ``u_dispatch.pin_valid`` to the SI pin of ``u_dispatch.pin_data[59]``,
       hold, FF, func (sign-off's worst in B)
     - +1.4 (B)
     - 
     - +5.7

The 1.4 ps left on ``core_rst_n`` to ``done_valid`` is the flow's extraction
against sign-off's (Reach of the revision-B ECO on the routed base, The
frozen base). The check's worst setup lies inside the scheduler, which the
top's sign-off sees only through the scheduler's timing view.

Some of this stays open. On sign-off's worst hold paths of the top the flat
check reads about 4 ps more slack than sign-off, so at the top the check's
hold is no stricter than sign-off's. The check reads the flow's single SPEF
at FF, where sign-off extracts the corner itself, but that was not tried as
the cause. The 14 ps between the check's path inside the scheduler at SS
(+38.2 ps in A) and the scheduler's own sign-off (+52.5 ps) was not traced
either. Paths from an input to a register still get no credit for the clock
path that the reference pin and the capturing register share, so they read
pessimistic by an amount that was not measured on the design.


Static drop at the top
======================

``scripts/ir_partitions.tcl`` solves one supply net of the top in each
session, in the layout tool (``OWNCHECK_TCL``). It reads the top's DEF
(``6_final.def`` of the final variant) with the kit's tech and cell LEFs, the
SRAM's ``fakeram_256x128.lef`` and the partitions' LEFs from
``build/flow/<partition>/views``.

Every instance takes its power from sign-off's table of the top
(``build/signoff/rtu_top/power/instances.tsv``). That table gives the
partitions zero, so each partition instance also takes the ``power_mw`` of its
own sign-off run (``build/signoff/rtu_slice/report.json`` and
``build/signoff/rtu_sched/report.json``), which counts 2 mW for every SRAM. An
instance of the DEF that the table lacks, or the other way round, fails the
check, so the table must come from the same layout. The net is fed at the
points of ``signoff/rtu_top.bumps.toml``, each a square of M9's minimum width
held at 0.7 V (VDD) or 0 V (VSS). The worst drop over all instance pins is
judged. A line of the table or of the bump list that can't be read fails the
check.

The partitions keep their supply pins whole. The layout tool's solver spreads
a macro pin's current evenly along the pin shape, so each partition draws its
power along its M6 straps, between the via stacks that land on them, much as
its cells do. Sign-off's solver draws a partition's whole current at the middle
of each of its pin shapes instead, and the drop then depends on the few
stacks nearest those middles.

We checked the spread against a hand solve (a nodal solve in NumPy of the
same straps, stacks and feed). On a 40 um M6 strap with two stacks to M9 and
1 mA drawn along it, the hand figure is 6.06 mV with both stacks fed and
24.88 mV with one, and the layout tool reads 6.15 and 25.0 mV. On the top cut
down to M6 to M9 and the five partitions, the hand figure at u_slice3 on VSS
is 15.92 mV and the layout tool's 15.56 mV.

An earlier version of the check ran in the open OpenROAD build with each
partition pin cut into 2 um pieces. That was wrong. OpenROAD gives an
instance's supply pin one node and ties the middle of every pin shape to it
through a small fixed resistance, so the pieces joined every stack of a
partition through an ideal short. The M6 straps then carried almost no current
sideways, and the figures (0.71% and 0.76% at top-14) were about three times
too low. On the same layout, power and bumps, the layout tool and the hand
solve read 2.13% on VSS, over the top's 2%, and the bump map was changed to a
checkerboard (Molfetta-RTU integration notes, Power).

The resistances are the kit's, set on the tech LEF's layers before the
analysis. The platform's ``setRC.tcl`` gives kilohms per micron of a wire at
the layer's default width and kilohms per cut. A layer that the net uses
without a value fails the check.

======  ====================  =========================================
Layer   Resistance            Source
======  ====================  =========================================
M1      1.268 ohm/sq          70.42 ohm/um at 0.018 um
M2      0.832 ohm/sq          46.23 ohm/um at 0.018 um
M3      0.654 ohm/sq          36.33 ohm/um at 0.018 um
M4      0.487 ohm/sq          20.31 ohm/um at 0.024 um
M5      0.463 ohm/sq          19.30 ohm/um at 0.024 um
M6      0.380 ohm/sq          11.86 ohm/um at 0.032 um
M7      0.401 ohm/sq          12.53 ohm/um at 0.032 um
M8, M9  0.4 ohm/sq            none in the platform, sign-off's M9 figure
V1-V3   17.2 ohm a cut        ``setRC.tcl``
V4, V5  11.8 ohm a cut        ``setRC.tcl``
V6, V7  8.2 ohm a cut         ``setRC.tcl``
V8      6.3 ohm a cut         ``setRC.tcl``
======  ====================  =========================================


Revision B
==========

``OWNCHECK_REVISION=B`` runs the same checks with the same limits on
revision B, the ECO with 10 ps hold uncertainty and 110 ps data transition.
Revision B has final databases only, so its stage is ``6_final``. Each level
is read from the flow variant ``revb``, the top with the partitions' views in
``build/flow/<partition>/views_revb``, and every mode with its revision-B
constraints (``rtu_top_func_b.sdc`` and so on). The drop check takes its
power from sign-off's revision-B runs, ``build/signoff/rtu_top-b`` for the
top's table and ``build/signoff/<partition>-b/report.json`` for each
partition, and fails until those runs exist. Revision A, the default, reads
the base's databases as described above.

Revision B also runs ``data_slew``. ``scripts/data_slew.tcl`` reads one level
at one corner and mode, as the clock slew check does, but only with the
flow's extracted SPEF, and a session fails when the SPEF leaves a driver
unannotated. It reads the slew at every pin and port that no clock reaches,
the worse of rise and fall, and holds it to 110 ps. The limit comes from make
and never from the SDC, so a layout timed against constraints that still say
150 ps is caught. Both modes hold scan_en constant, which leaves the scan
enable tree with no slew at all. We read the pins that show zero again with
the case analysis lifted, and only tie cell outputs stay at zero. The base
need not meet 110 ps, so revision A's set leaves the check out.

Its bad input is the base's final scheduler at SS in the functional mode,
with the base's constraints (150 ps). It has 32 data pins on 11 nets over
110 ps, the worst 135.3 ps at ``rebuffer1576/A``. It needs that layout, so
``make owncheck-selftest-layout`` runs it and continuous integration does not.


1 GHz grade
===========

``OWNCHECK_REVISION=1ghz`` runs revision A's checks on the 1 GHz grade of
the A-stepping, at any stage. Each level is read from the grade's own
configuration (``rtu_slice_1ghz``, ``rtu_sched_1ghz`` and ``rtu_top_1ghz``).
At ``6_final`` that is the variant which the flow finishes the configuration
in, ``eco`` for all three levels of the grade, for example
``build/flow/rtu_slice_1ghz/results/asap7/rtu_slice_1ghz/eco``. The top
reads the partitions' views in ``build/flow/<partition>_1ghz/views``, the
reset check the synthesized netlists in ``build/<level>_1ghz/synth``, and
every session the grade's constraints (``constraints/1ghz/rtu_top_func.sdc``
and so on). The RTL run of the reset check reads ``design.json``, because the
grade has the same RTL. The data slew check is left out, as it is for
revision A.

The grade keeps revision A's uncertainty, transitions, hold buffer and SLVT
limits, outlines and SRAM power (Molfetta-RTU specification, 1 GHz grade).
The checks take the grade's clocks and its own split of the drop limit.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Limit for the grade
     - Source
   * - ``scan_shift``, ``slvt_share``, ``hold_buffer_area``,
       ``total_cells``, ``clock_path_slew``
     - As for revision A: every chain, 25%, under 10%, about 110,000 and
       80 ps
     - Molfetta-RTU specification, 1 GHz grade
   * - ``utilization``
     - The plan's 52% (slice) and 50% (scheduler), within 1 point, by the
       grade's synthesized cells in its outline
     - The grade takes revision A's outlines, which these figures set
       (Molfetta-RTU specification, 1 GHz grade and Placed outlines)
   * - ``reset_four_state``
     - As for revision A, with the bench clocked at the grade's core_clk
     - Molfetta-RTU specification, 1 GHz grade
   * - ``flat_timing``
     - No negative slack, with core_clk at 1,000 ps and axi_clk at 2,000 ps
       as the grade's constraints give them
     - Molfetta-RTU specification, 1 GHz grade, Budgets
   * - ``ir_partitions``
     - 2.5% of 0.7 V (17.5 mV)
     - The grade shares the 3% a rail as 0.5% in each partition and 2.5% at
       the top (Molfetta-RTU specification, 1 GHz grade, Static drop)

The drop check takes its power from sign-off's runs of the grade,
``build/signoff/rtu_top_1ghz/power/instances.tsv`` for the top's table and
``build/signoff/<partition>_1ghz/report.json`` for each partition, and feeds
the top at ``signoff/rtu_top_1ghz.bumps.toml``. It fails until those runs
exist.


Bad inputs
==========

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Input
     - Fault
     - Expected message
   * - ``scan_chain_se_low.v``
     - a four-flop chain whose third flop has SE tied low
     - ``never comes out intact``
   * - ``reset_x_ready_unreset.sv``
     - ``ray_ready`` from a register without a reset
     - ``ray_ready unknown from cycle 0``
   * - ``small_block.def``
     - three of five cells SLVT, a large hold buffer, a nearly empty core,
       no clock tree
     - ``FAIL 60.0% SLVT``, ``FAIL 23.06% of cell area``, ``FAIL outline
       3.5%``, ``FAIL 5 cells``, ``FAIL no clock tree``
   * - ``small_tree.def``, ``small_tree.sdc``
     - a one-buffer tree whose leaf net is loaded with 30 fF
     - ``FAIL worst`` (230.5 ps)
   * - ``flat_top.v``, ``flat_part.v`` and their SPEF
     - a path from the top into a partition against a 40 ps clock
     - ``FAIL setup``
   * - ``ports_top.v``, ``ports_part.v``, their SPEF and
       ``ports_budget.sdc``
     - a path from ``rst_n`` to ``done``, both budgets from one register's
       clock pin behind six clock buffers, 10.5 ps short with one arrival of
       that pin
     - ``FAIL setup -10.5 ps`` (-48.2 ps as the timer reads it)
   * - ``ir_corner_bumps.toml``, with the top's final DEF
       (``OWNCHECK_IR_FINAL_DEF``) and sign-off's power
     - the top fed from a single bump of each net at the south-west corner
     - ``ir_partitions VDD: FAIL worst`` (1033 mV)
   * - the base's final scheduler and its SPEF, with
       ``rtu_sched_func.sdc``
     - 32 data pins over 110 ps at SS, under constraints that allow 150 ps
     - ``FAIL worst`` (135.3 ps)


Latest figures
==============

The placed databases (``3_place``) of every level give the figures below.
The clock slew and flat timing checks fail there by design, because no level
has a clock tree or parasitics at that stage.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure at ``3_place``
     - Result
   * - ``scan_shift``
     - 8 chains at the top with 14,220 scan flops, the longest 4,092; the
       slice's chain 883, the scheduler's 4,091 and 4,092
     - pass
   * - ``reset_four_state``
     - all 896 samples of the 14 control outputs known, on the RTL, the
       synthesized netlists and the placed netlists
     - pass
   * - ``slvt_share``
     - slice 0.1%, scheduler 10.2%, top 1.6%
     - pass
   * - ``hold_buffer_area``
     - slice 0.05% (3 buffers), scheduler and top none
     - pass
   * - ``utilization``
     - outline: slice 51.9% (plan 52%), scheduler 50.0% (plan 50%); placed:
       54.4%, 60.9% and the top 63.4% (not judged)
     - pass
   * - ``total_cells``
     - 96,669 (top 14,333, scheduler 67,556, four slices of 3,695), 12.1%
       under 110,000
     - fail
   * - ``clock_path_slew``
     - no clock tree at any level (every sink hangs from a port or a clock
       gate)
     - fail
   * - ``flat_timing``
     - no parasitics before routing
     - fail

After the clock tree (``4_cts``, parasitics estimated from placement) every
level has a tree, and the clock slew check passes in all 12 runs: slice
69.4 ps, scheduler 71.2 ps and top 79.4 ps at the slow corner, the last at
the input of an axi_clk tree buffer, 0.6 ps inside the limit.

The first routed partitions (``6_final``, slice and scheduler only, since the
top is not routed yet) give:

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure at ``6_final``
     - Result
   * - ``scan_shift``
     - the same chains and lengths as placed
     - pass
   * - ``slvt_share``
     - slice 0.0% (1 of 4,562 cells), scheduler 6.7% (4,807 of 71,249)
     - pass
   * - ``hold_buffer_area``
     - slice 10.32% (797 buffers, 67.6 of 655.4 um²), scheduler 1.87%
       (2,342 buffers)
     - fail (slice)
   * - ``utilization``
     - slice 55.1%, scheduler 63.7%; outlines as placed
     - pass
   * - ``clock_path_slew``
     - slice 61.0 ps (slow) and 31.1 ps (fast), scheduler 77.7 ps and
       59.4 ps, in both modes
     - pass

About 490 of the slice's 797 hold buffers lead to SRAM inputs, about 160 to
flops (D, SI and SE) and the rest into logic. The miss is the layout's, and it
stands until the slice's hold repair is reworked.


The figures below came from the earlier version of the drop check (OpenROAD,
pins in pieces, see Static drop at the top), which read about three times too
low. They are kept as that run's record.

The top's static drop was measured in OpenROAD on the layout of sign-off's
last run of the whole top (``build/signoff/rtu_top-full/layout/final.def``),
with that run's power table (89.6 mW in all) and the partitions' own runs
(``rtu_slice-final`` at 18.87 mW for each slice, ``rtu_sched-full`` at
8.43 mW). Each net takes about 34 s and 1.3 GB on one thread.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Net
     - Worst drop at ``6_final``
     - Result
   * - VDD
     - 5.27 mV (0.75%) at (137.6, 105.6) um, in the channel between
       u_slice0 and u_slice2, 426 feed points
     - pass
   * - VSS
     - 5.43 mV (0.78%) at (279.0, 190.6) um, in the channel between u_sched
       and u_slice3, 355 feed points
     - pass

With the pins left whole, the same run reads 22.94 mV (3.28%) at u_slice2 and
20.17 mV (2.88%) at u_slice0, as sign-off does.

Final layouts
-------------

The frozen base, revision A (the slice's base variant, the scheduler's and
the top's ECO variants, runs slice-5, sched-6 and top-16 in the run table),
gives the figures below, from ``make owncheck OWNCHECK_STAGE=6_final`` in the
clean clone of commit 584595e, after its three whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure at ``6_final``
     - Result
   * - ``scan_shift``
     - 8 chains at the top with 14,220 scan flops, the longest 4,092
     - pass
   * - ``reset_four_state``
     - 896 samples of 14 control outputs known on the RTL, the synthesized
       and the final netlists
     - pass
   * - ``slvt_share``
     - 7.1% at most (scheduler)
     - pass
   * - ``hold_buffer_area``
     - 6.67% at most (slice)
     - pass
   * - ``utilization``
     - both partitions against the plan
     - pass
   * - ``total_cells``
     - 103,533 (top 15,061, scheduler 71,120, four slices of 4,338), 5.9%
       under 110,000
     - pass
   * - ``clock_path_slew``
     - worst 64.9 ps at SS in the scheduler, at a register of the age
       matrix; slice 60.4 ps, top 62.7 ps (79.8 ps in the scheduler before
       its tree was rebuilt)
     - pass
   * - ``flat_timing``
     - setup +26.4 ps (slow, func, ``core_rst_n`` to ``done_valid``), hold
       +5.9 ps (fast, into an SRAM's ``wd_in[12]`` inside u_slice2)
     - pass
   * - ``ir_partitions``
     - 2.81 mV (0.40%) on VDD at a clock buffer of the top and 3.77 mV
       (0.54%) on VSS at u_slice3, with the M9 straps 5 um apart and 108
       bumps, against sign-off's 1.49% and 1.67%; the bad input fails at
       856 mV
     - pass


Final layouts of revision B
---------------------------

``make owncheck OWNCHECK_STAGE=6_final OWNCHECK_REVISION=B`` on the
revision-B databases of every level gives the figures below, after the
revision-B sign-off runs of the three levels had written their power.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure at ``6_final``, revision B
     - Result
   * - ``scan_shift``
     - 8 chains at the top with 14,220 scan flops, the longest 4,092
     - pass
   * - ``reset_four_state``
     - 896 samples of 14 control outputs known on the RTL, the synthesized
       and the final netlists
     - pass
   * - ``slvt_share``
     - 7.1% at most (scheduler)
     - pass
   * - ``hold_buffer_area``
     - 6.80% at most (slice, 521 buffers)
     - pass
   * - ``utilization``
     - both partitions against the plan
     - pass
   * - ``total_cells``
     - 103,981 (top 15,062, scheduler 71,463, four slices of 4,364), 5.5%
       under 110,000
     - pass
   * - ``clock_path_slew``
     - worst 64.8 ps at SS in the scheduler; slice 60.5 ps, top 62.7 ps
     - pass
   * - ``flat_timing``
     - setup +14.2 ps (slow, func), hold +5.1 ps (fast, func), both inside
       u_sched
     - pass
   * - ``data_slew``
     - worst 95.3 ps at SS in the scheduler (an age flop's SI); slice
       88.1 ps, top 86.4 ps; the base's scheduler reads 135.3 ps
     - pass
   * - ``ir_partitions``
     - 2.81 mV (0.40%) on VDD at a clock buffer of the top and 3.77 mV
       (0.54%) on VSS at u_slice3, with the revision-B power of every level
     - pass


Final layouts of the 1 GHz grade
--------------------------------

``make owncheck OWNCHECK_STAGE=6_final OWNCHECK_REVISION=1ghz`` was run on
2026-12-26 on the grade's final databases of commit 9dd76b7 (the ``eco``
variant of every level, the top rebuilt on the slice's ECO files), after the
grade's sign-off runs of the three levels had passed and written their
power. The flat timing figures rest on the SRAM's typical view and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Check
     - Figure at ``6_final``, 1 GHz grade
     - Result
   * - ``scan_shift``
     - 8 chains at the top with 14,220 scan flops, the longest 4,092; the
       slice's chain 883, the scheduler's 4,091 and 4,092
     - pass
   * - ``reset_four_state``
     - 896 samples of 14 control outputs known on the RTL, the grade's
       synthesized netlists and its final netlists, with core_clk at 1.0 ns
     - pass
   * - ``slvt_share``
     - scheduler 24.0% (18,144 of 75,602 cells), top 8.8%, slice 0.2%
     - pass
   * - ``hold_buffer_area``
     - slice 8.76% (697 buffers, 56.3 of 642.9 um²), top 1.49%, scheduler
       1.32%
     - pass
   * - ``utilization``
     - outline: slice 51.9% (plan 52%), scheduler 50.4% (plan 50%); final:
       55.0%, 67.3% and the top 63.4% (not judged)
     - pass
   * - ``total_cells``
     - 108,219 (top 14,677, scheduler 75,602, four slices of 4,485), 1.6%
       under 110,000
     - pass
   * - ``clock_path_slew``
     - worst 70.4 ps at SS at the input of a core_clk leaf buffer of the
       top; scheduler 65.5 ps, slice 59.6 ps
     - pass
   * - ``flat_timing``
     - setup +1.7 ps (slow, func, from the last flop of chain 6 in u_sched
       to ``scan_out[6]``), hold +6.7 ps (fast, func, to an SI pin inside
       u_sched)
     - pass
   * - ``ir_partitions``
     - 2.96 mV (0.42%) on VDD and 4.14 mV (0.59%) on VSS, both at u_slice3,
       from the 108 bumps of ``signoff/rtu_top_1ghz.bumps.toml`` with the
       grade's sign-off power (99.9 mW in all, 20.72 mW a slice and
       10.60 mW in the scheduler), against 2.5%; sign-off's own run of the
       top reads 1.83%
     - pass

The worst functional setup path at SS runs from the last flop of the
scheduler's chain 6 to the top's ``scan_out[6]``. It has 600 ps inside the
top, 500 ps of them in the partition by the grade's split of the scan budget
(Molfetta-RTU specification, 1 GHz grade, Budgets), and the flat check times
both parts together. ``core_rst_n`` to ``link3_valid`` reads -12.9 ps as the
timer times it at SS and +68.9 ps with the 81.8 ps spread of its reference
pin credited, as described under Flat timing. Sign-off's run of the top, which
sees the partitions through their timing views, reads setup at +14.4 ps and
hold at +7.1 ps.


Not covered
===========

* The clock slew, data slew and flat timing checks read the flow's single
  SPEF at both corners. Sign-off extracts each corner with its own RC.
* Figures that rest on the SRAM's timing use its typical view with a 10%
  derate and are estimates.
* The drop check draws each partition's total evenly along its straps. The
  drop inside each partition (1% of the 3%, 0.5% in the 1 GHz grade) is
  sign-off's, in the partition's own run.
* The drop check rests on the layout tool's even spread of each partition's
  current along its pins, which a hand solve matched within 3% on a small case
  and on the top cut down to M6 to M9. No hand figure was made for the whole
  top with M1 to M5 and its cells.
* Both the check and sign-off see a partition only through its M6 pins. The
  partition's own grid below M6 also joins its straps and can carry some of
  the current sideways between stacks, so the top's figure errs high there.
  Whether a partition's own run counts the current that the top's grid sends
  through it is not known.
* The data slew check sees each partition at the top through its Liberty
  view. Nets inside a partition are judged in the partition's own sessions,
  so its port nets there see the boundary that its constraints set, not the
  top's wires and drivers.
* The reset check covers both resets together from time zero. Each reset alone
  and resets in mid-traffic are the testbench's runs.
