Revision A, closure
===================

The first whole sign-off (record "Revision A, first sign-off") failed only the static drop, and
the macro grid that mended it (a659886) broke the width rule of M6 in its stacked vias. This
record covers the macro feed that meets both, the timing margins measured against sign-off, the
clock arrival at the port registers and SRAM clock pins, and the whole sign-off of the closed
layout.

Macro feed
----------

At a659886 each macro strap met the M8 mesh through one stack with a single column of about
20 cuts, whose M6 pad was 1.54 um tall against the rule's 0.64 um::

    fail M6.W.2: 67 markers (Max. vertical width of M6 : 640nm)
    fail V7.M7.EN.1: 5 markers

Limiting the stacks to 7 rows (and to 4) passed drc but raised the drop at the TLB macros past the
limit, because a 0.12 um strap holds one column of cuts and a stack of 7 cuts has 4 ohm. The
specification's macro feed section derives the new sizes from the macros' current and the via and
strap resistances. Straps of 0.216 um, the next width that M5 takes, hold three columns, so a
7-row stack has 21 cuts. Their pitch went from 1.6 to 2.4 um, so that M5 stays within 10% of its
tracks (9.6% by the floorplan's count).

The flow took the change from the floorplan to GDS in under four minutes, and sign-off ran
``--only drc,ir,power,slack,lvs,grid,routing`` on the result (SIGNOFF FAIL only because the
pending row for drc no longer matched anything, and was removed)::

    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row tma:drc: remove the row

.. list-table::
   :header-rows: 1

   * - Macro feed
     - VDD drop
     - VSS drop
     - drc
     - Worst TLB macro, VDD
     - Worst buffer macro, VDD
   * - 0.12 um at 1.6 um, unlimited stacks (a659886)
     - 1.95%
     - 1.97%
     - 72 markers
     - 12.3 mV
     - 12.2 mV
   * - 0.12 um at 1.6 um, 7-row stacks (trial)
     - 3.34%
     - 2.84%
     - pass
     - 21.0 mV
     - 17.6 mV
   * - 0.12 um at 1.6 um, 4-row stacks (trial)
     - 4.62%
     - 3.69%
     - pass
     - 29.1 mV
     - 21.8 mV
   * - 0.216 um at 2.4 um, 7-row stacks (24d87c0)
     - 2.28%
     - 1.86%
     - pass
     - 14.4 mV (15.3 derived)
     - 11.0 mV (15.2 derived)

The worst VDD drop is at the TLB entry macro of bank 0, way 0 (u_tla.u_entry_b0_w0), 14.4 mV, and
the worst VSS drop at the merge buffer's lane 7, 11.7 mV. The cells' own drop is 8.3 mV on VDD and
8.4 mV on VSS. The drop is judged at the macros' Liberty power plus their stated figures (231 mW of
273.5 mW), and the macro figures are estimates, since the macros' Liberty is typical only.

Timing margins against sign-off
-------------------------------

The flow repairs the routed database to 10 ps of setup and 5 ps of hold, timed on its own
extraction in both modes at the slow and fast corners. Sign-off has read the three routed layouts
as follows.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, flow / sign-off (ps)
     - Hold, flow / sign-off (ps)
     - Sign-off lower by (setup / hold)
   * - first route (10e2f1c)
     - +14.8 / +6.8
     - +6.0 / +3.2
     - 8.0 / 2.8
   * - macro grid (a659886)
     - +22.1 / +18.4
     - +5.8 / +5.2
     - 3.7 / 0.6
   * - macro feed (24d87c0)
     - +26.2 / +26.5
     - +9.1 / +7.4
     - -0.3 / 1.7

The largest setup gap, 8.0 ps, lies within the routed setup margin of 10 ps, which stays.
Revision B's runs then showed a larger hold gap at the staging buffer's data inputs, where sign-off
read 2.8 ps and the flow 10.1 ps, 7.3 ps apart (run record "Revision B, first route"). The routed
hold margin of both revisions is therefore 10 ps, and the flow check fails a layout whose routed
setup slack is under 8.0 ps or whose hold slack is under 7.3 ps, so that a rebuild reaches
sign-off with non-negative slack without relying on a favourable extraction. With the new margin
revision A's flow closes at +27.1 ps of setup and +11.7 ps of hold (8a8c266).

Port register skew and SRAM clock pins
--------------------------------------

The final report gives the clock arrival at the port registers of each pin edge, in both modes at
the slow and fast corners, and at every SRAM clock pin against the registers that launch into it
and capture from it. A port's edge is taken from its placed pin, and the south row holds the ends
of the scan chains. The figures are from the flow's extraction of revision A at 8a8c266. The shift
mode gives the same arrivals, since the tree is shared.

