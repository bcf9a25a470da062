TMA Specification
=================

``tma`` is the tile memory-access engine of a server CPU's matrix extension, one per core. It takes
tile load and store commands from dispatch, translates the address of every row, moves the rows
between the L1 data cache and the tile register file at one 64-byte line per cycle, and reports
faults precisely. It is implemented flat, as one hardened level, in ASAP7 at 1.2 GHz. Revision A is
closed in the outline set at 61% starting utilization at RTL freeze (125.766 x 251.532 um), which
it keeps since the clock gating of release 1.1 made the netlist smaller. Revision B is the same
scan-inserted netlist closed in an outline 5% narrower, after the L1 grew by a tag-ECC column
along the block's east edge.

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
     - TLB, lookahead queue of eight rows, walker requests and refills, with no walk for a row
       behind a faulted row.
   * - Store row read
     - ``tma_tile_read``
     - Scoreboard check and tile register read for store rows, store aligner, and the store row
       queue between translation and allocation. Hands faulted rows to the fault tracker.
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
TLB for one cycle. No walk starts for a row behind a row that has faulted, because the fault kills
it, and none starts between a faulted row leaving the lookahead queue and its kill.

A row allocates one slot for each piece (a split row takes two cycles) unless a piece joins a live
slot for its line. Each piece waits in the allocation stage for its own free slot and, for a load,
its own merge entry, so piece 1 of a split row can wait there after piece 0 has allocated. A load
or store piece that allocates a new slot while no older request waits to issue and a credit is
held is loaded into the L1 request register in its allocation cycle. Otherwise requests go through
the issue queue, a pick stage and a staging read stage. Returned lines are registered and written to
the merge buffer. The drain picks the oldest complete row whose tile register row is free in the
scoreboard, reads the merge buffer for the row's other piece, rotates the row into place in two
stages, and writes it to the tile register file from its output register. The line of the piece
that completes a row goes from the merge write register straight into the aligner, so a split row
does not need two reads of the merge buffer. A piece that joins its slot while the slot's response
is in the response register reaches the drain a cycle after the response, so a row that it completes
is picked from the drain's piece register in that cycle instead of from the row table. From the last
piece of a load row on ``l1_rsp_valid`` to that row's ``trf_wr_valid`` takes at most 6 cycles when
``trf_wr_ready`` is 1 and no older complete row competes, whether its pieces allocated or joined.

A store row waits in the queue until both pieces have translated and the scoreboard allows the
read. It then reads its tile register row, rotates it to line position with the byte masks of
both pieces, and allocates or joins its slots. A store piece on the fast path takes its data and
mask from the allocation stage, is closed to joins at once, skips the staging buffer and frees its
slot in the next cycle. Any other store piece writes the staging buffer a cycle after it is placed,
and its slot is freed in the staging read stage.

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

A slot is one live line request. A load slot also owns a merge entry. The slot is freed when its
response arrives, and the merge entry when the last row with a piece on it lands in the drain's
output register. A store slot owns the staging entry of its own number, and both are freed when it
issues.

* Rows allocate strictly in row order across all commands. A row waiting for its walk holds back
  the rows behind it, so faults are found in order at the allocation point.
* Requests issue to the L1 in slot allocation order, and the L1 keeps order between requests to
  one line.
* Each slot has a youngest bit, cleared when a newer slot for the same physical line is allocated.
  A new piece joins the youngest slot for its line only if that slot is of the same kind and, for a
  store, has not been picked for issue. Otherwise it allocates a new slot.
* A store slot closes to joins in the cycle it is picked, or at allocation when it takes the fast
  path. Its staging read comes no earlier than the cycle after the last join's staging write.
* A load piece may join a slot in the cycle its response arrives, because the piece waits on the
  merge entry, which keeps the line until every piece on it has drained.
* Each piece allocates or joins only when a slot and, for a load, a merge entry are free. Piece 0
  also needs room in the drain's row table (load) or the store completion queue (store). Piece 1
  of a split row can therefore wait after piece 0 has allocated, but only on older slots and
  entries, which free without it, so the queue cannot deadlock.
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
outstanding. Rows below F are all allocated by then, because allocation is in order. No row behind
F starts a walk, and no walk starts after F has left the lookahead queue until the kill. F and
every older row leave the queue only once their walks have answered, so no walk is in flight at
the kill.

A configuration packet runs in the row generator only once every row of every earlier command has
passed the allocation point, allocated into the slot queue or taken as a fault. The row generator
is then empty, the lookahead holds no row and has no walk outstanding, and the store row queue is
empty. The row generator waits until all of this has held for two consecutive cycles, because a
row just taken by the lookahead shows in its busy flag a cycle late, and a translated row waits a
cycle in the lookahead before it is offered. Nothing later is generated until the packet has run.
An ASID write or TLB invalidation therefore never meets a translation of a later command. A
configuration packet younger than a faulting command never runs before the fault is found, so it
completes as flushed like every other younger packet.

Protocol models
---------------

The ordering, coalescing and fault rules of the request-slot queue are checked by two Murphi
models, at the smallest size at which requests collide. ``make model`` compiles them with Rumur and
runs them outside CI, with the generated C built with ``-O2 -mcx16`` and run on two threads. Idle
fields (free slots and merge entries, empty registers and finished rows) are undefined, so that
states which differ only in dead data count as one. Each model finishes within five minutes at the
sizes below, so none was cut down. ``make model-variants`` removes each rule of the queue in turn
and requires the counterexample given for it below.

Message model
~~~~~~~~~~~~~

The message model holds the engine's request slots with their youngest bits, the merge entries,
the staging entries and the issue queue, an L1 with a request buffer and credits, and a response
channel. Every step is atomic. The L1 processes the requests to one line in order and those to
different lines in any order, and answers loads in any order. A response for a slot that is not an
issued load waiting for its line is an error, and so are a second response for one slot and a
request sent without a credit. Translated rows arrive in row order, each with a fault flag, and
allocate in row order, both pieces of a row in one step, so a piece 1 that waits after its piece 0
is left to the pipeline model. The first faulting row F is found at the allocation point and is not
allocated. The rows behind it are killed, the flush is set, and commands complete in dispatch
order.

The model checks these properties:

* Ownership. There is at most one youngest slot for each line and one slot for each merge entry,
  and every load slot has a live merge entry. The references of a merge entry equal its waiting
  pieces, and no merge entry is freed while its slot is live or left without a reference. A
  staging entry is busy exactly while its slot holds a store.
* Data. Every load piece finds, in both byte lanes of its line, the value of the latest earlier
  store in row order. Every store byte reaches the L1 after the earlier stores to that byte.
* Order. Requests leave in slot allocation order.
* Faults. A fault completion carries exactly the rows below F in its mask, and a flushed command
  has no effect.
* Deadlock. Every state other than the end of the program has a step.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps one clock cycle at a time. In each cycle it chooses freely whether the
next row is offered to the allocation stage, which L1 buffer entry (the oldest for its line) is
processed, which waiting response is on ``l1_rsp_valid``, and whether a credit pulse arrives. It
holds the allocation stage (one piece a cycle), the slot table of ``ENTRIES`` = ``SLOTS`` + 2
entries, the merge entries with their reference counts, the staging buffer and its write register,
the issue queue, the pick, staging-read and request stages, the credit counter, the response
register, the merge write register and the drain. It has only these stalls and bypasses:

