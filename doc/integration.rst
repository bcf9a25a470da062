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
obstructs M1 to M8 over the whole outline, except the monitor's square, riser and corridor on their
own layers (below), so the core reaches the block only at its pins and at the monitor. M9 is left open for the core's mesh, which lands on the supply
pins. Signal pins carry no antenna values, because the kit's technology LEF has no antenna rules.

Monitor keep-out and exit
-------------------------

The core's process and thermal monitor sits in an 18 um square inside the block, from (41.306,
154.496) to (59.306, 172.496), which is centred at 40% of revision A's width and 65% of the height.
Its wires leave the block by the west edge on M8, through a riser across the square and a corridor
from the square to the edge. Both revisions reserve the three at the same coordinates, as
placement and routing blockages in the layout and as openings in the LEF's obstructions. The
TMA Specification, section Floorplan, gives the reason: six wires are assumed (four digital lines
to the core's sensor controller and a two-wire sense supply), and the west edge is the nearest edge
that does not move in revision B.

.. code-block:: text

   y (um)
   172.496              +------------------+
                        |  square          |
                        |  M1 to M4 open,  |
                        |  no cell         |
   163.180  +-----------+==================+
            | corridor  | riser            |
   west     | M8 open   | M5 to M8 open    |
   edge     |           |                  |
   161.580  +-----------+==================+
                        |                  |
                        |                  |
   154.496              +------------------+
            x = 0       41.306             59.306

.. list-table::
   :header-rows: 1
   :widths: 14 20 34 32

   * - Region
     - Layers open
     - Box (um)
     - Core's use
   * - Square
     - Placement, M1 to M4
     - (41.306, 154.496) to (59.306, 172.496)
     - The monitor and its own wiring.
   * - Riser
     - M5 to M7
     - (41.306, 161.580) to (59.306, 163.180)
     - Vias and short wires from M4 up to M8, inside the square.
   * - Corridor
     - M8
     - (0, 161.580) to (59.306, 163.180)
     - Six wires west to the block's west edge, at x = 0, and on over the tile register file.

The path is: the monitor on M1 to M4 in the square, up through the riser on M5, M6 and M7 to M8
within y = 161.580 to 163.180, then west on M8 along the corridor to x = 0. The corridor is
1.6 um high (20 M8 tracks), enough for the six wires at twice the minimum width with a shield
beside each. The block's M8 straps at y = 159.68 and 165.08 run past it, 1.1 um clear of its
edges, over the 1.0 um that M8 asks beside a 1.6 um strap. The block has no pin, wire, via, fill or
cell in any of the three on its reserved layers; ``make handoff-check`` proves that on each
revision's routed DEF. Elsewhere the square is covered from M5 up by the block's wires and straps,
and M9 carries the block's supply pins over it.

The kit's technology has no overlap layer, so the LEF outline is a full rectangle and the
monitor's placement overlaps it. The core's placement check must allow that one overlap.

Power
-----

The block's power pins are its M9 straps, which run the full height of the core and connect to the
core's M9 mesh. M8 and M9 carry no signal in the block, and M8 holds the block's own mesh, which
is why the LEF obstructs it outside the monitor's corridor.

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
     - revision A 266.0 mW, revision B 266.1 mW, of which 231.0 mW in the macros
   * - Current at SS (estimate)
     - 422 mA on each rail (the larger power over 0.63 V)

The power and current are estimates, because the SRAM macros' share comes from their typical
view and their stated figures (1.5 mW for each 32x46 macro and 3 mW for each 64x64 macro). The
drop and power figures are those of the release 1.6 run at 9bd6b02 (run record "Release 1.6").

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

The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 1,459 or 1,460 flip-flops
each. The scan flip-flops have only an inverted output, so a chain may invert its data. Each
revision's ``tma_chains.csv`` describes its chains as stitched in its routed netlist: for each chain
its ports, length, first flip-flop (next to ``scan_in``) and last, whether it inverts, and the leaf
clock nets that it crosses in order. A bit at ``scan_in[i]`` appears at ``scan_out[i]`` after the
chain's length in rising edges of ``clk``, complemented where the chain inverts. The scan check
traces the routed netlist again, compares it with the description field by field, and shifts
through every chain in simulation. The 44 spare flip-flops are on no chain.

``scan_en`` reaches the scan enable pins of every flip-flop and clock gate through a buffer tree.
Each revision's ``tma_scan_enable.csv`` gives its insertion delay from the port to those pins and
the slowest transition there, at SS (0.63 V, 100 C) on the routed layout's extraction, with the 5%
late derate and the shift constraints' driver on the port (views of the release 1.6 run at
9bd6b02):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``scan_en`` at SS
     - Insertion delay, flip-flops
     - Insertion delay, clock gates
     - Slowest transition, flip-flops and clock gates
   * - Revision A
     - 131.9 to 482.8 ps, mean 328.9 ps (23,369 pins)
     - 176.4 to 479.8 ps, mean 296.2 ps (210 pins)
     - 188.2 and 146.5 ps
   * - Revision B
     - 205.0 to 471.8 ps, mean 348.0 ps (23,369 pins)
     - 252.4 to 469.0 ps, mean 316.6 ps (210 pins)
     - 159.3 and 158.0 ps

