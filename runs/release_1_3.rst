Release 1.3
===========

Release 1.3 takes back most of the area that the layout added after the floorplan at release 1.2,
at its causes: a clock tree builder without room to balance, clock trunks that the flow and sign-off
extracted differently, and the hold margin that this difference made necessary. It measures
utilization on the routed layout as the specification does and holds revision B to 66% there.
Revision B closes at 66.23%, so that requirement is still missed by about 67 um2 (run record "Area
after the floorplan"). From a clean checkout of 92e994e, ``make signoff --release`` gave SIGNOFF
PASS for both revisions, and the hand-off views were built and checked over every port in the same
checkout. Release 1.3 is declared on that commit.

Changes from release 1.2
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Commits and reason
   * - Closed utilization
     - 40b3708. The flow report gives each stage's utilization by the specification's formula,
       and the flow check fails revision B's final layout above 66.00%. The pending row
       ``floorplan:utilization:closed`` holds the miss open.
   * - Area by class and stage
     - b6be937. ``scripts/area_classes.py`` breaks the area added after the floorplan into classes
       from each stage's DEF and checks that they add up to the routed figure.
   * - Clock tree
     - 724e07c. Skew limit 70 ps instead of 20. The builder holds back about 50 ps for
       legalizing and routing, so at 20 ps its tree swung with the placement.
   * - Clock trunks
     - 724e07c. Default width with double spacing. The kit's wide widths were extracted by the
       router with 49% more capacitance and 28% less resistance than sign-off reads.
   * - Hold margins
     - 724e07c, 92e994e. 7.0 ps before routing and 8.5 ps after, instead of 12.5 and 14 ps; the
       flow check holds the final hold slack to 7.4 ps, above the largest gap measured on these
       layouts (7.39 ps).
   * - ``scan_en`` tree
     - 871a912. Its nets are kept from placement on as its cells were. In the first release run,
       at c3757f7, setup repair after the tree had split revision A's leaf nets behind 13 weak
       buffers, and sign-off's electrical check failed on 381 ps of slew at two clock gates' scan
       enables (limit 320 ps). That run was stopped during revision A's sign-off.
   * - Pictures
     - a7c1af2. ``make pictures`` keeps each revision's congestion picture in ``doc/``.

Release run, 92e994e
--------------------

From a clean clone of 92e994e beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 15:36 UTC. The
flow, the floorplan and flow checks (revision B's utilization open as listed), the equivalence
checks, the scan chain description and shift, revision A's four-state reset simulation and revision
B's pins against revision A's passed. Both routed DEFs are byte for byte those of the working
checkout from which the records were taken. Revision A's sign-off gave SIGNOFF PASS with the
release bars, as did revision B's; the make ended at 17:56 UTC with exit status 0.

Revision A, excerpt::

    PASS  electrical   13 of 13 items passed, 362 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  power        3 of 3 items passed, 567 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  routing      6 of 6 items passed, 809 s
    PASS  drc          3 of 3 items passed, 828 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  clocks       10 of 10 items passed, 3829 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=79313 die_area_um2=31634 core_area_um2=30804 cell_area_um2=14156
             power_mw=266.78 setup_slack_ns=0.042418 hold_slack_ns=0.004723
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  frozen       3 of 3 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        36 of 36 items passed, 279 s
    PASS  power        3 of 3 items passed, 828 s
    PASS  routing      6 of 6 items passed, 876 s
    PASS  drc          3 of 3 items passed, 967 s
            note: the deck ran on 63 of the die's 312 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  clocks       10 of 10 items passed, 3991 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=79693 die_area_um2=30045 core_area_um2=29229 cell_area_um2=14073
             power_mw=266.2 setup_slack_ns=0.035268 hold_slack_ns=0.005961
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The port register skew is 16.9 ps in revision A and 11.4 ps in revision B at SS, the clock skew
33.6 and 25.2 ps, and the slowest clock edge at TT 44.9 and 44.1 ps (limit 60). The drop is 2.28%
on VDD and 1.86% on VSS in both. Revision B's goals read power 266.20 mW (at most 269.4), a die of
30,045 um2 and 0.94976 of revision A's width. Sign-off's own placement figure for revision B,
cells, taps and macros over the whole core, is 65.50%; by the specification's formula, which
leaves the keep-out out of the core, the same layout holds 66.23%, and the flow check holds that
figure.

Power by class (``make power-classes``), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
   * - Outside the macros
     - 38.09
     - 35.81
     - 36.96
     - 35.23
   * - Flip-flops
     - 20.27
     - 20.23
     - 20.54
     - 20.61
   * - Clock tree
     - 10.23
     - 8.21
     - 9.63
     - 7.98
   * - Hold buffers
     - 0.66
     - 0.46
     - 0.56
     - 0.43
   * - Other logic and clock gates
     - 6.93
     - 6.91
     - 6.23
     - 6.21

In the same checkout, ``make handoff``, ``make handoff-check`` and ``make handoff-check-all`` ran
for revision A from 15:49 UTC, while its sign-off ran, and for revision B from 16:57 UTC, once its
layout was built (revision B's check reads revision A's pin table). Both ``handoff-check`` runs
and both ``handoff-check-all`` runs passed (exit status 0), revision B's at 18:18 UTC. Over every
port, at every corner and in both modes, the views are at most 0.29 ps optimistic and 0.95 ps
pessimistic (revision A) and 0.21 and 0.94 ps (revision B); the integration notes give each view.
``scan_en`` reaches the flip-flops in 176 to 478 ps (A) and 154 to 461 ps (B) at SS, with the
slowest transition 157 and 161 ps.

Before and after
----------------

Release 1.2 figures are from its release run at 2b30fbe, release 1.3 figures from this run at
92e994e. Utilization is by the specification's formula, "flow" is the flow's own final report, and
the area classes are those of ``scripts/area_classes.py`` from each stage's DEF. The hold gap is the
largest difference between the flow's hold slack and that on sign-off's parasitics at any end
within 40 ps of the limit at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.2
     - A, 1.3
     - B, 1.2
     - B, 1.3
   * - Utilization at the floorplan
     - 59.45%
     - 59.45%
     - 62.82%
     - 62.82%
   * - Utilization of the routed layout
     - 64.28%
     - 63.10%
     - 67.85%
     - 66.23%
   * - Area added after the floorplan
     - 1,472 um2
     - 1,112 um2
     - 1,454 um2
     - 988 um2
   * - of it: clock tree, macro clock buffers, gate copies
     - 376 um2 (1,987)
     - 231 um2 (1,233)
     - 343 um2 (1,677)
     - 203 um2 (847)
   * - of it: hold buffers
     - 466 um2 (6,855)
     - 269 um2 (3,540)
     - 550 um2 (8,342)
     - 245 um2 (3,209)
   * - of it: design repair at placement
     - 200 um2
     - 192 um2
     - 176 um2
     - 176 um2
   * - of it: setup repair buffers
     - 124 um2
     - 136 um2
     - 92 um2
     - 72 um2
   * - of it: ``scan_en`` tree and port buffers
     - 123 and 157 um2
     - 123 and 157 um2
     - 122 and 158 um2
     - 122 and 158 um2
   * - Placed cells without taps and fill (flow)
     - 94,567
     - 90,682
     - 95,822
     - 89,684
   * - Global-route congestion report (gcells)
     - 439
     - 425
     - 145
     - 139
   * - Power at SS on the workload
     - 269.05 mW
     - 266.78 mW
     - 267.92 mW
     - 266.20 mW
   * - Setup at SS, sign-off
     - +16.7 ps
     - +42.4 ps
     - +47.5 ps
     - +35.3 ps
   * - Hold at FF, sign-off
     - +7.0 ps
     - +4.7 ps
     - +1.0 ps
     - +6.0 ps
   * - Setup and hold, flow
     - +18.5, +14.0 ps
     - +34.8, +8.6 ps
     - +39.4, +14.0 ps
     - +15.8, +8.6 ps
   * - Hold gap, flow over sign-off's parasitics
     - 12.8 ps
     - 7.39 ps
     - 15.0 ps
     - 6.63 ps
   * - SLVT share (flow)
     - 7.3%
     - 7.5%
     - 5.7%
     - 6.1%
   * - Port register skew, worst edge (flow)
     - 16.7 ps
     - 16.1 ps
     - 10.4 ps
     - 15.7 ps
   * - Largest optimism and pessimism of the views, every port
     - 0.29, 0.88 ps
     - 0.29, 0.95 ps
     - 0.31, 0.95 ps
     - 0.21, 0.94 ps

The counts in brackets are cells. Revision B's area added after the floorplan fell by 466
um\ :sup:`2`, most of it in hold buffers (305) and the clock tree (140). Revision A's setup repair
buffers took 12 um\ :sup:`2` more than at release 1.2, which was not traced; its utilization still
fell by 1.18 points.

Five worst paths at sign-off
----------------------------

From the sign-off run's timing reports of each revision: setup in the functional mode at SS, and
hold at FF. In both revisions the shift mode's worst hold paths are the functional mode's five, and
its worst setup paths have over 7.5 ns of slack.

Revision A, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +42.4 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.occupied[2]``
     - North port budget, 348 ps inside the block; 8 cells, one of them a hold buffer that the
       input's hold needs
   * - +46.8 ps
     - ``u_slots.free_read[3]``
     - clock gate ``u_slots.g_slot[4].u_line_gate``
     - Gating check: the gate's clock arrives 161 ps before the launching register's, and its
       enable takes 12 cells
   * - +47.1 ps
     - ``u_slots.free_read[3]``
     - clock gate ``u_slots.g_slot[1].u_line_gate``
     - The same enable logic
   * - +50.5 ps
     - ``ptw_rsp_valid`` (north port)
     - ``u_tla.response_valid``
     - North port budget; two hold buffers on the input
   * - +52.9 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.occupied[3]``
     - As the first

Revision A, hold at FF (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +4.7 ps
     - ``u_slots.staging_write_data[375]``
     - store buffer lane 5, ``wdata_in``
     - A flip-flop and one inverter into a macro input, whose hold time comes from its typical
       view with a 10% derate; no hold buffer, since the flow's extraction read at least 8.6 ps at
       every end
   * - +5.6 ps
     - ``u_slots.staging_write_data[487]``
     - store buffer lane 7, ``wdata_in``
     - The same
   * - +6.0 ps
     - ``u_slots.merge_write_data[10]``
     - merge buffer lane 0, ``wdata_in``
     - The same
   * - +6.0 ps
     - ``u_slots.merge_write_data[13]``
     - merge buffer lane 0, ``wdata_in``
     - The same
   * - +6.6 ps
     - ``u_slots.staging_write_data[391]``
     - store buffer lane 6, ``wdata_in``
     - The same

Revision B, setup at SS (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +35.3 ps
     - ``u_drain.row_fresh[0]``
     - merge buffer lane 3, ``raddr_in[5]``
     - The drain's read address: 17 cells of selection into a macro input with a 50 ps setup time
       from its typical view
   * - +36.2 ps
     - ``u_drain.row_fresh[0]``
     - merge buffer lane 2, ``raddr_in``
     - The same
   * - +36.7 ps
     - ``dsp_valid`` (north port)
     - ``u_cmd.occupied[2]``
     - North port budget, 348 ps inside the block, with one hold buffer on the input
   * - +37.1 ps
     - ``u_slots.done_read[3]``
     - ``u_slots.done_count[4]``
     - A count of completed slots through 22 cells, majority gates among them
   * - +37.2 ps
     - ``u_drain.row_fresh[0]``
     - merge buffer lane 5, ``raddr_in``
     - As the first

Revision B, hold at FF (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Slack
     - Start
     - End
     - What limits it
   * - +6.0 ps
     - ``ptw_rsp_ppn[15]`` (north port)
     - ``u_tla.response_ppn[15]``
     - An input with no outside minimum delay, behind two hold cells
   * - +6.1 ps
     - ``u_slots.staging_write_data[209]``
     - store buffer lane 3, ``wdata_in``
     - A flip-flop and one inverter into a macro input, as in revision A
   * - +6.2 ps
     - ``u_slots.merge_write_data[106]``
     - merge buffer lane 1, ``wdata_in``
     - The same
   * - +6.3 ps
     - ``u_slots.merge_write_data[12]``
     - merge buffer lane 0, ``wdata_in``
     - The same
   * - +6.4 ps
     - ``u_slots.staging_write_data[43]``
     - store buffer lane 0, ``wdata_in``
     - The same

Release 1.0 rebuilt
-------------------

Both layouts of release 1.0 were built again to GDS from a clean clone of b349ed3 (13:12 to 13:21
UTC). Every flow figure that its records give came out the same: revision A 101,834 cells, SLVT
6.8%, +27.10 ps setup and +11.67 ps hold in the flow, 60.98% at the floorplan, 748,524 um of wire;
revision B 101,150 cells, 7.4%, +29.29 and +11.28 ps, 64.28%, 752,623 um. The floorplan and flow
checks of that commit passed on them. Sign-off was not run on them. Release 1.1's layouts were
built again from 47c73af during release 1.2's work and matched its figures; release 1.2's layouts
from 2b30fbe were the starting point of this release's trials.

Not run or open
---------------

- Revision B's routed utilization is 66.23%, over the requirement's 66% (pending row
  ``floorplan:utilization:closed``).
- Revision A's global-route overflow over the merge buffer (425 gcells) was not traced beyond its
  place and its share of clock nets.
- The tree's size still varies with the placement at the 70 ps limit (799 to 1,116 buffers in
  revision B over the trials).
- DRC in sign-off is sampled, as in every release.
