TMA Interface
=============

The tile memory-access engine ``tma`` moves tile rows between the L1 data cache and the tile
register file of one core. Dispatch sends it load, store and configuration packets on one
valid/ready link, and the engine returns exactly one completion for each packet, in dispatch
order. Row addresses are virtual. The engine translates them in its own TLB, asks the core's page
walker for the pages it misses, and sends 64-byte line requests to the L1 over a credit link. Load
rows are written to the tile register file and store rows are read from it.

All ports are synchronous to ``clk``. Every output is driven from a flip-flop, or from the AND of
two flip-flops. Every input is registered before use, except six. The three ready inputs
(``ptw_req_ready``, ``trf_wr_ready`` and ``trf_rd_ready``) go straight to handshake logic, and
``dsp_valid`` goes straight to the accept that sets the context count and the next ``dsp_ready``.
``ptw_rsp_valid`` is the enable of the walk response register's clock gate, and ``scan_en``
drives the scan multiplexers and the test enable of every clock gate. Addresses are 48-bit
virtual and 52-bit physical, lines are 64 bytes and pages are 4 KiB.
``SLOTS`` is the build parameter of the request-slot queue (8 by default, 8 to 56 accepted), and
``ENTRIES`` = ``SLOTS`` + 2 is the number of slot numbers in use.

Ports
-----

Directions are seen from the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 833 ps. It is also the scan shift clock in test.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It is also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.
   * - ``dsp_valid``
     - in
     - 1
     - Dispatch packet valid.
   * - ``dsp_ready``
     - out
     - 1
     - The packet is accepted at a rising edge where ``dsp_valid`` and ``dsp_ready`` are both 1.
   * - ``dsp_op``
     - in
     - 2
     - Packet kind (see Encodings).
   * - ``dsp_base``
     - in
     - 48
     - Tile base virtual address. For configuration packets, ``dsp_base[11:0]`` is the register
       address.
   * - ``dsp_stride``
     - in
     - 48
     - Row stride in bytes, taken modulo 2\ :sup:`48` (0 is allowed). For a configuration write it
       is the write data.
   * - ``dsp_rows``
     - in
     - 5
     - Rows in the tile, 1 to 16.
   * - ``dsp_bytes``
     - in
     - 7
     - Bytes in each row, 1 to 64.
   * - ``dsp_treg``
     - in
     - 3
     - Tile register, 0 to 7.
   * - ``dsp_start``
     - in
     - 4
     - First row to move, the restart point after a fault.
   * - ``cpl_valid``
     - out
     - 1
     - One-cycle completion pulse. There is no backpressure.
   * - ``cpl_status``
     - out
     - 2
     - Completion status (see Encodings).
   * - ``cpl_cause``
     - out
     - 2
     - Fault cause (see Encodings).
   * - ``cpl_row``
     - out
     - 4
     - Faulting row F when the status is fault, else 0.
   * - ``cpl_addr``
     - out
     - 48
     - Virtual address of the faulting piece when the status is fault, else 0.
   * - ``cpl_mask``
     - out
     - 16
     - Bit r is set for each row r of the command that finished.
   * - ``cpl_data``
     - out
     - 48
     - Configuration read data, else 0.
   * - ``ptw_req_valid``
     - out
     - 1
     - Walk request.
   * - ``ptw_req_ready``
     - in
     - 1
     - The walker takes the request at an edge where valid and ready are both 1.
   * - ``ptw_req_vpn``
     - out
     - 36
     - Virtual page number, VA[47:12].
   * - ``ptw_req_asid``
     - out
     - 16
     - Current ASID.
   * - ``ptw_req_store``
     - out
     - 1
     - The walk is requested for a store.
   * - ``ptw_rsp_valid``
     - in
     - 1
     - One-cycle walk response.
   * - ``ptw_rsp_ppn``
     - in
     - 40
     - Physical page number, PA[51:12].
   * - ``ptw_rsp_perm``
     - in
     - 4
     - Bit 0 read, bit 1 write. Bits 3:2 are attributes, stored in the TLB and not checked.
   * - ``ptw_rsp_fault``
     - in
     - 1
     - The page has no valid translation.
   * - ``l1_req_valid``
     - out
     - 1
     - Line request. It is sent only while a credit is held, and each request uses one credit.
   * - ``l1_req_store``
     - out
     - 1
     - 1 for a store, 0 for a load.
   * - ``l1_req_addr``
     - out
     - 46
     - Physical line address, PA[51:6].
   * - ``l1_req_mask``
     - out
     - 64
     - Byte mask of a store. It is all ones for a load.
   * - ``l1_req_data``
     - out
     - 512
     - Store data, byte k in bits 8k+7 to 8k. It is 0 for a load.
   * - ``l1_req_slot``
     - out
     - 6
     - Slot number, 0 to ``ENTRIES`` - 1, returned with the load response.
   * - ``l1_req_credit``
     - in
     - 1
     - One credit in each cycle in which it is 1.
   * - ``l1_rsp_valid``
     - in
     - 1
     - Load response. Stores get none.
   * - ``l1_rsp_slot``
     - in
     - 6
     - Slot number of the request.
   * - ``l1_rsp_data``
     - in
     - 512
     - The line, byte k in bits 8k+7 to 8k.
   * - ``trf_wr_valid``
     - out
     - 1
     - Tile register file row write.
   * - ``trf_wr_ready``
     - in
     - 1
     - The write is accepted at an edge where valid and ready are both 1.
   * - ``trf_wr_treg``
     - out
     - 3
     - Tile register written.
   * - ``trf_wr_row``
     - out
     - 4
     - Row written.
   * - ``trf_wr_data``
     - out
     - 512
     - Row data. Byte i is row byte i, and bytes at i >= the row's byte count are 0.
   * - ``trf_rd_valid``
     - out
     - 1
     - Tile register file row read, for stores.
   * - ``trf_rd_ready``
     - in
     - 1
     - The read is accepted at an edge where valid and ready are both 1.
   * - ``trf_rd_treg``
     - out
     - 3
     - Tile register read.
   * - ``trf_rd_row``
     - out
     - 4
     - Row read.
   * - ``trf_rd_data``
     - in
     - 512
     - Row data, valid in the cycle after the accepting edge.

