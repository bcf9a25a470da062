Release 1.2
===========

Release 1.2 makes the hand-off one that the chip can integrate: a path out of the monitor's
keep-out, timing abstracts without optimism in both modes, a description of the scan chains as
stitched, and spare cells for metal-only fixes, in both revisions. From a clean checkout of
2b30fbe, ``make signoff --release`` gave SIGNOFF PASS for both revisions, and the hand-off views
were built and checked over every port in the same checkout. Release 1.2 is declared on that
commit.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Commits and reason
   * - Context count of the command unit
     - fece36a. ``dsp_valid`` reached ``occupied + accept - release_now`` through three full
       adders, whose carry-to-sum arc (CON to SN) the router's model writer leaves out, so both
       revisions' views were optimistic on its setup at release 1.1 (up to 11.98 ps). The count
       is formed for both values of ``accept``, which only selects.
   * - Entry count of the tile read unit
     - ae1e4d5. In revision B's first layout of this release, ``trf_rd_ready``'s worst setup path
       took the same kind of arc in the update of ``occupied``, and its SS view was 4.56 ps
       optimistic (2.30 ps at TT). The count is formed for both values of ``head_move``.
   * - Monitor exit
     - 7eff4f4, e2bc53d. A riser across the keep-out on M5 to M7 and a corridor on M8 from it to
       the west edge, as routing blockages; the grid cuts its M5 to M7 straps back from the
       riser. The first corridor was 3 um high and 0.4 um from the M8 straps beside it, under the
       1.0 um that M8 asks beside a 1.6 um strap, so the grid cut both straps back from the west
       edge to the square; at 1.6 um high the corridor lies 1.1 um clear and the straps run full
       length.
   * - Abstract and view check
     - baacd4e. The LEF leaves each layer open exactly at its blockages; the check proves that
       no wire, via, pin, fill or cell of the routed block lies in them.
   * - Timing models
     - baacd4e, 43ba507, 2a00d97. Each mode and corner in a session of its own, with the shift
       mode's views beside the functional ones. Joined inputs of a gate are timed one by one
       (``tools/timing_model.tcl``): written with the router's default, revision A's SS view was
       10.16 ps pessimistic on the hold of ``dsp_valid`` through an AO32x1 whose A2 and A3 share
       a net.
   * - Scan chains and ``scan_en``
     - bc919d2, 43ba507. ``tma_chains.csv`` and ``tma_scan_enable.csv`` in the views; the scan
       check compares the description with the netlist and shifts through every chain.
   * - Spare cells
     - 2e3ab40. 44 groups of nine cells on a 20 x 25 um grid, fixed before placement.
   * - Make
     - 36b83ca. Two makes in one checkout no longer collide on a stage's checksum file.

Release run, 2b30fbe
--------------------

From a clean clone of 2b30fbe beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 09:22 UTC. The
flow, the floorplan and flow checks, the equivalence checks, the scan chain description and shift,
revision A's four-state reset simulation and revision B's pins against revision A's passed, and
both layouts came out as in the working checkout (revision A 94,567 cells, revision B 95,822, the
same flow slacks). Revision A's sign-off gave SIGNOFF PASS with the release bars after 76 minutes,
revision B's after 78 minutes; the make ended at 12:07 UTC with exit status 0.

Revision A, excerpt::

    PASS  lvs          7 of 7 items passed, 422 s
    PASS  electrical   13 of 13 items passed, 457 s
    PASS  slack        36 of 36 items passed, 462 s
    PASS  power        3 of 3 items passed, 679 s
    PASS  routing      6 of 6 items passed, 879 s
    PASS  ir           2 of 2 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1063 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1131 s
    PASS  clocks       10 of 10 items passed, 4578 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=79313 die_area_um2=31634 core_area_um2=30804 cell_area_um2=14515
             power_mw=269.05 setup_slack_ns=0.016672 hold_slack_ns=0.006966
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  electrical   13 of 13 items passed, 323 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  frozen       3 of 3 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 505 s
    PASS  power        3 of 3 items passed, 966 s
    PASS  routing      6 of 6 items passed, 1254 s
    PASS  drc          3 of 3 items passed, 1301 s
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1321 s
    PASS  clocks       10 of 10 items passed, 4654 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=79693 die_area_um2=30045 core_area_um2=29229 cell_area_um2=14540
             power_mw=267.92 setup_slack_ns=0.047518 hold_slack_ns=0.001038
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars held: nothing was open in either revision's sign-off. The port register skew is
18.7 ps in revision A and 9.9 ps in revision B at SS (at most 41.65 ps from the clock's mean in
sign-off, 30 ps per edge in the flow), and the drop 2.28% on VDD and 1.86% on VSS in both. Revision B's goals read power
267.92 mW (at most 269.4), a die of 30,045 um2 and 0.94976 of revision A's width.

