First synthesis and the slot count
==================================

The first complete RTL was synthesized at four slot counts with the project's synthesis script,
on 4 threads, at the slow corner. One placement at ``SLOTS`` = 48 followed, with the flow as it stood
then.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Registers
     - Cell and macro area (um2)
     - Clock estimate at 833 ps
   * - 48
     - 103,214
     - 29,368
     - 19,402
     - missed by 31 ps
   * - 32
     - 96,799
     - 27,320
     - 18,434
     - missed by 67 ps
   * - 24
     - 94,141
     - 26,296
     - 17,961
     - met
   * - 8
     - 87,204
     - 24,248
     - 16,969
     - missed by 16 ps

At 48 slots the placed design held 122,354 instances (113,327 cells, about 9,000 taps and end caps, and
32 macros), which is 1.19 times the synthesized count. Each slot costs about 400 synthesized cells. The
rest of the engine alone is about 84,000 cells, against the plan's estimate of 60,000 for the whole
engine, because the plan counted neither the 64-row drain table (5,400 registers) nor the store row
queue between translation and allocation (4,800 registers), and underestimated the per-slot byte masks.

With that growth, every slot count from 8 to 56 gives more than the 82,000 placed instances that the
plan estimates, so the smallest, 8, comes nearest, at about 104,000 placed instances. ``SLOTS`` is set
to 8. The engine then sustains one line per cycle up to a pin round trip of 8 cycles (its queue has
10 entries). The instance estimate is off by about 27% at that choice, and no function was cut or
added to move it.
