Area after the floorplan
========================

Release 1.2's revision B was signed off at 62.82% utilization by the floorplan check, but its
routed layout holds 19,612 um\ :sup:`2` of the 28,905 um\ :sup:`2` that the specification's formula
counts (core less keep-out), 67.85%. This record traces where the area added after the floorplan
goes, why release 1.2 added more than release 1.1, and why the layout's hold slack read 13 ps more
than sign-off's, and gives the trials that followed. Area by class comes from each stage's DEF with
``scripts/area_classes.py``. Utilization is the flow report's figure, by the same formula. Trial
layouts were built from release 1.2's placed databases (or from placement where the trial changes
it) with the flow of commit 8dc92d8 and the settings named; the trials on C1 that change
hold margins, ties, placement repair or slack spending ran from b6be937, which adds only report
lines and the area script to it. Sign-off parasitics for the probes
below were extracted from the routed DEF as sign-off's parasitics step does (OpenRCX with the
platform's rules and sign-off's cut resistances); on release 1.2's revision B that gave sign-off's
SPEF exactly, and timing on it matched sign-off's worst hold to 0.1 ps.

Where the area goes
-------------------

Area added from the floorplan to the routed layout, in um\ :sup:`2`, with cell counts:

.. list-table::
   :header-rows: 1

   * - Class
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - Port buffers
     - 155 (2,566)
     - 157 (2,566)
     - 158 (2,566)
     - 158 (2,566)
   * - Design repair at placement (slew, capacitance)
     - 131 (1,300)
     - 200 (1,688)
     - 174 (1,378)
     - 176 (1,408)
   * - ``scan_en`` tree
     - 128 (722)
     - 123 (693)
     - 122 (683)
     - 122 (685)
   * - Clock tree, macro clock buffers and gate copies
     - 264 (1,045)
     - 376 (1,987)
     - 325 (1,529)
     - 343 (1,677)
   * - Setup repair buffers
     - 220 (2,874)
     - 124 (1,472)
     - 92 (1,248)
     - 92 (1,197)
   * - Hold buffers
     - 366 (5,161)
     - 466 (6,855)
     - 428 (6,309)
     - 550 (8,342)
   * - Resizing, net
     - 71
     - 43
     - 21
     - 22
   * - Tie cells, spares, removed cells
     - -109
     - -18
     - -24
     - -8
   * - Sum
     - 1,226
     - 1,472
     - 1,298
     - 1,454
   * - Utilization, floorplan and routed
     - 59.44%, 63.46%
     - 59.45%, 64.28%
     - 62.65%, 67.14%
     - 62.82%, 67.85%

Release 1.1's revision B already closed at 67.14%, so the requirement was missed before release 1.2
too. Release 1.2's spares are part of revision A's scan-inserted netlist, so they count at revision
B's floorplan. The classes add up to the routed figure to the 0.001 um\ :sup:`2` in all four
builds.

The tree builder had no room
----------------------------

Revision A's tree grew from 1,045 to 1,987 buffers from release 1.1 to 1.2, with leaves of about 15
flip-flops instead of 28. The builder said why in both releases::

    [INFO CTS-0911] The tree is balanced: 53 ps are kept back for what cells, legalizing and
    routing may add to a tree with skew on purpose (they mostly add less), which takes up the
    limit of 20 ps. A limit of about 65 ps leaves room.

With no room, its tree follows small changes of the placement. On release 1.2's placement of
revision A, the tree step alone was run again with one change at a time:

.. list-table::
   :header-rows: 1

   * - Tree step on release 1.2's placement
     - Clock buffers
     - Hold buffers of the step
   * - As released (20 ps)
     - 1,939
     - 3,389
   * - Spare flip-flops held off the tree, hung on the nearest ungated leaf after it
     - 1,763
     - 4,395
   * - No copies of clock gates
     - 1,863
     - 4,463
   * - Leaves of 40 sinks
     - 1,802
     - 3,806
   * - Skew limit 40, 65 or 70 ps
     - 1,185
     - 2,934

The spares, the gate copies and the leaf size do not explain the growth, and the skew limit does.
At 70 ps the builder reports "a trial repair found nothing to gain by skew on purpose", and the
same limit took revision B's tree from 1,629 to 799 buffers and the hold buffers of its tree step
from 5,037 to 3,021. Of release 1.2's extra hold buffers, those of revision B came mostly from the
tree step (3,457 at release 1.1, 5,037 at 1.2), so the tree is their main cause there. Revision A's
came from the global-route step (1,616 and 2,935); with the 70 ps limit alone that step still
inserted 2,794, and only with the trunk change and the lower margins below did it fall to 508.