* Each piece allocates or joins only when a slot and, for a load, a merge entry are free, so
  piece 1 of a split row may wait after piece 0. A merge entry whose last piece the drain takes,
  after the entry's line has been written, counts as free in that cycle.
* The free slot is taken from the state at the start of the cycle, in which the slot in the
  response register counts as free. A load of that slot's line can also join it in the same cycle.
* A store slot closes to joins in its pick cycle. Its staging entry is read in the next cycle, and
  the slot and the entry are freed then. The staging write of a piece comes in the cycle after the
  piece is placed.
* A load or store piece that allocates a new slot goes to the request register in its allocation
  cycle when the issue queue is empty, no request is in the pick, staging-read or request stage,
  and a credit is held. A store sent this way takes its data and mask from the allocation stage,
  is closed to joins at once, has no staging write, and frees its slot and staging entry in the
  next cycle.
* The drain takes the oldest row whose pieces are all recorded and whose lines are in the merge
  buffer, or in the response register for one of its pieces.

The model checks the properties of the message model other than faults, and in addition the data
of every store request against the bytes joined into its slot. Deadlock is checked as a liveness
property, that a state in which every row has finished can be reached from every reachable state.
The check runs twice, once with arrival tracked on the merge entry and once with the arrival snoop
of the RTL, in which a recorded piece matches the response slot and a piece that joins in the
response cycle is marked as arrived at once.

Sizes and results
~~~~~~~~~~~~~~~~~

The results are from ``make model`` on the models of commit cb5b80b.

.. list-table::
   :header-rows: 1

   * - Model
     - Lines
     - Slots
     - Merge entries
     - Byte lanes
     - Rows
     - L1 buffer
     - States
     - Run time
     - Result
   * - Message
     - 2
     - 3
     - 2
     - 2
     - 3, in 1 or 2 commands
     - 2
     - 1,398,289
     - 26 s
     - pass
   * - Pipeline, arrival on the merge entry
     - 2
     - 3 entries (``SLOTS`` = 1)
     - 2
     - 2
     - 3
     - 2
     - 3,322,038
     - 213 s
     - pass
   * - Pipeline, arrival by slot snoop
     - 2
     - 3 entries (``SLOTS`` = 1)
     - 2
     - 2
     - 3
     - 2
     - 3,204,044
     - 232 s
     - pass

A row is split at most once, so a split row has piece 0 in the upper lane of its line and piece 1
in the lower lane of the next line. An unsplit store writes one lane or both. Every combination of
load and store, line, split and lanes is explored for three rows.

Decisions
~~~~~~~~~

The models forced the following decisions, which the RTL keeps:

* The staging read comes in the cycle after the pick. The slot closes in its pick cycle, so the
  last join's staging write is in the pick cycle at the latest, one cycle before the read.
* The condition that no older request waits to issue, on the fast path, covers the pick,
  staging-read and request stages as well as the issue queue.
* A store on the fast path is closed to joins at allocation, because its request already carries
  the allocation stage's bytes and a later join would not reach the L1.
* A slot in its response cycle may be allocated and, by a load of its line, joined in the same
  cycle. The allocation wins over the free, the new owner's youngest bit is set, and the old
  owner's line still goes to its merge entry.
* A store slot and its staging entry are freed in the staging-read cycle, or in the cycle after
  allocation for a store on the fast path.
* Each piece checks for its own slot and merge entry. A check on piece 0 alone lets piece 1 of a
  split row reach allocation with no slot free.
* A load piece that joins a slot while the slot's response is in the response register must be
  marked as arrived at once, because no later response will name that slot for it.
* The reference count of a merge entry takes a join and a release in the same cycle, and the entry
  is freed only at a count of zero. A release never meets a join on one entry, because a row drains
  only after its line has been written, and by then the slot has been freed. An entry freed by a
  release can be taken by allocation in the same cycle.

Counterexamples
~~~~~~~~~~~~~~~

Each rule removed in turn gives a short trace. Cycle 1 is the cycle in which the first row is
offered to the slot queue, and credits start at zero.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Rule removed
     - Trace
     - Failure
   * - Store slot closes in its pick cycle (closes one cycle later instead)
     - Row 0 stores byte 0 of line A, and row 1 stores byte 1 of line A. Cycle 2: row 0 allocates
       slot 0 and a credit arrives. Cycle 3: slot 0 is picked and row 1 joins it. Cycle 4: the
       staging read of slot 0 meets row 1's staging write. Cycle 6: the request for line A
       carries the old byte 1 under a mask that includes it.
     - Store request carries stale staging data.
   * - Fast path waits for the pick and staging-read stages (waits for the queue only)
     - Rows 0 and 1 load line A, and row 2 loads line B. Cycle 2: row 0 allocates slot 0 with no
       credit, and a credit arrives. Cycle 3: slot 0 is picked, row 1 joins it, and a second
       credit arrives. Cycle 4: row 2 allocates slot 1 while slot 0 is in the staging-read stage,
       and takes the fast path. Cycle 5: slot 1 is on the L1 pins, and slot 0 follows in cycle 6.
     - Request out of allocation order.
   * - Each piece checks its own slot and merge entry (piece 1 allocates without a check)
     - Row 0 loads line A, row 1 loads line B, and row 2 is a split store from line A into line
       B. No credit arrives. Cycles 2 and 3: rows 0 and 1 take slots 0 and 1. Cycle 4: piece 0 of
       row 2 takes slot 2. Cycle 5: piece 1 finds no free slot.
     - No free slot for a piece of an allocated row.
   * - Join in the response cycle marked as arrived (slot snoop only)
     - Rows 0 and 1 load line A. Cycle 1: a credit arrives. Cycle 2: row 0 allocates slot 0 on the
       fast path. Cycle 5: the response for slot 0 is on ``l1_rsp_valid`` and row 1 is offered.
       Cycle 6: row 1 joins slot 0 while its response is in the response register. Row 1 never
       completes.
     - Every row finishes (liveness).

Each trace calls for a test of the testbench. The stale-data trace needs store tiles at a stride
of 0 or 32 with 32-byte rows, with the first credit timed so that the pick of a slot falls in the
cycle of the next row's join. The fast-path trace needs credits held at zero until a load slot is
queued, and then one credit a cycle. The resource trace needs credits held at zero until
``ENTRIES`` - 1 slots are taken, and then a split row. The arrival trace needs a stride-0 load tile
whose first response is timed to the second row's join. The tests that the testbench has for them
are given under Protocol traces in Verification.

The models leave out translation and walks (rows arrive translated, with a fault flag), the
configuration barrier, the fault-clear write and stale packets, the tile register scoreboard, the
capacity of the drain's row table and backpressure from the tile register file (the drain is
always ready and releases its merge entries in its pick cycle), the store completion queue, reset,
the byte aligners, and every width of address, counter and slot number. Faults are checked only in
the message model. The pipeline model has three slot entries, so it covers one line a cycle only up
to a round trip of one cycle, and it does not check throughput.

Sizing and throughput
---------------------

