==========================
Molfetta-RTU specification
==========================

Molfetta-RTU is the ray traversal unit of the accelerator. It answers ray
queries from the shader cluster (occlusion, audio and physics) against a
bounding volume hierarchy of up to 2,048 nodes. Traversal is stackless. Every
node stores its parent and sibling links, so a ray that has finished a subtree
backs up by fetching its parent, and the unit keeps only the ray's current node
and the direction it arrived from. Each ray has one fetch outstanding at a
time, and the throughput comes from having many rays in flight.

The unit is built in ASAP7 at 850 MHz as one top level and two hardened
partitions.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Module
     - Instances
     - Contents
   * - ``rtu_slice``
     - ``u_slice0`` to ``u_slice3``
     - four SRAMs holding 512 nodes, box and parent request queues, the read
       pipeline and the credit-managed link to one box-test lane
   * - ``rtu_sched``
     - ``u_sched``
     - the ray table, the next-node logic, four pickers and the completion
       picker
   * - ``rtu_top``
     - the design top
     - reset pipeline, AXI4-Lite registers, node load path, dispatch and
       completion queues, counters and the channel registers between the
       partitions and at the south edge

The shader cluster dispatches a ray with its root, start node and fetch limit.
The scheduler picks rays whose next fetch is ready and sends each request to
the slice that holds the node. The slice reads the node, returns its links to
the scheduler and, for a box fetch, sends the whole node with the ray's tag to
the box-test lane behind that slice. The lane answers with a hit-order return,
and the scheduler moves the ray on until it finishes, terminates or reaches its
fetch limit. The ports are given in *Molfetta-RTU interfaces* and what the
surrounding chip must provide in *Molfetta-RTU integration notes*.


Traversal
=========

A ray's state is its current node and its arrival, which is one of three
codes.

=====  ============  =====================================================
Code   Arrival       Meaning
=====  ============  =====================================================
0      from-parent   the node is the near child of the node before, or the
                     ray's start
1      from-sibling  the node is the far child, reached from its sibling
2      from-child    the subtree below the node is finished
=====  ============  =====================================================

A ray at a node with arrival from-parent or from-sibling makes a box fetch of
that node, which reads the node and sends it to a lane. A ray at a node with
arrival from-child makes a parent fetch, which reads the node only for its
links.

The children of an interior node sit at consecutive indices ``c`` and
``c+1``, with ``c`` even and stored as the node's first child. The near child
is ``c + s``, where ``s`` is the ray's direction sign on the node's split axis
(axis 0 uses sign bit 0 for x, 1 uses y, 2 uses z, and axis code 3 uses a sign
of 0). A tree builder therefore puts the child on the low side of the split at
``c``, and a sign bit is 1 for a ray travelling towards lower coordinates. A
node is the near child of its parent when its index bit 0 equals the ray's
sign on the parent's split axis. Every node stores that axis, and each level
of an ascent costs one dependent fetch.

Rules
-----

When a fetch returns, the first matching rule decides the move. A node is
culled when its node mask and the ray's mask share no bit. The slice tests the
masks, and a culled node never reaches a lane.

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 32

   * - Order
     - Fetch
     - Condition
     - Result
   * - 1
     - box
     - node culled
     - treated as a miss, no lane is used
   * - 2
     - box
     - the lane reports terminate
     - ray completes, terminated
   * - 3
     - box
     - hit on an interior node
     - near child, from-parent
   * - 4
     - box
     - the node is the ray's root (a miss, or a leaf with any hit bit)
     - ray completes, finished
   * - 5
     - box
     - arrival from-parent (a miss, or a leaf)
     - sibling, from-sibling
   * - 6
     - box
     - arrival from-sibling (a miss, or a leaf)
     - parent, from-child
   * - 7
     - parent
     - the node is the near child of its parent
     - sibling, from-sibling
   * - 8
     - parent
     - the node is the far child of its parent
     - parent, from-child

After a move, two checks follow in this order.

1. A move to the ray's root with arrival from-child completes the ray as
   finished, with no fetch. The root's sibling and parent fields are never
   used.
2. If the fetches since dispatch now equal the fetch limit, the ray is
   suspended. It completes with the new node and arrival, which the shader
   can use to resume it with a new dispatch. The compare is on 10 bits, and
   a limit of 0 means 1,024 fetches.

Otherwise the ray becomes ready for its next fetch. Because the finish comes
first, a ray that climbs back to its root on exactly its last allowed fetch
finishes instead of being suspended at (root, from-child). A dispatch that
starts at (root, from-child) finishes at once without a fetch. A resume
therefore cannot leave the subtree either.

Completion
----------

A completion reports the tag, a status, a node, an arrival and the fetch total.

===========  ======  ===========================================================
Status       Code    Node and arrival reported
===========  ======  ===========================================================
finished     0       the root, from-child
terminated   1       the fetched node and the arrival it was fetched with
suspended    2       the state after the move, ready to be used as a new start
===========  ======  ===========================================================

The fetch total is ``min(1023, spent + fetches since dispatch)``, where
*spent* comes from the dispatch. Code 3 is never sent.

Dispatch
--------

