==============================
Molfetta-RTU integration notes
==============================

The unit sits between the shader cluster (dispatch and completion), the scene
DMA (node load stream), the four box-test lanes (links and hit-order returns)
and the AXI4-Lite interconnect. The chip around it provides the clocks, the
resets, the supply bumps and the scan access. Ports, words and registers are
specified in *Molfetta-RTU interfaces*.


Box-test lanes
==============

Lane K takes the nodes of link K and answers on hit-order return K. Each lane
must meet the following rules, which the unit's credits and ray table depend
on.

* The lane has a 12-entry input buffer. It sends one ``linkK_credit`` pulse
  for every entry it frees, and never more. A pulse that would take the unit's
  count above 12 is dropped and flagged in STATUS, because it means the lane
  and the unit disagree.
* It answers every link transfer with exactly one hit-order return that copies
  the tag and serial from the link's tag field. The answer comes no earlier
  than 2 cycles after the transfer. Answers for different rays may come in any
  order.
* It is reset by core_rst_n, the same reset as the unit. From the cycle
  core_rst_n rises it sends no credit pulse and no return for a transfer made
  before the reset, and its input buffer is empty.

The unit reaches one node per cycle on a link as long as the lane frees an
entry and pulses its credit within 6 cycles of taking it. A slower lane is
safe and only lowers the rate. The lane decides a hit from the node's bounds
and, on a leaf, from its primitives (base and count in node bits 255:238). It
sets terminate where the query ends at that node, for example an occlusion
query at its first primitive hit. The hit bit matters only for interior nodes.


Node load stream
================

The DMA sends every node as two 128-bit beats, low half (node bits 127:0)
first, in index order. The unit places each node by its own position counter,
which starts at the LOAD_START index and wraps after node 2,047. A node in
memory changes only when its high beat arrives, so rays never see half a node.

To load a new scene:

1. Let the previous stream finish, with ``load_valid`` low and LOAD_STATUS
   bit 11 at 0.
2. Write LOAD_START with the first node index in bits 10:0 and bit 31
   inverted from its last written value.
3. Wait at least 4 core cycles, the first being the cycle in which
   ``s_axi_bvalid`` is first high.
4. Stream the nodes from that index on.

Rays in flight read whichever version of a node is in memory when they fetch
it. Reload a scene only when STATUS shows no rays in flight, or reload only
nodes that no ray in flight can reach.

After core_rst_n the load position is the LOAD_START index with the low half
next, and any beat in progress before the reset is lost. The DMA must then
restart the scene from that index, low half first, or point LOAD_START at the
node it wants to resume from as above. An AXI reset alone with the restart bit
at 1 restarts the stream at node 0, so software reloads the scene after it.


AXI4-Lite
=========

The port has a 12-bit address and no AWPROT or ARPROT, which the interconnect
leaves unconnected. The interconnect should be reset together with axi_rst_n,
because an AXI reset abandons a transfer in progress.


Clocks
======

core_clk runs at 850 MHz. axi_clk runs at 425 MHz and must be divided by 2
from the core_clk source outside the unit. At the ports, every rising edge of
axi_clk must arrive between 0 and 60 ps after the core_clk rising edge from
which it was divided, at every corner. Either phase of the divider is allowed.
In scan shift both clocks run at 100 MHz, in phase within the same window.
Both clock pins are on the east edge, just above the PLL.


Resets
======

Both resets are synchronous and active low, and are timed against their own
clocks like any other input. core_rst_n must be held low for at least 16
core_clk cycles and axi_rst_n for at least 4 axi_clk cycles. core_rst_n also
resets the box-test lanes. After a core reset the rays that were in flight are
lost without a completion, so the shader cluster dispatches them again.


Power
=====