A tile of unsplit rows takes 16 cycles on the cache port, and each split row adds one, since each
piece is one request. Back-to-back tiles run without a bubble. The round trip R is counted at the
pins, from the cycle in which a request is valid on ``l1_req_valid`` to the cycle in which its
response is valid on ``l1_rsp_valid``.

A load slot is held for R + 2 cycles. It is allocated and loaded into the request register in one
cycle, its request is on the pins for the R cycles of the round trip, and the slot can be chosen
again in the cycle after the response, when the response register frees it. This holds whatever
precedes the load while credits are held, because store pieces take the same fast path and no
request then waits to issue. With ``ENTRIES`` slots the rate is therefore ``ENTRIES`` / (R + 2)
lines a cycle, capped at 1. The queue has ``ENTRIES`` = ``SLOTS`` + 2 slots, so the rate is
(``SLOTS`` + 2) / (R + 2), which is 1 for every round trip up to ``SLOTS`` cycles, as the
requirements ask. ``SLOTS`` is 8, for the reason given below, so the queue has 10 entries and
sustains one line a cycle up to a round trip of 8 cycles. ``l1_req_slot`` numbers the slots 0 to
``ENTRIES`` - 1, which is 0 to 9 at 8 slots and at most 57 at 56 slots, within its 6 bits.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 48

   * - ``SLOTS``
     - R (cycles)
     - Expected lines per 1000 cycles
     - Measured
     - Note
   * - 8
     - 8
     - 1000
     - 1000
     - ``workload`` run, held to at least 990. The largest round trip that the requirements
       cover.
   * - 8
     - 9
     - 909
     - 909
     - ``slow_l1`` run, 10 / 11
   * - 8
     - 16
     - 556
     - 555
     - ``slow_l1`` run, 10 / 18
   * - 8
     - 7
     - 889
     -
     - With only ``SLOTS`` slots, 8 / 9.
   * - 8
     - 1 to 8
     - 1000
     - 1000
     - ``split_rate`` run, rows split over two lines.
   * - 8
     - 1 to 8
     - 1000
     - 1000
     - ``mixed_rate`` run, load and store tiles in turn.
   * - 56
     - 54 to 56
     - 1000
     - 1000
     - ``largest`` run, load tiles.
   * - 56
     - 57
     - 983
     - 983
     - ``largest`` run, 58 / 59
   * - 56
     - 56
     - 1000
     - 1000
     - ``largest`` run, rows split over two lines.

The 8-slot figures are from the bench runs of ``signoff run`` with the testbench described under
Verification, and the 56-slot figures from ``make bench-largest``.

A merge entry is taken with its slot at allocation. It is released when the row holding its last
piece lands in the drain's output register, that is in the first cycle in which the row is offered
on ``trf_wr_valid``, 6 cycles after the row's last response without contention, and it goes to the
allocation stage in that cycle. An entry is therefore reused at most R + 8 cycles after it was
taken: R + 8 for piece 0 of a split row, whose row waits for the response to piece 1, and R + 7 for
every other entry. A row of the drain's 64-row table is taken when the row's first piece is recorded
and released with its merge entries, and it is reused R + 8 cycles after the row's last piece
allocates. At one line a cycle the 64 entries and the 64 rows therefore cover every round trip up to
56 cycles, the top of the accepted slot range. Rows are taken in table order, and the table's head
passes only released rows, so a row that waits for its line holds back the reuse of every row behind
it. The allocation stage sees the table's room a cycle late and keeps a row free for a row that may
be on its way, so the table holds 64 rows, and 63 rows behind a waiting row have their lines
requested, only when load rows allocate in consecutive cycles. Pieces that join a slot share its
entry, and stores take none. A row whose last piece joins in the slot's response cycle also lands 6
cycles after that response without contention, so a shared entry is released no later than an entry
of its own. The staging buffer's 64 entries are indexed by slot number and cover up to 62 slots,
more than the 58 of the largest build.

A command context is held from acceptance to completion. At one tile per 16 cycles, eight contexts
sustain the rate while a context is held at most 128 cycles. A context is held for about the round
trip, the 16 row cycles and about 17 cycles of front end, drain and completion, by the plan's
estimate. That is about 40 cycles at R = 7 and about 89 cycles at R = 56, the top of the range.

The plan estimated about 20,000 flip-flops and 60,000 synthesized cells at 48 slots. The first
synthesis, in the run record "First synthesis and the slot count", gave 103,214 cells and 29,368
registers at 48 slots and 87,204 cells and 24,248 registers at 8 slots, about 400 cells for each
slot. The plan had counted neither the drain's 64-row table nor the store row queue. A placement at
48 slots held 122,354 instances, 1.19 times the synthesized count, because placement, the clock
tree and repair add taps, end caps, port buffers and hold buffers (the 3,100 data and address
inputs of the macros each have a 50 ps hold time). With that growth every slot count from 8 to 56
gives more than the 82,000 placed instances of the requirements, and 8 comes nearest, at about
104,000. ``SLOTS`` is therefore 8. Routed, the block holds about 110,000 cells and 102,741 without
taps and fill, as the run record "Revision A, first route" gives.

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
synthesis by this formula, rounded up to the row and track grid, and is given in the run record "Revision A, first sign-off". At 8 slots it came out
at 125.766 um by 251.532 um, larger than the plan's estimate because the first synthesis has more
cells than the plan assumed (see Sizing and throughput).

Revision B removes 0.05 W along the east edge. With the plan's estimate its utilization is
15,937 / (109.25 x 230 - 324) = 64.3%, which leaves about 430 um\ :sup:`2` of repair below the
66% limit. Revision A's figures are given in the run record "Revision A, first sign-off".

The requirement's 66% holds for the layout that is signed off, so utilization is also measured on
the routed layout by the same formula: every placed instance but fill (standard cells with the
clock tree, repair and hold buffers, taps, spare cells and macros) over the core less the keep-out.
The floorplan's figure leaves out all that the layout adds after placement, which at release 1.2
was 1,455 um\ :sup:`2` in revision B, so it cannot stand for the signed-off design. The flow report
gives the figure for every stage, and the flow check fails revision B's final layout above 66.00%.
Release 1.2's revision B read 62.82% at the floorplan and 67.85% routed (run record "Area after the
floorplan"), and release 1.6's reads 62.60% at the floorplan and 65.92% routed (run record "Release
1.6").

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

The monitor needs a way out of the square. It is assumed to need six wires to the core: four
digital lines to the core's sensor controller (clock, command, result data and an over-temperature
alarm) and a two-wire sense supply. On-die process and thermal monitors are usually read over a
short serial link of this kind and take a quiet supply of their own, and the monitor itself is not
specified here. Its wires leave by the west edge on M8. The west edge is the nearest, 41 um from the
square against 79 um to the north edge and 154 um to the south edge, and the east edge moves in
revision B. M8 runs west to east in the block's mesh and carries no pin. Both revisions reserve the
following at the same place in the chip, as placement and routing blockages.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Region
     - Layers
     - Box (um)
   * - Keep-out
     - Placement, M1 to M4
     - (41.306, 154.496) to (59.306, 172.496)
   * - Riser
     - M5 to M7
     - (41.306, 161.580) to (59.306, 163.180)
   * - Corridor
     - M8
     - (0, 161.580) to (59.306, 163.180)

