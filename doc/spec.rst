TMA Specification
=================

``tma`` is the tile memory-access engine of a server CPU's matrix extension, one per core. It takes
tile load and store commands from dispatch, translates the address of every row, moves the rows
between the L1 data cache and the tile register file at one 64-byte line per cycle, and reports
faults precisely. It is implemented flat, as one hardened level, in ASAP7 at 1.2 GHz. Revision A is
closed at 61% starting utilization. Revision B is the same scan-inserted netlist closed in an
outline 5% narrower, after the L1 grew by a tag-ECC column along the block's east edge.

What is seen at the ports and configuration registers, and the outcome wherever requests meet, is
given in the TMA Interface. This document gives the design behind it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - Top
     - ``tma``
     - Ports, reset and credit retiming, instances and wiring.
   * - Command front end
     - ``tma_cmd``
     - Dispatch handshake, 8 command contexts, configuration registers, in-order completion and
       the tile register scoreboard.
   * - Row address generator
     - ``tma_rag``
     - First row address ``base + start*stride`` in two stages, then one row a cycle by adding the
       stride. Configuration barrier and flush decisions.
   * - Translation lookahead
     - ``tma_tla``
     - TLB, lookahead queue of eight rows, walker requests and refills.
   * - Store row read
     - ``tma_tile_read``
     - Scoreboard check and tile register read for store rows, store aligner, and the queue
       between translation and allocation. Hands faulted rows to the fault tracker.
   * - Fault tracker
     - ``tma_faults``
     - Fault record (row, piece address and cause), kill and sticky flush.
   * - Request-slot queue
     - ``tma_slots``
     - ``ENTRIES`` slots, line compare against every slot, coalescing, merge entry allocation,
       issue in allocation order, credits and staging buffer writes.
   * - Load drain
     - ``tma_drain``
     - Load row table, oldest complete row first, merge buffer read, load aligner and tile
       register write.
   * - Aligners
     - ``tma_load_align``, ``tma_store_align``
     - 512-bit byte rotators in two register stages.
   * - Buffers
     - ``tma_merge_buffer``, ``tma_store_buffer``
     - Merge buffer and store staging buffer, eight macros each.
   * - Wrappers
     - ``tma_sram_2p64x64``, ``tma_sram_1p32x46``, ``tma_clock_gate``
     - The only modules that name kit macros and cells.

Pipeline
--------

Dispatch packets are registered on entry and take a command context. The row generator takes one
packet at a time, forms the first row address in two stages (the product ``start*stride`` is
split into two partial sums), and then produces one row a cycle. Each row goes through the TLB
read, whose way compare and piece select fit one cycle, and waits in the lookahead queue until it
reaches the allocation point in order. A row that misses asks the walker, and the refill takes the
TLB for one cycle.

A load row allocates one slot for each piece (a split row takes two cycles) unless a piece joins a
live slot for its line. A piece that allocates a new slot while no older request waits to issue is
loaded into the L1 request register in its allocation cycle. Otherwise requests go through the
issue queue, a pick stage and a staging read stage. Returned lines are registered and written to
the merge buffer. The drain picks the oldest complete row whose tile register row is free in the
scoreboard, reads the merge buffer for the row's other piece, rotates the row into place in two
stages, and writes it to the tile register file from its output register. The piece that completes
a row is taken from the response register straight into the aligner, so a split row does not need
two reads of the merge buffer. From the last piece of a load row on ``l1_rsp_valid`` to that row's
``trf_wr_valid`` takes at most 6 cycles when ``trf_wr_ready`` is 1 and no older complete row
competes.

A store row waits in the queue until both pieces have translated and the scoreboard allows the
read. It then reads its tile register row, rotates it to line position with the byte masks of
both pieces, allocates or joins its slots, writes the staging buffer a cycle after the piece is
placed, and issues. A store slot is freed as it issues.

Every register stage carries at most about 14 gate levels at 833 ps. The hard paths are the TLB
read (macro address from a register, 218 ps clock-to-output, 240 ps with the macro derate, 46-bit
compares, way and piece select), slot allocation (the line compare against every slot, the
youngest bit and the update, with the free slot chosen a cycle ahead and the compare input
registered and buffered as a tree), the two halves of the 512-bit rotators, and the row completion
from the response register.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 26 8 46

   * - Memory
     - Macro
     - Count
     - Organization
   * - Merge buffer
     - ``fakeregfile_64x64``, 8.36 x 28.0 um, 1R1W, bit write mask
     - 8
     - 64 entries of 512 bits. Byte lane k of every entry is in macro k. The entry is the merge
       entry number.
   * - Store staging buffer
     - ``fakeregfile_64x64``
     - 8
     - 64 entries of 512 bits, byte lane k in macro k. The entry is the slot number, and the byte
       mask is expanded to the bit mask.
   * - TLB tags
     - ``fakeram_32x46``, 6.08 x 11.2 um, single port
     - 8
     - One macro for each bank and way, 32 sets. A tag is VPN[35:6] (30 bits) and the ASID (16).
   * - TLB entries
     - ``fakeram_32x46``
     - 8
     - One macro for each bank and way. An entry is the PPN (40 bits), ``perm`` (4), the
       store-walked bit and one unused bit.