The top must let ``scan_en`` settle over the slowest of these before the first capture or shift
edge after it changes; the shift views carry its setup and hold at the block's pins.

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
     - 273.1 ps
     - 208.1 ps
     - 171.5 ps
   * - Revision B
     - 284.6 ps
     - 217.6 ps
     - 180.3 ps

The arrivals are those of the views of the release 1.6 run at 9bd6b02. The registers on port paths
lie within 30 ps of the mean at every corner.

Each port has a buffer inside the block. Inputs that feed only flip-flop data inputs have a delay
cell (HB4xp67, 34 ps at FF) as that buffer, so that the block meets the budgets' hold minimum of 0
on its own. The other inputs and all outputs have BUFx2.

Views
-----

``make handoff REVISION=a`` (or ``b``) builds each revision's views from its routed database in
``build/tma/handoff`` (``build/tma_b/handoff``). ``make handoff-check`` checks them, and
``make handoff-check-all`` repeats the comparison of the timing views over every port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``tma.gds``
     - The routed layout merged with the layouts of the standard cells. The 32 SRAM macros are
       placed as cells of their names (``fakeram_32x46``, ``fakeregfile_64x64``) that hold no
       shapes, because the kit has an abstract of them (LEF and Liberty) but no layout.
   * - ``tma.lef``
     - Signal pins on M4 to M7, obstructions on M1 to M8 open at the monitor's square (M1 to M4),
       riser (M5 to M7) and corridor (M8), and the M9 supply pins.
   * - ``tma_func_SS.lib``, ``tma_func_TT.lib``, ``tma_func_FF.lib``
     - Timing abstracts in the functional mode, each written with its corner alone.
   * - ``tma_shift_SS.lib``, ``tma_shift_TT.lib``, ``tma_shift_FF.lib``
     - Timing abstracts in the scan shift mode, each written with its corner alone.
   * - ``tma.v``
     - The routed netlist, with the scan chains stitched and the spare cells.
   * - ``tma_SS.spef``, ``tma_TT.spef``, ``tma_FF.spef``
     - Parasitics of the routed block. The kit has one set of extraction rules, so the three
       files hold the same extraction.
   * - ``tma_func.sdc``, ``tma_shift.sdc``
     - The block's constraints in each mode, with the port budgets tied to a register's clock pin.
   * - ``tma_pins.csv``
     - Every signal pin's name, edge, layer and centre.
   * - ``tma_chains.csv``
     - The scan chains as stitched in the routed netlist.
   * - ``tma_scan_enable.csv``
     - ``scan_en``'s insertion delay and slowest transition at SS.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Mode
     - Clock on ``clk``
     - Timing abstracts
     - Constraints
   * - Functional
     - ``clk``, 833 ps
     - ``tma_func_SS.lib``, ``tma_func_TT.lib``, ``tma_func_FF.lib``
     - ``tma_func.sdc``
   * - Scan shift
     - ``scan_clk``, 10 ns
     - ``tma_shift_SS.lib``, ``tma_shift_TT.lib``, ``tma_shift_FF.lib``
     - ``tma_shift.sdc``

