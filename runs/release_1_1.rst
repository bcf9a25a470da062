Release 1.1
===========

Release 1.1 gates the registers that hold their value most cycles, stitches the scan chains one
clock net after another, and repairs hold only where the measured margin is missed (run record
"Power and area recovery"). The first release run failed in revision B; the second, from a clean
checkout of 47c73af, gave SIGNOFF PASS for both revisions, and release 1.1 is declared on that
commit.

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
+39.7 ps setup and +7.6 ps hold, revision B +16.0 ps and +5.7 ps.

Records renewed, 47c73af
------------------------

On the rebuilt layouts of 72f1e66,
``signoff run --only bench,size,placement,routing,power,slack,goals --record`` renewed the
recorded figures of both revisions (47c73af). Revision A's standard-cell area had fallen by 2.2%,
from 14,584 to 14,264 um2, beyond the record check's 2%, so a release run against the old figures
would have failed that check.

Second release run, 47c73af
---------------------------

From a clean checkout of 47c73af beside the locked limits (``build/`` a fresh link under
``/var/cache``), ``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` began at 01:23 UTC. The
flow, the floorplan and flow checks, the equivalence checks, the scan shift, revision A's four-state
reset simulation and revision B's pins against revision A's passed, and both layouts came out as in
the working checkout (revision A 92,256 cells, revision B 93,317, the same slacks). Revision A's
sign-off gave SIGNOFF PASS with the release bars at 02:40 UTC, revision B's at 03:30 UTC.

Revision A, excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 320 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  power        3 of 3 items passed, 618 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  clocks       10 of 10 items passed, 4344 s
    PASS  record       20 of 20 items passed, 0 s
    figures: synth_cells=79499 die_area_um2=31634 core_area_um2=30804 cell_area_um2=14264
             power_mw=267.46 setup_slack_ns=0.039687 hold_slack_ns=0.00763
    SIGNOFF PASS tma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B, excerpt::

    PASS  electrical   13 of 13 items passed, 278 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  frozen       3 of 3 items passed, 306 s
    PASS  power        3 of 3 items passed, 686 s
    PASS  ir           2 of 2 items passed, 870 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  clocks       10 of 10 items passed, 2713 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: synth_cells=79483 die_area_um2=30045 core_area_um2=29229 cell_area_um2=14335
             power_mw=267.61 setup_slack_ns=0.015991 hold_slack_ns=0.005685
             width_share_of_revision_a=0.94976
    SIGNOFF PASS tma_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision B's electrical check, which had failed in the first run, passed with no pin over a limit;
its worst slew is 268.9 ps at SS, on a hold buffer, against 320 ps. Its goals read power 267.61 mW
(at most 269.4), a die of 30,045 um2 and 0.94976 of revision A's width. The make ended with exit
status 0.



Before and after
----------------

Release 1.0 figures are from its release run at b349ed3, release 1.1 figures from the second
release run at 47c73af; "flow" is the flow's own final report, and the hold buffer and
input counts are taken from the routed netlist (cells named as hold buffers, and the flip-flop
inputs that one of them drives).

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - Power at SS on the workload
     - 273.50 mW
     - 267.46 mW
     - 273.67 mW
     - 267.61 mW
   * - Power outside the macros
     - 42.54 mW
     - 36.50 mW
     - 42.71 mW
     - 36.64 mW (-14.2%)
   * - Placed cells without taps and fill (flow)
     - 101,834
     - 92,256
     - 101,150
     - 93,317
   * - Synthesized cells
     - 83,514
     - 79,499
     - 83,498
     - 79,483
   * - Hold buffers
     - 8,354
     - 5,161
     - 9,403
     - 6,309
   * - Scan inputs behind a hold buffer
     - 3,907
     - 959
     - 4,119
     - 1,145
   * - Data inputs behind a hold buffer
     - 1,508
     - 1,911
     - 1,757
     - 2,649
   * - Clock gates
     - 158
     - 210
     - 158
     - 210
   * - Setup at SS, sign-off
     - +26.7 ps
     - +39.7 ps
     - +41.1 ps
     - +16.0 ps
   * - Hold at FF, sign-off
     - +5.4 ps
     - +7.6 ps
     - +7.8 ps
     - +5.7 ps
   * - Standard-cell area, sign-off
     - 14,990 um2
     - 14,264 um2
     - 15,001 um2
     - 14,335 um2

The first release run's layouts (219420b) had 8,322 hold buffers in revision A and 7,277 in revision
B. With the ``scan_en`` tree kept as sized, revision A's flow inserted 5,161 hold buffers against
8,275 at 219420b: 3,110 against 4,295 at the clock tree stage, 1,616 against 3,165 at global route
and 435 against 815 after routing (the layout logs' counts). The drop goes with a different clock
tree in revision A. The tree builder's log at 47c73af reads 1,013 clock buffers, 840 of them leaves,
a depth of 7 to 8 levels and an insertion delay of 323 to 342 ps at the slow corner, and no copies
of clock gates; at 219420b it read 1,800 buffers, 1,481 leaves, 7 to 10 levels, 347 to 368 ps and 16
copies of gates. Revision B's tree is about the same in both runs (1,485 and 1,481 buffers, 16
copies of gates each), and its hold buffers fell less, from 7,277 to 6,309. The two flows differ
only in keeping the ``scan_en`` tree as sized from the place stage on; why the builder chose a
smaller tree for revision A, and how much of the drop in hold buffers the smaller tree explains, was
not traced, so revision A's figures here are a result of this layout and not a property of the flow
change.

Power by class (``scripts/power_classes.py`` on each revision's sign-off run), in mW:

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
     - 20.09
     - 24.90
     - 20.48
   * - Clock tree
     - 10.98
     - 8.89
     - 10.96
     - 9.30
   * - Clock gates
     - 0.07
     - 0.11
     - 0.07
     - 0.11
   * - Hold buffers
     - 0.68
     - 0.65
     - 0.69
     - 0.66
   * - Other logic
     - 6.42
     - 6.77
     - 6.08
     - 6.09

Revision B's targets are met: power 267.61 mW against the goal of 269.4 mW (outside the macros
14.2% lower than release 1.0, against a target of at least 10%), and 93,317 placed cells
against 96,150 (7,833 fewer than release 1.0's 101,150).

Hand-off views
--------------

In the same checkout, ``make handoff`` and ``make handoff-check`` ran for revision A and then for
revision B, while revision B's sign-off ran (02:50 to 03:05 UTC). Every check of the LEF, the pin
table, revision B's pins against revision A's, the supply pins and the Liberty files' reading,
headers and pins passed. The Liberty arcs failed at every corner in both revisions, on the setup of
``dsp_valid``, which the models give shorter than the block does:

.. list-table::
   :header-rows: 1

   * - Arc beyond its bound
     - SS
     - TT
     - FF
   * - A, ``dsp_valid`` setup (rise, fall), optimistic
     - 11.98, 3.65 ps
     - 8.50, 4.93 ps
     - 6.77, 6.75 ps
   * - B, ``dsp_valid`` setup (rise, fall), optimistic
     - within 2 ps, 9.62 ps
     - 2.24, 6.87 ps
     - 2.67, 5.60 ps
   * - B, ``trf_rd_ready`` hold (fall), pessimistic
     - 10.24 ps
     - within 8.33 ps
     - within 8.33 ps

The optimism has the cause found at release 1.0, the adders' carry-to-sum arcs that the model writer
leaves out (integration notes, "Views"). The block side of the check, run again on these views with
``set_disable_timing -from CON -to SN`` on the full and half adders, gave every ``dsp_valid`` setup
figure of both revisions at SS, TT and FF within 0.1 ps of the model's. The pessimism, over the
bound of 1% of the period, hides no miss. Both stay listed in ``signoff/pending``.

Over every port (``handoff-check-all``), run in the working checkout on the same layouts (built
from 47c73af's flow, 01:31 to 02:44 UTC), the only other arc beyond its bound is revision A's
``trf_wr_ready`` setup (rise) at SS, 8.36 ps pessimistic against 8.33 ps. Release 1.0's pessimism
on ``ptw_rsp_fault`` is now within the bound in both revisions.

Not run
-------

The proof of the gated RTL against release 1.0 at the ports ended undecided (design review G2, G4).
Capture through the new clock gates is not simulated, and no ATPG is run (G9, G10).