The TLB bank is VPN[0] and the set is VPN[5:1]. The 256 valid bits and the round-robin pointers
are flip-flops, so reset and invalidation take one cycle. The two-port macros return read data in
the cycle after the read, and a read of the entry being written in the same cycle returns the old
data. The single-port macros leave the read data unchanged on a write. The kit's models of these
macros have the wrong ports or merge their writes, so the project simulates them with its own
behavioural models, and synthesis takes the kit's Liberty. All pins of both macro types lie on M4
along one edge, and the macros block M1 to M4.

Ordering
--------

A slot is one live line request. A load slot also owns a merge entry. It is freed when its response
arrives, and the merge entry is freed once every piece on it has been read by the drain. A store
slot owns the staging entry of its own number, and both are freed when it issues.

* Rows allocate strictly in row order across all commands. A row waiting for its walk holds back
  the rows behind it, so faults are found in order at the allocation point.
* Requests issue to the L1 in slot allocation order, and the L1 keeps order between requests to
  one line.
* Each slot has a youngest bit, cleared when a newer slot for the same physical line is allocated.
  A new piece joins the youngest slot for its line only if that slot is of the same kind and, for a
  store, has not been picked for issue. Otherwise it allocates a new slot.
* A store slot closes to joins in the cycle it is picked. Its staging read comes no earlier than
  the cycle after the last join's staging write.
* A load piece may join a slot in the cycle its response arrives, because the piece waits on the
  merge entry, which keeps the line until every piece on it has drained.
* A row allocates only when slots and merge entries for all its pieces are free, so a partial row
  never holds resources that its other piece waits for.
* A store row allocates only after both pieces have translated. A load row is written only after
  all its pieces have drained into one row.

The tile register scoreboard is derived from the command contexts, not kept as a bit for each
register row. A store row of register t may read row r only when no older load context of
register t still has row r unfinished, and a load row may write (t, r) only under the same
condition. Rows ``start`` to ``rows`` - 1 of a load context count as unfinished until they are
written, whether they have allocated or not. Loads to one row are therefore written in command
order, and a store after a load to that row always reads the loaded data.

A fault on row F kills every row behind it and every younger packet, and sets the sticky flush. The
completion waits until every allocated row of the command has finished and no walk is
outstanding. Rows below F are all allocated by then, because allocation is in order. A walk in
flight at the kill still completes and refills the TLB.

A configuration packet runs in the row generator once the generator is empty, the lookahead holds
no untranslated row and no walk is outstanding. Nothing later is generated until it has run, so an
ASID write or TLB invalidation never meets a translation of a later command.

Model checking
--------------

The ordering and replay rules of the slot queue are model-checked in Murphi with ``make model``, at
the smallest size at which requests collide. One model covers the messages between the engine and
the L1 (requests, credits and responses, where an unexpected message is an error). The other covers
the slot pipeline cycle by cycle, with all of its tables and only the stalls and bypasses stated
above. Both check ownership of slots and merge entries, the data seen by every row, the order of
stores to one byte, and deadlock. Every counterexample becomes a test case of the testbench. The findings of the models, the decisions taken in writing them, their sizes and
run times, and what they leave out are given in the run record of ``make model``.

Sizing and throughput
---------------------

A tile of unsplit rows takes 16 cycles on the cache port, and each split row adds one, since each
piece is one request. Back-to-back tiles run without a bubble. The round trip R is counted at the
pins, from the cycle in which a request is valid on ``l1_req_valid`` to the cycle in which its
response is valid on ``l1_rsp_valid``.