A dispatch gives the tag, query kind, direction signs, root, start node, start
arrival, ray mask, fetch limit and the fetches already spent by earlier
dispatches of the same ray. A new ray starts at (root, from-parent). A
suspended ray is resumed with the node, arrival and total of its completion as
start node, start arrival and spent. The limit counts only the fetches of this
dispatch, and a long traversal makes progress with each resume.

A dispatch is dropped and counted, with no completion, when its tag is
``RAYS`` or more, when its tag is still in flight (dispatched and its
completion not yet sent), or when its start arrival is code 3. The live ray of
a busy tag carries on untouched.

Every fetch carries a 7-bit serial, ``(spent + fetches since dispatch) mod
128``, counted before the fetch. A hit-order return is used only when its ray
is waiting for the hit of a box fetch with the same serial. Any other return
is dropped and counted. Together with the lanes' reset, this keeps a stale
return from before a reset or a resume from moving a new ray.

Example
-------

Take a tree of seven nodes: root 0 with children 2 and 3, node 2 with leaves 4
and 5, node 3 with leaves 6 and 7 (index 1 is unused). Every split is on x. A
ray with all signs 0 that hits every box walks it like this.

=====  ===============  =======  =============================
Fetch  State            Rule     Next state
=====  ===============  =======  =============================
1      0, from-parent   3        2, from-parent
2      2, from-parent   3        4, from-parent
3      4, from-parent   5        5, from-sibling
4      5, from-sibling  6        2, from-child
5      2, from-child    7        3, from-sibling
6      3, from-sibling  3        6, from-parent
7      6, from-parent   5        7, from-sibling
8      7, from-sibling  6        3, from-child
9      3, from-child    8        0, from-child: finished
=====  ===============  =======  =============================

The walk takes 7 box fetches and 2 parent fetches. Node 2 has bit 0 equal to
the sign and is a near child, and the ray goes on to its sibling. Node 3 is a
far child. The ray climbs to the root and finishes there without a tenth
fetch. With a fetch limit of 9 the result is the same, because the finish is
checked before the limit.


Node format
===========

A node is 256 bits. The load stream writes it as two 128-bit beats, low half
first.

=========  ===================================================
Bits       Field
=========  ===================================================
191:0      six FP32 bounds: min x, y, z, then max x, y, z
202:192    parent index
213:203    sibling index
224:214    first-child index
225        leaf
227:226    split axis of this node
229:228    split axis of the parent
237:230    node mask
251:238    primitive base (used by the lanes)
255:252    primitive count (used by the lanes)
=========  ===================================================

Slice mapping
-------------

Node ``n`` lives in slice ``{n[1], n[0] ^ n[2]}`` at local index ``n[10:2]``.
Coherent rays all take near children of the same parity, and bits 1 and 2 still
spread those over the four slices. Two siblings differ only in bit 0 and
always sit in different slices. Inside a slice, local bit 8 selects the bank
(two deep), and the two SRAMs of a bank hold node bits 127:0 and 255:128 (two
wide). The SRAM word address is local bits 7:0.

For example, node 1,234 is ``100 1101 0010`` in binary. Bit 1 is 1 and bits 0
and 2 are both 0, which gives slice 2. Its local index is 308, which puts it in
bank 1 at word 52. In the seven-node tree above, the near children 2, 4 and 6
land in slices 2, 1 and 3, and the sibling pairs (2, 3), (4, 5) and (6, 7) are
split between slices.


Units and pipeline
==================

Node slice
----------

A request from the scheduler is captured in the slice's request register. Box
requests go to an 8-entry box queue and parent requests to a 2-entry parent
queue, each with its own request credits in the scheduler. A parent fetch
therefore never waits behind box fetches that are blocked. A request that
finds its queue empty and the SRAM port free goes straight on and reaches the
SRAM in the next cycle.

The SRAM port serves requests in a fixed order: a load write first, then the
parent queue, then the box queue. A box read also needs a link credit.
Culling is known only after the read. Every box read takes a credit, and a
culled one gives it back at once. The link credit counter starts at 12 (the lane's input
buffer depth) and a pulse that would take it above 12 is dropped and flagged.

The read-data register returns the node's links to the scheduler for every
read, marked culled when the mask test fails (a parent read is never culled).
An unculled box read also sends the node with its 16-bit tag field on the link
in the same cycle. A request credit goes back when the request's read issues.

The top sends each load beat to the slice that holds the node. The slice holds
the low beat and writes both SRAMs of the bank in the cycle when the matching
high beat arrives. A fetch sees either the whole old node or the whole new
one. A held low beat is used only by a high beat with the same local index.

Ray scheduler
-------------

The ray table keeps each ray in flops: node, arrival, fetches since dispatch,
serial, and the dispatch constants (query kind, signs, root, mask, fetch limit,
spent). The tag is the table index. Four pickers, one per slice, each grant at
most one ready ray per cycle from an age matrix ordered by dispatch. A picker
prefers parent fetches to box fetches and grants only when it holds a request
credit of that kind for its slice, and it clears the winner's ready bit in the
same cycle.

