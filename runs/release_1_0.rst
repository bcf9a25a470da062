Release 1.0
===========

Commit b349ed3 is release 1.0. From a clean checkout of it, with the locked limits beside it,
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` rebuilt both revisions from the RTL to
GDS, ran the project's floorplan, flow, pin and equivalence checks, and ran
``signoff run signoff/tma.toml --release`` and ``signoff run signoff/tma_b.toml --release`` one
after the other. It began at 10:50 and ended at 13:20 UTC (150 minutes) and exited 0. Both layouts
are the same as at 8a8c266: every figure that the record check compares lay within its bound of
``runs/signoff.csv``, which holds the figures of the ``make signoff`` run at 8a8c266.

Revision A, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 515 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1441 s
    PASS  mutants      2 of 2 items passed, 1714 s
    PASS  clocks       10 of 10 items passed, 4561 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=83514 die_area_um2=31634 cell_area_um2=14990 power_mw=273.5
             setup_slack_ns=0.026652 hold_slack_ns=0.005392
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 238 s
    PASS  slack        36 of 36 items passed, 547 s
    PASS  ir           2 of 2 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  clocks       10 of 10 items passed, 3855 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=83498 die_area_um2=30045 cell_area_um2=15001 power_mw=273.67
             setup_slack_ns=0.041064 hold_slack_ns=0.007848
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the mutants are judged by the design's own bench alone and nothing may stand open;
the sign-off configurations have no open row. DRC is sampled as in every whole run (68 of the
338 windows of revision A).

A whole run of revision A alone with ``--release`` from a clean checkout of 8a8c266, before the
release commit, also gave SIGNOFF PASS (28 passed; lock not compared, since that checkout had no
locked limits beside it).

Hand-off views
--------------

The hand-off views were not rebuilt in the release checkout. Those of the 8a8c266 build, the same
layouts, give these figures in ``make handoff-check``: revision B passes every item; revision A
misses its SS Liberty arcs, 4.24 ps optimistic on the setup of ``dsp_valid``, which stands in
``signoff/pending`` as the project's own open item.

The cause was found here. The router's timer, which writes the Liberty model, leaves out the full
and half adders' arc from the inverted carry output to the sum output (FAx1 and HAxp5, CON to SN),
which OpenSTA times. With those arcs disabled, OpenSTA gives revision A's ``dsp_valid`` setup at
SS as -8.84 and -8.42 ps (rise, fall), the model's figures, against -4.60 and -4.29 ps with them.

``make handoff-check-all`` compares every port's arcs (2,566 ports, four arcs each, at each
corner) on the same views, at aed91cf's check script:

.. list-table::
   :header-rows: 1

   * - Views of 8a8c266
     - Optimistic beyond 2 ps
     - Pessimistic beyond 8.33 ps
   * - Revision A
     - ``dsp_valid`` setup 4.24 ps (SS); ``trf_rd_ready`` setup 3.57 ps (SS) and 2.12 ps (TT)
     - ``ptw_rsp_fault`` hold 14.4 ps and setup 10.8 ps (SS), hold 10.9 ps (TT), hold 8.7 ps (FF)
   * - Revision B
     - none
     - ``ptw_rsp_fault`` setup 12.2 ps and hold 12.1 ps (SS), hold 9.5 ps (TT)

``trf_rd_ready``'s path runs through the same adder arc, and the sampled check now includes that
port. The pessimism on ``ptw_rsp_fault`` comes from an AO32x1 behind an input buffer that drives
15 fF at a 124 ps slew: the router's timer takes the slowest of its state-dependent arcs (41.9 ps
against OpenSTA's 30.0 ps on the block itself), and the model holds the router's figure. It costs
the top margin and hides no miss, but lies over the check's bound of 1% of the period, so the
comparison over every port fails for both revisions and is listed open.