.. list-table::
   :header-rows: 1

   * - Corner
     - West (1,696 registers)
     - East (1,150)
     - North (345)
     - South, scan (32)
     - Worst against all
   * - SS
     - 287.5 ps, +21.7
     - 298.0 ps, -14.5
     - 286.2 ps, -3.3
     - 302.1 ps, -16.1
     - +20.5
   * - FF
     - 174.3 ps, +9.0
     - 174.9 ps, +9.5
     - 173.9 ps, -3.0
     - 176.5 ps, -6.9
     - +10.0

Each edge gives its mean arrival and its worst deviation from that mean, and every edge lies within
the 30 ps limit. The flow check holds each edge to it.

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins
     - Launch registers
     - Capture registers
     - Setup in / out
     - Hold in / out
   * - SS
     - 284.8 to 319.3 ps
     - -39.6 to +21.1 ps
     - -13.8 to +23.1 ps
     - +46.7 / +56.7 ps
     - +70.2 / +140.5 ps
   * - FF
     - 171.3 to 187.3 ps
     - -24.6 to +5.8 ps
     - -12.1 to +9.1 ps
     - +358.4 / +278.2 ps
     - +14.8 / +165.4 ps

Register arrivals are given against the arrival at the macro's own clock pin. The merge buffer's
read clocks arrive up to 27 ps after the mean of the registers, and their read address registers
launch 5 to 40 ps earlier than these pins, which leaves +46.7 ps of setup into the macros at SS.
The tightest path out of a macro is the TLB tag compare, at +56.7 ps, and the tightest hold is into
the TLB entry macros at FF, at +14.8 ps. The macro figures rest on the macros' typical-only Liberty
with the 10% derate, so they are estimates.

Whole sign-off at 48b698e
-------------------------

``make signoff`` ran from a clean checkout of 48b698e, with ``SIGNOFF_CORES="6 --record"``, in 77
minutes. Every check of function, logic, layout, power, drop and the decks passed, and so did
``slack``, with the macro feed's figures above. The four checks that read the timing audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``) could not run::

    ERROR clocks       0 of 1 items passed, 4327 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL tma (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

The audit of the whole block had taken 54 minutes in the first whole run, on an idle machine, and
here had written half of its table when the hour ran out, with other layouts running beside it.
Both sign-off configurations now set ``patience = 2``, which gives the audit two hours. Nothing of
the audit's content was changed. That run's other figures are not kept as the record, since the
routed hold margin changed after it.

Whole sign-off at 8a8c266
-------------------------

``make signoff SIGNOFF_CORES="6 --record"`` ran from a clean checkout of 8a8c266, with ``build/``
a new link under ``/var/cache``. It synthesized the frozen RTL, laid revision A out to GDS, passed
the project's own checks (floorplan and utilization, flow report with the SLVT share and the port
register skew per edge, equivalence of the routed netlist with the RTL, scan shift through all 16
chains, four-state reset simulation), and then ran the whole sign-off of revision A, whose timing
audit took 82 minutes. ``runs/signoff.csv`` holds its figures::

    PASS  slack        36 of 36 items passed, 621 s
    PASS  ir           2 of 2 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  clocks       10 of 10 items passed, 4900 s
    PASS  sdc          20 of 20 items passed, 4904 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_lines_per_kcycle=1000 bench_slow_l1_by_one_lines_per_kcycle=909
             synth_cells=83514 die_area_um2=31634 cell_area_um2=14990 power_mw=273.5
             setup_slack_ns=0.026652 hold_slack_ns=0.005392 timed_endpoints=1.0152e+05
    SIGNOFF PASS tma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, TT, FF (both modes, functional)
     - +26.7, +127.6, +174.6 ps
   * - Hold at SS, TT, FF
     - +21.9, +17.9, +5.4 ps
   * - Static drop at SS
     - 2.28% VDD (14.4 mV), 1.86% VSS (11.7 mV)
   * - Power at SS on the workload
     - 273.5 mW, of which 231.0 mW in the macros
   * - Clock
     - 289.5 ps insertion at SS, 22.7 ps skew, 13.2 ps port register skew, 39.9 ps slew
   * - Cells
     - 83,514 synthesized, 101,834 placed without taps and fill
   * - Outline
     - 125.766 x 251.532 um, 60.98% starting utilization
   * - Wire
     - 748,524 um, no router violation
   * - Coverage and mutants
     - 99.8% of lines and 99.5% of branches, 90% of general and 100% of control mutants

Sign-off's hold at FF (+5.4 ps) lies 6.3 ps under the flow's own (+11.7 ps), within the 7.3 ps the
flow check allows for. The DRC deck ran, as sign-off samples it, on 68 of the die's 338 windows;
LVS traced the metal to the cells' pins, since the kit has no LVS deck. The SRAM paths, the power
and the drop rest on the macros' typical-only Liberty and their stated power, so they are
estimates.