In the same checkout, ``make handoff``, ``make handoff-check`` and ``make handoff-check-all`` ran
for revision A from 10:41 UTC, while revision A's sign-off finished and revision B's ran, and for
revision B from 10:59 UTC (revision B's check reads revision A's pin table). Both
``handoff-check`` runs and both ``handoff-check-all`` runs passed (exit status 0).

Before and after
----------------

Release 1.1 figures are from its release run at 47c73af; release 1.2 figures from this run at
2b30fbe. "Flow" is the flow's own final report, and the hold and clock buffer counts are taken
from the routed netlists (cells named as hold buffers, and the clock tree's buffers and loads).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - Power at SS on the workload
     - 267.46 mW
     - 269.05 mW
     - 267.61 mW
     - 267.92 mW
   * - Power outside the macros
     - 36.50 mW
     - 38.09 mW
     - 36.64 mW
     - 36.96 mW
   * - of it: flip-flops
     - 20.09 mW
     - 20.27 mW
     - 20.48 mW
     - 20.54 mW
   * - of it: clock tree
     - 8.89 mW
     - 10.23 mW
     - 9.30 mW
     - 9.63 mW
   * - of it: hold buffers
     - 0.65 mW
     - 0.66 mW
     - 0.66 mW
     - 0.56 mW
   * - of it: other logic
     - 6.77 mW
     - 6.82 mW
     - 6.09 mW
     - 6.13 mW
   * - Placed cells without taps and fill (flow)
     - 92,256
     - 94,567
     - 93,317
     - 95,822
   * - of them spares
     - none
     - 396
     - none
     - 396
   * - Synthesized cells (sign-off)
     - 79,499
     - 79,313
     - 79,483
     - 79,693
   * - Clock tree buffers and loads (netlist)
     - 1,045
     - 1,971
     - 1,513
     - 1,661
   * - Hold buffers (netlist)
     - 5,161
     - 6,855
     - 6,309
     - 8,342
   * - Setup at SS, sign-off
     - +39.7 ps
     - +16.7 ps
     - +16.0 ps
     - +47.5 ps
   * - Hold at FF, sign-off
     - +7.6 ps
     - +7.0 ps
     - +5.7 ps
     - +1.0 ps
   * - Setup and hold, flow
     - +36.2, +14.1 ps
     - +18.5, +14.0 ps
     - +17.0, +14.1 ps
     - +39.4, +14.0 ps
   * - Standard-cell area, sign-off
     - 14,264 um2
     - 14,515 um2
     - 14,335 um2
     - 14,540 um2
   * - Utilization at the floorplan
     - 59.44%
     - 59.45%
     - 62.65%
     - 62.82%
   * - Static drop at SS, VDD
     - 2.28%
     - 2.28%
     - 2.28%
     - 2.28%
   * - Congestion report at global route (gcells)
     - 149
     - 439
     - 131
     - 145
   * - Gcells over capacity near the monitor's square
     - 0
     - 2
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Largest optimism of the views, every port
     - 11.98 ps (``dsp_valid``)
     - 0.29 ps
     - 9.62 ps (``dsp_valid``)
     - 0.31 ps
   * - Largest pessimism of the views, every port
     - 8.36 ps (``trf_wr_ready``)
     - 0.88 ps
     - 10.24 ps (``trf_rd_ready``)
     - 0.95 ps

The flip-flop power includes the 44 spare flip-flops of each revision, which are clocked. The
clock tree takes most of revision A's rise in power (+1.34 mW), with 926 more buffers than at
release 1.1, whose revision A tree was the smallest of any release (run record "Release 1.1").

Five worst paths at sign-off
----------------------------

From the sign-off run's timing reports of each revision: setup in the functional mode at SS, and
hold at FF. The shift mode's worst hold paths are the same five in both revisions, and its worst
setup paths have over 7.4 ns of slack.

Revision A, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +16.7 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.occupied[1]``
     - North port budget: 460 ps outside the block, 348 ps inside; 11 cells, two of them hold buffers that the input's hold needs
   * - +30.8 ps
     - ``trf_rd_ready`` (west port)
     - enable of ``u_tile_read.g_held_gate[0]``'s clock gate
     - West port budget (300 ps outside) into a clock gate's enable, 11 cells
   * - +35.5 ps
     - ``ptw_rsp_valid`` (north port)
     - ``u_tla.response_valid``
     - North port budget, 8 cells
   * - +42.8 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.dsp_ready``
     - North port budget, 10 cells
   * - +48.2 ps
     - ``trf_rd_ready`` (west port)
     - enable of ``u_tile_read.g_held_gate[1]``'s clock gate
     - West port budget into a clock gate's enable, 10 cells

Revision A, hold at FF (both modes):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +7.0 ps
     - ``u_tile_read.stage[2][6]``
     - ``u_tile_read.stage[3][7]``, scan input
     - A scan hop; hold repair stops at the flow's 14 ps margin, of which sign-off reads 7 ps
   * - +7.9 ps
     - ``u_drain.g_row[47].merge0[5]``
     - ``u_drain.g_row[44].merge1[5]``, scan input
     - A scan hop, the same margin
   * - +8.1 ps
     - ``u_tile_read.stage[3][5]``
     - ``u_tile_read.stage[1][13]``, scan input
     - A scan hop, the same margin
   * - +8.5 ps
     - ``u_tile_read.stage[1][52]``
     - ``u_tile_read.stage[2][52]``, data input
     - A pipeline stage, the same margin
   * - +8.8 ps
     - ``u_drain.g_row[47].merge0[3]``
     - ``u_drain.g_row[42].merge1[5]``, scan input
     - A scan hop, the same margin

Revision B, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +47.5 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.in_valid``
     - North port budget, 10 cells
   * - +50.5 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.occupied[2]``
     - North port budget, 11 cells
   * - +54.3 ps
     - ``ptw_req_ready`` (north port)
     - ``u_tla.ptw_req_valid``
     - North port budget, 8 cells
   * - +56.3 ps
     - ``u_drain.row_fresh_second[2]``
     - merge buffer lane 7's SRAM
     - 19 cells from a register to the macro's write inputs; the macro's setup rests on its typical view with a 10% derate, so this is an estimate
   * - +57.4 ps
     - ``u_drain.row_fresh_second[2]``
     - merge buffer lane 6's SRAM
     - The same path to the next lane

Revision B, hold at FF (both modes):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +1.0 ps
     - ``u_slots.stage_data[234]``
     - ``u_tile_read.queue_data[714]``, scan input
     - A scan hop from the staging gate's leaf to a queue entry gate's leaf, whose clock arrives 44.5 ps later; one hold buffer, and hold repair stops at the flow's 14 ps margin, of which sign-off reads 1.0 ps
   * - +5.0 ps
     - ``u_slots.stage_line1[14]``
     - ``u_tile_read.queue[74]``, scan input
     - A scan hop into a queue entry's gated leaf, the same margin
   * - +5.3 ps
     - ``u_tile_read.queue[479]``
     - ``u_tile_read.queue[316]``, data input
     - The queue's shift from one entry to the next, between two gated leaves, the same margin
   * - +5.4 ps
     - ``u_tile_read.queue_data[1160]``
     - ``u_tile_read.queue_data[648]``, data input
     - The same shift of the queue's data
   * - +5.4 ps
     - ``u_tile_read.u_store_align.line_data[383]``
     - ``u_tile_read.queue_data[895]``, data input
     - A write into a queue entry's gated leaf, the same margin

The monitor's exit: what the reserved tracks cost
-------------------------------------------------

The riser takes M5 to M7 over 18 um x 1.6 um of the square, and the corridor takes M8 from the west
edge to the square's east side over 1.6 um. M8 carries no signal in the block, and the corridor
lies between two straps, 1.1 um clear of each, so the grid and the signal routing lose nothing on
M8. Over the riser the block loses 25 horizontal M6 tracks for 18 um, and the vertical M5 and M7
tracks across the square for 1.6 um, where they are cut.

The congestion report of global routing (the last one of the stage, gcells whose usage exceeds
their capacity) reads, for revision A, 2 gcells in the square's region (x 35 to 65 um, y 150 to
178 um), both at the square's west edge in the rows of the riser, with 3 tracks over their
capacity; release 1.1 had none there. Revision B has none there. Detailed routing left no
violation in either revision. The congestion map (``build/tma/4_groute_congestion.png``) shows
the rest of revision A's 439 gcells (against 149 at release 1.1) over the merge buffer's east
columns, 25 to 100 um from the south edge and 40 to 100 um from the west edge, where release 1.1's
also lay; that region holds 73 more clock buffers and 202 more other cells than at release 1.1,
and 9 spare cells. Why it grew was not traced; revision B's count (145) is about release 1.1's
(131). Of the five worst setup paths, revision A's second and fifth (``trf_rd_ready`` into the
tile read unit's clock gates, +30.8 and +48.2 ps) pass three cells 4 um west of the square at
y = 164 um, just north of the riser's rows. Their last net reaches the gate by M6 along the
square's north edge (y = 172.37 um), over the square where M6 is open, and none of their wires lies
in the riser's rows; whether a path through those rows would have been shorter was not tried.
None of revision B's five worst paths has a cell within 10 um of the square but a clock buffer.