The unit is fed at flip-chip bumps over the whole die, the PLL included, on
the map that its static drop was signed off with. Each bump feeds the M9 straps
of its net under its pad. The layout places 108 bumps with 16 um pads, in 12
columns about 32.5 um apart (each centred on an M9 strap) and 9 rows 30 um
apart, 54 of each net. The nets alternate along each row and each column (a
checkerboard), so that every column of M9 straps is fed on both nets. The M9
straps of each net stand 5 um apart, so each pad covers three straps of its
net. That map, or the same map with further bumps whose pads lie over M9
straps of their net, keeps the drop within its budget; any other map needs a
drop run of its own. ``flow/scripts/bump_sources.tcl`` writes the bump sites
from the routed top. The unit's static drop budget is counted from the bumps,
so the drop in the package and the bumps is the chip's.

An earlier map put each net in whole columns, VDD and VSS in turn, so that one
net's bumps stood 70 um apart across the die. Over u_slice3 a single M9 strap
of VSS was fed, and the current of the slice had to run along its 0.29 um M6
straps to reach it: 2.13% of drop on VSS against the top's 2%. The
checkerboard feeds each partition on three or four columns of each net. With
the M9 straps of a net 10 um apart it still read 2.00% on VSS in sign-off,
because most straps over a partition lay between bump columns and had no M8
below them to spread the current; at 5 um the straps over each partition are
twice as many and each partition strap is tapped every 5 um.

Scan
====

The unit has 8 scan chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
the chain of each bit listed in *Molfetta-RTU interfaces*. scan_en is held at
1 through shift and at 0 in functional mode. Shift runs at 100 MHz on both
clocks. The chain lengths come with each level's netlist. The functional
inputs are ignored during shift, and shift does not write the SRAMs, but a
loaded scene is not kept through the return to functional mode: when scan_en
falls, the flops that decode an SRAM write hold shifted data and may write a
node at the first functional edges, before the resets reach them. After a
shift, hold core_rst_n and axi_rst_n low for their minimum lengths with scan_en
at 0, and load the scene again before any functional traffic.


Hand-off
========

Every level is handed off in both revisions: revision A from its final
database and revision B from the B-stepping ECO's database. ``make handoff``
builds both, and ``make handoff-a`` or ``make handoff-b`` one of them, into
``build/handoff/A`` and ``build/handoff/B``, with a folder for each level.
The 1 GHz grade of the A-stepping is built by the same target into
``build/handoff/1ghz``, with the same files, from the final databases,
partition views and constraints of its own configurations
(``make handoff-1ghz`` builds it alone). One level of any of the three is
built by a target such as ``make handoff-1ghz-rtu_slice``. The files are
built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made from
   * - ``LEVEL.gds``
     - layout (the top's holds the partitions' own)
     - the final GDS
   * - ``LEVEL.lef``
     - abstract: outline, pins, and every layer used blocked
     - the views rule (partitions) or a session at the slow corner (top)
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view at SS, TT and FF (libraries ``LEVEL_slow``,
       ``LEVEL_typical``, ``LEVEL_fast``)
     - the views rule (partitions) or a session a corner (top)
   * - ``LEVEL.v``
     - gate netlist, without taps and fill
     - the final netlist
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics
     - one extraction, copied under each corner's name
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
     - written by the timer on the final database
   * - ``MANIFEST.txt`` (one a revision)
     - every file with its SHA-256, the commit, and the database of each level
     - written on every call

Each timing view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output. It comes from the
functional mode without ``set_driving_cell``, because the model would
otherwise count the port driver into every arc. The partitions' views are the
ones the top was built with. The top's view comes from its
handed-off functional SDC with the driver lines taken out. The AXI
registers answer OKAY or SLVERR only, so s_axi_bresp[0] and s_axi_rresp[0]
are tied low and are the only outputs without a timing arc, at every corner
of both revisions. s_axi_bresp[1] and s_axi_rresp[1] carry the error and
have arcs from axi_clk like the other AXI outputs.

The PDK has one set of extraction rules, so the three SPEF files of a level
are the same extraction, and only the Liberty differs between corners. The
PDK's SRAM (fakeram_256x128) is an abstract without layout, so its cell is
empty in the slice's and the top's GDS.