Handshakes
----------

On the valid/ready links (``dsp``, ``ptw_req``, ``trf_wr`` and ``trf_rd``) a transfer takes place
at a rising edge where valid and ready are both 1. Dispatch may raise ``dsp_valid`` at any time and
may change or withdraw a packet that has not been accepted. The engine holds ``ptw_req_valid`` and
``trf_wr_valid`` with their fields unchanged until they are accepted. A tile register read can be
withdrawn before it is accepted, when a fault kills the store row behind it (see Faults and the
flush). A read has no side effect, so the tile register file needs no rule for this case.

``dsp_ready`` is 1 while one of the eight command contexts is free. A context is held from
acceptance to completion, so at most eight packets are in the engine. ``dsp_ready`` is 1 again in
the cycle of the completion that frees a context.

The completion link has no ready. ``cpl_valid`` is 1 for exactly one cycle for each packet, and
the other ``cpl_`` fields are valid in that cycle. Completions can come in consecutive cycles.

The walker takes one request at a time. The engine raises ``ptw_req_valid`` only when no walk is
outstanding, and a walk is outstanding from the accepting edge through the cycle in which
``ptw_rsp_valid`` is 1. The walker must answer every accepted request with exactly one response.
A walk response can come in any cycle after the accepting edge, and a load response in any cycle
after its request.

The L1 request link is credit based. The engine counts credits, and the count is 0 after reset.
A request uses one credit, and the L1 returns one credit for each buffer place that it frees. The
L1 returns its buffer depth as credits after reset, and the depth must be at most 127, the
largest count the engine holds. ``l1_req_credit`` is retimed by two flip-flops, so a credit sampled
at edge e can send a request on ``l1_req_valid`` from edge e + 3 at the earliest. A load request
gets exactly one response with its slot number, and responses to different slots can come in any
order. A slot number is never reused for a load request before the response to the previous load
on it has arrived. The L1 must keep the order of requests to one line and must send no response
for a store.

