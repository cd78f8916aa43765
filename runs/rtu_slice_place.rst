Node slice placement
====================

The slice outline is 114.1 × 102.9 um: the synthesized cells (358 um²) and the
four SRAMs (5,618 um²) fill 51.9% of the core, counted as sign-off counts
utilization, with macros. The SRAMs stand in a row against the north edge, each
width half pin edge to pin edge across a 10.9 um channel, so the slice is bound
by its macros. Its cells take only a small share of the rows outside them.

Pins placed twice (slice-1)
---------------------------

The floorplan places the pins by their groups, but the first run's log showed
the pin placer at work again in the IO placement stage::

    place_pins -hor_layers M4 -ver_layers M5
    [INFO PPL-0002] Number of I/O             512
    [INFO PPL-0012] I/O nets HPWL: 18706.07 um.

The flow drops its floorplan variables, FOOTPRINT_TCL among them, before the
placement stages, so that stage took the pins as unplaced. It kept the group
regions, so every pin stayed on its edge, but their order within each region
followed the trial placement. The floorplan now fixes its pins once placed,
and the second pass finds none to move (``Number of I/O 0``).

Timing (slice-2, slice-3)
-------------------------

With the setup repair after detailed placement (see the top's record), slice-2
had 167.6 ps to spare in functional mode at SS, its worst paths running from
the load stream's valid into the SRAM enables (10 levels, 4 of them buffers),
where a load write takes the port ahead of a read. slice-3 puts the SRAM
origins on a 0.432 um grid, so that every SRAM pin lies on an M4 track and
every origin on the site grid. Its worst paths are the link register's outputs
(251.7 ps to spare, 4 levels), and the load enables follow at 2 to 3 ps more.
The parent fetch loop edges that the slice holds all close in one cycle:

======================================  ==========
Loop edge                               Slack (ps)
======================================  ==========
2-3 request register to SRAM            271.1
3-4 SRAM to read-data register          559.1
4 read-data register to return port     263.8
======================================  ==========

The chain runs 883 flops from scan_in to scan_out, and the scan_en tree drives
at most 51 loads a net. SLVT is 0.1% of the 3,757 cells.

Not checked here: the clock tree, hold (before the tree it means little),
routing and the supply drop. The SRAMs are timed by their typical view with a
10% derate, so these figures are estimates.