The GDS merge reports the two SRAM cells as left without layout. Chip integration must supply the
layouts of ``fakeram_32x46`` and ``fakeregfile_64x64`` and merge them by cell name before the
chip's DRC and LVS. They must match the macros' LEF, whose pins all lie on M4 along one edge
and whose obstructions cover M1 to M4. The block's own wires, vias and pins around the macros are
complete in ``tma.gds``.

The timing abstracts are used as follows.

* Each mode has its own files, because the block's clock gates and scan multiplexers take other
  paths in each. The top times its functional mode with the ``func`` files and its shift mode with
  the ``shift`` files; a mode's files are not meant for the other mode.
* The shift abstracts hold the arcs of ``scan_in``, ``scan_out`` and ``scan_en`` at the shift
  clock, besides those of the functional ports. ``scan_en`` is not held at 1 in them, so that they
  carry its setup and hold at the scan flip-flops and clock gates, against which the top times it
  as it changes between shift and capture.
* The clock latency to the registers is in the clock tree path arcs of ``clk``, so the top must
  time the block with propagated clocks.
* The setup and hold arcs of the inputs already hold the block's derates (5% on cells and nets,
  10% on the macros). The clock-to-output arcs hold none, and take the top's own 5% cell derate.
* The arcs hold no clock uncertainty and no driving cell, since the top adds its own.
* No port path passes through an SRAM macro, so the port arcs do not rest on the macros'
  typical view. Each file's header names its revision, corner and mode, and marks the figures that
  rest on the macros as estimates.

``make handoff-check`` checks that the routed DEF's blockages form the monitor's square, riser
and corridor, and that no wire, via, pin, fill or cell of the block lies in them on their layers.
It compares the LEF's size, pins, obstructions and supply pins, and the pin table, with the routed
DEF, and the LEF's obstructions must cover the die less exactly the reserved rectangles of each
layer. It reads each Liberty file back in OpenSTA and times setup and hold of one input and clock
to output of one output on each edge (and in shift mode those of ``scan_in[0]``, ``scan_en`` and
``scan_out[0]``), against the routed netlist with that corner's SPEF under the block's own
constraints of that mode, at a 20 ps slew and a 5 fF load. An arc may be optimistic by 2 ps at
most, which is well under the 9.5 ps of hold margin that the block is routed with, and pessimistic
by 1% of the period (8.33 ps) at most. For revision B the check also compares its pin table with
revision A's.

The figures below are from the views built and checked in the release checkout of 9bd6b02
(run record "Release 1.6"). Every check passed in both revisions. The largest differences of the
model from the block, in ps, over the sampled arcs (``make handoff-check``; 28 arcs in the
functional mode and 40 in shift) and over every port (``make handoff-check-all``; 10,268 arcs a
view):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View
     - Sampled, optimistic
     - Sampled, pessimistic
     - Every port, optimistic
     - Every port, pessimistic
   * - A, functional, SS
     - 0.07
     - 0.80
     - 0.19 (l1_rsp_data[163] hold rise)
     - 0.91 (l1_req_data[198] early fall)
   * - A, functional, TT
     - 0.06
     - 0.32
     - 0.13 (l1_rsp_data[31] setup rise)
     - 0.64 (l1_req_data[55] late rise)
   * - A, functional, FF
     - 0.08
     - 0.50
     - 0.12 (l1_rsp_data[54] setup rise)
     - 0.63 (l1_req_mask[31] late rise)
   * - A, shift, SS
     - 0.14
     - 0.80
     - 0.19 (l1_rsp_data[163] hold rise)
     - 0.91 (l1_req_data[198] early fall)
   * - A, shift, TT
     - 0.11
     - 0.42
     - 0.13 (l1_rsp_data[31] setup rise)
     - 0.64 (l1_req_data[55] late rise)
   * - A, shift, FF
     - 0.08
     - 0.55
     - 0.12 (l1_rsp_data[54] setup rise)
     - 0.63 (l1_req_mask[31] late rise)
   * - B, functional, SS
     - 0.10
     - 0.72
     - 0.22 (l1_rsp_data[79] setup fall)
     - 0.97 (l1_req_mask[34] early fall)
   * - B, functional, TT
     - 0.07
     - 0.64
     - 0.22 (l1_req_data[81] early fall)
     - 0.77 (l1_req_mask[9] late rise)
   * - B, functional, FF
     - 0.07
     - 0.55
     - 0.15 (l1_req_data[27] early fall)
     - 0.65 (l1_req_mask[33] late rise)
   * - B, shift, SS
     - 0.18
     - 0.72
     - 0.22 (l1_rsp_data[79] setup fall)
     - 0.97 (l1_req_mask[34] early fall)
   * - B, shift, TT
     - 0.07
     - 0.64
     - 0.23 (l1_req_data[81] early fall)
     - 0.77 (l1_req_mask[9] late rise)
   * - B, shift, FF
     - 0.07
     - 0.55
     - 0.15 (l1_req_data[27] early fall)
     - 0.64 (l1_req_mask[33] late rise)

