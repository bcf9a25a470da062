Revision B, first route
=======================

Revision B was laid out from revision A's scan-inserted netlist, the place stage's
``build/tma/tma_scan.v`` with its 16 chains, and the settings in ``flow/settings/tma_b.tcl``. The
settings mark the netlist as scan-inserted, so the floorplan stage swaps no flip-flop and only
removes revision A's taps, and the place stage keeps the chains as they are. No synthesis ran. The
flow takes about 5 minutes to GDS, with the clock tree and later stages on 8 threads.

The die is 119.448 um by 251.532 um, revision A's 125.766 um less 6.318 um (117 sites, 5.02%) on the
east edge. Its starting utilization is 64.28% of 28,905.3 um\ :sup:`2`, against revision A's 60.98%
of 30,479.9 um\ :sup:`2` and the limit of 66%.

Runs
----

Run 1 started from the netlist of revision A's build at the grid of commit f923db4. Runs 2 and 3
started from revision A's place stage rebuilt with the present macro grid (M5 straps of 0.216 um at a
2.40 um pitch, stacks of at most 7 cuts), which is what the make targets now give. Revision A
stitches its chains by location, so the two netlists differ in the chains. Revision B's own grid
has the present settings in every run. Run 1 closed with setup +38.9 ps and hold +7.4 ps in the flow,
and +44.2 ps and +5.5 ps in sign-off.

Run 2 met every target, but sign-off read hold at FF about 6 ps under the flow's extraction at the
data inputs of the staging buffer macros (0.3 ps against 6.3 ps on ``staging_write_data[109]``),
and its worst hold path was::

    Startpoint: u_slots.staging_write_data[415]$_DFF_P_
    Endpoint: u_slots.u_store_buffer.g_lane[6].u_sram.u_macro
                                            0.0006   slack (MET)

Run 3 raised the hold margin of the repair after detailed routing from 5 to 10 ps, which added
about 2,100 hold cells. Its worst hold path in sign-off is at the same inputs
(``staging_write_data[421]``), 2.8 ps, where the flow reads 10.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B, run 2
     - Revision B, run 3
   * - Setup after placement, ideal clocks (ps)
     - +20.8
     - +11.7
     - +11.7
   * - Setup / hold after the clock tree (ps)
     - +2.7 / +10.0
     - +14.5 / +9.8
     - +14.5 / +9.8
   * - Setup / hold at global route, before repair (ps)
     - -31.7 / -4.3
     - -35.9 / -15.2
     - -35.9 / -15.2
   * - Edges over the adjusted capacity after repair
     - 35
     - 86
     - 86
   * - Final setup at SS / hold at FF, flow (ps)
     - +22.1 / +5.8
     - +10.7 / +5.9
     - +10.4 / +10.1
   * - Final setup at SS / hold at FF, sign-off (ps)
     - +18.4 / +5.2
     - +29.7 / +0.6
     - +33.0 / +2.8
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells without taps and fill
     - 102,741
     - 99,145
     - 101,240
   * - SLVT share
     - 5.9%
     - 6.4%
     - 6.2%

Revision A's final slack is that of commit a659886, and its other figures are from its first
route (run record "Revision A, first route"). Setup before repair at global route was missed
between registers of ``u_tile_read`` (``held[0][161]`` to ``held[1][134]``). The worst final setup
path of run 3 in the flow comes from the ``ptw_rsp_valid`` port on the north edge to the walker
response registers in ``u_tla``.

What moved
----------

The scripts place the monitor keep-out, the macros and the west, north and south pins from
revision A's width, so all of them are at revision A's coordinates. The keep-out spans (41.306,
154.496) to (59.306, 172.496) um, the merge buffer array x = 52.2 to 98.4 um, the staging buffer
array x = 47.8 to 94.1 um and the TLB banks x = 9.6 to 109.9 um. The east pins keep their layers,
heights and order and lie 6.318 um further west, on the new edge.

The strip is therefore taken from the east band alone. The room between the macros and the core's
east edge falls from 26.3 to 19.9 um beside the merge buffer, from 30.6 to 24.3 um beside the
staging buffer and from 14.8 to 8.5 um beside the TLB's odd bank. The placer puts the L1 request and
response registers, the slot queue and the credits in that band, as in revision A. Global routing
found its overflow over the channels of the two buffer arrays, between x = 50 and 98 um, and none
further east.