When the links of a box fetch return, the scheduler works out both possible
moves (the near child when the node is interior, and the move by rules 4 to 6)
and stages them until the lane's hit-order return picks one. A culled return
applies rules 1, 4, 5 and 6 at once. The next-node logic serves up to four link
returns and four hit-order returns per cycle. Completed rays are picked one per
cycle into the top's completion queue, and a tag is free again once its
completion has been sent.

Top
---

The top registers the resets, holds the AXI4-Lite registers on axi_clk, and
keeps the counters and flags on core_clk. A 2-entry dispatch queue feeds the
scheduler, which takes a dispatch in every cycle, and an 8-entry completion
queue drains the scheduler through completion credits. The load path keeps a
position (node index and half) and steers each beat, registered, to its slice.
Every signal between the partitions passes exactly one top register, and the
links and hit-order returns pass one register each in the south band.

Parent-fetch loop
-----------------

A ray that climbs makes one dependent parent fetch per level, and nothing can
hide this loop's latency. The requirement is at most 8 cycles from issue to
re-eligibility without contention.

=====  ==========================================  ===========
Edge   Register                                    Level
=====  ==========================================  ===========
0      issue register (picker grant)               ``u_sched``
1      channel register                            top
2      request register                            ``u_slice``
3      SRAM captures the address                   ``u_slice``
4      read-data register                          ``u_slice``
5      return register                             top
6      ray table update (next node, ready bit)     ``u_sched``
7      next issue                                  ``u_sched``
=====  ==========================================  ===========

The ray is eligible again after 6 cycles and issues again after 7. The spare
cycle is kept for a register that timing closure may need.

Box-fetch loop
--------------

A box fetch shares edges 0 to 4. At edge 4 the links go back to the scheduler
as above, and the node goes to the south band's link register (edge 5) and out
to the lane. The lane answers after its own latency (6 cycles in the
testbench), the hit-order return passes the top's hit register, and the
scheduler applies the staged move in the next update and issues one cycle
later. With the testbench's 6-cycle lane that is 14 cycles from issue to
issue: the link register at edge 5, the lane's answer at edge 11, the hit
register at edge 12, the ray table update at edge 13 and the next issue at
edge 14. A box fetch that misses and sends the ray up through one parent fetch
takes 21 cycles to the next box fetch (14 and then 7).

Throughput follows from the loops. With ``R`` rays in flight and a mean of
``T`` cycles from one fetch of a ray to its next, the unit makes ``R / T``
fetches per cycle. The goal of ``2.5 × R / 64`` fetches per cycle therefore
means ``T`` of at most 25.6 cycles at any ``R``. Box fetches take 14 and
parent fetches 7 without contention, which leaves roughly 10 cycles on average
for waiting at the pickers, the queues and between a completion and the next
dispatch.

Credit loops
------------

Each credit count covers the cycles for which one credit is away from its
counter, so that the loop alone never limits the rate.

*Box request credits (8 per slice).* A credit is taken at the grant (cycle 0).
The request passes the channel register (1) and the request register (2), its
read issues and the slice registers the credit pulse (3), the top registers the
pulse (4), the scheduler counts it (5), and it can be granted again in cycle 6.
One grant per cycle needs 6 credits. The count is the box queue depth of 8, so
the queue can also buffer 2 requests beyond the loop while the slice waits for
link credits or a load write.

*Parent request credits (2 per slice).* The loop is the same 6 cycles. In a
full walk of a complete tree every interior node except the root costs one
parent fetch, against one box fetch per node. At most about one fetch in
three is then a parent fetch. At the highest goal (3.75 fetches per cycle at 96
rays) that is ``3.75 / 4 / 3 = 0.31`` parent fetches per slice and cycle, and
``0.31 × 6 = 1.9`` credits. Two credits cover it.

*Link credits (12 per slice).* A credit is taken when the box read issues
(cycle 0). The node reaches the read-data register (1), the south-band link
register (2) and the port, where the lane takes it (3). The lane frees the
entry and pulses its credit ``L`` cycles later (``3 + L``), the top registers
the pulse (``4 + L``), the slice counts it (``5 + L``), and it can be used
again in cycle ``6 + L``. A lane that frees an entry 3 to 4 cycles after taking
it gives a loop of 9 to 10 cycles. Twelve credits keep a slice at one box read
per cycle while ``L`` is 6 or less, and a slower lane only lowers the rate.

*Completion credits (8).* The scheduler takes a credit as it sends a
completion (cycle 0). The top writes it into the queue (1), it is offered at
the done port and popped when ``done_ready`` is high (2), the queue registers
the credit pulse as it is popped (2), the scheduler counts it (3), and it can
be used in cycle 4. Eight credits cover the loop with 4 to spare. When
``done_ready`` is held low the queue fills, and further completed rays wait in
the ray table with their tags still busy.


Sizing
======

``RAYS`` is a package parameter from 48 to 96 (planned 64). It sets the ray
table, the age matrix and the tag space, and tags are 7 bits at every port.
The scheduler carries about 80 flop bits per ray, the two staged moves and an
age matrix of ``RAYS × (RAYS − 1) / 2`` bits (2,016 at 64 rays). It is the
level that grows fastest with ``RAYS``.