At release 1.1 both revisions' functional views were optimistic on the setup of ``dsp_valid`` by
up to 11.98 ps, and over every port revision A's was 8.36 ps pessimistic on the setup of
``trf_wr_ready`` and revision B's 10.24 ps on the hold of ``trf_rd_ready``, all at SS.

Two causes of differences beyond the bounds were traced on earlier releases and are removed at
their causes in release 1.2:

* Optimism. The router's timer, which writes the model, leaves out the arc of a full or half adder
  from its inverted carry output to its sum output (CON to SN), which OpenSTA times. At release
  1.1 the setup of ``dsp_valid`` ran through such an adder, the update of the command unit's
  context count, and both revisions' models were optimistic on it at every corner, by up to
  11.98 ps (revision A, SS). Release 1.2 forms that count for both values of the accept signal
  ahead of it, so that ``dsp_valid`` only selects between two counts and its cone holds no adder.
  The views' bounds are unchanged.
* Pessimism. By default the router's timer takes two inputs of a gate that one net drives as
  switching together, where OpenSTA takes them one at a time, so a series stack turns on later and
  a parallel one sooner in the model. Revision A's SS view of release 1.2, written so, was
  10.16 ps pessimistic on the hold of ``dsp_valid``, through an AO32x1 whose A2 and A3 share one
  net. On release 1.1's layouts, rebuilt from its commit, the same cause gives both of its arcs
  beyond the bound: revision A's setup of ``trf_wr_ready`` at SS (8.36 ps) takes an AOI221xp5
  whose A2 and B2 share a net, and revision B's hold of ``trf_rd_ready`` at SS (10.24 ps) takes
  AOI221xp5 cells whose A1 and B1 share a net. Their models, written again with such inputs timed
  one by one, lie within 0.15 ps of the block on both arcs. The views are now written with such inputs timed one by one, as sign-off times
  them.

Spare cells
-----------

Both revisions hold 44 groups of spare cells for metal-only fixes, on a grid of 20 um by 25 um
over the standard-cell area (the TMA Specification, section Spare cells). A group is named by its
grid column and row, ``spare_C_R_KIND``, with the kinds ``nand2``, ``nor2``, ``aoi22``, ``oai22``,
``ao22`` (a 2:1 multiplexer with the group's ``inv`` on its select), ``inv``, ``buf``, ``flop``
(SDFHx1, clocked by ``clk``) and ``tie`` (TIELOx1). Every input of a group is on its tie net
``spare_C_R_low``, and every output is open. A fix takes a cell's inputs off the tie net and
connects its output, on metal and vias only; the cells are fixed and were placed before every
other cell, and revision B has the same groups at the same grid points.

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
   * - Monitor exit
     - Unchanged: the square, riser and corridor at revision A's coordinates.
   * - Spare cells
     - Revision A's 44 groups, which come with its netlist, at the same grid points.
   * - Timing abstracts
     - New for revision B, from its own routing, in both modes. Its clock latency and arcs differ
       from revision A's.

The sign-off state of revision A is given in the run record "Revision A, first sign-off".
