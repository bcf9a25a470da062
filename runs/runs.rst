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