``RAYS`` is set once, after the first synthesis of every level. It takes the
value that brings the placed cells of all levels nearest 110,000, among the
values for which the reference model sustains ``2.5 × RAYS / 64`` fetches per
cycle with 10% to spare (``2.75 × RAYS / 64``). Because four slices give at
most 4 fetches per cycle, that margin already rules out ``RAYS`` above 93.
Where no value meets both, the throughput wins and the planned size is
corrected here.

The cell ceilings are twice each estimate, and the size check allows the
synthesized netlist 1.5 times the ceiling. The first synthesis of every level
(slow corner, registers kept, before scan, clock tree and repair) gave the
figures below. The run is recorded in *Sizing run* under runs/.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - Level
     - First estimate
     - 48 rays
     - 64 rays
     - 80 rays
     - Size bar
   * - ``rtu_slice``, each of four
     - 19,000
     - 2,069
     - 2,069
     - 2,069
     - 57,000
   * - ``rtu_sched``
     - 22,000
     - 37,821
     - 53,780
     - 74,372
     - 66,000
   * - ``rtu_top``, own logic
     - 12,000
     - 6,066
     - 6,066
     - 6,066
     - 36,000
   * - all levels, synthesized
     - 110,000
     - 52,163
     - 68,122
     - 88,714
     -

The reference model meets the scaled rate with 10% to spare at 48, 64 and 80
rays, and not at 96 (3.84 against 4.13 fetches per cycle). Of those, 80 rays
would come nearest 110,000 cells, but its scheduler (74,372 cells) is over the
66,000 that the size check allows for the scheduler's ceiling of 44,000. We
therefore set ``RAYS`` to 64, the largest value that meets both the rate and
every level's limits. It gives 3.71 fetches per cycle in the model and 3.65 in
the testbench's workload run.

The slice is far below its first estimate, because its queues are small and
its storage is in the SRAMs, and the scheduler is far above it, as the design
review predicted. We correct the planned sizes to the measured ones: about
2,100 cells for each slice, 54,000 for the scheduler and 6,000 for the top's
own logic, so about 68,000 synthesized cells in all. Placement adds scan,
repair buffers and taps, and the placed total is held against 110,000 by the
project's own count. Nothing is added to the design to reach a size.


Memories
========

Each slice has four ``fakeram_256x128`` macros (16.72 × 84 um, single port,
all pins on M4 along one side) behind the wrapper ``rtu_sram``, two deep by
two wide. The wrapper holds chip enable low during scan shift, and its user
captures read data only when it issued a read in the cycle before.

The kit gives the macro typical Liberty only. We time it at the slow and fast
corners with a 10% derate. Any figure that rests on the macro's timing or
power is an estimate.

The kit's simulation model ORs a write into the stored word. Every simulation
uses the project's own model of the macro instead. It overwrites on a write
and returns the old word when reading during a write. It keeps the kit's
unknown behaviour: an unknown address or write enable makes every word
unknown, read data is unknown while chip enable is low, and the memory starts
unknown.


Clocks, resets and modes
========================

No clock is asynchronous and there are no synchronizers. axi_clk is divided by
2 from the core_clk source outside the block. In the constraints it is a
generated clock of core_clk, with its arrival window at the ports carried as
uncertainty between the two clocks (see Margins and budgets), and every path
between the two
clocks is timed. No logic depends on which core_clk edge is also an axi_clk
edge. Counters and sticky flags live on core_clk and are sampled by AXI reads,
and AXI writes reach the core as levels.

==========  ==========================================  ===========================
Clock       Functional mode                             Scan shift mode
==========  ==========================================  ===========================
core_clk    850 MHz (1.176 ns)                          100 MHz
axi_clk     425 MHz (2.352 ns), divided from core_clk   100 MHz, in phase with
                                                        core_clk
==========  ==========================================  ===========================

The two modes are functional (``func``, scan_en held 0) and scan shift
(``shift``, scan_en held 1). Every flop is a scan flop with a synchronous reset
or none, because no ASAP7 scan flop has an asynchronous reset. Scan chains
stay within one clock domain.

Clock gates are only instances of ``rtu_clock_gate``, an integrated clock gate
whose test enable is scan_en. They gate the ray table entries, the slice
pipeline stages and the queue storage. Every gate's enable includes the local
reset, which lets a synchronous reset reach every gated flop.

Resets
------

Both resets are synchronous and active low. The top registers core_rst_n twice
on core_clk for its own logic and passes the second stage to the partitions,
which register it once more. A partition's logic sees the reset 3 cycles after
the port. axi_rst_n is registered twice on axi_clk for the AXI logic.
Ready and valid outputs are also gated by the raw reset port of their domain,
so no port accepts or offers a transfer while the logic behind it is in reset.

=============  =========================  ===========================================
Reset          Minimum length             Made up of
=============  =========================  ===========================================
core_rst_n     16 core_clk cycles         3 pipeline stages, 1 cycle for the flops
                                          behind a clock gate, and 12 cycles for the
                                          lanes, which are reset by core_rst_n too,
                                          to drain their 12-entry buffers
