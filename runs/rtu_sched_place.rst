Ray scheduler placement
=======================

The scheduler outline is 125.3 um square: its 7,663 um² of synthesized cells
fill 50.0% of the core. Each slice's request, return and hit-order ports form
one group on the edge toward that slice, slice 1 west, slice 3 east and slices
0 and 2 on the south edge, with dispatch, completion, clock, reset and scan
between them.

Cell count
----------

Synthesis at 64 rays gives 53,750 cells (8,183 registers). After scan, port
buffers and repair, 67,667 are placed. The limit is 44,000, so this level is
over it by half, before the clock tree and hold buffers add more. That limit
stands in the specification's limits and is not the layout's to move: the ray
table and the age matrix at 64 rays are the size to look at.

Barred cells in repair (sched-2)
--------------------------------

The setup repair after detailed placement first ran without the flow's list of
barred cells, which that stage's session does not set. Its worst path then ran
through cells that the list excludes::

    input143/Y (HB1xp67_ASAP7_75t_L)
    remap20704/Y (O2A1O1Ixp33_ASAP7_75t_R)

The repair script now sets the list itself. The timing report counts barred
cells (``barred`` in its summary), and it is 0 at every level since.

=========================  =================  ==================
Figure                     Repair, list open  Repair, list set
=========================  =================  ==================
Functional WNS at SS (ps)  57.4               69.0
Cells                      67,259             67,667
SLVT share                 5.6%               7.5%
=========================  =================  ==================

Timing
------

The worst paths start at the hit-order inputs and end in a ray's status and
node registers (69.0 ps to spare, 18 levels). The scheduler uses the hit-order
return in the cycle it arrives, behind only 20% of the period outside. The loop
edges that the scheduler holds both close:

=================================  ==========
Loop edge                          Slack (ps)
=================================  ==========
5-6 return port to ray table       80.7
6-7 ray table to issue register    172.6
=================================  ==========

Both chains run from their scan input to their scan output, 4,091 and 4,092
flops. Not checked here: the clock tree, hold, routing and the supply drop.