Views
-----

Largest differences of the models from the routed block, in ps, over the sampled arcs of
``handoff-check`` and over every port of ``handoff-check-all`` (10,268 arcs a view), from this
checkout's views:

.. list-table::
   :header-rows: 1

   * - View
     - Sampled, optimistic
     - Sampled, pessimistic
     - Every port, optimistic
     - Every port, pessimistic
   * - A, functional, SS
     - 0.11
     - 0.82
     - 0.29 (l1_rsp_data[293] setup rise)
     - 0.88 (ptw_req_vpn[1] early fall)
   * - A, functional, TT
     - 0.21
     - 0.28
     - 0.28 (trf_rd_data[495] hold rise)
     - 0.49 (l1_req_data[84] late rise)
   * - A, functional, FF
     - 0.04
     - 0.49
     - 0.15 (l1_rsp_data[33] hold rise)
     - 0.66 (l1_req_data[0] late rise)
   * - A, shift, SS
     - 0.11
     - 0.82
     - 0.29 (l1_rsp_data[293] setup rise)
     - 0.88 (ptw_req_vpn[1] early fall)
   * - A, shift, TT
     - 0.21
     - 0.32
     - 0.28 (trf_rd_data[495] hold rise)
     - 0.49 (l1_req_data[84] late rise)
   * - A, shift, FF
     - 0.07
     - 0.49
     - 0.15 (l1_req_data[0] early rise)
     - 0.66 (l1_req_data[0] late rise)
   * - B, functional, SS
     - 0.11
     - 0.79
     - 0.31 (l1_rsp_data[350] hold rise)
     - 0.95 (l1_req_store early fall)
   * - B, functional, TT
     - 0.06
     - 0.34
     - 0.25 (l1_rsp_data[35] hold fall)
     - 0.49 (l1_req_data[128] early fall)
   * - B, functional, FF
     - 0.05
     - 0.58
     - 0.19 (trf_rd_data[495] hold rise)
     - 0.64 (ptw_req_vpn[4] late rise)
   * - B, shift, SS
     - 0.21
     - 0.79
     - 0.31 (l1_rsp_data[350] hold rise)
     - 0.95 (l1_req_store early fall)
   * - B, shift, TT
     - 0.09
     - 0.34
     - 0.25 (l1_rsp_data[35] hold fall)
     - 0.49 (l1_req_data[128] early fall)
   * - B, shift, FF
     - 0.11
     - 0.58
     - 0.19 (trf_rd_data[495] hold rise)
     - 0.64 (ptw_req_vpn[4] late rise)