Commands
--------

A load or store command moves the tile rows r = ``start`` to ``rows`` - 1 of register ``treg``. A
command with ``start`` >= ``rows`` moves nothing and completes done with an empty mask, unless it
is flushed (see Faults and the flush). Row r has the virtual address A(r) = ``base`` + r *
``stride`` modulo 2\ :sup:`48` and ``bytes`` bytes. The byte addresses A(r) + i are also taken
modulo 2\ :sup:`48`.

* A load sets byte i of tile row r to memory byte A(r) + i for every i < ``bytes``, and to 0
  above.
* A store sets memory byte A(r) + i to byte i of tile row r for every i < ``bytes``. Other
  memory bytes are unchanged.

A row is split at its line boundary into at most two pieces. Piece 0 covers the bytes from A(r) to
the line boundary or the end of the row, whichever comes first, and piece 1 holds the rest. The
address of piece 1 is the line boundary. A page crossing always falls on a line boundary, so each
piece lies in one page. Each piece becomes at most one line request, and pieces of several rows
can share one request (see Ordering).

Dispatch never sends ``rows`` outside 1 to 16 or ``bytes`` outside 1 to 64 in a load or store
command. The fields ``rows``, ``bytes``, ``treg`` and ``start`` are ignored for configuration
packets.

Translation and permissions
---------------------------

The virtual page number is VA[47:12] and the physical address is {PPN, VA[11:0]}. The line
address on ``l1_req_addr`` is PA[51:6]. Translations are kept in a TLB of 256 entries and 4 ways.
It has two banks chosen by VPN[0] and 32 sets in each bank chosen by VPN[5:1]. An entry is tagged
with VPN[35:6] and the ASID, so a change of ASID needs no invalidation. Replacement is round robin
in each set. An invalidation leaves each set's pointer in place, and a refill takes the pointer's
way even when another way is invalid.

A load needs ``perm[0]`` and a store needs ``perm[1]``. A piece without the permission takes a
permission fault. An entry records whether its walk was requested for a store. A store that hits an
entry whose walk was requested for a load treats it as a miss and walks again with
``ptw_req_store`` = 1, and the refill replaces that entry. A store's refill takes the way of its
page's load entry and leaves the pointer in place. When another refill has replaced that entry
meanwhile, it takes the pointer's way like any other refill. A load may use either kind of entry.
Walk faults are not cached, so the next access to that page walks again.

Translation runs up to eight rows ahead of allocation with one walk outstanding. A missing piece
whose page is being walked waits for that walk instead of requesting its own. A store piece waits
only for a store walk of its page. Every piece that waits for a walk takes its result, including a
fault. A tile whose rows all lie in one page that is missing from the TLB therefore makes exactly
one walk. No walk is requested for a row behind the faulting row F (see Faults and the flush),
because the fault kills that row. A piece of F that misses while its other piece has faulted is
still walked.

Encodings
---------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Value
     - Meaning
   * - ``dsp_op``
     - 0
     - Tile load
   * -
     - 1
     - Tile store
   * -
     - 2
     - Configuration write
   * -
     - 3
     - Configuration read
   * - ``cpl_status``
     - 0
     - Done
   * -
     - 1
     - Fault
   * -
     - 2
     - Flushed, without effect
   * - ``cpl_cause``
     - 0
     - None
   * -
     - 1
     - Walk fault (the walker answered with ``ptw_rsp_fault``)
   * -
     - 2
     - Load without read permission
   * -
     - 3
     - Store without write permission

Completions
-----------

Every packet gets exactly one completion, in dispatch order. The fields depend on the status and
the packet kind.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 10 16 16

   * - Packet and status
     - ``status``
     - ``cause``
     - ``row``
     - ``addr``
     - ``mask``
     - ``data``
   * - Load or store, done
     - 0
     - 0
     - 0
     - 0
     - rows ``start`` to ``rows`` - 1
     - 0
   * - Load or store, fault
     - 1
     - cause
     - F
     - piece VA
     - rows ``start`` to F - 1
     - 0
   * - Configuration write, done
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Configuration read, done
     - 0
     - 0
     - 0
     - 0
     - 0
     - register
   * - Any packet, flushed
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0

