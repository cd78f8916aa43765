Top floorplan: the PLL keep-out and the partition halos
========================================================

The first floorplan of the top (top-1) stopped in the supply grid::

    [WARNING PSM-0038] Unconnected shape on net VDD at (275.508um, 1.341um) - (275.616um, 1.359um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_Right_0/VDD at location (403.812um, 1.350um).
    [ERROR PDN-0179] Unable to repair all channels.

The PLL keep-out is a placement blockage with routing blockages on M1 to M7,
but a placement blockage does not cut rows. The rows still ran through the
keep-out, taps and end caps were placed in it (2,071 taps), and the rails
there were cut off by the M1 blockage. The floorplan script now ends every
row at the keep-out's west edge before taps go in. The grid then builds
cleanly, with 971 taps, none in the keep-out.

The same run warned that the fixed partitions had kept their cells 10 um off::

    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros by their halos, up to 10.0 um

That is the kit's default macro halo. Around partitions only 9.6 um apart it
would close the channels and most of the bands. Every level now sets the halo
to the row halo, 1.08 um, and the top's bands and channels take its cells.

==========================  ===============  ============
Figure                      top-1            top-2
==========================  ===============  ============
Taps                        2,071            971
Supply grid                 PDN-0179, stops  builds
Halo around partitions      10 um            1.08 um
==========================  ===============  ============
