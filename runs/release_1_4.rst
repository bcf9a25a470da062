Release 1.4
===========

Release 1.4 closes revision B's routed layout under the 66% utilization of the requirements. It
holds 65.96% by the specification's formula (19,065 of 28,905 um\ :sup:`2`), against 66.23% at
release 1.3, so the row ``floorplan:utilization:closed`` has left ``signoff/pending``. The area came
out at its causes: the hold buffers of the input port registers and of the store buffer's macro
inputs, and the merge buffer's tie cells. From a clean checkout of 8ec3f7b, ``make signoff
--release`` gave SIGNOFF PASS for both revisions, and the hand-off views were built and checked over
every port in the same checkout. Release 1.4 is declared on that commit.

Changes from release 1.3
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Commits and reason
   * - Input ports
     - 5c7ce33. An input port that feeds only flip-flop data inputs (1,193 of them) gets the delay
       cell HB4xp67 as its port buffer. The input budget's minimum of 0 counts from a register at
       the mean arrival, and the derates on the two unshared clock paths left each input register
       about 35 ps short of hold at FF, which took 1,793 hold buffers (147 um\ :sup:`2`) in
       revision B of release 1.3.
   * - Macro ties
     - 5c7ce33. Each macro's constant pins share one tie cell that the repair may not split: 8
       cells where the repair had made 512 for the merge buffer's write masks (22 um\ :sup:`2`).
   * - Macro clock buffers
     - 78b622c. The buffers and their nets are kept from the tree builder, which had copied the
       buffer of every two-port macro and put its read and write clocks on different leaves, up to
       6.5 ps apart with the write clock first, while a read and a write of one merge buffer entry
       can meet in a cycle (58c0b2c).
   * - Store buffer clock
     - 78b622c. The store buffer's eight macros take their clock from the net above their leaf,
       a tree stage early, with both of their clocks. Their write inputs need 50 ps of hold and
       have over 300 ps of setup.
   * - Setup repair on global routes
     - d58a75f, b297ea0. A few cells at a time. Two ends under the margin had made the repair
       resize 6,852 gates in a trial.
   * - Routed hold margin
     - 8ec3f7b. 9.5 ps instead of 8.5 ps, above the largest hold gap measured on these
       layouts (8.54 ps); the flow check holds the final hold slack to 8.6 ps.
   * - Collision check
     - 58c0b2c. ``make collision`` finds the merge buffer's same-entry read and write and no
       store buffer one within 16 cycles of reset; ``make collision-proof``, the store buffer's
       unbounded proof, does not finish and stays open.
   * - Documents
     - aa1ea7b. The specification's clocking and hold sections, the integration notes (what the
       hand-off GDS holds) and review rows K1 to K7.

Attempts
--------

Every attempt was judged on revision B, built from release 1.3's placement unless the attempt
changes placement, through the tree and global route and then routed. Figures are the flow's own
report of the routed layout; release 1.3's revision B is 66.23%, 3,209 hold buffers and 847 clock
tree cells. Trial layouts ran on the same machine at the thread counts of the make, except where
noted, and later trials include the changes kept before them.

Clock schedule at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' data and address inputs need 50 ps of hold in their model. At release 1.3 the write
inputs of the two-port macros took 536 hold buffers in revision B (375 at the store buffer, 161 at
the merge buffer), and their setup slack at SS was over 330 ps. The read inputs of the merge buffer
carry revision B's second worst setup path, so only the write clocks were moved first.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Write clocks on their own buffers before the tree, balanced by the builder
     - The tree grew from 847 to 1,179 cells with 16 more sinks; 66.31% at global route.
   * - Write clocks two tree stages up, TLB clocks one, each new buffer beside the tree buffer
       whose input it shares
     - Hold buffers at the write inputs fell from 512 to 92 at global route, but two ends under
       the setup margin made the global-route repair resize 1,432 cells: 66.33%. With the setup
       repair a few cells at a time, 66.18%.
   * - Write clocks three stages up, TLB two
     - The added loads on the upper trunks moved the read clocks and the registers 14 ps later,
       and port registers to +30 ps from the mean: 66.49%.
   * - Tap chosen by measured lead at FF (30 ps for writes, 10 ps for the TLB), at most three
       stages
     - 66.13% and 66.07% with the port delay cells; the buffers beside a distant tree buffer
       drove up to 85 um of wire, and some write clocks arrived later than their read clocks.
   * - Whole store buffer macros moved, buffer beside the tap
     - The long wire made seven of the eight store buffer clocks later than balanced: 66.36%.

