==========
Sizing run
==========

The first synthesis of every level was run at the slow corner with the
project's synthesis script (``make synth-<level>``), registers kept and
instantiated clock gates preserved, before scan, clock tree and repair. The
scheduler was also synthesized at 48 and 80 rays from a copy of the sources
with only ``RAYS`` changed in the package. The slice and the top do not depend
on ``RAYS``.

.. list-table::
   :header-rows: 1

   * - Level
     - RAYS
     - Cells
     - Registers
     - Clock gates
   * - rtu_slice (with 4 SRAMs)
     - any
     - 2,069
     - 883
     - 15
   * - rtu_top (partitions as black boxes)
     - any
     - 6,066
     - 2,505
     - 12
   * - rtu_sched
     - 48
     - 37,821
     - 5,807
     - 192
   * - rtu_sched
     - 64
     - 53,780
     - 8,183
     - 256
   * - rtu_sched
     - 80
     - 74,372
     - 10,815
     - 320

The rate model (*Reference model fetch rate* under runs/) meets ``2.75 × RAYS / 64`` at 48,
64 and 80 rays and misses it at 96. The totals over all levels are 52,163,
68,122 and 88,714 cells for those three values. At 80 rays the scheduler is
over the size check's 66,000 cells (1.5 times its ceiling of 44,000), so the
choice is 64 rays. The slice came out at about a ninth of its estimate and the
scheduler at about two and a half times its own, and the specification's
planned sizes were corrected to the measured ones.

Not run: synthesis of the scheduler at 96 rays with this script (an earlier
trial synthesis gave about 97,000 cells, which is over the bar in any case).