A load row finishes when it has been written to the tile register file. A store row finishes when
every piece of it has been issued to the L1, in its own request or in one that it joined. A load
or store command completes done once every row from ``start`` to ``rows`` - 1 has finished.

Configuration registers
-----------------------

A configuration packet addresses a register with ``dsp_base[11:0]``. A write takes its data from
``dsp_stride``, and a read returns the register in ``cpl_data`` with status done.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Address
     - Register
     - Access
     - Function
   * - 0x000
     - ASID
     - read/write
     - 16-bit address space identifier in bits 15:0, used for every later translation and walk.
       Bits 47:16 are ignored on a write and read as 0. It resets to 0.
   * - 0x008
     - TLB invalidate
     - write
     - A write clears all 256 valid bits in one cycle. Reads return 0.
   * - 0x010
     - Fault clear
     - write
     - A write clears the flush (see Faults and the flush). Reads return 0.
   * - 0x018
     - Identification
     - read
     - {32'h0, 8'd\ ``SLOTS``, 8'h01}, which is 0x0801 at 8 slots.
   * - 0x020
     - Lines
     - read
     - 48-bit count of L1 requests issued since reset, wrapping at 2\ :sup:`48`.

A write to any other address, or to a read-only register, is ignored. A read of any other address
returns 0.

A configuration packet is a barrier. It runs only once every row of every earlier command has
passed the allocation point, that is, has been allocated into the slot queue or taken as a fault.
No row of a later packet is generated before it has run. Earlier commands can still be moving data
when it runs, and its completion keeps dispatch order.

Faults and the flush
--------------------

Faults are taken in row order at the allocation point, which every row of every command passes in
dispatch order. The first row of a command that arrives there with a fault is row F. Row F is not
allocated, and every row behind it is killed, that is the later rows of the same command and every
younger packet. The sticky flush is set at the same time.

The command completes with status fault once every row of it that allocated has finished and no
walk is outstanding. It reports row F, the cause and the address of the faulting piece. The address
is A(F) when piece 0 faults and the line boundary when only piece 1 faults. When both pieces
fault, piece 0 is reported with its cause. Because allocation is in order, rows ``start`` to F - 1
have all allocated and finished, so the mask holds exactly those rows. Rows from F on are not moved
(a load leaves those tile register rows unchanged, and a store writes no byte of them). Because no
row of a younger command allocates before row F has reached the allocation point, a younger
command never reports a fault while an older one is unfinished, and the flush never touches an
older command.

Every packet younger than the faulting command completes as flushed (status 2, mask 0), with or
without rows and configuration packets included, up to the first fault-clear write that is not
stale. No younger configuration packet can have run before the fault was found, because it waits
until every row of every earlier command has passed the allocation point.

While the flush is set, every packet that reaches the row generator completes as flushed, without
effect, except a fault-clear write. A fault-clear write runs only when it is the oldest packet in
the engine. It clears the flush and completes done. A fault-clear write when the flush is not set
completes done and has no effect.

Let s be the edge at which the fault completion is sampled, with ``cpl_valid`` = 1 and
``cpl_status`` = 1. A packet accepted at edge s - 1 or earlier is stale and completes as flushed,
a stale fault-clear write included. A packet accepted at edge s or later is not stale. Dispatch
therefore sends the fault-clear write once it has seen the fault completion, and then the
restarted command with ``start`` = F.

Ordering
--------

The table gives the outcome wherever two requests can meet on one address or resource. Where the
order is free, the testbench must accept every order listed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two load rows on one line, in one command or in two
     - Both rows get the line's data. The second piece joins the request of the first while the
       youngest request for that line is a load whose response has not yet arrived, and
       otherwise it sends a request of its own. The number of L1
       requests is therefore free, and the lines register counts the requests actually sent.
   * - Two store rows on one line
     - The second piece joins the youngest store request for the line if that request has not been
       picked for issue, and the masks are merged. A request that goes to the L1 straight from the
       allocation point counts as picked there. Where the pieces overlap, the younger row's bytes
       are sent. Otherwise the second piece is sent in a later request. In both cases the L1
       receives the stores to every byte in program order, and the younger row's bytes are the
       ones left in memory.
   * - A store and a later load to one line
     - The load never joins a request older than the store's, and requests issue in allocation
       order, so the load's request reaches the L1 after the store's and the load returns the
       stored bytes.
   * - A load and a later store to one line
     - The store never joins a load request. Its request reaches the L1 after the load's, so the
       load returns the data from before the store.
   * - Rows of one command on one address (``stride`` 0, or a stride below the row length)
     - A load writes every row with the same memory data. A store leaves the bytes of the highest
       row in memory.
   * - Two virtual pages on one physical line
     - Requests are compared and ordered by physical line, so the rules above hold for aliases.
   * - The two pieces of a split row
     - A load row is written to the tile register file only after both pieces have returned. A
       store row issues only after both pieces have translated. Each piece can join a different
       request.
   * - A load and a later load to one tile register row
     - The rows are written in command order, so the younger load's data is left in the row.
   * - A load and a later store from one tile register row
     - The store reads the row only after the load has written it, so it stores the loaded data.
   * - A store and a later load to one tile register row
     - The store reads its row before it allocates and the load's row allocates after it, so the
       store writes the row's contents from before the load.
   * - A fault with rows in flight
     - Rows ``start`` to F - 1 finish, loads by their tile register writes and stores by their
       requests. Rows F and above have no effect.
   * - A packet younger than a faulting command
     - It completes as flushed without effect, a configuration packet or a command without rows
       too, until a fault-clear write that is not stale.
   * - A configuration packet among commands
     - An ASID write or TLB invalidation applies to every later command and to no earlier one. A
       read of the lines register returns at least the number of requests sent before the read
       was accepted and at most that number plus every request of earlier commands.
   * - Walks to one page
     - A piece that misses waits for an outstanding walk of its page (a store only for a store
       walk). A piece that hits is never held by a walk of another page, but rows allocate in
       order, so it can wait behind an older row that is walking. No walk is made for a row behind
       the faulting row F, though F's other piece is still walked.
   * - Load responses
     - Responses can return in any order between slots. Load rows are written to the tile register
       file in no fixed order, except that writes to one tile register row keep command order.
   * - Completions
     - Always in dispatch order, whatever order the rows finish in.

Reset
-----

``rst_n`` resets the whole engine, together with its L1 port and its walker, and the block has no
other clock domain or reset. It is retimed by two flip-flops. Only control state is reset (valid
bits, pointers, counters, state machines, the flush and the configuration registers). Data
registers and the memories are not. No register behind a clock gate has a reset value.

Let k be the first rising edge at which ``rst_n`` is sampled 0.

* ``dsp_ready`` and every valid output (``cpl_valid``, ``ptw_req_valid``, ``l1_req_valid``,
  ``trf_wr_valid`` and ``trf_rd_valid``) are 0 from edge k + 1 on.
* A transfer completed at edge k + 1 or earlier may be lost with the rest of the engine's state.
  No completion is sent after edge k + 1 for a packet accepted at edge k + 1 or earlier.
* Credits on ``l1_req_credit`` sampled at edges where ``rst_n`` is sampled 0 are lost. The L1,
  which is reset with the engine, returns its buffer depth as credits after reset.
* No response to a request made before the reset arrives after it, on ``l1_rsp_valid`` or on
  ``ptw_rsp_valid``.

The minimum reset length is 8 cycles, that is ``rst_n`` sampled 0 at eight consecutive edges. Every
reset register of the engine takes its reset value at edge k + 2, and the remaining cycles cover
the L1 and the walker.

Let m be the first edge at which ``rst_n`` is sampled 1 again. ``dsp_ready`` is 1 from edge
m + 2, so the first packet can be accepted at edge m + 3. A credit sampled at edge m or later is
counted.
