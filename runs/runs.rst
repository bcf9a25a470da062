Runs
====

Each row is one run of the flow that decided something. Slack is at SS for setup and at FF for
hold, in ps. Area is the standard-cell area without fill, macros and taps. Records of the runs
that changed the design or the flow are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - first synthesis, four slot counts
     - 4aad413
     - synthesis
     - 31 ps short at 48 slots (estimate)
     -
     -
     -
     - 14,567 at 48 slots
     - First synthesis and the slot count
   * - first placement, 48 slots
     - 4aad413
     - placement
     - +12.7 / 0 (ideal clocks)
     -
     -
     -
     - 16,898 before repair
     - First synthesis and the slot count
   * - revision A, 8 slots, first route
     - f923db4
     - GDS
     - +14.8 / 0 (flow); +6.8 (sign-off)
     - +5.98 (flow); +3.2 (sign-off)
     - 0 (35 edges over the adjusted capacity)
     - 0
     - 15,287 after routing
     - Revision A, first route
   * - revision A, whole sign-off
     - 10e2f1c
     - GDS, sign-off
     - +6.8 / 0 (sign-off)
     - +3.2 (sign-off)
     - 0
     - 0
     - 15,043 (sign-off)
     - Revision A, first sign-off
   * - revision A, macro grid
     - a659886
     - GDS, sign-off power, ir, slack, lvs, routing, grid
     - +22.1 / 0 (flow); +18.4 (sign-off)
     - +5.8 (flow); +5.2 (sign-off)
     - 0
     - 0
     - about 15,000
     - Revision A, first sign-off
   * - revision A, macro stacks of at most 7 rows (trial)
     - a659886 with trial settings
     - GDS, sign-off drc, ir, power
     - +33.4 / 0 (flow)
     - +9.4 (flow)
     - 0
     - 0
     - about 15,000
     - Revision A, first sign-off
   * - revision A, macro stacks of at most 4 rows (trial)
     - a659886 with trial settings
     - GDS, sign-off drc, ir, power
     - +23.3 / 0 (flow)
     - +10.0 (flow)
     - 0
     - 0
     - about 15,000
     - Revision A, first sign-off
   * - revision A, wide macro straps, 21-cut stacks
     - 24d87c0
     - GDS, sign-off drc, ir, power, slack, lvs, grid, routing
     - +26.2 / 0 (flow); +26.5 (sign-off)
     - +9.1 (flow); +7.4 (sign-off)
     - 0
     - 0
     - 14,979 (sign-off)
     - Revision A, closure
   * - revision A, whole sign-off from a clean checkout (timing audit ran out of time)
     - 48b698e
     - GDS, sign-off
     - +26.5 / 0 (sign-off)
     - +7.4 (sign-off)
     - 0
     - 0
     - 14,979 (sign-off)
     - Revision A, closure
   * - revision B, runs 1 to 3
     - uncommitted, before 8a8c266
     - GDS, sign-off slack, routing
     - +10.4 / 0 (flow); +33.0 (sign-off), run 3
     - +10.1 (flow); +2.8 (sign-off), run 3
     - 86 edges over the adjusted capacity
     - 0
     - about 15,000
     - Revision B, first route
   * - revision A, whole sign-off from a clean checkout, SIGNOFF PASS
     - 8a8c266
     - GDS, sign-off
     - +27.1 / 0 (flow); +26.7 (sign-off)
     - +11.7 (flow); +5.4 (sign-off)
     - 0
     - 0
     - 14,990 (sign-off)
     - Revision A, closure
   * - revision B, whole sign-off from a clean checkout, SIGNOFF PASS
     - 8a8c266
     - GDS, sign-off
     - +29.3 / 0 (flow); +41.1 (sign-off)
     - +11.3 (flow); +7.8 (sign-off)
     - 0
     - 0
     - 15,001 (sign-off)
     - Revision B, first route
   * - release 1.0, both revisions with ``--release`` from a clean checkout, SIGNOFF PASS
     - b349ed3
     - GDS, sign-off
     - +26.7 (A), +41.1 (B) (sign-off)
     - +5.4 (A), +7.8 (B) (sign-off)
     - 0
     - 0
     - 14,990 (A), 15,001 (B) (sign-off)
     - Release 1.0
   * - T8: gated draft, chains by clock net, hold repair only where missed, 12.5 ps margin
     - 62678b5 and changes
     - GDS, sign-off power (B)
     - +34.1 (A), +14.7 (B) (flow)
     - +12.6 (A), +12.6 (B) (flow)
     - 0 (227 (A) and 110 (B) edges over the adjusted capacity)
     - 0
     - 94,628 (A), 93,267 (B) cells; B 265.67 mW
     - Power and area recovery
   * - T10: T8's flow with the RTL of release 1.0
     - 62678b5 and changes
     - GDS
     - +6.5 (flow)
     - +12.2 (flow)
     - 0 (119 edges over the adjusted capacity)
     - 0
     - 97,978 cells
     - Power and area recovery
   * - both revisions with the committed gating and flow
     - ee6643e
     - GDS
     - +20.1 (A), +11.3 (B) (flow)
     - +14.1 (A), +14.1 (B) (flow)
     - 0 (221 (A) and 126 (B) edges over the adjusted capacity)
     - 0
     - 96,289 (A), 94,302 (B) cells
     - Power and area recovery
   * - release 1.1, first run, both revisions with ``--release`` from a clean checkout
     - 219420b
     - GDS, sign-off
     - +36.1 (A) (sign-off); B failed electrical
     - +8.2 (A) (sign-off)
     - 0
     - 0
     - 14,584 (A) (sign-off)
     - Release 1.1
   * - release 1.1, both revisions with ``--release`` from a clean checkout, SIGNOFF PASS
     - 47c73af
     - GDS, sign-off
     - +39.7 (A), +16.0 (B) (sign-off)
     - +7.6 (A), +5.7 (B) (sign-off)
     - 0 (149 (A) and 131 (B) entries in the congestion report)
     - 0
     - 14,264 (A), 14,335 (B) (sign-off); 92,256 (A), 93,317 (B) cells
     - Release 1.1
   * - release 1.2, both revisions with ``--release`` from a clean checkout, SIGNOFF PASS
     - 2b30fbe
     - GDS, sign-off, hand-off views
     - +16.7 (A), +47.5 (B) (sign-off)
     - +7.0 (A), +1.0 (B) (sign-off)
     - 0 (439 (A) and 145 (B) entries in the congestion report)
     - 0
     - 14,515 (A), 14,540 (B) (sign-off); 94,567 (A), 95,822 (B) cells, 396 of them spares
     - Release 1.2
   * - trial S, revision B from release 1.2's placement, skew limit 70 ps
     - 8dc92d8, settings changed
     - GDS
     - +18.9 / 0 (flow)
     - +14.0 (flow)
     - 0 (136 entries in the congestion report)
     - 0
     - 14,226 (91,743 cells, 66.76% utilization)
     - Area after the floorplan
   * - trial N1, revision B from release 1.2's placement, trunks at the default width
     - 8dc92d8, settings changed
     - GDS
     - +33.5 / 0 (flow)
     - +14.1 (flow); largest gap to sign-off's parasitics 5.5
     - 0 (87 entries)
     - 0
     - 14,525 (95,040 cells, 67.80%)
     - Area after the floorplan
   * - trial C1, both revisions, skew limit 70 ps, default-width trunks, hold margins 7.0 and 8.5 ps
     - 8dc92d8, settings changed (committed as 724e07c)
     - GDS
     - +30.2 (A), +16.8 (B) / 0 (flow)
     - +8.6 (A), +8.6 (B) (flow); largest gap to sign-off's parasitics 5.93 (A), 6.77 (B)
     - 0 (382 (A) and 146 (B) entries)
     - 0
     - 14,167 (A), 14,078 (B) (90,701 and 89,765 cells, 63.14% and 66.25%)
     - Area after the floorplan
   * - seven trials on C1 (scan_en tree, clock slew aim, setup margins, hold margin before routing,
       setup repair at placement, setup slack spent on area, macro tie cells), none kept
     - 8dc92d8 and b6be937, flow changed
     - GDS (six), placement (one)
     - +11.9 to +38.5 (B, flow)
     - +8.5 to +8.6 (B, flow)
     - 0
     - 0
     - revision B at 66.23% to 66.50%
     - Area after the floorplan
   * - release 1.3, first run, both revisions with ``--release`` from a clean checkout, stopped
     - c3757f7
     - GDS, sign-off of revision A
     - +42.9 (A) (records)
     - +5.4 (A) (records)
     - 0
     - 0
     - revision A failed electrical (381 ps of slew at two clock gates' scan enables)
     - Release 1.3
   * - release 1.3, both revisions with ``--release`` from a clean checkout, SIGNOFF PASS
     - 92e994e
     - GDS, sign-off, hand-off views
     - +42.4 (A), +35.3 (B) (sign-off)
     - +4.7 (A), +6.0 (B) (sign-off)
     - 0 (425 (A) and 139 (B) entries in the congestion report)
     - 0
     - 14,156 (A), 14,073 (B) (sign-off); 90,682 (A), 89,684 (B) cells; 63.10% and 66.23% routed
     - Release 1.3
   * - release 1.4 trials on revision B: early write clocks (five forms), the tree builder's own
       skew at the input registers, input register leaves a stage up, delay cells at the inputs
       (four forms), store buffer and TLB macros a stage early; none kept as tried
     - 9bb2eb6, flow changed
     - routed (most), clock tree (two)
     - +14.8 to +33.5 (B, flow)
     - +8.5 to +8.7 (B, flow)
     - 0
     - 0
     - revision B at 65.90% to 66.76%
     - Release 1.4
   * - release 1.4 trials on the tree step, four placements of revision B, leaves by slew and of
       48 on BUFx12
     - 9bb2eb6, settings changed
     - clock tree
     -
     -
     -
     -
     - 797 to 1,084 and 958 to 1,034 clock tree cells
     - Release 1.4
   * - release 1.4 trial, both revisions, the drain's row table in a placement region
     - 9bb2eb6, flow changed
     - detailed route
     - -115.7 (A), -133.0 (B) at global route (flow)
     -
     - 5,776 (A) and 5,569 (B) entries in the congestion report
     - 3,212 (A), 3,425 (B)
     - revision B at 67.07%
     - Release 1.4
   * - release 1.4, both revisions with ``--release`` from a clean checkout, SIGNOFF PASS
     - 8ec3f7b
     - GDS, sign-off, hand-off views
     - +45.2 (A), +42.0 (B) (sign-off)
     - +5.8 (A), +6.6 (B) (sign-off)
     - 0 (555 (A) and 151 (B) entries in the congestion report)
     - 0
     - 14,090 (A), 13,993 (B) (sign-off); 89,512 (A), 88,355 (B) cells; 62.89% and 65.96% routed
     - Release 1.4
   * - release 1.5 trials, both revisions: the mended RTL in stages, synthesis at the default and
       high effort, revision B's placement without buffering and without output port buffers
     - c362f86 to 43151c3, RTL, synthesis and flow changed
     - GDS
     - +11.0 to +40.5 (A), +12.7 to +36.0 (B) (flow)
     - +9.5 to +9.6 (flow)
     - 0
     - 0
     - revision A at 62.44% to 63.19%, revision B at 65.55% to 66.51% routed
     - Release 1.5
   * - release 1.5, both revisions with ``--release`` from a clean checkout
     - 9177797
     - GDS, sign-off, hand-off views
     - +53.9 (A), +43.5 (B) (sign-off)
     - +6.1 (A), +6.0 (B) (sign-off)
     - 0 (80 (A) and 182 (B) entries in the congestion report)
     - 0
     - 13,954 (A), 13,914 (B) (sign-off); 86,357 (A), 86,056 (B) cells; 62.44% and 65.68% routed
     - Release 1.5
   * - release 1.6 trials, both revisions: the drain mend in a first form and in its final form
     - e560ac4 and a first form of its drain change, RTL changed
     - GDS
     - +23.3 and +20.1 (A), +24.2 and +27.4 (B) (flow)
     - +9.5 to +9.6 (flow)
     - 0
     - 0
     - revision A at 63.18% and 62.95%, revision B at 66.17% and 65.92% routed
     - Release 1.6
   * - release 1.6, both revisions with ``--release`` from a clean checkout
     - 9bd6b02
     - GDS, sign-off, hand-off views
     - +18.4 (A), +42.9 (B) (sign-off)
     - +6.2 (A), +6.8 (B) (sign-off)
     - 0 (79 (A) and 194 (B) entries in the congestion report)
     - 0
     - 14,107 (A), 13,983 (B) (sign-off); 89,426 (A), 86,814 (B) cells; 62.95% and 65.92% routed
     - Release 1.6