The monitor's wires climb from M4 to M8 in the riser, inside the square. The corridor lies in the
3.8 um gap between the M8 straps centred at y = 159.68 um and 165.08 um, 1.1 um clear of each, over
the 1.0 um that M8 asks beside a strap 1.6 um wide, so the mesh loses nothing to it (a first
corridor of 3 um, 0.4 um from each strap, made the grid cut both straps back to the square's east
side). Its 1.6 um hold the six wires at twice the minimum width with a shield beside each, 13 lines
at a pitch of 0.12 um. The power grid cuts its M5 to M7 straps back from the riser to their last
crossings outside it, and the block's own signal wires on M5 to M7 go round the riser.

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
M6 at the layers' own width with double spacing. The plan asks for double width as well, but the
kit's width table has no double width on these layers, and the narrowest wide width that it allows
(0.120 um on M5, 0.160 um on M6, five times the default) is read differently by the layout's
extraction and by sign-off's. On the 627 trunk nets of release 1.2's revision B the layout's
extraction gave 49% more capacitance and 28% less resistance than sign-off's, against 10% and 2% on
the other nets, and the trunks alone made the hold gap between the two of up to 15 ps (run record
"Area after the floorplan"). Each such trunk also took about five M6 tracks, and M6 is the only
horizontal layer over the macros.

The tree is sized from its loads. The 23,324 flip-flop clock pins present 0.46 fF each, and the 48
SRAM clock pins hang on 32 macro buffers. At SS a BUFx8 reaches the 60 ps slew aim at 35 fF, a
BUFx12 at 50 fF and a BUFx16f at 65 fF. A leaf of 40 flip-flops with 30 um of wire at 0.17 fF/um
loads its buffer with 24 fF, so a BUFx8 drives it with room for routing, and the register tree needs
about 600 such leaves. With four to five loads per trunk buffer, four levels of BUFx12 and BUFx16f
join them to a BUFx16f root at the middle of the south edge, whose farthest register lies about
310 um of wire away. The tree builder gets these cells (BUFx4 to BUFx16f), the root, the slew aim
and a skew limit of 70 ps, and chooses each cell's size from them. The builder holds back about
50 ps of that limit for what legalizing and routing may add, so a limit under that reserve leaves
it no room: with 20 ps it built trees of 1,000 to 1,900 buffers from placements that differed
little, with leaves of a dozen flip-flops behind the clock gates. With 70 ps the builder reports
room, and from release 1.2's placements it built 1,185 buffers in revision A (1,939 with 20 ps)
and 799 in revision B (1,629); sign-off reads a clock skew of 33.6 and 25.2 ps on release 1.3's
layouts. The port registers stay within 30 ps of
their edge's mean, which the flow's check holds. Trees built with every leaf
fixed at a BUFx8 of at most 40 flip-flops came out deeper, with up to 90 ps more insertion delay,
more buffers and less setup slack, so the builder's own choice stands (run record "Power and area
recovery").

Each macro hangs on one BUFx16f beside its clock pins, which the builder balances with the registers
and may neither copy nor resize, so a two-port macro's read and write clocks (``rclk``, ``wclk``)
share one net, and only the wire between the two pins sets them apart, at most 0.7 ps on release
1.4's revision B. Up to release 1.3 the builder copied the buffer of each of the 16 two-port macros
and drove the two pins from different leaves, up to 6.5 ps apart and with the write clock first on
some macros. That matters because a read and a write of the same entry can meet in the merge buffer.
A bounded model check of the whole engine finds one 38 cycles after power-up, under the TMA
Interface's rules on reset, command fields, walker and load responses and credits (sections Reset,
Commands and Handshakes). It does not assume that the L1 keeps the order of requests to one line, so
the trace may rest on a response order that the L1 never gives. In it the drain picks a fresh
unsplit row in the cycle that its line is written, and reads the entry in the row's piece-1 field,
which an unsplit row never writes. The bytes read then are the ones that the load aligner clears,
but that has not been proved for every such read. The macros' model returns the old data, as
Memories says, only when the read clock's edge comes no later than the write clock's, and no
sign-off check bounds the time between the two pins. For the store buffer, no same-entry read and
write was found within 16 cycles of reset, and the unbounded proof did not finish within its time
limit, so its two clocks are kept together as well.

The store buffer's eight macros are clocked one tree stage early. After the tree is built, each of
their buffers takes its input from the net above the leaf that the builder gave it and keeps its
place beside the macro, so the macro's read and write clocks move together. On release 1.4's
revision B they arrive 2 to 19 ps before the registers' mean at FF and 12 to 36 ps before it at SS.
Their write data, mask and address come from registers through at most one gate and need 50 ps of
hold in the macro's model, more than the largest hold cell gives, while their setup slack at SS is
over 300 ps (203 ps at the read inputs). The early clock took the hold buffers at these inputs from
375 at release 1.3 to 241. Lanes 0 and 1, whose new input net leads the registers' mean by only 2 to
3 ps at FF, kept most of theirs. The read data leave the macros earlier by the same amount, which
adds setup slack on the staging read path and leaves over 139 ps of hold at its registers. The merge
buffer stays balanced, because its read address is among revision B's worst setup paths (32.4 ps at
SS in the layout, after an input port's 26.3 ps). An early write clock alone would separate the two
clocks of a macro on which the same-entry read occurs, and was tried but not used (run record
"Release 1.4"). The TLB's macros stay balanced too: clocked a stage early they saved a few hold
buffers but moved north port registers 23 ps from their edge's mean, against a limit of 30 ps.

Hold is repaired in the layout to 7.0 ps above the limit after the tree and on the global routes,
and to 9.5 ps on the extracted wires after routing, at the slow and fast corners of both modes, and
only at the ends that miss that margin. The routed margin lies above the largest gap measured
between the layout's timer and sign-off's parasitics at any end within 40 ps of the limit, 8.54 ps
at a merge buffer write input of revision B on release 1.4's layouts (6.19 ps in revision A, and at
most 7.03 ps at the early store buffer inputs), and the flow check holds the final hold slack to 8.6
ps. On the largest, the path from the write register through one inverter and a long wire to the
macro pin reads 9.2 ps slower on the layout's extraction than on sign-off's parasitics, and the
clock paths agree within 0.7 ps. The margin before routing only sets how much of the padding is done
on estimated wires. With the wide trunks of release 1.2 the gap reached 15.0 ps, and the margin then
had to be 12.5 and 14 ps. At SS the layout's timer reads on average 12 ps less setup slack than
sign-off, and at most 3.7 ps more at any end.

The input ports that feed only flip-flop data inputs, 1,193 of them, get the delay cell HB4xp67 (34
ps at FF with a light load) as their port buffer instead of BUFx2. Their budget's minimum of 0
counts from a register at the mean clock arrival, and the 5% early and late derates on the two clock
paths, which share no cells that the budget can credit, leave each input register about 35 ps short
of hold at FF. In revision B of release 1.3 these registers took 1,793 hold buffers (147
um\ :sup:`2`). The delay cell gives most of that time where the path starts, for 0.029 um\ :sup:`2`
more than a BUFx2. Placement's setup repair resizes some of them to buffers again, and the hold
repair pads a few ahead of their cell: on release 1.4's revision B, 1,032 delay cells remain and 101
input ports have a hold cell first. The other inputs get BUFx2, which the repairs may resize as well
(8 of the 16 ``scan_in`` buffers are hold cells, as at release 1.3). Each macro's constant pins
share one tie cell, which the repair may not split: the merge buffer's write masks had a tie for
each of their 512 pins.