A load slot is held for R + 2 cycles. It is allocated and loaded into the request register in one
cycle, its request is on the pins for the R cycles of the round trip, and the slot can be chosen
again in the cycle after the response, when the response register frees it. With ``ENTRIES``
slots the rate is therefore ``ENTRIES`` / (R + 2) lines a cycle, capped at 1. The queue has
``ENTRIES`` = ``SLOTS`` + 2 slots, so the rate is (``SLOTS`` + 2) / (R + 2), which is 1 for every
round trip up to ``SLOTS`` cycles, as the requirements ask. ``l1_req_slot`` numbers the slots 0
to ``ENTRIES`` - 1, at most 57 at 56 slots, within its 6 bits.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - ``SLOTS``
     - R (cycles)
     - Lines per 1000 cycles
     - Note
   * - 48
     - 47
     - 1000
     - ``workload`` run, held to at least 990
   * - 48
     - 48
     - 1000
     - the largest round trip the requirements cover
   * - 48
     - 56
     - 862
     - ``slow_l1`` run, 50 / 58
   * - 48
     - 47
     - 980
     - with only ``SLOTS`` slots, 48 / 49

The ``workload`` run of the testbench first loads the translations it needs, then drives 48
back-to-back 16-row tiles of unsplit 64-byte load rows at R = ``SLOTS`` - 1 and prints ``FIGURE
lines_per_kcycle N``, the lines the L1 port accepted per 1000 cycles over the steady window
between its first and last 64 requests. The ``slow_l1`` run repeats it at R = ``SLOTS`` + 8 and
checks that the rate is within 2% of (``SLOTS`` + 2) / (``SLOTS`` + 10).

A merge entry is taken with its slot at allocation and freed when the drain has read the last
piece on it, which is no later than the row's write to the tile register file, at most 6 cycles
after the response. Without contention an entry is therefore held at most R + 8 cycles. At one
line a cycle the 64 entries cover every round trip up to 56 cycles, the top of the accepted slot
range. Pieces that join a slot share its entry, and stores take none. The staging buffer's 64
entries are indexed by slot number and cover up to 62 slots, more than the 58 of the largest
build.

A command context is held from acceptance to completion. At one tile per 16 cycles, eight contexts
sustain the rate while a context is held at most 128 cycles. The plan estimated about 80 cycles at
a 47-cycle round trip (the round trip, the 16 row cycles, and about 17 cycles of front end, drain
and completion), which keeps five tiles in flight and leaves room for a round trip well beyond 56
cycles. The measured hold time is given in the run record of the workload run.

The plan estimated about 20,000 flip-flops and 60,000 synthesized cells at 48 slots. Placement, the
clock tree and repair add taps, port buffers and hold buffers, of which the 3,100 data and address
inputs of the macros, each with a 50 ps hold time, need several thousand. ``SLOTS`` is set within 8
to 56 to come nearest 82,000 placed instances, and the choice is checked on the first routed
layout. The synthesized count is given in the run record of the first synthesis, and the placed
count in the run record of the first routed layout.

Floorplan
---------

The die is a rectangle twice as tall as it is wide, W by 2W. Utilization is the area of the
scan-inserted netlist's cells and taps plus the macros, over the core area less the keep-out. The
macros take 16 x 8.36 x 28.0 = 3,745 um\ :sup:`2` for the two buffers and 16 x 6.08 x 11.2 =
1,090 um\ :sup:`2` for the TLB, 4,835 um\ :sup:`2` in all, and the keep-out takes 18 x 18 =
324 um\ :sup:`2`. With A\ :sub:`cells` the area of cells and taps, the core is

   2W\ :sup:`2` = (A\ :sub:`cells` + 4,835) / 0.61 + 324 um\ :sup:`2`.

The plan's die of about 115 um by 230 um is an estimate. It corresponds to about 11,100
um\ :sup:`2` of cells and taps, which is what 20,000 scan flip-flops (0.36 um\ :sup:`2` each for
the one-drive scan cell) and about 40,000 other cells give. The outline is set from the first
synthesis by this formula, rounded up to the row and track grid, and is given in the run record
of the floorplan.

Revision B removes 0.05 W along the east edge. With the plan's estimate its utilization is
15,937 / (109.25 x 230 - 324) = 64.3%, which leaves about 430 um\ :sup:`2` of repair below the
66% limit. The figures of both revisions are given in the run records of their floorplans.

The macros block M1 to M4, and M5 and M7 run vertically, so M6 is the only horizontal layer over a
macro or the keep-out. The macros are therefore kept in compact arrays with channels running west
to east between them, instead of full-height columns, which would not fit (four 28 um macros with
halos need 118 um in a 115 um half-height) and would wall off M2 and M4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West band, about a third of the width
     - Tile register file write and read registers in port order, the load aligner and drain to
       the south, the store aligner and store row read to the north.
   * - Middle, south half
     - Merge buffer, an array of four columns of two macros, about 50 um by 58 um with its pin
       channels, pins facing its aligner.
   * - Middle, north half
     - Staging buffer, the same array, below the keep-out and clear of it.
   * - East band
     - L1 request and response registers in port order, slot queue and credits.
   * - North band
     - TLB macros in two banks, command front end, row generator, lookahead and fault tracker.

