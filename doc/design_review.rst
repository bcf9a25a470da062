Design Review
=============

The architecture was reviewed against the requirements before design work began, again when the
command scoreboard, fault order and slot count were changed, and once more after the first full pass
of revision A to GDS (rows P1 to P4). The clock gating plan of release 1.1 was reviewed with the
specification and the plan alone (rows G1 to G15). The clock schedule at the macros and the input
port delay cells of release 1.4 were reviewed with the requirements, the specification and the
change, and a revision B layout built with it (rows K2 to K7); row K1 is the hazard that the
schedule opened, found by the collision check before the review. The mends of release 1.5 (rows L1
to L5, faults found by driving release 1.4 at its ports) change the plan's allocation and fast-path
rules, and were reviewed with the requirements, the plan, the change and its RTL (rows L6 and L7).
Release 1.6 mends the fault of row L6 in the drain alone, and leaves the slot, merge entry and row
counts and the allocation rules as they were.
Each row gives a failing case that was shown on the plan, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their ``+test`` argument, model
runs by their make target, and flow runs by their stage.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Back-to-back 16-row load tiles at a 47-cycle round trip hold a context about 80 cycles, so
       four contexts cap the rate near 0.86 lines a cycle.
     - Serious
     - Eight command contexts.
     - ``workload``
   * - R2
     - The round trip was counted as the slot sees it, so 48 slots gave 923 lines per 1000 cycles
       at a 48-cycle pin round trip.
     - Serious
     - The round trip is counted at the pins. The slot count was later settled by S4.
     - ``workload``, ``slow_l1``
   * - R3
     - A store from register 2 after a load into it read the old rows, and two loads into register
       2 could be written out of order when the older one missed.
     - Serious
     - A tile register scoreboard, later derived from the command contexts (S1, S2).
     - ``scoreboard``
   * - R4
     - A store piece joined a slot whose staging read had started (32-byte rows at stride 0 or 32)
       and sent old data under the new mask.
     - Serious
     - A store slot closes to joins when it is picked, and its staging read follows its last
       join's staging write.
     - ``make model``, ``make model-variants``, ``coalesce``, ``reset``
   * - R5
     - A load piece joined a slot in the cycle its response freed it, and the row never completed.
     - Serious
     - The piece waits on the merge entry, which keeps the line until every piece on it has
       drained.
     - ``make model``, ``make model-variants``, ``coalesce``
   * - R6
     - Credits sent just after reset were dropped, and a reset of the engine alone with all credits
       held left none.
     - Serious
     - The engine, its L1 port and its walker are reset together, and credits pass through the
       reset's retiming.
     - ``reset``
   * - R7
     - Row 5 faulted while row 3 still waited for its walk, was reported first, and row 3 was lost
       on restart.
     - Serious
     - Rows allocate strictly in order and faults are taken at allocation, so the reported row is
       the first that faults.
     - ``faults``
   * - R8
     - A store held valid on dispatch across a fault completion was accepted and reached memory.
     - Serious
     - A sticky flush, cleared only by a fault-clear write.
     - ``faults``
   * - R9
     - A store after a TLB invalidation was translated with the old entry while an earlier load
       stalled on slots.
     - Serious
     - A configuration packet is a barrier to generation, translation and walks.
     - ``tlb``, ``config``
   * - R10
     - Four 28 um macros in a column need 118 um with halos in a 115 um half-height, and the
       columns walled off M2 and M4.
     - Serious
     - Each buffer is an array of four columns of two macros with channels between them.
     - floorplan, global route
   * - R11
     - A split row missed the 6-cycle drain bound, because both lines were read through one port.
     - Serious
     - The piece that completes the row goes from the response register straight to the aligner.
     - ``split``
   * - R12
     - Static drop was judged at TT, where the macros draw less current and leakage is about seven
       times lower than at SS.
     - Serious
     - Drop and power are judged at SS. Feeding from bumps was not taken up, because the block is
       fed by the core's M9 mesh.
     - power grid, sign-off IR drop
   * - R13
     - The 576 store path wires could not cross the keep-out, since M6 is the only horizontal layer
       over it.
     - Minor
     - The store path goes round the keep-out.
     - global route
   * - R14
     - Skew was balanced only at the west and east port registers.
     - Minor
     - The tree is balanced to the port registers on every edge.
     - clock tree, sign-off skew
   * - R15
     - The placed estimate left out hold buffers on 3,100 macro inputs with 50 ps hold times.
     - Minor
     - The slot count is chosen from the placed estimate and checked on the first routed layout.
     - route
   * - R16
     - Eight rows in one missing page walked it eight times.
     - Minor
     - A queued miss to the page being walked waits for its refill.
     - ``tlb``
   * - R17
     - Ready and valid outputs could stay high in the first cycles of reset.
     - Minor
     - They are low from the edge after reset is first sampled.
     - ``reset``
   * - R18
     - A fault on piece 1 of a page-crossing row reported the row's address, in the mapped page.
     - Minor
     - The faulting piece's address is reported.
     - ``faults``
   * - R19
     - Registers with reset values behind an off clock gate were not reset.
     - Minor
     - No register behind a clock gate has a reset value. The gates of the drain, the aligners and
       the slot queue also open during reset, and the others carry no reset term.
     - Four-state reset simulation of the RTL and the netlist
   * - S1
     - A store read its tile row before an older load to that row had allocated, so no pending bit
       was set.
     - Serious
     - The scoreboard is derived from the command contexts, and rows of a load count as unfinished
       before they allocate.
     - ``scoreboard``
   * - S2
     - One pending bit for each row cannot track two loads to that row in flight.
     - Serious
     - The same fix. Loads to one row are written in command order.
     - ``scoreboard``
   * - S3
     - A younger command's lookahead fault while an older command is still running.
     - None
     - Cannot occur. Faults are taken in order at allocation, and younger rows never allocate
       before older ones.
     - ``faults``, ``random``
   * - S4
     - A slot is reused after R + 2 cycles, so 48 slots give 980 lines per 1000 cycles at a
       47-cycle round trip.
     - Serious
     - The queue has ``SLOTS`` + 2 slots.
     - ``workload``, ``slow_l1``
   * - S5
     - A store used a translation walked for a load.
     - Serious
     - Each entry keeps a store-walked bit, and a store that hits a load walk walks again.
     - ``tlb``
   * - P1
     - Throughput was measured at a round trip of ``SLOTS`` - 1, below the edge of the requirement,
       and the round trip of ``SLOTS`` had no measured figure.
     - Moderate
     - The workload figure is taken at a round trip of exactly ``SLOTS`` (1000 lines per 1000
       cycles), and the fall one cycle beyond it is measured (909).
     - ``workload``, ``slow_l1``
   * - P2
     - Three general and two control mutants survived, and the three were reasoned, not proved, to
       change no port.
     - Moderate
     - Both control survivors are killed by new checks. The three general ones stay survivors,
       since their equivalence jobs end undecided (specification, "Mutation and coverage").
     - ``tlb``, ``coalesce``; ``tools/mutant_equivalence.py``
   * - P3
     - The skew at the port registers of each edge, and the macro clock pins' arrival against the
       registers around them, were not reported on the closed layout.
     - Minor
     - The final report gives both per mode and corner, and the flow check holds each edge to 30 ps.
     - run record "Revision A, closure"; ``make check-flow``
   * - P4
     - The README's figures did not all name their run and commit, nor which rest on the
       typical-only SRAM views.
     - Minor
     - Every figure in the README's table names its run and commit, and the estimates are marked.
     - README
   * - G1
     - The gating comes after RTL freeze, and the plan did not say whether it is an ECO of the frozen
       design or which revision carries it.
     - Serious
     - It is a new release of both revisions, not an ECO: revision A is synthesized from the gated RTL and
       revision B keeps revision A's scan-inserted netlist, so the frozen check of revision B is
       unchanged. Release 1.0 stays buildable from its commit (README).
     - run record "Release 1.1"
   * - G2
     - The dispatch input registers, the tile read stages and the tile read data were written in every
       cycle at release 1.0; gated, they hold other values while their valid bit is clear, which no
       register-by-register proof covers.
     - Serious
     - These three groups stay on the free clock. A port-level proof of the gated RTL against release 1.0
       ended undecided, so it is not counted.
     - specification, "Scan and clock gating"
   * - G3
     - Stale stage and read data could reach the store aligner during reset and spread into the queue and
       the staging macros.
     - Serious
     - Removed with G2: the stages and the read data are loaded in every cycle as at release 1.0.
     - ``reset``, ``workload``
   * - G4
     - The enables were asserted to equal the release's write conditions (a page-split piece, a flushed
       configuration read of the stride, a kill) without a check.
     - Serious
     - Each enable is the release's write condition, and the data input keeps its source. The gated netlist
       is proved equal to the gated RTL; the proof against release 1.0 ended undecided and stays
       open.
     - ``split``, ``config``, ``faults``, ``tlb``; equivalence target
   * - G5
     - Port registers (the walk request and response, the tile read request) moved behind gates,
       whose delay scales unlike the tree's from SS to FF, so a port edge could leave the 30 ps band.
     - Serious
     - The port register skew is reported per edge, mode and corner on the gated layout and held to 30 ps.
     - ``make check-flow``; sign-off clocks
   * - G6
     - Enables from late logic or ports (``accept``, ``ptw_rsp_valid``, ``queue_pop``, the lookup compare)
       must meet the gate's setup, earlier than a mux select.
     - Moderate
     - The gates' enable pins are timed in sign-off in both modes; ``accept`` no longer drives a gate (G2).
     - sign-off slack
   * - G7
     - Registers written once per row are enabled in most cycles of the workload, so the saving might be
       small against the gates' cost.
     - Moderate
     - The power is measured by class on the sign-off power table of the gated layout.
     - ``make power-classes``; run record "Release 1.1"
   * - G8
     - Gated registers and enables without reset stay unknown after reset, and an unknown enable makes a
       gated clock unknown.
     - Moderate
     - None of the gated registers has a reset, as at release 1.0, and no control output is unknown after
       reset in the four-state simulation of RTL and netlist.
     - ``make x-check``
   * - G9
     - Capture through the gates is neither timed nor simulated, and chains that mix gated and free
       neighbours add shift hold skew.
     - Moderate
     - Shift is simulated through every chain and timed with hold at FF; chains now run one clock net after
       another. Capture through a gate is not simulated and stays open.
     - ``make scan-check``; sign-off slack, shift mode
   * - G10
     - Stuck-at faults on enables show only in capture, and no ATPG is run.
     - Moderate
     - Not run; listed as open. Mutants of the gated RTL are drawn and judged by the sign-off.
     - sign-off mutants
   * - G11
     - Small gated branches need delay to match large ones, and skew between gated and free branches adds
       hold buffers.
     - Moderate
     - Gates serve whole entries (40 to 675 flip-flops). Hold buffers are counted by endpoint class before
       and after.
     - run record "Power and area recovery"
   * - G12
     - A clock path through any cell other than a buffer, an inverter or the kit's gate could glitch.
     - Minor
     - The power script traces the clock network from ``clk`` through buffers, inverters and gates only,
       and its power equals the sign-off's clock power.
     - ``make power-classes``
   * - G13
     - A behavioural gate model could race the registers it clocks.
     - Minor
     - The wrapper instantiates the kit's gate, and the bench passes on RTL and on the netlist.
     - sign-off bench and gatesim
   * - G14
     - The equivalence checker must treat the kit's gate as a clock gate.
     - Minor
     - The gated netlist is proved equal to the RTL.
     - equivalence target
   * - G15
     - Chain lengths and enable names were not restated for the gated netlist.
     - Minor
     - The table names each enable; the chains keep 1,457 or 1,458 flip-flops.
     - specification, "Scan and clock gating"
   * - K1
     - A read and a write of one merge buffer entry meet in one cycle, 38 cycles after power-up,
       while the tree builder had copied every two-port macro's clock buffer and driven its read
       and write clocks from different leaves, up to 6.5 ps apart with the write clock first.
     - Serious
     - The macro buffers and their nets are kept from the builder, and a two-port macro is only
       ever moved as a whole. The merge buffer stays balanced; an early write clock alone was not
       used.
     - ``make collision``; run record "Release 1.4"
   * - K2
     - The specification gave 1,193 input delay cells, but placement's setup repair resized 161 of
       them to buffers, and 101 input ports have a hold cell ahead of their port buffer.
     - Minor
     - The specification gives the counts as built (1,032 delay cells remain).
     - run record "Release 1.4"
   * - K3
     - The specification said the ``scan_in`` ports keep BUFx2, but 8 of their 16 buffers are hold
       cells, as at release 1.3.
     - Minor
     - Corrected: the other inputs get BUFx2, which the repairs may resize.
     - run record "Release 1.4"
   * - K4
     - The specification said the early clock takes most hold buffers off the store buffer's
       inputs; they fell from 375 to 241, and lanes 0 and 1, whose new input net leads the mean by
       2 to 3 ps at FF, kept most of theirs.
     - Minor
     - The specification gives the counts. Moving those two lanes a stage higher was not tried.
     - run record "Release 1.4"
   * - K5
     - The merge buffer's read address was called revision B's worst setup path; the worst is
       ``dsp_valid`` into ``u_cmd.dsp_ready`` at 26.3 ps, and the read address follows at 32.4 ps.
     - Minor
     - Corrected in the specification and the settings.
     - sign-off's five worst setup paths, run record "Release 1.4"
   * - K6
     - The read and write clock pins of a two-port macro still differ by the wire between them,
       the write clock first by up to 0.6 ps at merge lane 5, and no check bounds that time.
     - Minor
     - The specification states the residual and that the model's old-data result depends on it.
     - flow macro clock report, run record "Release 1.4"
   * - K7
     - The merge buffer's collision harness leaves out the rule that the L1 keeps the order of
       requests to one line, so its trace may rest on an order that the L1 never gives.
     - Minor
     - The specification names the rules assumed. Keeping each macro's clocks together does not
       rely on the trace.
     - ``make collision``
   * - L1
     - At a round trip of ``SLOTS``, where one slot frees each cycle, the first piece of a split row
       waited for two free slots and two merge entries, so split rows ran at 909 lines per 1000
       cycles at 8 slots and 970 at 56.
     - Serious
     - Each piece checks its own slot and merge entry, and piece 1 may allocate a cycle later. A
       waiting piece needs only slots and entries of older requests and rows, which free without
       it, so no deadlock follows; the pipeline model checks the rule (``PIECE_RESOURCES``).
     - ``split_rate``; ``make model``, ``make model-variants``
   * - L2
     - A store took four cycles from allocation to the pins, and requests leave in allocation order,
       so the loads of a tile after a store tile held their slots R + 5 cycles: 916 lines per 1000
       cycles at R = 8.
     - Serious
     - A store that allocates a new slot while nothing older waits to issue goes to the request
       register in its allocation cycle, closed to joins, without the staging buffer, and frees its
       slot the next cycle.
     - ``mixed_rate``; ``make model``; ``make collision``
   * - L3
     - At 56 slots the drain's rows and the merge entries were reusable only R + 10 and R + 9
       cycles after allocation, so load tiles ran at 970 and 955 lines per 1000 cycles at R = 55
       and 56.
     - Serious
     - Rows and merge entries are released as the row lands in the drain's output register, and a
       released entry goes to the allocation stage in its release cycle: a row is reusable after R +
       8 cycles and an entry after R + 8 at most. The counts stay 64.
     - ``make bench-largest``
   * - L4
     - A row behind a row that had taken a walk fault missed and walked the same page again before
       the kill, so a tile on one faulting page made two walks and completed a walk later.
     - Minor
     - No walk starts for an entry behind a faulted entry, nor while a faulted row has left the
       queue and its kill has not come.
     - ``walk_faults``
   * - L5
     - A store's refill wrote the way recorded at its lookup after another refill had put a page
       there, evicting that page out of round-robin order.
     - Minor
     - Every refill clears the records of its bank, set and way, and a lookup drops a hit on a way
       that an unseen refill writes; such a store refills by round robin.
     - ``replacement``
   * - L6
     - A load row whose last piece joins a slot in the slot's response cycle is recorded in the drain
       a cycle after the response snoop, so it reads its line from the merge buffer: it is written
       7 cycles after the response, and a split row whose pieces both join so 8 cycles, over the
       6-cycle bound with no older row competing.
     - Minor
     - Release 1.6 picks a row that such a piece completes straight from the drain's piece
       register, with the joined line on the bypass and piece 0 of a split row read in the same
       cycle, so both shapes are written 6 cycles after the last response. A table row that is a
       candidate goes first, as an older complete row.
     - ``join_drain`` (after ``coalesce``)
   * - L7
     - The Interface said a store piece joins the youngest store request for its line until that
       request is picked for issue, and the Specification that a store slot closes in its pick
       cycle; a store on the fast path is closed as it allocates.
     - Minor
     - Both documents give the fast store's rule.
     - ``coalesce``; ``make model``
