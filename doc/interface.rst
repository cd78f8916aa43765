=======================
Molfetta-RTU interfaces
=======================

``rtu_top`` runs on core_clk except for its AXI4-Lite port, which runs on
axi_clk. A transfer on a valid and ready pair happens at a rising edge of the
port's clock where both are high. A source holds valid and data steady until
the transfer. Ports written with K exist for K = 0 to 3, and lane K is the
box-test lane behind slice K. The traversal rules that decide a ray's moves
and its completion are given in *Molfetta-RTU specification*, section
Traversal.


Ports of rtu_top
================

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 9 36 26

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - During reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz in func, 100 MHz in shift
     - must run
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 425 MHz in func (divided by 2 from the core_clk source),
       100 MHz in shift
     - must run
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
     -
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - synchronous reset of the AXI registers, active low
     -
   * - ``ray_valid``
     - in
     - 1
     - core_clk
     - a dispatch is offered
     - no transfer
   * - ``ray_ready``
     - out
     - 1
     - core_clk
     - the dispatch queue has room
     - low
   * - ``ray_data``
     - in
     - 64
     - core_clk
     - dispatch word
     - ignored
   * - ``done_valid``
     - out
     - 1
     - core_clk
     - a completion is offered
     - low
   * - ``done_ready``
     - in
     - 1
     - core_clk
     - the completion is taken
     - ignored
   * - ``done_data``
     - out
     - 32
     - core_clk
     - completion word
     - not defined
   * - ``load_valid``
     - in
     - 1
     - core_clk
     - a load beat is offered
     - no transfer
   * - ``load_ready``
     - out
     - 1
     - core_clk
     - the load path can take a beat (low for one cycle at a restart)
     - low
   * - ``load_data``
     - in
     - 128
     - core_clk
     - one half of a node, low half first
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - write address
     - awready low
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - write data and byte strobes
     - wready low
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - write response
     - bvalid low
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - read address
     - arready low
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - read data and response
     - rvalid low
   * - ``linkK_valid``
     - out
     - 1
     - core_clk
     - a node for lane K, one cycle per node
     - low
   * - ``linkK_data``
     - out
     - 272
     - core_clk
     - link word
     - not defined
   * - ``linkK_credit``
     - in
     - 1
     - core_clk
     - one pulse per freed entry of lane K's input buffer
     - ignored, and in the first 2 cycles after the reset
   * - ``hitK_valid``
     - in
     - 1
     - core_clk
     - a hit-order return from lane K
     - ignored, and in the first 2 cycles after the reset
   * - ``hitK_data``
     - in
     - 16
     - core_clk
     - hit-order word
     - ignored
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in func and 1 in shift. It is also the test enable of every clock
       gate, and it holds the SRAMs' chip enable low.
     - shift works
   * - ``scan_in``
     - in
     - 8
     - chain's
     - scan chain inputs (see below)
     - shift works
   * - ``scan_out``
     - out
     - 8
     - chain's
     - scan chain outputs
     - shift works

"During reset" means while the reset port of the port's clock domain is low.
The AXI4-Lite port has no AWPROT or ARPROT. ``ray_ready`` and ``load_ready``
rise within 8 core cycles after core_rst_n rises, and a dispatch or beat
offered from the first cycle after the reset is taken when they do.

=====  ==========  ========================================
Chain  Clock       Registers
=====  ==========  ========================================
0      axi_clk     top
1      core_clk    top
2 - 5  core_clk    ``u_slice0`` to ``u_slice3``
6, 7   core_clk    ``u_sched``
=====  ==========  ========================================

Chains 0 and 1 are stitched in the layout, so ``scan_out[1:0]`` is tied low in
the RTL. Scan shift does not write the SRAMs, and their read data is unknown
while scan_en is high. The functional inputs are ignored during shift. When
scan_en falls, the flops that decode an SRAM write hold shifted data and may
write a node at the first functional edges, before the resets reach them. After
a shift, both resets are held for their minimum length before functional
traffic, and the scene is loaded again.


Word layouts
============

Dispatch word (``ray_data``)
----------------------------