Power
-----

The grid has M1 and M2 rails, straps on M5, M6 and M7 that take at most 10% of the tracks of those
layers, and a mesh on M8 and M9. M8 and M9 carry no signal. The block is a hard macro inside a
core and is fed by the core's M9 mesh over its own M9 straps, which are its power pins.

The macros' stated figures are 16 x 1.5 mW for the TLB macros and 16 x 3 mW for the buffer macros,
72 mW in all. The plan's estimate for the whole block is about 120 mW, which is 190 mA at 0.63 V
and about 4.5 W/mm\ :sup:`2` on the estimated die. The power at SS from the activity of the
workload run is given in the run record "Revision A, first sign-off".

The block's static drop must stay within 3% of 0.63 V, 18.9 mV, on each rail, from its M9 pins to
the cells at SS. The drop from the bumps to those pins belongs to the chip's share of the budget,
because the drops of the two levels add. The M8 and M9 straps are sized from the drop at SS, and
their widths and the measured drop are given in the run record "Revision A, first sign-off".

Macro feed
~~~~~~~~~~

The macros' supply pins are M4 bars across their full width, under their own M5 straps. Each M5
strap meets the M8 mesh through a stacked via, so a macro's current passes through a few stacks
and then along its straps to the bars. The drop is judged at the macros' Liberty power with the
workload's activity plus their stated figures, which is 4.86 mW (7.7 mA) for a TLB macro and
9.58 mW (15.2 mA) for a buffer macro. The sizes below follow from that current and the extraction
rules' resistances (V5 11.8 ohm, V6 and V7 8.2 ohm a cut, M5 0.463 ohm a square).

A stack of n cuts on each level has 28.2/n ohm. Its M6 pad must stay within the layer's maximum
width of 0.64 um, which allows at most 7 rows at the 0.078 um cut pitch, so the cut count is set
by the columns, that is by the strap width. M5 takes widths of 0.12 and 0.216 um, the latter with
three columns, so a stack has 21 cuts (1.34 ohm) against 7 (4.03 ohm) on a 0.12 um strap. From
a stack, a strap feeds the bars above and below it in parallel, with an effective resistance of
2.25 ohm on a 0.12 um strap with two-cut V4 vias and 1.37 ohm on a 0.216 um strap with three-cut
ones (TLB macro, ladder of its 14 bars). The M5 straps of the grid may take 10% of the layer's
tracks, of which the core's straps take 5.9%. Wide macro straps at 2.0 um pitch take 4.3%, so their
pitch is 2.4 um (3.7%). A TLB macro, 6.08 um wide, then has two straps of one rail and three of the
other, and a buffer macro three of each.

The drop at a macro is the drop of the mesh above it plus its current per stack times the stack and
strap resistance. The mesh part (4.9 mV above the TLB band and 8.3 mV above the buffer macros) was
fitted to the grids with 7-cut and 4-cut stacks, whose drops the fit gives within 0.3 mV. It
overestimates the grid with unlimited stacks by 2 mV.

.. list-table::
   :header-rows: 1

   * - Macro feed
     - Stacks a rail on a TLB macro
     - TLB macro drop
     - Buffer macro drop
   * - 0.12 um straps at 1.6 um, 7-cut stacks
     - 3
     - 21.0 mV (3.3%)
     - 17.6 mV (2.8%)
   * - 0.216 um straps at 2.4 um, 21-cut stacks
     - 2
     - 15.3 mV (2.4%)
     - 15.2 mV (2.4%)

The macro straps are therefore 0.216 um wide at a 2.4 um pitch, with stacks of at most 7 rows. The
measured drop is given in the run record "Revision A, closure".

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop, and the design is full scan with clock gating. Sixteen chains
of near-equal length are stitched by location after the first global placement, from ``scan_in``
to ``scan_out`` on the south edge. Each chain runs north through the west half of its strip and
back south through the east half. Within each half it takes the flip-flops of one clock net after
another (the root and each gate's output), each by location, because a hop between two clock nets
always crosses between leaves of the tree. At release 1.0, whose chains ran by location alone, 23%
of the hops joined two clock nets, and a hop between two leaves needed a hold buffer in shift mode
in 4,147 of 8,960 cases, against 50 of 14,348 within one leaf. With the 24,248 registers of the first synthesis at 8 slots, a
chain holds about 1,516, which is 15.2 us of shift at 100 MHz. The chain lengths are given in the run record "Revision A, first sign-off". ``scan_en`` gets a buffer tree.

Clock gates are ``tma_clock_gate`` wrappers of the kit's integrated clock gate, with the test
enable on ``scan_en``, so that shift clocks every flip-flop. The gates of the drain, the aligners and
the slot queue also open while the internal reset is asserted, and the registers behind them have
no reset value. SLVT cells are at most 28% of the cells.

The registers in the table below hold their value in most cycles and are gated after release 1.0.
At release 1.0 the flip-flop clock pins drew 22.6 mW at SS on the workload run, and three quarters
of the 23,324 flip-flops were clocked in every cycle at about 1.15 uW each, although most of them
are written once per command or per row. There is one gate for each write enable (a queue, context
or lookahead entry, or a walk), and none for a single field. The enable is exactly the
condition under which the register was written at release 1.0, and the data input keeps the
release's choice of source, so a register that held its value at release 1.0 has the same value in
every cycle. None of these registers has a reset value, so no reset term is added to their
enables, and they keep their contents through reset as they did at release 1.0. In shift every one
of them is clocked through the test enable.

Registers that are loaded in every cycle stay on the free clock (the dispatch input registers, the
four tile read stages and the tile read data). Gated, they would hold other values in the cycles in
which their valid bit is clear, and no proof against release 1.0 settled that no logic reads them
then.

.. list-table::
   :header-rows: 1
   :widths: 28 9 27 9 9 18

   * - Register
     - Flip-flops
     - Enable
     - In reset
     - In shift
     - Reason
   * - ``u_tile_read.queue[i]`` and ``queue_data[i]``, entries 0 to 4
     - 5 x 675
     - ``queue_push`` and ``queue_write`` = i, or ``queue_pop``
     - holds
     - clocked
     - written once per row and per shift of the queue
   * - ``u_tile_read.queue[5]`` and ``queue_data[5]``
     - 675
     - ``queue_push`` and ``queue_write`` = 5
     - holds
     - clocked
     - written once per row
   * - ``u_tile_read.held[0]``
     - 163
     - ``held_pop``, or ``held_push`` with ``held_count`` = 0
     - holds
     - clocked
     - written once per row
   * - ``u_tile_read.held[1]``
     - 163
     - ``held_push`` with ``held_count`` = 2, or with ``held_count`` = 1 and no ``held_pop``
     - holds
     - clocked
     - written only when the buffer fills
   * - ``u_tile_read.request``, ``trf_rd_treg``, ``trf_rd_row``
     - 170
     - ``head_move``
     - holds
     - clocked
     - written once per row
   * - ``u_cmd.ctx_op``, ``ctx_base``, ``ctx_rows``, ``ctx_bytes``, ``ctx_treg``, ``ctx_start``, ``expected``, per context
     - 8 x 85
     - ``alloc_vec[c]``
     - holds
     - clocked
     - written once per command
   * - ``u_cmd.ctx_stride``, per context
     - 8 x 48
     - ``alloc_vec[c]``, or ``config_vec[c]`` for a read
     - holds
     - clocked
     - written once per command, or by its configuration read
   * - ``u_tla.entry_ctx`` to ``entry_cross``, ``entry_va`` among them, per entry
     - 8 x 66
     - ``accept`` and ``tail`` = i
     - holds
     - clocked
     - written once per row
   * - ``u_tla.piece_ppn``, per entry and piece
     - 16 x 40
     - the piece's lookup result, or a walk answer that it takes
     - holds
     - clocked
     - written once or twice per row
   * - ``u_tla.xl_ctx`` to ``xl_fault_cause``
     - 161
     - ``pop``
     - holds
     - clocked
     - written once per row
   * - ``u_tla.ptw_req_vpn``, ``ptw_req_asid``, ``ptw_req_store``, ``walk_vpn_before``, ``walk_replace``, ``walk_way``
     - 92
     - ``request_start``
     - holds
     - clocked
     - written once per walk
   * - ``u_tla.response_ppn``, ``response_perm``, ``response_fault``
     - 45
     - ``ptw_rsp_valid``
     - holds
     - clocked
     - written once per walk

The table adds 52 gates in front of 7,076 flip-flops of the RTL. Synthesis keeps 7,061 of them,
because the ``treg`` field of ``held`` is constant and ``entry_last`` and ``xl_last`` are never
read. A piece's PPN is written by its lookup when the entry is in the lookup stage (piece 1 only
for a row that crosses a page), or by a walk answer that it waits for and may take, and never in
the cycle in which its entry is allocated.