The collision check then showed that a same-entry read and write occurs at the merge buffer, and
gave no proof for the store buffer, so a write clock ahead of its read clock was not used. The kept
schedule moves only whole macros and keeps each macro buffer beside its macro, taking its input
from the net above its leaf. With the store buffer and the TLB early, revision B read 65.90%, but
the TLB's buffers moved north port registers 23 ps from their edge's mean, against the limit of
30 ps; with the store buffer alone, 65.93% at the 8.5 ps routed margin and the port registers
within 15.4 ps. The merge buffer stays balanced.

Register hold
~~~~~~~~~~~~~

Revision B's hold buffers of release 1.3 were traced on the routed database, end by end, into
launch and capture clock arrival, common-path credit, hold time and data delay at FF, and checked
once more with every hold buffer removed from copies of the tree stage's and the final database.

.. list-table::
   :header-rows: 1

   * - Ends at flip-flop data inputs
     - Ends
     - Hold buffers
     - um\ :sup:`2`
     - Skew, median
     - Data delay without the buffers
   * - Input port to register
     - 1,189
     - 1,793
     - 147.0
     - 34.2 ps
     - 19.3 ps
   * - Register to register, different leaves
     - 346
     - 352
     - 20.6
     - 23.3 ps
     - 47.5 ps

The input ports are the cause of most of the padding. Their budget's minimum counts from the
reference register that sign-off's helper picks at the mean arrival, whose early arrival at FF is
169 ps, while the input registers' late arrival is 203 ps: 15.6 ps of nominal difference and
18.6 ps of derate on two clock paths of about 180 ps that share no credit. The register-to-register
pairs lie a median 8.6 um apart but part about five levels up the tree, so most of their 23 ps is
derate, not the builder's spread (4 ps nominal). The 415 scan-input ends are chain hops between
leaves; only 2 of 400 stay in one leaf.

.. list-table::
   :header-rows: 1

   * - Trial at the input registers
     - Result
   * - The tree builder's own skew, 20 and 10 ps earlier latency asked at the 1,193 input
       registers
     - The builder met it within 9 ps but built 1,713 and 1,712 clock cells: 66.64% and 66.76%
       after the tree.
   * - The 14 leaves that clock mostly input registers moved a tree stage up
     - 66.14%, but port registers 27.5 ps from the mean at SS.
   * - HB3xp67 as the buffer of every data input
     - Hold buffers 2,244 (163 um\ :sup:`2`); 66.16%.
   * - HB4xp67 at every data input
     - Inputs that feed logic lost setup, and the repair added more than it saved: 66.28%.
   * - HB3xp67 at inputs that feed only flip-flops
     - 66.09%.
   * - HB4xp67 at inputs that feed only flip-flops, kept
     - 66.07% with the measured macro taps; the kept release layout below.

The chains are already stitched by clock net within each half strip. Ordering them by leaf needs
the tree, which is built after the netlist that revision B starts from, so the chain order was not
changed. The short register pairs were not regrouped under one tree parent.

A planned tree
~~~~~~~~~~~~~~