=======  ===============  =====================================================
Bits     Field            Use
=======  ===============  =====================================================
6:0      tag              ray table index, below ``RAYS``
8:7      query kind       passed to the lane on the link, otherwise unused
11:9     direction signs  bit 9 for x, 10 for y, 11 for z
22:12    root             the subtree root, where the ray finishes
33:23    start node
35:34    start arrival    0 from-parent, 1 from-sibling, 2 from-child
43:36    ray mask         tested against each node's mask
53:44    fetch limit      fetches allowed for this dispatch, 0 means 1,024
63:54    spent            fetches of earlier dispatches of the ray
=======  ===============  =====================================================

Completion word (``done_data``)
-------------------------------

=======  ===============  =====================================================
Bits     Field            Use
=======  ===============  =====================================================
6:0      tag
8:7      status           0 finished, 1 terminated, 2 suspended
19:9     node             as the status gives
21:20    arrival          as the status gives
31:22    fetch total      ``min(1023, spent + fetches since dispatch)``
=======  ===============  =====================================================

Link word (``linkK_data``)
--------------------------

=========  ===========  ======================================================
Bits       Field        Use
=========  ===========  ======================================================
255:0      node         the node word below, as read
262:256    tag          tag field: ray tag
269:263    serial       tag field: fetch serial
271:270    query kind   tag field: from the dispatch
=========  ===========  ======================================================

Hit-order word (``hitK_data``)
------------------------------

=======  ==========  ==========================================================
Bits     Field       Use
=======  ==========  ==========================================================
6:0      tag         copied from the link's tag field
13:7     serial      copied from the link's tag field
14       hit         the box is hit (used for interior nodes only)
15       terminate   the ray ends here
=======  ==========  ==========================================================

Node word (``load_data``, two beats)
------------------------------------

=========  =======================================================
Bits       Field
=========  =======================================================
191:0      six FP32 bounds: min x, y, z, then max x, y, z
202:192    parent index
213:203    sibling index
224:214    first-child index
225        leaf
227:226    split axis of this node (code 3 takes sign 0)
229:228    split axis of the parent
237:230    node mask
251:238    primitive base, for the lanes
255:252    primitive count, for the lanes
=========  =======================================================

The low beat carries node bits 127:0 and the high beat bits 255:128.


Dispatch and completion
=======================

Each transfer on the dispatch port starts one ray, unless the dispatch is
dropped. A dispatch is dropped, counted in DROP_DISPATCH and never completed
when its tag is ``RAYS`` or more, when the tag is still in flight, or when its
start arrival is 3. A dispatch that starts at (root, from-child) completes as
finished without a fetch.

Every ray that is not dropped gives exactly one completion, unless a core
reset comes first. Completions leave in the order the scheduler picks them,
which is free among completed rays.

The dispatch queue never holds a dispatch back. From its rise after a core
reset ``ray_ready`` stays high, so a dispatch can be taken in every cycle, and
each dispatch is written into the ray table 2 cycles after its transfer, in the
order of the transfers. Its tag is checked there. A completed ray leaves the
ray table for the completion queue, one ray per cycle, while that queue has
room. The queue holds 8 completions, counting the one offered at the done
port, and a pop there makes room for the next ray 2 cycles later. STATUS
counts the rays in the ray table, so a completion that waits at the done port
is no longer counted. A ray written into the table and another leaving it in
the same cycle are both counted.

On an idle unit the figures below are exact. They count the cycles between the
core_clk edges at which the two events happen, and contention at the pickers,
the slices or the completion queue can only add to them. The first offer of a
completion is the first edge at which ``done_valid`` is high with it, and it is
taken there when ``done_ready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - From
     - To
     - Cycles
   * - dispatch transfer
     - ray written into the ray table
     - 2
   * - dispatch transfer, start from-parent or from-sibling at a node that is
       not culled
     - first link transfer of the ray
     - 9
   * - dispatch transfer, start from-child, one parent fetch before the first
       box fetch
     - first link transfer of the ray
     - 16
   * - dispatch transfer, start at (root, from-child)
     - first offer of the completion
     - 5
   * - hit-order return that ends the ray
     - first offer of the completion
     - 4
   * - ray leaves the ray table, no other completion waiting
     - first offer of the completion
     - 2