axi_rst_n      4 axi_clk cycles           2 pipeline stages, 1 cycle for the flops
               (8 core_clk cycles)        behind a clock gate, and 1 cycle of margin
=============  =========================  ===========================================

What each reset does on its own, and what every port does during it, is given
in *Molfetta-RTU interfaces*, section Resets.


Floorplan
=========

The partitions sit on a grid of three columns and two rows, with the PLL
keep-out as the sixth site in the southeast corner.

::

                          north: AXI4-Lite pins
    +--------------+    +----------------------+    +--------------+
    |              |    |  AXI logic           |    |              |
    |   u_slice1   |    +----------------------+    |   u_slice3   |
    |              |    |       u_sched        |    |              |
    +--------------+    +----------------------+    +--------------+
      middle band: queues, load path, channel registers, clock trunk  <- clocks
    +--------------+    +----------------------+    +--------------+
    |   u_slice0   |    |       u_slice2       |    | PLL keep-out |
    +--------------+    +----------------------+    |              |
      south band: link and hit-order registers      |              |
    ------------------------------------------------+--------------+
      west: dispatch, completion, load, resets, scan      south: links

The scheduler takes the middle site of the north row, one hop from every
slice. The middle band between the rows carries the top's queues, the load
path, the channel registers and the clock trunk, which enters on the east edge
just above the PLL. The south band holds the link and hit-order registers
beside their pins. u_slice0 and u_slice2 send their links straight down.
u_slice1 routes its links over u_slice0 on M7, which the partitions leave
free, and u_slice3 runs along the middle band to u_slice2 and then over it,
because the PLL blocks M1 to M7 below u_slice3. u_slice3 is mirrored so that
its request and return pins face the scheduler, and u_slice2 stays unmirrored
so that its requests rise through the gap beside the keep-out rather than
share u_slice0's channel. Inside a slice the four
SRAMs are paired by width half with their pin edges facing, and each half's
bank select is made inside one pin channel.

First-cut sizes
---------------

These are the sizes that the plan started from, before the first synthesis.
They assumed an average placed cell of about 0.2 um² and counted utilization
as standard-cell area over the area outside the SRAMs and their halos. The
outlines that were placed are given under *Placed outlines* below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Derivation
   * - ``rtu_slice``, 128 × 116 um
     - 19,000 cells of 0.2 um² at 52% need about 7,300 um². The four SRAMs
       take 5,620 um², and their halos and two pin channels about 1,900 um².
       The total is about 14,850 um².
   * - ``rtu_sched``, up to about 125 um square
     - The middle site is 128 × 122 um (15,600 um², the area of a 125 um
       square). At 50% it holds about 39,000 cells of 0.2 um², which covers
       the cell ceiling of 44,000 only roughly. The site is derived again from
       the first synthesis at the chosen ``RAYS``. The AXI logic takes what
       the scheduler leaves, along the north edge.
   * - Width, 404 um
     - Three columns of 128 um and two channels of 10 um.
   * - Height, 258 um
     - A south band of 6 um, the south row of 116 um, a middle band of 14 um
       and the north row of 122 um. The aspect ratio is 1.57:1.
   * - PLL keep-out, 128 × 123 um
     - 15,744 um², which is 15.1% of the 104,232 um² die. It runs from the
       south edge to 1 um into the middle band.

Plain channels between partitions are 10 um wide at most. The grid is derived
again from the first synthesis at 52% (slice) and 50% (scheduler), and at RTL
freeze the outline joins the limits as a goal on the die area.

Placed outlines
---------------

The layout counts utilization as the sign-off does: standard cells and macros
over the core area. The slice holds only about 360 um² of logic beside
5,620 um² of SRAM, so its outline is set by the four SRAMs and their pin
channels, and the 52% of the first plan's definition can't be reached with
this little logic. These figures come from the placement runs recorded under
runs/ (slice-2, sched-2 and top-4).

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 20 18

   * - Level
     - Outline (um)
     - Utilization, synthesized
     - Utilization, placed
     - Placed cells
   * - ``rtu_slice``
     - 114.1 × 102.9
     - 51.9%
     - 54.4%
     - 3,757
   * - ``rtu_sched``
     - 125.3 × 125.3
     - 50.0%
     - 61.0%
     - 67,667
   * - ``rtu_top``
     - 404.8 × 256.2 (1.58:1)
     -
     -
     - 14,333 of its own

The top's channels are 9.6 um wide, and the PLL keep-out is 133 × 117 um,
15.0% of the outline. The placed cells of all levels add up to 97,028 (four
slices, the scheduler and the top's own cells), against about 110,000 in the
requirements.

RTL freeze
----------

The RTL is frozen at commit d91b7eb, with ``RAYS`` set to 64; ``rtl/`` has
not changed since. The outlines are frozen with it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Outline (um)
     - Basis
   * - ``rtu_slice``
     - 114.1 × 102.9
     - 52% of the first plan's definition (cells over the area outside the
       SRAMs and their halos), 51.9% at synthesis
   * - ``rtu_sched``
     - 125.3 × 125.3
     - 50% at synthesis
   * - ``rtu_top``
     - 404.8 × 256.2 (1.58:1)
     - the packed partitions, 9.6 um channels, the bands, and the PLL keep-out
       of 133 × 117 um (15.0%)

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit, and continuous integration
runs the sign-off's coverage check with the quick groups.