On four placements of revision B that differ only by unrelated changes (release 1.3's and three
trials of release 1.3's area work, the only distinct ones), the tree step alone was run with
the builder's own leaves and with leaves of a planned size. The builder sizes each leaf by slew,
and on one placement it drove 286 leaves of 16 to 31 flip-flops with BUFx4.

.. list-table::
   :header-rows: 1

   * - Tree step, four placements
     - Clock tree cells
     - Hold buffers of the step
     - Utilization after the step
   * - Leaves by slew, as released
     - 797 to 1,084
     - 2,693 to 2,961
     - 66.13 to 66.31%
   * - Leaves of 48 on BUFx12
     - 958 to 1,034
     - 2,750 to 3,256
     - 66.40 to 66.47%
   * - Leaves of 48 on BUFx12 within 45 um
     - 1,258 to 1,363
     - 2,834 to 3,164
     - 66.63 to 66.73%

A leaf of 48 flip-flops in the sparsest gated groups (about 0.05 per um\ :sup:`2`) loads its
buffer with about 49 fF, and BUFx12 reaches the 60 ps clock slew at about 50 fF at SS, so 48 on
BUFx12 is the planned leaf. It cut the tree's spread from 287 to 76 cells but cost 0.10 to 0.34
points, and a diameter split the leaves further. The builder chooses its own upper levels: its
level, layer and branching options have no effect. The planned leaves were not kept.

Revision A's overflow
~~~~~~~~~~~~~~~~~~~~~

Revision A's 425 overflowed gcells of release 1.3 were all horizontal, M6 over its capacity in 348
of them, over merge lanes 6 and 7 (171), in the channel between the merge and store buffers (54),
in the merge buffer's row channel (49) and in its halos (43). The macros block M1 to M4, so M6 is
the only horizontal layer over them, with 9 tracks a gcell of which about 3.7 are taken by the
adjustment and the grid. The nets were classified from the database's route guides. In revision A
the drain's row table was placed in parts on both sides of the merge buffer (context, index and
offset at about x = 46 um, the merge fields at 93 um, the slot fields and the row clock gates at
about 115 um beside the slot compare), so each of the 64 rows' gates drove a tree across the array:
302 clock nets, 61 of them with the trunk rule. Revision B's placement keeps the table west of the
array. Without the table's nets, revision A's report would hold about 159 gcells.

A placement region that held the table west of the merge array kept it together, but the placer
reserves a region's whole area for its group, so the logic that had filled the region moved out
around the array. Revision A then overflowed 5,776 gcells and revision B 5,569, both left over
3,000 router violations, and revision B reached 67.07%. The region was not kept. A region freed
after global placement, or a smaller one, was not tried. On release 1.4's layouts revision A's
report holds 555 gcells and revision B's 151; both route without violations.

Release run, 8ec3f7b
--------------------