No arc is optimistic by more than 0.31 ps or pessimistic by more than 0.95 ps, against bounds of
2 ps and 8.33 ps. The path to this came in three steps, each judged with ``make handoff-check``
on this release's layouts in the working checkout:

- With the command unit's count changed (fece36a) and the views written as at release 1.1,
  revision A's functional views had no optimistic arc, but its SS views were 10.16 ps pessimistic
  on the hold of ``dsp_valid`` (rise). The block's earliest path from ``dsp_valid`` reaches an
  AO32x1 whose A2 and A3 share one net; the router's timer, which writes the model, takes such
  inputs as switching together by default. Written with them timed one by one, as OpenSTA does
  (``tools/timing_model.tcl``), every sampled arc of that layout's views is within 0.96 ps.
- Rebuilt from release 1.1's commit, its two arcs beyond the bound have the same cause: revision
  A's ``trf_wr_ready`` setup at SS (8.36 ps) takes an AOI221xp5 whose A2 and B2 share a net, and
  revision B's ``trf_rd_ready`` hold at SS (10.24 ps) AOI221xp5 cells whose A1 and B1 share a net.
  Rewritten with joined inputs timed one by one, those models are within 0.15 ps of the block on
  both arcs (the block side run on release 1.1's layouts with its own constraints).
- On revision B's first layout of this release, ``trf_rd_ready``'s setup was 4.56 ps optimistic
  at SS and 2.30 ps at TT, in both modes. Its worst path ran through two full adders of the tile
  read unit's entry count, the second from its carry output CON to its sum output SN, an arc that
  the model writer leaves out. The count is now formed for both values of ``head_move``
  (ae1e4d5), and no sampled arc of revision B is optimistic by more than 0.21 ps. In revision A
  at SS, before that change, ``trf_rd_ready``'s path through
  an adder's CON to SN arc was 27 ps shorter than its worst path, which is why only revision B
  showed it.

The scan chain descriptions name 16 chains of 1,457 or 1,458 flip-flops in each revision (23,324
in all, the 44 spare flip-flops on none); the scan check traced each routed netlist again, agreed
with its description in every field and shifted through every chain. At release 1.2's first
description, a copy with chain 5 one flip-flop short failed the check ("chain 5 length:
description 1457, netlist 1458"). ``scan_en`` reaches 23,324 flip-flops and 210 clock gates; at
SS its insertion delay to the flip-flops is 182.0 to 485.9 ps in revision A and 154.1 to 467.5 ps
in revision B, and its slowest transition there 151.3 and 161.6 ps.

Spare cells
-----------

Both revisions hold 44 groups (396 cells): revision A's 60 grid points less 15 in a macro's halo
or the keep-out and one without a free row span, and revision B the same groups at the same points
from revision A's netlist. The flow check holds every spare's master, place, orientation, fixed
status and connections from placement to the end, and that no spare output drives a net; both
revisions pass it. Revision B's placed cells, spares included, are 95,822 against the limit of
96,150.

Tests and CI
------------

The model tests of 2b30fbe fail on one fixture: the small floorplan case still carried the first,
3 um exit band, which the floorplan check reads from revision A's settings. ab3c3e2 moves the
case's blockages to the 1.6 um band and changes no design, flow or constraint file; the release
run does not run the model tests. ``.ci/run`` with ``HOME`` unset, in a clean clone of ab3c3e2,
passed in 24 minutes (11:27 to 11:51 UTC), while revision B's release sign-off ran.

Not run or not traced
---------------------

- Why revision A's global routing congestion over the merge buffer rose from 149 to 439 gcells,
  and why both revisions carry more hold buffers than at release 1.1 (A 6,855 against 5,161, B
  8,342 against 6,309), was not traced. Release 1.1's record already notes that its revision A
  tree (1,045 clock buffers) was a result of that layout; here it has 1,971.
- Revision B's sign-off hold slack is +1.0 ps against the flow's +14.04 ps, so the gap between the
  flow and sign-off is now 13.0 ps, above the 12.07 ps from which the margins were set and within
  the routed margin of 14 ps.
- The monitor is not specified; its six wires are an assumption (specification, "Floorplan").
- The proof of the gated RTL against release 1.0 at the ports, capture through the clock gates
  and ATPG remain as in release 1.1.