Revision A freeze
-----------------

The base, revision A (the A-stepping), is frozen at commit 584595e, from
which a clean clone signed off every level (``runs/runs.rst``, Rebuild from a
clean clone). Its RTL, constraints, flow scripts and settings, and the routed
databases that ``make`` builds from them, are the start of the ECO revision.
They are not changed again: ``make`` keeps rebuilding the same databases, and
revision B is built beside them in a flow variant of its own (ECO revision
below). The revision-B constraint files came before that commit and leave
revision A's constraints as they were (``runs/eco_reach.rst``, Revision A
unchanged). The ECO stage, its sign-off configurations and the own checks'
revision selector came after it, and change nothing that revision A's
databases are built from.

Pins
----

=====  =====  ================================================================
Edge   Pins   Ports
=====  =====  ================================================================
West   249    dispatch (66), completion (34), load stream (130), resets (2),
              scan (17)
North  106    AXI4-Lite
South  1,164  four links (274 each) and four hit-order returns (17 each), on
              the 276 um west of the keep-out, about 0.24 um a pin
East   2      core_clk and axi_clk, above the PLL
=====  =====  ================================================================

A slice has 512 pins and the scheduler 555, counting clock, reset and scan.

Power
=====

The partitions have M1 rails, M5 and M6 straps (also across the SRAMs) and
their supply pins on M6. The top has its own rails and M5 and M6 straps in the
bands, an M8 and M9 mesh over the whole die (also over the PLL, which keeps out
M1 to M7 only), and via stacks through M7 onto the partitions' M6 straps every
20 um or less. The M9 straps are 1.5 um wide, and those of one net stand 5 um
apart (1.0 um apart from the other net's, the spacing that straps over 1 um
wide need), so the stacks land every 5 um along each partition strap. The
top is fed at flip-chip bumps on the map that its drop was signed off with:
108 bumps with 16 um pads, in 12 columns about 32.5 um apart, each on an M9
strap, and 9 rows 30 um apart, VDD and VSS alternating along each row and
column. Each bump feeds the M9 straps of its net under its pad. That map with
further bumps, each pad over M9 straps of its net, also serves; any other map
needs a drop run of its own (*Molfetta-RTU integration notes*, Power).

The M8 straps stop at the partitions' edges. A stack from M9 down to a
partition's M6 must keep its M8 landing clear of the other net's M8 straps, so
an M8 mesh over the partitions at a 10 um pitch left only a fifth of the
stacks (44 to 77 of 264 on each slice supply pin), and the drop rose to 13.9%.
At a 20 and 30 um pitch it was still above the drop without M8 (2.19% and
2.32% against 2.13% on VSS). These were trials of the grid on the top's
floorplan, solved in the layout tool with the partitions' power alone and the
first bump map. Over the
partitions, M9 alone joins the stacks to the bumps.

The static drop limit of 3% per rail is divided between the levels, because
their drops add. Each partition may lose 1% and the top 2%. Each SRAM counts
2 mW.

Each partition's IR run is fed at the top's via stack landing points on its
M6 straps, not along its whole supply pins. The drop along M6 between the
stacks is then counted. That drop grows with the square of the stack pitch.
At a strap current of about 11 uA per um it is 0.64% for a 50 um pitch, and
``0.64% × (20 / 50)² = 0.10%`` for 20 um, which leaves 0.9% of the partition's
share for the rest of its grid.

The top's IR run loads each partition with that partition's own signed-off
workload power, including 2 mW per SRAM. The whole sign-off run does so, and
fails when a partition's run is missing; a run of the ir check alone
(``--only ir``) loads no partition power and reads only the top's own cells.
Sign-off's solver draws each partition's power at the middle of each of the
partition's M6 pin shapes rather than along them, so the partition's whole
current reaches the middle of each strap from the nearest stacks. That reads
higher than the project's own check ``ir_partitions`` (see *Molfetta-RTU own
checks*), which spreads the current along the straps. The top keeps both
under 1.8%, so that hold buffers or a change of activity in the ECO revision
still fit in its 2%. With the M9 straps of a net 10 um apart, sign-off read
2.00% on VSS at the middle of u_slice0's straps. A trial with the wires made
ideal one layer at a time showed where the drop lay: 14.0 mV with every
layer, 1.1 mV with the M6 straps ideal, 9.4 mV with M9 ideal and 12.9 mV with
the stacks ideal. Most of it was the run along the partition's M6 straps to
the middle, fed from M9 straps that no bump covered, since over the
partitions there is no M8 to spread the current between them. At 5 um each
strap is tapped twice as often, and the bumps cover three straps each.


Margins and budgets
===================