From a clean clone of 8ec3f7b beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 21:45 UTC. The
flow, the floorplan and flow checks (revision B's utilization 65.96% against 66.00%), the
equivalence checks, the scan chain description and shift, revision A's four-state reset
simulation and revision B's pins against revision A's passed. Both routed DEFs are byte for byte
those of the working checkout from which the records were taken. Revision A's sign-off gave SIGNOFF
PASS with the release bars, as did revision B's; the make ended at 00:04 UTC with exit status
0. CI (``.ci/run`` with HOME unset, in a clean clone of 8ec3f7b) ran from 21:45 to 22:09 UTC and
passed.

Revision A, excerpt::

    PASS  slack        36 of 36 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1015 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  clocks       10 of 10 items passed, 3660 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  frozen       3 of 3 items passed, 284 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  drc          3 of 3 items passed, 861 s
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  clocks       10 of 10 items passed, 4117 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the same checkout, ``make handoff``, ``make handoff-check`` and ``make handoff-check-all`` ran
for revision A from 21:50 UTC, while its sign-off ran, and for revision B from 22:55 UTC, once its
layout was built. All of them passed (exit status 0), revision A's check of every port at 23:11 UTC
and revision B's at 00:24 UTC. Over every port, at every corner and in both modes, the views are at
most 0.43 ps optimistic and 0.92 ps pessimistic (revision A) and 0.19 and 0.88 ps (revision B); the
integration notes give each view. ``scan_en`` reaches the flip-flops in 178 to 474 ps (A) and 148 to
410 ps (B) at SS, with the slowest transition 166 and 163 ps.

Before and after
----------------

Release 1.3 figures are from its release run at 92e994e, release 1.4 figures from this run at
8ec3f7b. Utilization is by the specification's formula, "flow" is the flow's own final report, and
the area classes are those of ``scripts/area_classes.py`` from each stage's DEF. Hold buffers are
counted by the pins that each drives. The hold gap is the largest difference between the flow's hold
slack and that on sign-off's parasitics at any end within 40 ps of the limit at FF, with sign-off's
parasitics extracted from the routed DEF as its parasitics step does.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.3
     - A, 1.4
     - B, 1.3
     - B, 1.4
   * - Utilization at the floorplan
     - 59.45%
     - 59.45%
     - 62.82%
     - 62.82%
   * - Utilization of the routed layout
     - 63.10%
     - 62.89%
     - 66.23%
     - 65.96%
   * - Area added after the floorplan
     - 1,112 um2
     - 1,046 um2
     - 988 um2
     - 908 um2
   * - of it: clock tree, macro clock buffers, gate copies
     - 231 um2 (1,233)
     - 232 um2 (1,262)
     - 203 um2 (847)
     - 196 um2 (882)
   * - of it: hold buffers
     - 269 um2 (3,540)
     - 177 um2 (2,630)
     - 245 um2 (3,209)
     - 148 um2 (2,235)
   * - of it: port buffers
     - 157 um2
     - 195 um2
     - 158 um2
     - 200 um2
   * - of it: setup repair buffers
     - 136 um2
     - 173 um2
     - 72 um2
     - 84 um2
   * - of it: tie cells
     - 22 um2 (512)
     - 0.4 um2 (8)
     - 22 um2 (512)
     - 0.4 um2 (8)
   * - of it: design repair at placement and ``scan_en`` tree
     - 192 and 123 um2
     - 196 and 123 um2
     - 176 and 122 um2
     - 175 and 122 um2
   * - Hold buffers driving flip-flop data inputs, hold buffers, macro inputs, scan inputs
     - 1,281, 929, 551, 672
     - 1,127, 134, 478, 670
     - 1,535, 619, 536, 415
     - 947, 160, 371, 573
   * - Hold buffers at the store buffer's and the merge buffer's write inputs
     - 413, 124
     - 226, 210
     - 375, 161
     - 241, 92
   * - Placed cells without taps and fill (flow)
     - 90,682
     - 89,512
     - 89,684
     - 88,355
   * - Global-route congestion report (gcells)
     - 425
     - 555
     - 139
     - 151
   * - Power at SS on the workload
     - 266.78 mW
     - 266.43 mW
     - 266.20 mW
     - 265.71 mW
   * - Setup at SS, sign-off
     - +42.4 ps
     - +45.2 ps
     - +35.3 ps
     - +42.0 ps
   * - Hold at FF, sign-off
     - +4.7 ps
     - +5.8 ps
     - +6.0 ps
     - +6.6 ps
   * - Setup and hold, flow
     - +34.8, +8.6 ps
     - +33.4, +9.6 ps
     - +15.8, +8.6 ps
     - +26.3, +9.5 ps
   * - Hold gap, flow over sign-off's parasitics
     - 7.39 ps
     - 6.19 ps
     - 6.63 ps
     - 8.54 ps
   * - Hold gap at the store buffer's early inputs
     - 
     - 5.72 ps
     - 
     - 7.03 ps
   * - SLVT share (flow)
     - 7.5%
     - 5.9%
     - 6.1%
     - 6.0%
   * - Port register skew, worst edge (flow)
     - 16.1 ps
     - 15.1 ps
     - 15.7 ps
     - 15.4 ps
   * - Largest optimism and pessimism of the views, every port
     - 0.29, 0.95 ps
     - 0.43, 0.92 ps
     - 0.21, 0.94 ps
     - 0.19, 0.88 ps

The counts in brackets are cells. Revision B's hold buffers fell by 974 and 96 um\ :sup:`2`, and the
port buffers took 42 um\ :sup:`2` of it back as delay cells. In revision A the setup repair took
38 um\ :sup:`2` more than at release 1.3, which was not traced. Revision B's scan-input ends rose
from 415 to 573 and were not traced either.

Clock arrivals at the macros on revision B, from the flow's report of the routed layout (ps, less
the registers' mean of 185.3 ps at FF and 295.6 ps at SS):

.. list-table::
   :header-rows: 1

   * - Macros
     - FF
     - SS
     - Worst setup and hold into the macros
     - Worst setup and hold out of them
   * - Merge buffer, read and write clocks
     - -2.0 to +8.1
     - +2.3 to +7.4
     - +32.4 ps (read address, SS), +9.7 ps (FF)
     - +113.4 ps (SS), +156.1 ps (SS)
   * - Store buffer, both clocks, a stage early
     - -19.0 to -1.9
     - -35.8 to -11.2
     - +203.2 ps (read enable, SS), +9.5 ps (FF)
     - +446.6 ps (SS), +139.9 ps (SS)
   * - TLB
     - -4.8 to +2.1
     - -15.0 to -6.3
     - +279.3 ps (SS), +10.8 ps (FF)
     - +73.0 ps (SS), +203.8 ps (FF)

Five worst paths at sign-off
----------------------------

From the sign-off run's timing reports of each revision: setup in the functional mode at SS, and
hold at FF. "Cells" counts the cells of the data path after the launching register, of which
"hold" are hold cells; the clock columns give the launch and capture clock arrivals at the
registers' or the macro's clock pins, with the derates of the check.

Revision A, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 10 14

   * - Slack
     - Start
     - End
     - Cells (hold)
     - Clocks, ps
   * - +45.2 ps
     - ``u_slots.free_read[3]``
     - ``u_slots.g_slot[1].u_line_gate.u_icg/ENA``
     - 14 (0)
     - 338.3, 1018.1
   * - +53.5 ps
     - ``u_rag.row_stride[24]``
     - ``u_rag.row_va[47]/D``
     - 25 (0)
     - 333.0, 1115.2
   * - +54.7 ps
     - ``dsp_valid (port)``
     - ``u_cmd.occupied[2]/D``
     - 8 (2)
     - 329.2, 1114.2
   * - +54.7 ps
     - ``u_tla.piece_state[3][1][2]``
     - ``u_tla.pick_replace_way[0]/D``
     - 22 (0)
     - 328.3, 1110.9
   * - +54.9 ps
     - ``u_tla.piece_state[3][1][2]``
     - ``u_tla.pick_replace_way[1]/D``
     - 22 (0)
     - 328.3, 1110.9

Revision A, hold at FF (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 10 14

   * - Slack
     - Start
     - End
     - Cells (hold)
     - Clocks, ps
   * - +5.8 ps
     - ``u_slots.staging_write_data[140]``
     - ``u_slots.u_store_buffer.g_lane[2].u_sram.u_macro/wdata_in[12]``
     - 1 (0)
     - 162.7, 189.8
   * - +6.0 ps
     - ``u_slots.staging_write_data[482]``
     - ``u_slots.u_store_buffer.g_lane[7].u_sram.u_macro/wdata_in[34]``
     - 1 (0)
     - 161.9, 189.9
   * - +6.1 ps
     - ``u_slots.staging_write_data[174]``
     - ``u_slots.u_store_buffer.g_lane[2].u_sram.u_macro/wdata_in[46]``
     - 1 (0)
     - 163.5, 189.8
   * - +6.5 ps
     - ``u_slots.staging_write_data[263]``
     - ``u_slots.u_store_buffer.g_lane[4].u_sram.u_macro/wdata_in[7]``
     - 1 (0)
     - 162.3, 184.0
   * - +7.2 ps
     - ``u_slots.staging_write_data[467]``
     - ``u_slots.u_store_buffer.g_lane[7].u_sram.u_macro/wdata_in[19]``
     - 1 (0)
     - 166.8, 189.9

Revision B, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 10 14

   * - Slack
     - Start
     - End
     - Cells (hold)
     - Clocks, ps
   * - +42.0 ps
     - ``u_slots.free_read[3]``
     - ``u_slots.g_slot[1].u_line_gate.u_icg/ENA``
     - 15 (0)
     - 318.8, 1000.4
   * - +45.1 ps
     - ``dsp_valid (port)``
     - ``u_cmd.dsp_ready/D``
     - 6 (1)
     - 316.9, 1101.9
   * - +46.3 ps
     - ``dsp_valid (port)``
     - ``u_cmd.occupied[3]/D``
     - 8 (1)
     - 316.9, 1100.2
   * - +50.6 ps
     - ``u_slots.done_read[3]``
     - ``u_slots.done_count[4]/D``
     - 22 (0)
     - 318.2, 1100.5
   * - +50.9 ps
     - ``u_slots.compare_line[20]``
     - ``u_slots.g_slot[4].u_line_gate.u_icg/ENA``
     - 15 (0)
     - 319.7, 997.4

Revision B, hold at FF (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 10 14

   * - Slack
     - Start
     - End
     - Cells (hold)
     - Clocks, ps
   * - +6.6 ps
     - ``u_slots.merge_write_data[455]``
     - ``u_drain.u_merge_buffer.g_lane[7].u_sram.u_macro/wdata_in[7]``
     - 1 (0)
     - 170.1, 197.7
   * - +6.7 ps
     - ``u_slots.merge_write_data[452]``
     - ``u_drain.u_merge_buffer.g_lane[7].u_sram.u_macro/wdata_in[4]``
     - 1 (0)
     - 174.1, 197.7
   * - +6.8 ps
     - ``u_slots.merge_write_data[164]``
     - ``u_drain.u_merge_buffer.g_lane[2].u_sram.u_macro/wdata_in[36]``
     - 1 (0)
     - 170.3, 206.3
   * - +7.1 ps
     - ``u_slots.merge_write_data[170]``
     - ``u_drain.u_merge_buffer.g_lane[2].u_sram.u_macro/wdata_in[42]``
     - 1 (0)
     - 172.5, 206.3
   * - +7.3 ps
     - ``u_slots.merge_write_data[137]``
     - ``u_drain.u_merge_buffer.g_lane[2].u_sram.u_macro/wdata_in[9]``
     - 1 (0)
     - 173.5, 206.3

In both revisions the shift mode's worst hold paths are the functional mode's five, and its worst
setup paths have over 7.5 ns of slack. For a path from a port the launch clock is the reference
register's, from which the port's budget counts. Every worst hold path ends at a macro's write data,
from a register through one inverter: the store buffer's, clocked a stage early, in revision A, and
the merge buffer's, balanced, in revision B. Each has its 50 ps hold time in hand without a hold
buffer, because its launching registers sit behind clock gates whose branches arrive early (162 to
174 ps at FF against 184 to 206 ps at the macro). Among the worst setup paths are clock gate
enables, whose gate takes its clock about 160 ps before the registers, and the north port budget.


Not run or open
---------------

* The store buffer's unbounded collision proof (``make collision-proof``) ran out of its time and
  stays open; the store buffer keeps its two clocks together, so no clock plan relies on it.
* The merge buffer's collision trace does not assume the L1's order of requests to one line, and
  that the bytes it reads are always cleared by the load aligner is not proved.
* Ordering the scan chains by leaf, regrouping the short register pairs under one tree parent and
  moving the store buffer's lanes 0 and 1 a stage higher were not tried.
* Revision A's overflow grew from 425 to 555 gcells and its cause, the row table split across the
  merge buffer, is not removed.