The tree still varies with the placement at 70 ps. Revision B's came out at 799 to 1,116 buffers
over the trials below that changed placement or repair, so a planned tree of fixed structure is
still open.

Revision A's global-route overflow over the merge buffer (149 gcells at release 1.1, 439 at 1.2)
lies over the east lanes of the merge buffer and in the channel between it and the store buffer
(x 75 to 100 um, y 55 to 100 um), where M6 is the only horizontal layer. About half of the
overflowed gcells carry a clock net in every build (75 at 1.1, 214 at 1.2). With the 70 ps limit
it fell to 294, and with the trunks at the default width to 382 in the kept trial. Revision B's
stayed near 145. The rest was not traced.

The hold gap was in the trunks
------------------------------

The five worst hold ends at FF in sign-off's reports of release 1.2, timed by the layout's timer on
its own extraction and on sign-off's parasitics. Each part is the flow's reading less sign-off's,
signed so that a positive part makes the flow optimistic:

.. list-table::
   :header-rows: 1

   * - End (revision)
     - Flow, ps
     - Sign-off, ps
     - Gap
     - Launch clock
     - Data
     - Capture clock
     - Other
   * - ``u_tile_read.queue_data[714]`` (B)
     - 16.08
     - 1.10
     - 14.98
     - 9.10
     - 0.80
     - 5.02
     - 0.06
   * - ``u_tile_read.queue[74]`` (B)
     - 14.93
     - 5.04
     - 9.89
     - 8.54
     - 0.41
     - 0.93
     - 0.01
   * - ``u_tile_read.queue[316]`` (B)
     - 14.62
     - 5.29
     - 9.33
     - 3.33
     - 0.83
     - 4.98
     - 0.19
   * - ``u_tile_read.queue_data[648]`` (B)
     - 14.71
     - 5.37
     - 9.34
     - 2.70
     - 0.76
     - 5.67
     - 0.20
   * - ``u_tile_read.queue_data[895]`` (B)
     - 14.76
     - 5.41
     - 9.35
     - see below
     -
     -
     -
   * - ``u_tile_read.stage[3][7]`` (A)
     - 14.21
     - 6.95
     - 7.26
     - 3.78
     - 1.07
     - 2.60
     - -0.19
   * - ``u_drain.g_row[44].merge1[5]`` (A)
     - 14.19
     - 7.91
     - 6.28
     - 8.47
     - 0.34
     - -2.23
     - -0.30
   * - ``u_tile_read.stage[1][13]`` (A)
     - 15.25
     - 8.06
     - 7.19
     - 3.79
     - 0.81
     - 2.60
     - -0.01
   * - ``u_tile_read.stage[2][52]`` (A)
     - 15.71
     - 8.51
     - 7.20
     - 3.78
     - 0.74
     - 2.60
     - 0.08
   * - ``u_drain.g_row[42].merge1[5]`` (A)
     - 15.49
     - 8.87
     - 6.62
     - 8.48
     - 0.52
     - -2.10
     - -0.27

"Other" is the common-path credit and the library hold time together; the uncertainty and derates
are the same SDC's in both. For ``queue_data[895]`` the flow's worst path starts at another
register than sign-off's, so its parts do not compare. The gap is in the clock paths. Expanded, the
first path's launch clock is 9.1 ps later and its capture clock 5.0 ps earlier in the flow, while
its cells and data wires agree within 0.8 ps. The clock nets that differ most are the trunks, for
example 35.8 fF against 26.0 fF on ``clknet_0__024630_`` and 29.6 ps against 37.4 ps through
``clkbuf_3_0__f__024568_``.

Comparing the two extractions net by net on release 1.2's revision B:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Capacitance, flow over sign-off
     - Resistance, flow over sign-off
   * - Clock trunks (wide rule)
     - 627
     - 1.49
     - 0.72
   * - Other clock nets
     - 1,261
     - 1.15
     - 0.98
   * - Signal nets
     - 97,128
     - 1.10
     - 0.98

The session is not the cause: the flow's timing with both corners loaded and with FF alone gave
the same slack at every end. Sign-off's cut resistances set on the technology before the flow's
extraction changed nothing either, since that extraction does not read them. Over all ends within
40 ps of the limit the gap was 1.0 ps on average with a standard deviation of 2.0 ps, and up to
15.0 ps (revision B) and 12.8 ps (revision A). Routed without the trunk rule, revision B's largest
gap was 6.3 ps (deviation 0.7 ps), and with the trunks at the default width and double spacing
5.5 ps. With all three changes kept below, the largest gaps are 5.93 ps (A) and 6.77 ps (B), both
at macro write-data inputs, and on the release layouts of 871a912 they are 7.39 ps (A) and 6.63 ps
(B), again at macro inputs. The routed hold margin of 8.5 ps lies above them, and the flow check
holds the flow's final hold slack to at least 7.4 ps.