Port budgets are the outside's share of the clock period, given as input and
output delay in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Interface
     - Ports
     - Budget
   * - Box-test links and hit-order returns
     - ``link*``, ``hit*``
     - 40% of core_clk (470 ps)
   * - Dispatch and completion
     - ``ray_*``, ``done_*``
     - 45% of core_clk (about 530 ps)
   * - Node load stream
     - ``load_*``
     - 50% of core_clk (588 ps)
   * - AXI4-Lite
     - ``s_axi_*``
     - 50% of axi_clk (1,176 ps)
   * - Resets
     - ``core_rst_n``, ``axi_rst_n``
     - 25% of their clock (294 ps, 588 ps)
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of their chain's clock

The resets get only a quarter of the period because every ready and valid
output is gated by its raw reset port. The path from core_rst_n on the west
edge to the link valids on the south edge then has to fit, with the link's own
40%, in one period. scan_en is a constant in each mode, and its budget applies
only where the flow leaves it free during placement and repair.

The partitions get their budgets from the channel registers. Every path
between levels starts and ends at a register, one in the partition and one in
the top, with only wire and buffers on the top's side.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Partition
     - Ports
     - Outside
     - Reason
   * - ``rtu_sched``
     - inputs (dispatch, returns, hit-order returns, credits)
     - 20%
     - The update logic reads them in the same cycle, and the top's registers
       sit beside the scheduler.
   * - ``rtu_sched``
     - outputs (requests, completions, counter pulses)
     - 50%
     - They leave from registers or a select among them.
   * - ``rtu_slice``
     - inputs (request, link credit, load beat)
     - 35%
     - They come from the top's channel registers in the middle band.
   * - ``rtu_slice``
     - outputs (returns, links, credits, counter pulses)
     - 60%
     - They leave from registers, and the links of u_slice1 and u_slice3
       cross a partition on the top's side.
   * - both
     - ``rst_n``
     - 50%
     - It goes from the top's reset pipeline to one register.
   * - both
     - scan ports
     - 40%
     - as at the top

Nets that cross a partition and the port nets are built to 110 ps transition
from the first layout, although the base revision allows 150 ps. Nothing can
be repeated over a partition, and the ECO may add or resize only 4% of each
level's instances. Redoing the 548 link nets of u_slice1 and u_slice3 alone
would take almost all of the top's share and leave nothing for hold fixes. The top also keeps hold margin on port
and cross-level paths for the ECO revision's 10 ps hold uncertainty.

The arrival window of axi_clk against core_clk (0 to 60 ps late at the ports)
would naturally be a source latency on the generated clock, but the sign-off
refuses a source latency there, because it replaces the latency that it
measures. The window is therefore carried as uncertainty between the two
clocks, so that both of its ends are timed in both directions. From core_clk
to axi_clk the setup uncertainty stays 35 ps and the hold uncertainty grows to
65 ps. From axi_clk to core_clk the setup uncertainty grows to 95 ps and the
hold uncertainty stays 5 ps.


ECO revision
============

Revision B is built as an ECO on each level's routed base, which stays
frozen, and the requirements allow existing cells to move only locally. We
take that as at most 5 um from a cell's place in the base, measured along x
plus y, which is about 18 rows of 0.27 um. Only new and resized cells are
legalised, with the rest locked, so the cells that move are resized ones that
outgrow their sites. 5 um of M2 adds under 1 fF, about one more gate input,
so a moved cell's nets keep their routes nearby and its drivers lose at most
a few picoseconds. The ECO's repairs also aim to keep each partition's port
paths no slower than in the base, because the top was closed against the
base's views. The flow's ECO stage stops when a move exceeds the bound or
when the changes exceed 4% of a level's placed cells.

1 GHz grade
===========

The 1 GHz grade is a faster grade of the A-stepping: the same RTL, cycle for
cycle, with core_clk at 1,000 ps, axi_clk at 2,000 ps (still divided by 2 from
the core_clk source) and scan shift at 10 ns. It takes revision A's outlines,
pin sides, PLL keep-out and partition sites, so that it drops into the place
of revision A on the chip, and revision A's uncertainty (35 ps setup, 5 ps
hold), transitions (150 ps data, 80 ps clock), 10% of cell area for hold
buffers, 25% of cells in SLVT and 2 mW per SRAM. Its configurations are
``rtu_slice_1ghz``, ``rtu_sched_1ghz`` and ``rtu_top_1ghz``, with constraints
of their own (``constraints/1ghz``), flow settings that include revision A's,
and build folders of their own. Revisions A and B stay as released.

Budgets
-------

The top's port budgets keep revision A's shares of the period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Share outside
     - Outside, inside (ps)
   * - ``link*``, ``hit*``
     - 40%
     - 400, 600
   * - ``ray_*``, ``done_*``
     - 45%
     - 450, 550
   * - ``load_*``
     - 50%
     - 500, 500
   * - ``s_axi_*``
     - 50% of axi_clk
     - 1,000, 1,000
   * - ``core_rst_n``, ``axi_rst_n``
     - 25% of their clock
     - 250, 750 and 500, 1,500
   * - scan ports
     - 40% of their chain's clock
     - 400, 600 (4,000, 6,000 in shift)

The partitions keep revision A's shares too, counted from the channel
registers at the top. The scheduler's inputs leave 200 ps outside, where a
top register's clock to output (about 100 ps at SS with the port buffer) and
one short wire take about 150 ps. Its outputs leave 500 ps, the slice's
inputs 350 ps and its outputs 600 ps, for the links of u_slice1 and u_slice3
that cross the slice below. The resets of the partitions leave 500 ps.