Each further parent fetch or culled box fetch before the first link transfer
adds 7 cycles.

A tag stays in flight until its ray leaves the ray table. A dispatch for the
tag of a completed ray is therefore taken when it is transferred while that
ray's completion is offered at the done port (the cycle in which it is taken
included), at any later time, or up to 3 cycles before the completion is first
offered. With no other completion waiting, one transferred 4 or more cycles
before that first offer finds the tag in flight and is dropped. For example, a
ray dispatched at (root, from-child) at edge 0 is written into the table at
edge 2, leaves it at edge 3 and is first offered at edge 5, so a second
dispatch of its tag is dropped at edge 1 and taken from edge 2 on.

While the completion queue is full, completed rays stay in the ray table and
keep their tags in flight. The tag of a ray whose completion already waits in
the queue is free, and two completions of one tag leave in the order of their
dispatches.

Links and hit-order returns
===========================

Every box fetch of an unculled node gives one transfer on the link of the
node's slice. The unit sends a node on link K only while it holds a credit for
lane K. It starts with 12 credits after core reset, spends one per transfer and
gains one per ``linkK_credit`` pulse. A pulse that would take the count above
12 is dropped and sets that slice's credit-overflow flag in STATUS. Culled
nodes and parent fetches never reach a lane.

The lane answers every link transfer with exactly one hit-order return,
copying the tag and serial, no earlier than 2 cycles after the transfer. A
return is used only when its tag is below ``RAYS`` and that ray is waiting for
the hit of a box fetch with the same serial. Any other return is dropped and
counted in DROP_HIT.


Node load stream
================

The load path keeps a position, a node index and a half. Each beat taken on
the load port goes to the node at the position, low half when the half is 0,
and the position then advances by half a node. After the high half of node
2,047 it wraps to node 0. After a core reset, and after every restart, the
position is the LOAD_START index with the low half next. A node in memory
changes only when its high beat arrives, and then all 256 bits change at once.

A restart happens when the core sees a change of the restart toggle
(LOAD_START bit 31). It holds ``load_ready`` low for one cycle, sets the
position, and discards a low half held from before.

Software may write LOAD_START only while the stream is idle, with no beat
offered (``load_valid`` low) and the previous node complete. It must then wait
at least 4 core cycles, the first being the cycle in which ``s_axi_bvalid``
is first high, before offering the first beat of the new scene. A beat
offered earlier, or a restart written while a beat is offered, may land at
either position.


AXI4-Lite registers
===================

The port takes one write and one read at a time, and a write and a read may be
in progress together. For a write, the address and data may come in either
order or together. A read of a mapped register gives OKAY. A write to a
read-write register gives OKAY and changes the bytes whose ``wstrb`` bit is
set. The read-write registers keep all 32 bits as written and read them back,
and only the named fields act. A write to a read-only register is ignored and
gives OKAY. Any other address, including one whose bits 1:0 are not 0, gives
SLVERR, a read returning 0 and a write being ignored.

.. list-table::
   :header-rows: 1
   :widths: 11 16 8 10 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52545501
     - [31:0] identification, fixed
   * - 0x004
     - CONFIG
     - RO
     - fixed
     - [7:0] ``RAYS``, [10:8] slices (4), [27:16] node capacity (2,048),
       other bits 0. At 64 rays it reads 0x08000440.
   * - 0x008
     - CONTROL
     - RW
     - 0
     - [0] CLEAR, a toggle: each change clears the counters and flags.
   * - 0x00C
     - LOAD_START
     - RW
     - 0
     - [10:0] START, the first node of a load. [31] RESTART, a toggle: each
       change restarts the load stream at START.
   * - 0x010
     - LOAD_STATUS
     - RO
     - START, 0
     - [10:0] the node index of the position. [11] 1 when a low half is held
       between the two beats of a node. Other bits read 0.
   * - 0x014
     - STATUS
     - RO
     - 0
     - [7:0] rays in flight. [11:8] credit-overflow flags of slices 0 to 3,
       sticky until a clear. Other bits read 0.
   * - 0x018
     - DROP_DISPATCH
     - RO
     - 0
     - [15:0] dropped dispatches, saturating at 0xFFFF
   * - 0x01C
     - DROP_HIT
     - RO
     - 0
     - [15:0] dropped hit-order returns of all four lanes, saturating
   * - 0x020, 0x024, 0x028, 0x02C
     - FETCH0 to FETCH3
     - RO
     - 0
     - [31:0] SRAM reads of requests (box and parent) in slices 0 to 3,
       wrapping
   * - 0x030
     - CYCLES
     - RO
     - 0
     - [31:0] core_clk cycles since the last clear or core reset, wrapping

