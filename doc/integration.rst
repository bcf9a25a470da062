Integration Notes
=================

``tma`` is delivered as a hard macro, one for each core, placed with its west edge against the
tile register file, its east edge against the L1 data cache, dispatch, the page walker and
completion to the north, and the clock and scan to the south. The ports and their behaviour are
given in the TMA Interface, and the floorplan and clocking in the TMA Specification. Two revisions
exist. Revision A is the first closure, and revision B is the same scan-inserted netlist in an
outline narrowed at the east edge for the L1's tag-ECC column. Coordinates below are in um from
the block's south-west corner, which is the same point in the chip for both revisions.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Revision A
     - Revision B
   * - Outline (width x height)
     - 125.766 x 251.532 um
     - 119.448 x 251.532 um
   * - East edge
     - x = 125.766
     - x = 119.448
   * - Signal pins
     - 2,568
     - 2,568

.. list-table::
   :header-rows: 1
   :widths: 10 30 9 13 38

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - West
     - ``trf_``
     - 1,042
     - M4 and M6
     - In port order, y from 4.140 to 247.440.
   * - East
     - ``l1_``
     - 1,150
     - M4 and M6
     - In port order, y from 4.092 to 247.440.
   * - North
     - ``dsp_``, ``cpl_``, ``ptw_``, ``rst_n``
     - 342
     - M5 and M7
     - Grouped by link, x from 4.140 to 115.344.
   * - South
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5 and M7
     - x from 46.572 to 78.224, ``clk`` at 62.892.

Every pin's name, edge, layer and centre is in the pin table of each revision's views. The LEF
obstructs M1 to M8 over the whole outline, except the monitor keep-out on M1 to M4, so the core
reaches the block only at its pins. M9 is left open for the core's mesh, which lands on the supply
pins. Signal pins carry no antenna values, because the kit's technology LEF has no antenna rules.

Monitor keep-out
----------------

The core's process and thermal monitor sits in an 18 um square inside the block, from (41.306,
154.496) to (59.306, 172.496), which is centred at 40% of revision A's width and 65% of the height.
Revision B keeps it at the same coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layers
     - Block
     - Core
   * - Placement, M1 to M4
     - No cell, no wire. The LEF leaves the square open on these layers.
     - The monitor and its own wiring, inside the square.
   * - M5 to M7
     - Signal wires and power straps cross the square.
     - Nothing.
   * - M8 and M9
     - The block's mesh and supply pins cross the square.
     - The core's M9 mesh on the block's supply pins.

The kit's technology has no overlap layer, so the LEF outline is a full rectangle and the
monitor's placement overlaps it. The core's placement check must allow that one overlap. The
abstract offers no path out of the square, since the block's obstructions surround it on M1 to M4
and cover it from M5 up. The monitor's connections therefore need a channel that the block
does not reserve in either revision.

Power
-----

The block's power pins are its M9 straps, which run the full height of the core and connect to the
core's M9 mesh. M8 and M9 carry no signal in the block, and M8 holds the block's own mesh, which
is why the LEF obstructs it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 56

   * - Net
     - Layer
     - Straps
     - Width
     - Centres (revision A)
   * - VDD
     - M9
     - 11
     - 1.6 um
     - x = 8.48 + 10.8 k for k = 0 to 10, y from 1.071 to 250.299
   * - VSS
     - M9
     - 12
     - 1.6 um
     - x = 3.08 + 10.8 k for k = 0 to 11, y from 1.071 to 250.299

Revision B has the same straps but the VSS strap at x = 121.88, which lies past its east edge, so
it has 11 of each. The core's M9 straps over the block must lie on these, with the block's net
under each.

The static drop from the bumps to a cell is shared between the chip and the block, because the two
drops add. The block takes the drop from its M9 pins to its cells, and the chip must hold the drop
from the bumps to the block's pins within the rest of its budget.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Block's own limit, each rail at SS
     - 3% of 0.63 V, 18.9 mV
   * - Block's own drop, revision A
     - 2.28% on VDD (14.4 mV), 1.86% on VSS (11.7 mV)
   * - Block's own drop, revision B
     - 2.28% on VDD (14.4 mV), 1.86% on VSS (11.7 mV)
   * - Power at SS on the workload (estimate)
     - revision A 267.5 mW, revision B 267.6 mW, of which 231.0 mW in the macros
   * - Current at SS (estimate)
     - 425 mA on each rail (the larger power over 0.63 V)

