Integration Notes
=================

``tma`` is delivered as a hard macro, one for each core, placed with its west edge against the
tile register file, its east edge against the L1 data cache, dispatch, the page walker and
completion to the north, and the clock and scan to the south. The ports and their behaviour are
given in the TMA Interface, and the floorplan and clocking in the TMA Specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 14 34

   * - Edge
     - Ports
     - Pins
     - Layers
     - Notes
   * - West
     - ``trf_``
     - 1,042
     - M4 and M6
     - In port order.
   * - East
     - ``l1_``
     - 1,150
     - M4 and M6
     - In port order.
   * - North
     - ``dsp_``, ``cpl_``, ``ptw_``, ``rst_n``
     - 342
     - M5 and M7
     - Grouped by link.
   * - South
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5 and M7
     - ``clk`` in the middle of the edge.

The outline and every pin coordinate of each revision are given in the pin placement files
delivered with it. The outline of revision A is given in the run record "Revision A, first sign-off".

The core's process and thermal monitor sits in an 18 um square keep-out inside the block, centred
at 40% of revision A's width from the west edge and 65% of its height from the south edge. The
block has no cell there and no routing on M1 to M4.

Revision B
----------

Revision B gives up a strip 5% of revision A's width along the east edge, for the L1's tag-ECC
column. The south-west corner and the height are unchanged.

* West, north and south pins keep their coordinates exactly.
* East pins keep their order and layers, and move west with the edge by the width of the strip.
* The monitor keep-out keeps its place in the chip.
* The netlist is the scan-inserted netlist of revision A, proved equivalent, with the same
  targets, at no more than 66% utilization.

The east pin coordinates of revision B are given in its pin placement file.

Clocks and port budgets
-----------------------

``clk`` is the core clock at 833 ps in functional mode and the tester's shift clock at 10 ns in
shift mode. The core's clock controller selects between them ahead of the block. ``scan_en`` is 1
only in shift mode. ``rst_n`` is synchronous to ``clk`` and must be low for at least 8 cycles.

Every port is timed against the clock at the port registers, with the external delay below taken
by the logic outside the block. The rest of the 833 ps period, less 25 ps of uncertainty, is the
block's own.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Ports
     - Edge
     - External delay
     - Inside the block
     - Drive and load
   * - ``trf_``
     - West
     - 300 ps
     - 508 ps
     - BUFx2, 5 fF
   * - ``l1_``
     - East
     - 400 ps
     - 408 ps
     - BUFx2, 5 fF
   * - ``dsp_``, ``cpl_``, ``ptw_``
     - North
     - 460 ps
     - 348 ps
     - BUFx2, 5 fF
   * - ``scan_``
     - South
     - 2 ns in shift mode
     - 7.975 ns
     - BUFx2, 5 fF

The clock latency from the ``clk`` pin to the port registers, and its spread over the corners,
is given in the timing abstracts. The port registers of every edge lie within 30 ps of their mean
arrival.

Power
-----

The block's power pins are its M9 straps, which carry VDD and VSS and connect to the core's M9
mesh. M8 and M9 carry no signal in the block.

The macros' stated power is 72 mW. The plan's estimate for the block is about 120 mW at SS, or
190 mA at 0.63 V, and the figure from the workload's activity is given in the run record "Revision A, first sign-off".
The block's own static drop, from its M9 pins to its cells, is held to 3% of the
supply, 18.9 mV on each rail at SS. The drop from the bumps to the block's pins adds to it, and
must be held within the chip's share of the budget. The peak current density at the pins has not been measured yet.

Views
-----

Each revision is delivered with the views below, built by ``make`` from the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed layout merged with the cells and macros.
   * - LEF
     - The physical abstract, with pins, obstructions on M1 to M7 and the M9 power pins.
   * - Liberty
     - Timing abstracts at SS, FF and TT in functional mode.
   * - Netlist
     - The routed Verilog netlist, with the scan chains stitched.
   * - SPEF
     - Parasitics at minimum and maximum RC.
   * - SDC
     - The constraints of each mode, ``func`` and ``shift``.
   * - Pin placement
     - Every pin's name, layer, edge and coordinates.

The sign-off state of revision A is given in the run record "Revision A, first sign-off".