The registers behind these gates are packed arrays, because each entry has its own clock. An
unpacked array written under several clocks is read by Yosys as a memory with one write port per
clock, which its memory mapping leaves unmapped.

Spare cells
-----------

The block carries spare cells, so that a logic fix after tapeout can be made by changing metal and
via masks only. They are placed in groups of nine on a grid of 20 um west to east by 25 um south to
north, starting half a pitch inside the core's south-west corner. A group lies in one row, at most
5 um from its grid point, and is made wherever its point lies clear of the macros' halos and the
monitor keep-out. A cell in a grid cell that has a group lies at most about 16 um (half the grid's
diagonal) from it, and one beside a macro about one pitch farther, so a patch needs only short new
wires.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Kind
     - Cell
     - Use in a fix
   * - Inverter
     - INVx1
     - Inverts a signal, or the select of the multiplexer.
   * - Buffer
     - BUFx2
     - Rebuffers a net that a fix lengthens.
   * - NAND and NOR
     - NAND2xp5, NOR2xp67
     - Adds or removes a term of either polarity.
   * - AND-OR-invert and OR-AND-invert
     - AOI22xp5, OAI22xp5
     - Two two-input terms in one cell.
   * - Multiplexer
     - AO22x1
     - A 2:1 multiplexer with the group's inverter on its select; the library has no mux cell.
   * - Flip-flop
     - SDFHx1
     - A register of the kind in the scan chains, already on the clock tree.
   * - Tie
     - TIELOx1
     - Holds every input of the group low.

Every cell has the regular threshold, which the bulk of the logic has, so the SLVT share is
unchanged and the spares' leakage is small. The inputs of each group, the flip-flop's data, scan
input and scan enable among them, are tied low by the group's own tie cell, and every output is
open. The flip-flop's clock is on the block's clock, so that a fix needs no clock wire and the
clock tree is built and balanced with it as a sink; it is off the scan chains. The groups are
fixed in place before global placement, and no stage removes, moves or resizes them.

Revision A has 60 grid points, of which 15 lie in a macro's halo or the keep-out and one has no
free row span within the search distance, so it has 44 groups and 396 spare cells, 43 um\ :sup:`2`
in all (0.98 um\ :sup:`2` a group). They are part of revision A's scan-inserted netlist, from which
revision B starts: revision B places the same 44 groups at the same grid points, which all lie
inside its narrower core. The flow's report counts the spares apart from the other cells, and its
check holds them fixed, with the same master, place, orientation and connections from placement
to the end.

Verification
------------

