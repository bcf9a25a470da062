Revision A, first sign-off
==========================

The whole sign-off ran on revision A at commit 10e2f1c (``signoff run signoff/tma.toml -j 4
--record``, 69 minutes). It gave SIGNOFF FAIL with 27 checks passed and one failed, the static drop.
Its figures are in ``runs/signoff.csv``.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 7.7806 % (at most 3), 49 mV at u_tla.u_tag_b0_w2.u_macro (33.388, 230.064)
            fail drop/VSS: 6.8703 % (at most 3), 43.3 mV at u_tla.u_entry_b1_w2.u_macro (96.46, 210.624)
    figures: setup_slack_ns=0.006815 hold_slack_ns=0.003224 power_mw=273.52 synth_cells=83514
             die_area_um2=31634 cell_area_um2=15043 wire_length_um=7.5252e+05
    SIGNOFF FAIL tma (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 125.766 x 251.532 um, starting utilization 60.98%
   * - Synthesized cells
     - 83,514 (sign-off's count, buffers and ties aside)
   * - Routed cells
     - 102,741 without taps and fill
   * - Scan
     - 16 chains of 1,457 or 1,458 flip-flops, 23,324 in all
   * - Setup at SS, hold at FF
     - +6.8 ps, +3.2 ps, in both modes
   * - Power at SS on the workload
     - 273.5 mW, of which 231.0 mW in the macros (estimate)

An earlier whole run at e6ebb6a had also failed the power, IR and gate-level simulation checks,
because the bench required ``scan_out`` to be 0, which the stitched chains do not give. The bench
stopped judging ``scan_out`` outside shift (a6f268d). The same run found 17 replace-way flags of the
lookahead whose next state synthesis had rewritten; the routed netlist is proved equal to the RTL at
the ports, and those flags are listed under ``[[retimed]]`` (10e2f1c).

The drop
--------

The 32 macros were the 32 worst points. The macros draw their Liberty power plus the stated
1.5 mW or 3 mW each, 231 mW in all, and a TLB macro's current went through the one VDD M5 strap
over it and one or two M5-M6 vias of two cut bars each (about 5.9 ohm). That via alone gave about
half of the 49 mV. A denser cut pitch did not help, because the via keeps two full-width bars, and
more M5 straps alone gave 6.5%, because M6 then limited the current.

The macro grid now lays its own M5 straps over each macro, 3 to 5 a rail at a 1.6 um pitch, and
stacks vias from them straight up to the M8 straps (a659886). The core M6 and M7 straps no longer
cross the macros. The strap shares are 9.4% of M5, 6.3% of M6 and 9.3% of M7.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Run
   * - before, 10e2f1c
     - 7.78% (49 mV)
     - 6.87% (43.3 mV)
     - whole sign-off
   * - after, a659886
     - 1.95% (12.3 mV)
     - 1.97% (12.4 mV)
     - ``--only power,ir``

On the new grid ``routing`` and ``grid`` also pass, the router reports no violation, and the flow's
own report gives +22.1 ps setup and +5.8 ps hold. The floorplan now prints 20 PDN-0257 warnings: the
M2 rail along each macro's halo has no via up over that macro, and is fed from its ends.

Sign-off's ``--only slack,drc,lvs`` on the new grid passed ``slack`` (36 of 36: setup +18.4 ps at
SS, hold +5.2 ps at FF in the functional mode) and ``lvs`` (7 of 7). It failed ``drc`` on two rules that
the old grid did not break, both in the new via stacks: 67 markers of M6.W.2 (M6 pads of the stacks
1.54 um tall, at most 0.64 um) and 5 of V7.M7.EN.1 (V7 enclosure by M7). That miss stands in
``signoff/pending``; the stacks need pads within the M6 width limit.

Two trials then limited the via arrays of the stacks (``add_pdn_connect -max_rows -max_columns``),
each through the whole flow and ``--only drc,ir,power``. Neither met both limits, so the committed
grid stays at a659886.

.. list-table::
   :header-rows: 1

   * - Stack array
     - VDD drop
     - VSS drop
     - drc
     - Flow setup / hold (ps)
   * - unlimited (a659886)
     - 1.95%
     - 1.97%
     - 72 markers
     - +22.1 / +5.8
   * - at most 7 x 7 cuts
     - 3.34%
     - under 3%
     - pass
     - +33.4 / +9.4
   * - at most 4 x 4 cuts
     - 4.62%
     - 3.69%
     - pass
     - +23.3 / +10.0

The 7 x 7 stacks miss the VDD limit by 0.34 points at the same TLB macro, so the next step is
7 x 7 stacks with one more M5 strap a rail over each TLB macro, or wider M8 straps over the TLB band.