The scan ports are the one place where a partition's budget and the top's
count the same time, because chains 2 to 7 run straight from the top's
``scan_in`` ports to the partitions and back to ``scan_out``. In revision A
a partition kept 60% inside and the top gave 40% outside, which leaves
nothing for the top's own wires between them. The grade splits the period
in three: 40% outside the top, 10% (100 ps) for the top's wires and
buffers, and 50% inside the partition. The partitions' scan budgets are
therefore 50% (Constraints, 1 GHz grade).

The tree is built with 30 ps of skew at most, and sign-off allows each
level's registers 5% of the period (50 ps) from their mean arrival, which
the port budgets count from. The top's tree is balanced to the partitions'
own insertion, which their views give as clock tree paths (about 265 ps in
the slice and 370 ps in the scheduler at SS in revision A).

Static drop
-----------

The 3% a rail is shared as 0.5% in each partition and 2.5% at the top. In
revision A the partitions read 0.19% (slice) and 0.21% (scheduler) in
sign-off at 850 MHz. Their currents are nearly all switching and internal
power, which scale with the clock (× 1.18), and the run along the M6
straps between the top's via stacks is in those figures already, since
sign-off feeds each partition at the stacks. That gives about 0.23% and
0.25%, and the extra LVT and SLVT cells add leakage of well under 0.05%,
so each partition keeps half of its 0.5%. The top read 1.49% (VDD) and
1.67% (VSS) in revision A, most of it the partitions' current on its way
through M9 and the stacks to their straps. It scales with the clock too:
1.18 × 1.67% = 1.97%, which leaves about 0.5% of the top's 2.5%.

Long paths
----------

The grade was placed first with revision A's flow settings, at SS with the
scan flops, clock gates, derates and uncertainty in place (the placed timing
report), and its worst paths were read before any change. Synthesis maps
every level at 1,000 ps, which already costs only 0.9% of area in the
scheduler (54,439 cells against 53,780).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Revision A at 850 MHz, sign-off unless said
     - Where the grade's time comes from
   * - Ray table through the pickers to the request registers (34 to 38
       levels, scheduler)
     - +48.8 ps
     - The mapping at 1,000 ps and setup repair with SLVT on the picked
       cells. Repair leaves SLVT on cells that later gained slack, so the
       ECO stage returns those with the most slack to LVT until 24% of the
       cells are SLVT.
   * - Hit-order and link returns into a ray's status and its clock gates
       (15 to 18 levels, scheduler, parent-fetch loop edge 5 to 6)
     - +26.1 ps (``hit_data``) and +37.9 ps (``ret_data``) by the layout
       tool's timer, which reads input paths below sign-off
     - The same mapping and repair within the 200 ps input budget. The
       worst ends are the ray table's clock-gate enables.
   * - ``load_valid`` to the load gate's enable (top)
     - +67.1 ps
     - The input budget falls by 88 ps, and the gate's clock pin arrives
       about 220 ps before the registers' mean. Repair sizes the four gates
       on the way in SLVT (about 145 ps of logic).
   * - ``core_rst_n`` to the ready and valid outputs (top)
     - +108.7 ps
     - 250 ps in and 400 to 500 ps out leave 250 to 350 ps. Only the
       shrinking period costs, about 53 ps.

Departures from the first plan
==============================

Where the first plan and the requirements differ, the requirements win. These
are the places where this specification differs from the first plan.

* The PLL keep-out is 128 × 123 um (15.1%). The first plan's 128 × 122 um is
  14.98% of the die, just short of the 15% that the requirements give.
* The AXI4-Lite port has no AWPROT or ARPROT. The unit has no privileged or
  secure registers, so it has no use for them, and an unread input would fail
  the structure check. The interconnect leaves them unconnected.
* The LOAD_START register is added. The first plan restarted the load stream
  at a node boundary after a core reset but gave no start index, and a second
  scene could land at the wrong nodes.
* The finish at (root, from-child) comes before the limit check, and a
  dispatch that starts there finishes without a fetch. The first plan left the
  order open.
* The top's IR run loads each partition with its own signed-off power, as
  stated under Power. The first plan gave no load for the partitions.
* A dispatch whose start arrival is code 3 is dropped and counted, like one
  with a bad or busy tag.
* The request from the scheduler to a slice carries no direction signs or
  arrival. The next-node logic is in the scheduler, and the slice has no use
  for them.
* Port budgets for the resets and the scan ports are set here, since the
  requirements give none.
* The axi_clk arrival window is carried as uncertainty between the two clocks
  rather than as source latency, which the sign-off refuses on a generated
  clock.
* The planned cell counts are corrected to the first synthesis (see Sizing):
  about 2,100 cells for each slice, 54,000 for the scheduler and 6,000 for the
  top, where the first plan had 19,000, 22,000 and 12,000.
* The slice's outline is set by its SRAMs rather than by 52% utilization of
  its logic, which is too small to fill one (see Placed outlines).