The power and current are estimates, because the SRAM macros' share comes from their typical
view and their stated figures (1.5 mW for each 32x46 macro and 3 mW for each 64x64 macro). The
drop and power figures are those of the release 1.1 run at 47c73af (run record "Release 1.1").

Clocks, scan and reset
----------------------

``clk`` is the only clock port. The core's clock controller selects between the PLL clock and the
tester's shift clock ahead of the block, so each mode has one clock on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Port
     - Edge
     - Functional mode (``func``)
     - Shift mode (``shift``)
   * - ``clk``
     - South, M5
     - Core clock ``clk``, 833 ps.
     - Shift clock ``scan_clk``, 10 ns.
   * - ``scan_en``
     - South, M5
     - Held at 0.
     - Held at 1. It also opens every clock gate.
   * - ``scan_in[15:0]``
     - South
     - Not used, timed with a 300 ps budget.
     - Chain inputs, 2 ns budget.
   * - ``scan_out[15:0]``
     - South
     - Not used, timed with a 300 ps budget. The outputs follow the chains and are not 0.
     - Chain outputs, 2 ns budget.
   * - ``rst_n``
     - North, M5
     - Synchronous reset, 300 ps budget.
     - 2 ns budget.

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,457 or 1,458 flip-flops
each. The scan flip-flops have only an inverted output, so a chain may invert its data.

``rst_n`` is active low and synchronous to ``clk``. It resets the engine together with its L1 port
and its walker, and must be sampled low at 8 consecutive rising edges at least. It passes through
two retiming registers, so ``dsp_ready`` and every valid output are 0 from the edge after the first
low sample, and the first packet can be accepted three edges after the first high sample. Credits
on ``l1_req_credit`` that arrive while ``rst_n`` is low are lost, and the L1 must return its buffer
depth as credits after reset. The TMA Interface, section Reset, gives every edge.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, not from the
``clk`` pin. The external delay below is taken by the logic outside the block, and the rest of the
833 ps period, less 25 ps of uncertainty, is the block's own.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 22 22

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
   * - ``rst_n``, ``scan_``
     - North, South
     - 300 ps
     - 508 ps
     - BUFx2, 5 fF
   * - Every port in shift mode
     -
     - 2 ns
     - 7.975 ns
     - BUFx2, 5 fF

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean clock arrival after the ``clk`` pin
     - SS
     - TT
     - FF
   * - Revision A
     - 289.8 ps
     - 218.5 ps
     - 178.7 ps
   * - Revision B
     - 294.5 ps
     - 221.4 ps
     - 180.2 ps

The registers on port paths lie within 30 ps of the mean at every corner.

Views
-----