The monitor keep-out is 18 um square. Its centre lies 0.40 W from the west edge and 0.65 x 2W
from the south edge, at (46, 149.5) um in the plan's estimate. It holds no cell and no routing on
M1 to M4. The 576 wires of the store path (512 data and 64 byte masks) go round it, not over it on
M6. In revision B it stays where it is in the chip, so its distance from the unchanged west edge
is kept.

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 16 34

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - West
     - ``trf_``
     - 1,042
     - M4 and M6
     - In port order, facing the tile register file.
   * - East
     - ``l1_``
     - 1,150
     - M4 and M6
     - In port order, moving with the edge in revision B.
   * - North
     - ``dsp_``, ``cpl_``, ``ptw_``, ``rst_n``
     - 342
     - M5 and M7
     - Grouped by link.
   * - South
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5 and M7
     - ``clk`` in the middle.

The east edge is the densest, 1,150 pins on about 230 um, or one pin each 0.2 um. Spread over M4
(0.048 um pitch) and M6 (0.064 um pitch), that is about one pin on every eighth M4 track and every
sixth M6 track. No pin but the east pins and no macro lies in the east 5% of the width, so revision
B keeps every west, north and south pin and the keep-out at their coordinates. Macros are found by
query, placed on the manufacturing grid, and never turned so that their pins face away from their
logic. The arrays and channels are judged on the congestion map at global route.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 20 32

   * - Mode
     - Clock (SDC name)
     - Period
     - Case analysis
     - Port budgets
   * - ``func``
     - ``clk`` on port ``clk``
     - 833 ps
     - ``scan_en`` = 0
     - 300 ps west, 400 ps east, 460 ps north
   * - ``shift``
     - ``scan_clk`` on port ``clk``
     - 10 ns
     - ``scan_en`` = 1
     - 2 ns on every port

The core's clock controller selects between the PLL clock and the tester's shift clock ahead of the
engine. The two are asynchronous but never reach the block together, so each mode times one clock
and the block has no crossing and no synchronizer. Uncertainty is 25 ps for setup and 8 ps for hold
in both modes. Derates are 5% early and late on cells and nets, and 10% on the SRAM macros, whose
Liberty is typical only.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C, maximum RC
     - Setup, power and static drop.
   * - FF
     - 0.77 V, 0 C, minimum RC
     - Hold.
   * - TT
     - 0.70 V, 25 C
     - Typical timing.

A port budget is the external delay at the port, measured from the mean clock arrival at the port
registers. At SS the west ports leave 833 - 25 - 300 = 508 ps inside the block, the east ports
408 ps and the north ports 348 ps, so every input is registered first and every output leaves a
register through at most one gate. The clock enters at the middle of the south edge. The tree is
balanced to the port registers on every edge, whose arrivals lie within 30 ps of their mean at
every corner, and the macro clock pins hang on the register tree. Clock trunks are routed on M5 and
M6 with double width and spacing.

Power
-----

The grid has M1 and M2 rails, straps on M5, M6 and M7 that take at most 10% of the tracks of those
layers, and a mesh on M8 and M9. M8 and M9 carry no signal. The block is a hard macro inside a
core and is fed by the core's M9 mesh over its own M9 straps, which are its power pins.

The macros' stated figures are 16 x 1.5 mW for the TLB macros and 16 x 3 mW for the buffer macros,
72 mW in all. The plan's estimate for the whole block is about 120 mW, which is 190 mA at 0.63 V
and about 4.5 W/mm\ :sup:`2` on the estimated die. The power at SS from the activity of the
workload run is given in the run record of the power grid.

The block's static drop must stay within 3% of 0.63 V, 18.9 mV, on each rail, from its M9 pins to
the cells at SS. The drop from the bumps to those pins belongs to the chip's share of the budget,
because the drops of the two levels add. The M8 and M9 straps are sized from the drop at SS, and
their widths and the measured drop are given in the run record of the power grid.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, and the design is full scan with clock gating. Sixteen chains
of near-equal length are stitched by location after the first global placement, from ``scan_in``
to ``scan_out`` on the south edge. With the estimated 20,000 flip-flops a chain holds about 1,250,
which is 12.5 us of shift at 100 MHz. The chain lengths are given in the run record of scan
insertion. ``scan_en`` gets a buffer tree.

Clock gates are ``tma_clock_gate`` wrappers of the kit's integrated clock gate, with the test
enable on ``scan_en``. The internal reset forces every gate enable on, so registers behind a gate
take their reset values. SLVT cells are at most 28% of the cells.