The read-only registers other than ID and CONFIG are kept on core_clk. The
counters and the credit-overflow flags are cleared by a core reset and by a
change of CLEAR. A clear leaves LOAD_STATUS and the ray count of STATUS
unchanged. A clear takes effect within 4 core cycles of the write response.
A read returns a register's value from some cycle between the address
transfer and the data transfer.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Resource
     - Requests in one cycle
     - Outcome
   * - SRAM port of a slice
     - a load write and a read (a fetch)
     - The write goes first and the read issues one cycle later. A fetch
       returns either the whole old node or the whole new one.
   * - Request queues of a slice
     - a parent read and a box read
     - The parent read goes first. Each queue is served in order.
   * - Link credits of a slice
     - a box read and a credit pulse
     - Both count. With the count at 12 and no read, the pulse is dropped
       and flagged. With a read in the same cycle the order is free, and a
       correct lane never sends that pulse.
   * - Picker of a slice
     - several ready rays
     - Parent fetches before box fetches, and among equals the oldest
       dispatch first. A kind with no request credit is passed over.
   * - Ray table
     - up to four link returns, four hit-order returns and one dispatch
     - They never address the same ray in correct operation, because a ray
       has one fetch outstanding and a lane answers at least 2 cycles after
       the link transfer. A dispatch to a busy tag is dropped. Outside these
       rules the outcome is not specified.
   * - Tag of a ray
     - a dispatch and the completion of the tag's ray
     - The dispatch is taken once the ray has left the ray table, otherwise
       dropped (see Dispatch and completion).
   * - Completion queue
     - several completed rays
     - One completion per cycle leaves the scheduler. The order among
       completed rays is free.
   * - A counter
     - an event and a clear
     - The order is free: the event may or may not be counted. Several
       dropped hit-order returns in one cycle are all counted.
   * - An AXI register
     - a write and a read
     - The order is free: the read returns the old or the new value.
   * - Load position
     - a beat and a restart
     - Not allowed (see Node load stream).


Resets
======

Each reset is synchronous, active low, and must be held for its minimum
length. The two may be asserted alone or together, in any overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Covers
   * - core_rst_n
     - 16 core_clk cycles
     - the 3-stage reset pipeline to the partitions, 1 cycle for the flops
       behind a clock gate, and the box-test lanes' drain of their 12-entry
       buffers (the lanes are reset by core_rst_n too)
   * - axi_rst_n
     - 4 axi_clk cycles
     - the 2-stage reset pipeline on axi_clk, 1 cycle for the flops behind a
       clock gate, and 1 cycle of margin

*Core reset alone.* Rays, queues, credits, counters, flags and the load
position return to their reset state. Rays in flight are lost without a
completion, and the link credits are 12 again. The AXI registers keep their
values and the AXI port goes on working. When the reset ends, the core takes
the current levels of the CLEAR and RESTART toggles as seen, so neither acts,
and the load position is the current START index with the low half next.

*AXI reset alone.* CONTROL and LOAD_START return to 0 and an AXI transfer in
progress is abandoned. Rays, loads and counters go on. If CLEAR was 1, the
core sees it change and clears the counters and flags. If RESTART was 1, the
core sees it change and restarts the load stream at node 0. With either
toggle at 0 nothing else happens.