Setup goes the other way. On the kept trial's layouts the flow reads 12.3 ps (A) and 12.6 ps (B)
less setup slack than sign-off's parasitics on average, at most 3.7 ps more at any end within 80 ps
of the limit, and the worst setup slack is +40.6 ps (A) and +34.3 ps (B) on sign-off's parasitics
against the flow's +30.2 and +16.8 ps.

Trials
------

Revision B's routed layout, from release 1.2's placement unless the trial changes placement.
Utilization is by the specification's formula; slack is the flow's final setup and hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Utilization
     - Hold buffers
     - Clock buffers
     - Setup, hold (ps)
     - Kept
   * - Release 1.2
     - 95,822
     - 67.85%
     - 8,342
     - 1,677
     - +39.4, +14.0
     - reference
   * - S: skew limit 70 ps
     - 91,743
     - 66.76%
     - 5,142
     - 847
     - +18.9, +14.0
     - yes
   * - N0: trunks without a rule
     - 95,033
     - 67.77%
     - 7,687
     - 1,677
     - +25.5, +14.0
     - no (N1 keeps the spacing)
   * - N1: trunks at the default width, double spacing
     - 95,040
     - 67.80%
     - 7,632
     - 1,677
     - +33.5, +14.1
     - yes
   * - C1: S, N1, hold margins 7.0 and 8.5 ps
     - 89,765
     - 66.25%
     - 3,285
     - 847
     - +16.8, +8.6
     - yes
   * - C1 and the ``scan_en`` tree rebuilt from buffers up to BUFx5
     - 90,470
     - 66.34%
     - 3,266
     - 829
     - +26.9, +8.6
     - no
   * - C1, clock slew aim 75 ps at SS
     - 90,507
     - 66.50%
     - 3,630
     - 1,039
     - +38.5, +8.6
     - no
   * - C1, setup margins 5, 5 and 4 ps
     - 89,746
     - 66.29%
     - 3,150
     - 847
     - +29.4, +8.6
     - no
   * - C1, hold margin 5.0 ps before routing
     - 89,536
     - 66.23%
     - 3,020
     - 847
     - +11.9, +8.6
     - no (under the largest gap)
   * - C1, no setup repair at placement
     - 90,374
     - 66.43%
     - 3,325
     - 1,116
     - +36.5, +8.5
     - no
   * - C1, setup slack spent on area from placement on
     - 89,682
     - 66.27%
     - 3,091
     - 928
     - +21.7, +8.6
     - no

Revision A in the kept trial C1: 90,701 cells, 63.14%, 3,492 hold buffers, 1,233 clock buffers,
+30.2 and +8.6 ps (release 1.2: 94,567 cells, 64.28%, 6,855, 1,987). A trial that gave each macro a
tie cell of its own for its write mask was stopped after placement, since the repair split the
ties per pin again (505 of 512).

The rebuilt ``scan_en`` tree came out at 1,014 cells with the same area, because its load, not the
size of its cells, sets the drive that it needs. The other trials moved utilization by 0.1 point
or less, or changed the tree by up to 300 buffers, which is as much as they gained. In C1's
revision B the hold buffers end at flip-flop data inputs (1,574), macro inputs (555), scan inputs
(413) and other hold buffers (642). The macro inputs need about 50 ps of hold by their model, and
the scan hops are no longer the largest group, so the order of the chains within the leaves was
not changed. The hold cells are already the library's delay cells, HB1xp67 to HB4xp67 (1,069,
836, 1,030 and 350 in C1's revision B). At FF and a light load they give 11.6, 18.2, 25.6 and
33.8 ps for 0.058 to 0.102 um\ :sup:`2`, 199 to 331 ps per um\ :sup:`2`, so the larger ones
already serve the ends that need the most, and no kind was barred.

Result
------

C1 is the committed flow (724e07c). Its first release run showed that setup repair after the tree
had split revision A's ``scan_en`` leaf nets behind 13 weak buffers, 381 ps slow at two clock
gates, so the tree's nets are now kept from placement on as its cells were (871a912). With that,
revision B's routed utilization is 66.23% (19,145 um\ :sup:`2`, 89,684 cells), over the 66%
requirement by 0.23 points (about 67 um\ :sup:`2`), and revision A's 63.10% (90,682 cells). The row ``floorplan:utilization:closed``
stays in signoff/pending. What is left is the spread of the tree with the placement, the
``scan_en`` tree (122 um\ :sup:`2`), the port buffers (158 um\ :sup:`2`) and the macro inputs'
hold, none of which a trial here reduced. The release run's figures are in the run record
"Release 1.3".
