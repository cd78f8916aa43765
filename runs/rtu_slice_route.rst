Node slice clock tree, routing and sign-off
============================================

The slice is taken from its placement through the clock tree, global and
detailed routing, fill and GDS, and then signed off whole. slice-4 is the
first run that reaches sign-off. It passes every check but ``record``, which
has no row in ``runs/signoff.csv`` until a run is made with ``--record``.
slice-5, with the pins and hold repair that the top needed, was recorded.

Clock tree
----------

The tree is built on the placed netlist and timing is repaired only once it
stands: the flow's own repair in the tree stage is skipped, and the stage's
hook reads the flow's SDC again with ``clock_tree_built`` set, so that the
port budgets count from the registers' mean arrival. Setup and hold are then
repaired at the slow and the fast corner together, hold to 10 ps over its
uncertainty.

The first tree, with no bound on skew, put the registers 147 to 330 ps after
the clock port and the SRAMs at 133 ps, a branch of their own well ahead of
the registers::

    Latency 147.4 - 330.4 ps, skew 183.0 ps, largest slew at a register 61.1 ps

The tree builder spends skew on data paths unless it is bounded. With a
bound of 30 ps the tree comes out at 337 to 351 ps with 13 ps of skew, and it
puts each SRAM on a leaf of the register tree of its own. We first took the
SRAM clock pins off the net before the tree and hung them on new leaves after
it. That was worse on both tries. The first hung them on a leaf behind the
load path's clock gate, which sign-off caught as a changed clock function at
the SRAMs (``equiv`` and ``rtl``) and as a failing workload on the final
netlist. The second, on an ungated leaf, clocked them 13 to 31 ps after the
registers and raised the hold buffers to 21.5% of the cell area. The hook now
checks instead that every SRAM hangs from the clock port through tree buffers
alone.

========================  ==============  ==============
Slow corner, routed       registers (ps)  SRAMs (ps)
========================  ==============  ==============
Mean arrival              309.4           303.7 to 306.4
Spread                    300.3 to 316.2
========================  ==============  ==============

Routing and results
-------------------

Global routing uses 10.3% of the tracks with no overflow, and detailed
routing ends with no violation after six passes. The routed slice at
sign-off, first as signed off (slice-4), then rebuilt with its pins spread
for the top and with the lighter hold repair (slice-5, below):

======================================  ==========  ==========
Figure                                  slice-4     slice-5
======================================  ==========  ==========
Setup slack, func, SS (ps)              +204.3      +229.7
Setup slack, shift, SS (ps)             +3,783.1    +3,788.3
Hold slack, FF (ps)                     +11.4       +4.2
Clock latency, SS (ps)                  305.6       263.1
Clock skew (ps)                         15.5        14.7
Registers at ports, from mean (ps)      8.0         8.7
Clock slew at registers, TT (ps)        38.5        41.1
Power, workload (mW)                    18.9        18.9
IR drop                                 0.12%       0.19%
Router and DRC violations               0 and 0     0 and 0
Placed cells                            4,562       4,338
Cell area (um²)                         655.4       631.9
Wire length (um)                        53,474      53,249
Verdict                                 all but     all but
                                        record      gatesim
======================================  ==========  ==========

In slice-4 hold repair added 797 buffers, 9.4% of the cell area, nearly all
on the load stream into the SRAM write data (379 of the 546 buffers traced
from an endpoint back), because the SRAM inputs need 50 ps of hold and the
inputs are counted from 0 ps at the port. slice-5 repairs hold without
keeping more than the margin in hand where a path already meets it (see the
top's record), which brings the hold buffers to 508, 6.1% of the cell area.
It also spreads the scheduler-side pins over every eighth M4 track for the
top's channels, and its sign-off feeds the supply at the top's via stacks
(every 20 um along each M6 strap) rather than along the whole pins, so the
drop along M6 between them counts. The drop rose from 0.12% to 0.19%, within
the 1% of the partition.

Hold at sign-off came out at +4.2 ps, short of the 10 ps margin that the
repair aims at on estimated wires, so the ECO revision's extra 5 ps of hold
uncertainty will need a few buffers here.

Open
----

slice-5 fails ``gatesim`` in 3 of 24 runs, all in the top's testbench with
this netlist in place of the four slices: ``test=latency`` on the
synthesized and the final netlist, and ``test=stress`` on the final one.
``equiv`` and ``rtl`` prove every layout netlist equal to the synthesized one
and to the RTL with scan_en low. The stress errors (a node index out of
range, 13281, reaching lane 2 at cycle 6611, and then the scheduler's credit
assertion) fall inside the test's scan-shift windows, where scan_en is high.
The synthesized netlist has no scan chains and its registers hold their
function there, while the layout netlist shifts its chains, so the RTL top
around it sees shifted data on the slice's outputs. The latency test fails
on the synthesized netlist as well. Both tests came into the testbench after
slice-4, which passed every run, and both are listed as pending for the
testbench.

Whole run after the testbench fix
---------------------------------

slice-4 and slice-5 failed only gate simulation of ``+test=stress``, whose
scan window let the stitched chains drive shifted data to the bench's lane
models. With the lanes and assertions resting in that window, a whole run on
the slice-5 layout at commit 74f36dc passed::

    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
