Release 1.1
===========

Release 1.1 gates the registers that hold their value most cycles, stitches the scan chains one
clock net after another, and repairs hold only where the measured margin is missed (run record
"Power and area recovery"). It is not yet declared: the first release run failed in revision B.

First release run, 219420b
--------------------------

From a clean checkout of 219420b beside the locked limits,
``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release`` began at 21:48 UTC. Revision A's
sign-off passed with the release bars, the locked limits compared and all 20 recorded figures
matched. Revision B's electrical check failed on 14 pins of the ``scan_en`` buffer tree, 345 to
492 ps of slew against the 320 ps limit at SS (one pin at TT), in both modes; its other 29 checks
passed, the frozen check, the goals (power 267.77 mW against 269.4 mW) and all 21 recorded figures
among them. The run ended at 00:36 UTC and exited non-zero.

Revision A, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 610 s
    PASS  slack        36 of 36 items passed, 615 s
    PASS  power        3 of 3 items passed, 1215 s
    PASS  mutants      2 of 2 items passed, 1868 s
    PASS  clocks       10 of 10 items passed, 5207 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=79499 die_area_um2=31634 cell_area_um2=14584 power_mw=268.52
             setup_slack_ns=0.036061 hold_slack_ns=0.008193 timed_endpoints=1.0163e+05
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    FAIL  electrical   9 of 13 items passed, 434 s
            fail slew/func/SS: 14 pins over; worst load_slew27042/A 0.492 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst load_slew27042/A 0.3208 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 440 s
    PASS  power        3 of 3 items passed, 827 s
    PASS  clocks       10 of 10 items passed, 4258 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL tma_b (not signed off): 29 passed; failed: electrical

The failing nets are two branches of the ``scan_en`` tree, each an HB1xp67 hold cell driving six
buffers. The place stage builds that tree with ``scan_en`` free and sizes it by its loads. From
the clock tree stage on, ``scan_en`` is held constant in both modes, so the layout's timer sees no
slew on the tree, and the repair at the clock tree stage sized its port buffer and three of its
buffers down to HB1xp67 (``3_cts.def``). Release 1.0's revision B had 11 such cells in the tree
and passed. The place stage now marks every cell of the tree as not to be touched, once it is
sized (703 cells in revision A, 680 in revision B). Rebuilt with that change, the flow reports
revision A at 92,256 cells, +36.2 ps setup and +14.1 ps hold, and revision B at 93,317 cells,
+17.0 ps and +14.1 ps, every flow check passing. ``signoff run --only electrical,slack`` on these
layouts passed for both revisions (13 of 13 electrical items, 36 of 36 slack items): revision A
+39.7 ps setup and +7.6 ps hold, revision B +16.0 ps and +5.7 ps. The whole release run of this
flow is still to come.

Before and after
----------------

Release 1.0 figures are from its release run at b349ed3. Revision A's release 1.1 figures are from
the release run above; revision B's from the record run of the same layout (``signoff run --only
bench,size,placement,routing,power,slack,goals --record`` at ee6643e, whose flow equals 219420b's).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - Power at SS on the workload
     - 273.50 mW
     - 268.52 mW
     - 273.67 mW
     - 267.77 mW
   * - Power outside the macros
     - 42.54 mW
     - 37.56 mW
     - 42.71 mW
     - 36.81 mW (-13.8%)
   * - Placed cells without taps and fill (flow)
     - 101,834
     - 96,289
     - 101,150
     - 94,302
   * - Synthesized cells
     - 83,514
     - 79,499
     - 83,498
     - 79,483
   * - Hold buffers
     - 8,354
     - 8,322
     - 9,403
     - 7,277
   * - Scan inputs behind a hold buffer
     - 3,907
     - 1,220
     - 4,119
     - 1,097
   * - Data inputs behind a hold buffer
     - 1,508
     - 4,357
     - 1,757
     - 3,576
   * - Clock gates
     - 158
     - 210
     - 158
     - 210
   * - Setup at SS, sign-off
     - +26.7 ps
     - +36.1 ps
     - +41.1 ps
     - +14.6 ps
   * - Hold at FF, sign-off
     - +5.4 ps
     - +8.2 ps
     - +7.8 ps
     - +7.3 ps
   * - Standard-cell area, sign-off
     - 14,990 um2
     - 14,584 um2
     - 15,001 um2
     - 14,403 um2

Power by class (``make power-classes``), in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - Macros (Liberty and stated)
     - 230.96
     - 230.96
     - 230.96
     - 230.96
   * - Flip-flops
     - 24.38
     - 20.20
     - 24.90
     - 20.49
   * - Clock tree
     - 10.98
     - 9.57
     - 10.96
     - 9.46
   * - Clock gates
     - 0.07
     - 0.11
     - 0.07
     - 0.11
   * - Hold buffers
     - 0.68
     - 0.70
     - 0.69
     - 0.64
   * - Other logic
     - 6.42
     - 6.98
     - 6.08
     - 6.12

Revision B's targets were met on the record run: power 267.77 mW against the goal of 269.4 mW, and
94,302 placed cells against 96,150. Its electrical miss above stands until the next release run.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran for both revisions in the release checkout,
revision B's while its sign-off ran. Every view check passed except the Liberty arcs of
``dsp_valid``, whose setup the models give shorter than the block does at SS, TT and FF: revision
A by 8.77, 6.08 and 5.22 ps, revision B by 12.55, 7.41 and 6.68 ps (bound 2 ps). The cause is that
of release 1.0, the adders' carry-to-sum arcs (integration notes, "Views"). Every other sampled arc
lies within 1.0 ps, ``trf_rd_ready`` among them.

Not run
-------

The release run of the fixed flow, and with it release 1.1, are still to come. The proof of the
gated RTL against release 1.0 at the ports ended undecided (design review G2, G4).