The self-checking testbench drives ``tma`` at its ports as the TMA Interface gives them. It models
dispatch, the L1 (round trip, jitter, credit gaps, buffer depth, and a slow page or two slow
lines), the page walker (latency and ready rate, with the page table read as it takes a request)
and the tile register file (ready rate on both ports). A reference inside the testbench advances in dispatch order and checks every
completion and every tile register write, and memory and the tile registers after each step. The L1 model fails a request sent without a credit, a slot
number above ``ENTRIES`` - 1, a load slot reused before its response, and a load with a store's
mask or data. The walker model fails a request taken while a walk is outstanding. In every run the
valid and ready outputs must be known after reset and low during it. A run is chosen with
``+test``, and ``+then`` names further tests that follow in the same run, each after a reset of
the engine. ``signoff run --only lock,design,bench`` runs all twelve, ``backpressure`` with seed 3
and ``random`` with seed 7, and five of them with further tests: ``faults`` then ``walk_faults``
and ``lookahead_causes``, ``tlb`` then ``replacement``, ``split`` then ``split_rate`` and
``stale_piece``, ``slow_l1`` then ``mixed_rate``, and ``coalesce`` then ``join_drain`` and
``row_table_full``. The ``largest`` test needs the 56-slot build and runs only through
``make bench-largest``. The cases named in the table are those of the Design Review.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - 48 back-to-back 16-row tiles of aligned 64-byte load rows over 8 registers, at a round trip
       of exactly ``SLOTS`` with 64 credits, after the translations have been loaded.
     - Prints ``FIGURE lines_per_kcycle``, the lines that the L1 port took per 1000 cycles between
       the first and last 64 requests, and fails below 990. Its activity is used for power.
   * - ``slow_l1``
     - The same at round trips of ``SLOTS`` + 1 and ``SLOTS`` + 8.
     - Each rate is within 2% of (``SLOTS`` + 2) / (R + 2) per 1000 cycles. The rates are printed
       as ``FIGURE slow_l1_by_one_lines_per_kcycle`` and ``FIGURE slow_l1_lines_per_kcycle``.
   * - ``mixed_rate``
     - After ``slow_l1``: 127 credits and every page walked for a store, then 96 tiles of 16
       aligned 64-byte rows at stride 64, loads and stores in turn, at every round trip from 1 to
       ``SLOTS``.
     - At least 990 lines per 1000 cycles at each round trip, counted over 1000 cycles after the
       first 300 of the stream.
   * - ``split``
     - Loads and stores at every byte offset, with lengths that cross lines and pages. Three tiles
       of split load rows while the tile register file takes no writes.
     - The drain bound of 6 cycles on every load row (R11). At least 64 load lines, the merge
       buffer's capacity, are sent before the engine stops.
   * - ``split_rate``
     - After ``split``: set up as ``mixed_rate``, then 48 load tiles of 16 rows of 64 bytes at
       byte 32 of a line, stride 128, so that every row is split, at every round trip from 1 to
       ``SLOTS``.
     - At least 990 lines per 1000 cycles at each round trip, counted as in ``mixed_rate``.
   * - ``stale_piece``
     - After ``split_rate``: for each of the drain table's 64 entries, after a reset, a split row in
       the entry, 63 rows of which enough are split to bring the slot number of its piece 1 round to
       the next split row's piece 0, slots filled on a slow page, and a split row in the same entry
       whose piece 1 waits for a slot until piece 0's response.
     - The row's data, which a response on the entry's stale slot number would corrupt.
   * - ``coalesce``
     - Loads and stores at strides 0, 16 and 32, overlapping rows in program order, loads and
       stores on one line in sequence, and stride-0 tiles at every round trip from 2 to 24. Split
       rows whose pieces join two slots in the cycles their responses arrive, at round trips 1 to
       4 and at each of the 64 positions of the drain's row table. The same join in each of the 64
       positions with the next response on the slot number that piece 1 of the position's last
       row used.
     - Data and store order where pieces join (R4, R5), and every row finishing. A row whose
       second piece joined in its response cycle takes that line from its own response, not from
       a later response on the slot number.
   * - ``join_drain``
     - After ``coalesce``: a load row A on lines X and X + 1, with X + 1 answering 60 cycles after
       its request, and a row B of 8 bytes on X, accepted 1 to R + 7 cycles after A. Then rows A1
       on X - 1 and X and A2 on X + 1 and X + 2, with X - 1 and X + 2 slow, and a split row B on
       X and X + 1, accepted 2 to R + 8 cycles after A1. Round trips of 2, 4 and 8, fresh lines in
       every trial.
     - The drain bound of 6 cycles on every row (design review L6), 175 rows in all, including
       the trials in which B's pieces join their slots in the response cycles. The run fails if a
       sweep does not reach the last cycle in which B joins.
   * - ``row_table_full``
     - After ``join_drain``: a load row S whose line answers 200 cycles late, then five tiles of 16
       aligned 64-byte load rows at stride 64 on fresh lines, at a round trip of 4. S at positions
       0, 37 and 63 of the drain's row table on one line, and split at 20 and 50 with piece 0 or
       piece 1 slow, each after a reset.
     - Exactly 63 load requests behind S between S's request and its response, since the table
       holds S and 63 more, and fewer fail as a sign that the table did not fill. The data and
       completion of every row, 575 in all, and the drain bound on S.
   * - ``faults``
     - A fault with rows in flight. Row 5 faulting while row 3 walks, with the walk answering good
       and faulting (R7). A store held valid across the fault completion (R8) and the sticky flush.
       Faults on piece 1 (R18), and piece 0 winning when both fault. Restart from the faulting
       row. A younger command faulting while an older one walks (S3). An older row's walk fault
       held in the lookahead behind a store stalled at the tile register read port, with a
       younger row on a page without read permission. No row behind a faulted row walks, so the
       younger row makes no walk and the case of its walk answering is not reached. A stale
       fault-clear write.
     - Completion fields, mask and restart data.
   * - ``walk_faults``
     - After ``faults``: load and store tiles of 8 to 16 rows of 64 bytes at stride 64 on one
       page missing from the TLB, whose walk answers with a walk fault, without the permission or
       good, at walk latencies of 1, 2, 4, 8, 16 and 30.
     - Exactly one walk of the page for each tile (a store walk for a store), then the fault
       completion or done.
   * - ``lookahead_causes``
     - After ``walk_faults``: a store that faults on a cached entry without write permission, on
       piece 0 or piece 1, at each of the eight lookahead positions, with 0 to 5 rows and then a
       load behind it that waits for a slow walk of a write-only page and takes a read fault.
     - The store's completion with the write cause, and one walk of the write-only page.
   * - ``tlb``
     - One walk for each missing page, 8 and 16 rows in one page (R16), the store walk rule (S5),
       an invalidation behind a stalled load (R9), address-space tags, 256 entries and eviction. A
       page moved between a load's walk and a store's walk of it, with the store looked up after
       the load's refill, and with the store waiting for the load's walk on piece 0 and on piece 1
       in every lookahead entry.
     - Walk counts for loads and stores. After the store's refill a load sees the new page alone,
       because the refill replaces the load's entry.
   * - ``replacement``
     - After ``tlb``: pages A, B, C and D of one set filled by load walks with the set's pointer
       back at A's way, then a load or a store of one row on page X of the same set and a store
       of one row on A 1 to 12 cycles after it, at walk latencies 1 to 6. Then loads of X, A, C
       and D.
     - One walk of X and one store walk of A. The last four loads make no walk, because X's
       refill takes A's way by round robin and A's store refill takes B's.
   * - ``scoreboard``
     - A load then a store of one register (R3). Two loads of one register with the older slow in
       the cache or in its walk, then a store (S2). A store behind a walking load (S1). A slow
       2-row load and a store from the same register with 0 to 6 packets between them, with the
       load in each of the 8 contexts. Mixed traffic on few registers.
     - Tile register order between commands.
   * - ``backpressure``
     - A random mix with ready at 40% on both tile register file ports and the walker, 50% credit
       gaps, 16 credits, and a round trip of ``SLOTS`` + 20 with jitter.
     - Every check under stalls.
   * - ``reset``
     - Reset after traffic. Six resets in mid-traffic with dispatch held valid (R17). A reset in
       each cycle of every handshake. Credits in the first cycles after reset and during reset
       (R6). A long reset. Three of the protocol traces below, each after a reset that returns no
       credits.
     - Registers, counter and flush cleared. The first packet accepted at edge m + 3. Credits
       after reset counted and credits during reset lost. The order of requests in the fast-path
       trace.
   * - ``config``
     - Every register read and written, writes to read-only registers, unknown addresses, the
       address-space and invalidation barriers, and the fault-clear register during a flush.
     - Read data, the exact lines count when idle, walk counts at the barriers. A read of 0x010
       during a flush completes flushed with data 0.
   * - ``model``
     - Replay of the 12 cases of the reference model, which ``model/gen_cases.py`` writes to
       ``tests/cases``.
     - Completions, final tile registers, memory, and walk counts where the case fixes them.
   * - ``random``
     - A seeded random mix of loads, stores, faults and configuration packets.
     - Every check.
   * - ``largest``
     - At 56 slots only: set up as ``mixed_rate``, then load tiles as in ``workload`` at round
       trips of 54 to 57, and split-row tiles as in ``split_rate`` at 56.
     - At least 990 lines per 1000 cycles up to a round trip of 56, and within 2% of
       (``SLOTS`` + 2) / (R + 2) at 57.

All twelve runs, with ``row_table_full`` in the ``coalesce`` run, pass in
``signoff run --only bench,coverage,mutants`` on the RTL of release 1.6, with the rates given
under Sizing and throughput and a largest drain latency of 6 cycles over the rows that the
``split``, ``join_drain`` and ``row_table_full`` tests check.

Protocol traces
~~~~~~~~~~~~~~~

