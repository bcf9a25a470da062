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