*Both resets.* Everything returns to its reset state.

No port accepts a transfer while the logic behind it is in reset, as the port
table shows. Every ready and valid output is held low while its domain's reset
port is low, and ``linkK_credit`` and ``hitK_valid`` are also ignored in the
first 2 core cycles after core_rst_n rises, while the top's own reset stage is
still active.


Partition ports
===============

Vectors over the four slices are flattened, slice k using bits
``[k*W +: W]``. Both partitions register their ``rst_n`` once more before use.
``rst_n`` is held low for at least 16 cycles, and the inputs may carry
transfers from the second edge at which ``rst_n`` is sampled high.

rtu_sched
---------

All outputs are registered and are 0 while the scheduler's reset is active.
Its inputs come from top registers.

=================  ===  ======  ================================================
Port               Dir  Width   Use
=================  ===  ======  ================================================
core_clk           in   1
rst_n              in   1       second stage of the top's reset pipeline
scan_en            in   1       clock gates' test enable
scan_in            in   2       chains 6 and 7
scan_out           out  2       chains 6 and 7, tied low in the RTL
disp_valid         in   1       a dispatch, always taken
disp_data          in   64      dispatch word
done_valid         out  1       a completion for the top's queue
done_data          out  32      completion word
done_credit        in   1       one pulse per entry the completion queue pops
req_valid          out  4       a request per slice (issue register)
req_data           out  4×34    request word
box_credit         in   4       slice k freed a box queue entry
parent_credit      in   4       slice k freed a parent queue entry
ret_valid          in   4       links returned from slice k
ret_data           in   4×54    return word
hit_valid          in   4       hit-order return from lane k
hit_data           in   4×16    hit-order word
drop_dispatch      out  1       pulse per dropped dispatch
drop_hit           out  4       pulse per dropped hit-order return, per lane
rays_in_flight     out  8       rays in the ray table, as in STATUS bits 7:0
=================  ===  ======  ================================================

rtu_slice
---------

Valid and pulse outputs are registered and are 0 while the slice's reset is
active.

=================  ===  ======  ================================================
Port               Dir  Width   Use
=================  ===  ======  ================================================
core_clk           in   1
rst_n              in   1       second stage of the top's reset pipeline
scan_en            in   1       clock gates, and SRAM chip enable hold-off
scan_in            in   1       chain 2 + k
scan_out           out  1       chain 2 + k, tied low in the RTL
req_valid          in   1       a request from the top's channel register
req_data           in   34      request word
box_credit         out  1       pulse per box request leaving its queue
parent_credit      out  1       pulse per parent request leaving its queue
ret_valid          out  1       links of a read (read-data register)
ret_data           out  54      return word
link_valid         out  1       a node for the lane, same cycle as its return
link_data          out  272     link word
link_credit        in   1       lane credit pulse, through a top register
load_valid         in   1       a load beat for this slice
load_high          in   1       0 for node bits 127:0, 1 for bits 255:128
load_index         in   9       local index of the node
load_data          in   128     the beat
credit_overflow    out  1       pulse when a link credit pulse is dropped
fetch_pulse        out  1       pulse per SRAM read of a request
=================  ===  ======  ================================================

Request word (``req_data``, 34 bits)
------------------------------------

=======  ==========  ======================================================
Bits     Field       Use
=======  ==========  ======================================================
8:0      local       local index of the node
15:9     tag
22:16    serial
24:23    query kind  for the link's tag field
32:25    ray mask    for the mask test
33       kind        0 box fetch, 1 parent fetch
=======  ==========  ======================================================

Return word (``ret_data``, 54 bits)
-----------------------------------

=======  ============  ====================================================
Bits     Field         Use
=======  ============  ====================================================
6:0      tag
13:7     serial
14       kind          0 box fetch, 1 parent fetch
15       culled        the mask test failed (always 0 for a parent fetch)
16       leaf
18:17    split axis
20:19    parent axis
31:21    parent
42:32    sibling
53:43    first child
=======  ============  ====================================================
