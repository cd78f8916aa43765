Placement runs
==============

Figures at the slow corner with ideal clocks. WNS and TNS are setup slack in
the mode named, from that mode's own SDC; hold is at the fast corner and means
little before the clock tree. Overflow is the global placer's final figure.
No run here reaches routing, so there is no DRC count yet.

=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================
Run      Level      Stage       Mode  WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Cell area (um²)  Cells   Record
=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================
slice-1  rtu_slice  3_place     flow  131.8     0.0         -4.6       0.0995    n/a  635.5            3,725   rtu_slice_place.rst
sched-1  rtu_sched  3_place     flow  22.7      0.0         12.2                 n/a  9,372.2          67,893  rtu_sched_place.rst
top-1    rtu_top    2_4 (grid)                                                   n/a                           rtu_top_floorplan.rst
top-2    rtu_top    3_place     flow  -359.3    -222,196.2  11.0                 n/a  2,305.7          16,705  rtu_top_place.rst
top-3    rtu_top    3_place     func  -265.2    -1,157.1    0.9                  n/a  2,309.3                  rtu_top_place.rst
slice-2  rtu_slice  3_place     func  167.6     0.0         -0.4       0.0974    n/a  631.9            3,760   rtu_slice_place.rst
sched-2  rtu_sched  3_place     func  69.0      0.0         17.7       0.0990    n/a  9,413.0          67,667  rtu_sched_place.rst
top-4    rtu_top    3_place     func  45.4      0.0         0.2        0.0980    n/a  2,120.6          14,230  rtu_top_place.rst
slice-3  rtu_slice  3_place     func  251.7     0.0         -5.0       0.0998    n/a  636.8            3,757   rtu_slice_place.rst
top-5    rtu_top    3_place     func  53.4      0.0         0.6        0.0997    n/a  2,144.3          14,333  rtu_top_place.rst
=======  =========  ==========  ====  ========  ==========  =========  ========  ===  ===============  ======  =====================

top-1 stopped in the supply grid and has no timing. Blank overflow figures were
not kept from those runs. Cell counts leave out taps; the top's count leaves
out the partitions.