The frozen netlist
------------------

Sign-off's frozen check found 13,194 registers whose logic differs from revision A's scan-inserted
netlist, because setup repair in every stage rebuilds cones of logic (1,416 ``remap`` cells in run
3). Only sizes, buffers, cloned gates and swapped pins may differ. A trial in which every setup
repair was called with ``-skip_pin_swap``, which also stops the rebuilding, in the place, clock
tree and global route stages and in the repair arguments of the routed repair, passed the check
(ports, logic and pin order, against the DEF that revision A's place stage writes beside
``tma_scan.v``). It routed with no router violation, and setup +29.3 ps and hold +11.3 ps in the
flow, +41.1 ps and +7.8 ps in sign-off, better than run 3 on both. Revision B's settings now give
every setup repair that option (``setup_repair_args``), and revision A's give none, so revision A's
layout is unchanged by it.

Checks
------

Run 3 passed the floorplan check (utilization, outline, east strip, keep-out, pin sides, macros,
16 chains of 1,457 or 1,458 flip-flops, layers), the flow check (port register skew 12.7 ps, SLVT
6.2%), the pin comparison with revision A's routed DEF of commit f923db4, whose pins the grid does
not move (1,418 west, north and south pins equal in layer, shape and coordinates, 1,150 east pins
in order and moved by -6.318 um), and the scan shift simulation through every chain. The early
sign-off (lock, sdc, constrained, exceptions and taps) passed on run 2. eqcheck proved the routed
netlist equal to revision A's scan-inserted netlist register by register with ``scan_en`` free, in
9 s, and equal to the RTL with ``scan_en`` held at 0, in 26 s. A netlist with two scan inputs
swapped, and one with an AND gate turned into an OR gate, each failed the first proof.

Sign-off ran its lock and design checks once, and its slack and routing checks on each run, and all
passed.

Run 4, at 8a8c266
-----------------

Run 4 is the committed flow: revision A's place stage with the macro feed of 24d87c0 and the routed
hold margin of 10 ps, and revision B with the repair option above. In ``make signoff`` from a clean
checkout of 8a8c266 it closed in the flow at +29.3 ps of setup and +11.3 ps of hold, with no router
violation, 101,150 cells, 7.4% SLVT and 14.9 ps of port register skew on its worst edge. The floorplan,
flow and pin checks passed, the scan shift passed through all 16 chains, and eqcheck proved the
routed netlist equal to the RTL with ``scan_en`` at 0 (20 s) and to revision A's scan-inserted
netlist register by register with ``scan_en`` free (3 s). Sign-off's frozen check, run alone on
the same layout, passed (ports, logic and pin order). The hand-off views were built and their
checks passed at every corner.

The same ``make signoff`` run then ran the whole sign-off of revision B, whose timing audit took
about an hour. ``runs/signoff.csv`` holds its figures under ``tma_b``::

    PASS  slack        36 of 36 items passed, 311 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  frozen       3 of 3 items passed, 164 s
    PASS  clocks       10 of 10 items passed, 3820 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: synth_cells=83498 die_area_um2=30045 cell_area_um2=15001 power_mw=273.67
             setup_slack_ns=0.041064 hold_slack_ns=0.007848 width_share_of_revision_a=0.94976
    SIGNOFF PASS tma_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup at SS, hold at FF (both modes)
     - +26.7 ps, +5.4 ps
     - +41.1 ps, +7.8 ps
   * - Static drop at SS, VDD and VSS
     - 2.28%, 1.86%
     - 2.28%, 1.86%
   * - Power at SS on the workload
     - 273.5 mW
     - 273.7 mW
   * - Clock skew, port register skew, clock slew
     - 22.7 ps, 13.2 ps, 39.9 ps
     - 23.8 ps, 11.2 ps, 37.4 ps
   * - Placed cells without taps and fill
     - 101,834
     - 101,150
   * - Wire
     - 748,524 um
     - 752,623 um
   * - Frozen against revision A's scan-inserted netlist
     - not applicable
     - ports, logic and pin order kept; 17,794 cells added and 15,898 resized by repair

The worst drop of both revisions is at the same TLB entry macro, which lies at the same place in
both. Sign-off's hold at FF (+7.8 ps) lies 3.5 ps under the flow's own. The synthesized cell count
of 83,498 is that of revision A's scan-inserted netlist, which sign-off counts as revision B's
synthesis.