Each counterexample of the pipeline model has a directed test. The three that depend on credits
start from a reset in which the L1 returns no credits, so the engine holds none while the rows
allocate. The L1 then sends one credit a cycle, the first one 0 to 19 cycles after the last packet
is accepted, so that the first credit falls at a different point of the allocation each time.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Counterexample
     - Run
     - Test
   * - Store request carries stale staging data
     - ``reset``, ``coalesce``
     - Store tiles of 32-byte rows at strides 32 and 0, then a load of the lines written. The
       ``coalesce`` run repeats the strides over its sweep of round trips.
   * - Request out of allocation order
     - ``reset``
     - A store to line A, then one load tile whose rows fall on lines A, A and B. The L1 must see
       exactly three requests, in this order: the store to A, the load of A and the load of B.
   * - No free slot for a piece of an allocated row
     - ``reset``
     - Load rows on ``ENTRIES`` - 1 consecutive lines, then a split store into the last of these
       lines and the next, then loads of both lines.
   * - Every row finishes
     - ``coalesce``
     - Stride-0 load tiles at every round trip from 2 to 24, and split rows whose pieces join two
       slots in their response cycles.

Mutation and coverage
~~~~~~~~~~~~~~~~~~~~~

Coverage and mutants are run with ``signoff run --only bench,coverage,mutants`` on release 1.6's
RTL, with the command's own draw of mutants. The figures are the same with and without the
``row_table_full`` test.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Check
     - Result
     - Limit
   * - Line coverage
     - 99.8% (1,175 of 1,177)
     - 90%
   * - Branch coverage
     - 99.8% (428 of 429)
     - 90%
   * - Mutants, all logic
     - 27 of 30 caught, survivors 4, 26 and 27
     - 26 (85%)
   * - Mutants, control logic
     - 17 of 20 caught, survivors 94, 105 and 110
     - 14 (70%)

Mutants that the command proves equivalent or sets aside by its rules are not counted. The table
below gives every mutant that survived a first full pass, numbered as in the command's report of
release 1.6 (the rows of mutants 4, 26 and 27 were first written at release 1.0, where they were
numbered 5, 26 and 27).
Each test that kills one was seen to fail on that mutant and to pass without it. The equivalence
jobs compare a synthesis of the mutated RTL with the RTL from reset, with the macros compared at
their pins, and are run by ``tools/mutant_equivalence.py``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Location and change
     - Outcome
   * - 4
     - Row generator, ``pipeline_empty``: the term ``!row_valid`` held at 1.
     - Survives, not proved. The configuration barrier also needs the lookahead idle and its
       output register empty in this cycle and the one before. A row that the lookahead took in
       the cycle before keeps it busy. A row held back means a walk answer, which keeps the
       lookahead busy, or a full lookahead, which moves its head into the output register. The
       barrier therefore never rises while the row stage holds a row, and no port changes. Job
       ``tools/mutant_row_barrier.yaml`` found no relation between the registers within a
       budget of 15 minutes (no answer).
   * - 26
     - Lookahead, reset of ``tlb_next_way``: the reset of bank 1, set 0 is written to bank 0,
       set 0, so that pointer keeps its value through a reset.
     - Survives, and cannot be proved while the macros are compared at their pins. Only the way
       of bank 1, set 0 that fills first changes. Ways are replaced round robin, a hit is found in
       any way and the valid bits are reset, so the ports see the same translations and walks.
       Job ``tools/mutant_tlb_pointer.yaml`` finds the write enable of the tag macro of bank 1,
       way 0 differing after 50 cycles, which is a macro pin and no port.
   * - 27
     - Slot queue, reset of ``free_list``: bit 0 of the value of entry 29 inverted (28).
     - Survives, not proved. The free list holds at most ``ENTRIES`` (10) slots, its read pointer
       starts at 0 and its write pointer at 10, so entry 29 is written by a freed slot before the
       read pointer reaches it. Job ``tools/mutant_free_list.yaml`` found no relation between the
       registers within a budget of 40 minutes (no answer).
   * - 14
     - Lookahead, ``piece_cause``: the cause that a walk answer writes into entry 1 for a piece
       without the permission goes to entry 3.
     - Killed by the ``faults`` run's ``lookahead_causes`` test. A store faults on a cached entry
       without write permission while a load behind it takes a read fault from a walk; the store's
       completion reports the read cause that the load's answer wrote into its entry.
   * - 21
     - Drain, ``known_next``: a row's second piece counted as known before it is recorded (row 53).
     - Killed by the ``split`` run's ``stale_piece`` test. Piece 1 of a split row in drain entry 53
       waits for a slot until piece 0's response, which comes on the slot number that piece 1 of
       the entry's last row used, and the row is written with the wrong line. The ``coalesce``
       run's stale slot case, which killed this kind of mutant at release 1.4, does not reach it
       with release 1.5's allocation timing.
   * - 94
     - Slot queue, line 539: ``first_valid`` held at 0 in ``issue_idle``, so a piece can take the
       fast path while a request waits in the pick stage.
     - Survives, not analysed. No run allocates a new slot with a credit in a cycle in which the
       issue queue is empty and the pick stage holds a request.
   * - 105
     - Lookahead, line 559: the condition ``accept & (tail == i[2:0])`` inverted in the update of
       ``piece_replace`` of entry 4, piece 1, so a waiting store piece is not marked for
       replacement when a load walk of its page answers.
     - Survives, not analysed. The ``tlb`` run killed it at release 1.4; its case, a store that
       crosses into a page whose load walk is out, now meets the refill records' clearing.
   * - 110
     - Slot queue, line 383: a store slot freed from the fast path or the staging read is not
       marked invalid.
     - Survives, not analysed. The slot stays valid and closed until it is allocated again.

A one-line fault outside the command's draw compares ``done_row`` with the drain table's head by
``!=`` in ``head_leaving``, so the head steps past a waiting row whenever a younger row lands, and
the tail later writes over that row's entry. Of the twelve runs only the ``coalesce`` run's
``row_table_full`` test kills it. In the sign-off bench the drain's assertion that a row is taken
only in a free entry stops the ``coalesce`` run when the 64th row behind the waiting row is
recorded. With assertions off in the simulator, the test counts 80 load requests behind the
waiting row instead of 63, and the waiting row's command never completes.

The testbench leaves some things to other checks or does not yet do them:

* It never starts from a random internal state. Reset from an unknown state is covered by the
  four-state reset simulation of the RTL and the gate netlist, in which every register starts
  unknown.
* Walk counts are checked only where the TMA Interface fixes them. Elsewhere the number of walks
  is free.
* The stale rule is tested with a fault-clear write sent well before the fault completion, not at
  the last edge before the completion is sampled or at the edge that samples it.
* The protocol traces are reached by sweeping the first credit's delay, the round trip and the
  position in the drain's table. The testbench does not check that any one point of a sweep
  reproduces the cycles of the model's trace.
* The stale slot test of the ``coalesce`` run and the ``stale_piece`` test rely on the slot queue
  handing freed slots out again in the order of their responses, which the TMA Interface leaves
  free. With another order the tests still check data but may no longer reach their case, and the
  ``coalesce`` run's case is not reached with release 1.5's allocation timing.
