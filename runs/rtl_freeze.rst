RTL freeze
==========

The RTL is frozen as it stands at commit 15ac351, the last commit that changed ``rtl/``. From here on
an RTL change needs a reason from a sign-off report, a review finding or a failing test, and names
it in its commit.

The freeze rests on these results, all on that RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, twelve runs in Verilator
     - all pass; 1000 lines per 1000 cycles at a round trip of 7, 555 at 16, drain latency at most 6
     - ``signoff run --only lock,design,bench`` at e3bc013
   * - Coverage
     - 99.8% of lines, 99.5% of branches
     - ``signoff run --only coverage`` at aeb3cb2 (same RTL)
   * - Mutants
     - 27 of 30 general, 18 of 20 in control logic
     - ``signoff run --only mutants`` at e3bc013
   * - Protocol models
     - pass; four rule removals each give their counterexample
     - ``make model`` and ``make model-variants`` at 3047fcb (same models)
   * - Equivalence of the routed netlist with the RTL
     - equivalent, scan_en held at 0
     - ``make equivalence`` in a CI run of commit 944c2bf from a fresh clone
   * - Timing of the routed layout
     - every slack item passes in both modes at SS, TT and FF
     - whole sign-off at e6ebb6a

The last RTL changes before the freeze each came from a run. The configuration barrier and the flush
of younger packets followed from a review of the fault ordering in the specification. The assertion
change in the row generator followed from four-state simulation, where it fired on a kill one cycle
after a row was taken.

After the freeze CI runs coverage and mutants with every landing, takes the flow at full size through
detailed routing to GDS, holds the final report to zero router violations and non-negative slack
unless ``signoff/pending`` lists the miss, and proves the routed netlist equal to the RTL.