``make handoff REVISION=a`` (or ``b``) builds each revision's views from its routed database, and
``make handoff-check`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``tma.gds``
     - The routed layout merged with the cells and macros.
   * - ``tma.lef``
     - Signal pins on M4 to M7, obstructions on M1 to M8 with the keep-out open on M1 to M4,
       and the M9 supply pins.
   * - ``tma_SS.lib``, ``tma_TT.lib``, ``tma_FF.lib``
     - Timing abstracts in functional mode, each written with its corner alone.
   * - ``tma.v``
     - The routed netlist, with the scan chains stitched.
   * - ``tma_SS.spef``, ``tma_TT.spef``, ``tma_FF.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so the three
       files hold the same extraction.
   * - ``tma_func.sdc``, ``tma_shift.sdc``
     - The block's constraints in each mode, with the port budgets tied to a register's clock pin.
   * - ``tma_pins.csv``
     - Every signal pin's name, edge, layer and centre.

The timing abstracts are used as follows.

* The clock latency to the registers is in the clock tree path arcs of ``clk``, so the top must
  time the block with propagated clocks.
* The setup and hold arcs of the inputs already hold the block's derates (5% on cells and nets,
  10% on the macros). The clock-to-output arcs hold none, and take the top's own 5% cell derate.
* The arcs hold no clock uncertainty and no driving cell, since the top adds its own.
* No port path passes through an SRAM macro, so the port arcs do not rest on the macros'
  typical view. Each file's header marks the figures that do as estimates.

``make handoff-check`` compares the LEF's size, pins, obstructions and supply pins, and the pin
table, with the routed DEF. It reads each Liberty file back in OpenSTA and times setup and hold of
one input and clock to output of one output on each edge, against the routed netlist with that
corner's SPEF under the block's own constraints, at a 20 ps slew and a 5 fF load. An arc may be
optimistic by 2 ps at most, which is well under the 14 ps of hold margin that the block is routed
with, and pessimistic by 1% of the period (8.33 ps) at most. The pessimism comes from the router's
timer, which writes the model and takes the fastest of a cell's state-dependent arcs for early
delays, where OpenSTA does not. For revision B the check also compares its pin table with revision
A's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Largest difference of the 24 arcs
     - SS
     - TT
     - FF
   * - Revision A
     - 11.98 ps, optimistic (fails)
     - 8.50 ps, optimistic (fails)
     - 6.77 ps, optimistic (fails)
   * - Revision B
     - 9.62 ps, optimistic (fails)
     - 6.87 ps, optimistic (fails)
     - 5.60 ps, optimistic (fails)

The figures are from the views built in the release checkout of 47c73af (run record "Release
1.1"). In both revisions the models give the setup of ``dsp_valid`` shorter than OpenSTA does, at
every corner, so that check fails and stands as an open item. Revision B's SS view is also
10.24 ps pessimistic on the hold of ``trf_rd_ready``, over the bound of 8.33 ps; every other
sampled arc lies within its bounds.
The path runs through full adders (FAx1), and the router's timer, which writes the model, leaves
out their arc from the inverted carry output to the sum output (CON to SN), which OpenSTA times
(it reads the arc with warning 1212, a timing group from an output port). With those arcs disabled,
OpenSTA gave release 1.0's model figure exactly, and on release 1.1 it gives every one of the twelve
``dsp_valid`` setup figures above within 0.1 ps of the model. At release 1.0 only revision A's SS
view missed, by 4.24 ps.

The top should allow 13 ps more setup on ``dsp_valid`` when it times either revision from its
views. Over every port (``make handoff-check-all``, on layouts equal to release 1.1's), the only
other arc beyond a bound is revision A's setup of ``trf_wr_ready`` at SS, 8.36 ps pessimistic.
At release 1.0 both revisions' views were 9 to 14 ps pessimistic on ``ptw_rsp_fault`` (the
router's timer takes the slowest of an AO32x1's state-dependent arcs); on release 1.1 that arc is
within the bound. Pessimism costs the top margin there and hides no miss.

Revision B
----------

Revision B gives up a strip along the east edge for the L1's tag-ECC column, and keeps everything
else of revision A in the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision B against revision A
   * - East edge
     - Moves west by 6.318 um, from x = 125.766 to x = 119.448 (2,212 sites, at least 5% of
       revision A's width).
   * - East pins
     - Move west with the edge by the same 6.318 um. Their order, layers and y coordinates are
       unchanged.
   * - West, north and south pins
     - Unchanged, at exactly revision A's coordinates and layers.
   * - Height and south-west corner
     - Unchanged.
   * - Monitor keep-out
     - Unchanged, at (41.306, 154.496) to (59.306, 172.496).
   * - Supply pins
     - Revision A's straps, less the VSS strap at x = 121.88, which lies past the new edge.
   * - Netlist
     - Revision A's scan-inserted netlist, proved equivalent, with the same ports, chains and
       targets, at no more than 66% utilization.
   * - Timing abstracts
     - New for revision B, from its own routing. Its clock latency and arcs differ from revision
       A's.

The sign-off state of revision A is given in the run record "Revision A, first sign-off".