Each SDC is what the timer holds after reading the project's mode file on the
routed layout, with both sign-off corners and the extracted wires loaded. It
needs none of the project's scripts. The port delays count from the
registers' mean clock arrival, so every one names a register clock pin near
that mean as its ``-reference_pin``, for example
``u_dispatch.pin_data[60]$_DFF_P_/CLK`` for core_clk at the top in revision
A. A timer that reads the SDC must support ``-reference_pin``, and the
register must stay in the netlist.

A level's files are built again when the content of its inputs changes: the
final files, the partitions' views, the mode files and the hand-off scripts.
Revision A takes about a minute for all three levels, and a call without
changes only hashes the inputs. A missing input fails the build, and the
message names it.

Revisions
---------

Revision B reads each level's ECO database and the partitions' revision-B
views, and the top's B views are timed on the partitions' B Liberty. Its
constraints come from the ``_b`` mode files.

.. list-table::
   :header-rows: 1

   * - Item
     - A
     - B
   * - Hold uncertainty (ps)
     - 5
     - 10
   * - Hold uncertainty core_clk to axi_clk (ps)
     - 65
     - 70
   * - Data transition, partitions (ps)
     - 150
     - 110
   * - Data transition, top (ps)
     - 110
     - 110
   * - Clock transition (ps)
     - 80
     - 80

The clock tree, macros, pins and outline are frozen, so both revisions share
one abstract per level. The hand-off compares every B abstract with A's and
fails if they differ. The netlists, SPEF and Liberty differ by the ECO's hold
and slew buffers and resized cells, at most 4% of each level's instances.

What the integrator must keep
-----------------------------

The top has two clocks. core_clk runs at 850 MHz (1,176 ps). axi_clk runs
at 425 MHz, divided by 2 from the core_clk source outside the unit, and every
path between the two is timed (see Clocks above for the 0 to 60 ps window).
There are no false or multicycle paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - core_clk / axi_clk
   * - func
     - held at 0
     - 850 / 425 MHz
   * - shift
     - held at 1
     - 100 / 100 MHz, in phase

The port budgets below are the share of the period that the chip takes
outside the unit, for inputs and outputs alike. Minimum delays are 0. Inputs
are modelled as driven by BUFx2_ASAP7_75t_R and every output carries 5 fF.
Scan shift keeps the same shares of its 10 ns period. The partitions' own
budgets are given in *Constraints*, section Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - func (ps)
   * - link*, hit*
     - core_clk
     - 40%
     - 470
   * - ray_*, done_*
     - core_clk
     - 45%
     - 529
   * - load_*
     - core_clk
     - 50%
     - 588
   * - s_axi_*
     - axi_clk
     - 50%
     - 1,176
   * - core_rst_n (input)
     - core_clk
     - 25%
     - 294
   * - axi_rst_n (input)
     - axi_clk
     - 25%
     - 588
   * - scan_en, scan_in[7:1], scan_out[7:1]
     - core_clk
     - 40%
     - 470
   * - scan_in[0], scan_out[0]
     - axi_clk
     - 40%
     - 941

What was checked
----------------

The hand-off reads every file back before it finishes. In the layout tool
each netlist links on the PDK's cells (the top on its partitions' hand-off
LEF and Liberty). In each mode the SDC then reads without the project's
scripts, every query in it matches an object, and no endpoint is left
unconstrained. Each SPEF annotates every driver and names no object that the
netlist lacks. The LEF and each Liberty carry exactly the netlist's ports.
KLayout finds one top cell in each GDS, of the size that the LEF gives, with
every cell drawn but the SRAM. The check also prints setup and hold WNS from
the netlist, SDC and SPEF alone, for comparison with the flow's routed timing.

The hand-off runs no DRC, LVS, simulation or equivalence check on these
files. Those are sign-off's, on the same final databases. The top's abstract
and timing view have not been used by a parent, and the top's timing view has
not been compared with flat timing.

Both revisions were handed off in full from a clean clone at commit
cb11bb3, after its ``make signoff`` (``make -j2 handoff``, under two
minutes): every file of every level was built and read back with no
failure, and each equals the one built earlier in the working build at
bebfc2e, except the GDS files, which differ only in the dates of their
records. Revision B's partitions keep the base's abstracts byte for byte.
