Power and area recovery
=======================

Release 1.0 spent about one added cell in ten on hold buffers and built its clock tree mostly from
BUFx16f. This record follows the trials that led to release 1.1, on the same outline and
constraints. Cells are the flow's own count without taps and fill, slack is the flow's at its final
report unless a stage is named, and hold ends are the flip-flop inputs behind at least one hold
buffer in the routed database. Trials T1 to T13 ran from commit 62678b5 with the changes named; the
"gated draft" is a first gating of 58 enables, of which the committed RTL keeps 52.

Where the hold buffers came from
--------------------------------

In revision B at release 1.0, 4,119 scan inputs and 1,757 data inputs had hold buffers in front of
them (5,258 and 2,860 buffers). A chain hop between two flip-flops on the same leaf of the clock
tree needed a hold buffer in 50 of 14,348 cases, and a hop between two leaves in 4,147 of 8,960.
Between leaves the two clock paths part higher in the tree, and the 5% derates apply to the part
that they do not share. The chains ran by location alone, so 23% of the
hops joined two clock nets (the root and the gates' outputs), which are always different leaves.

The flow's hold slack was then compared end by end with sign-off's, on revision B's routed layout
and the flow's own extraction (``build/corr`` probe, not committed):

.. list-table::
   :header-rows: 1

   * - Ends (FF)
     - Count
     - Largest gap, flow over sign-off
     - Largest gap at ends within 30 ps of the limit
   * - Scan inputs
     - 23,324
     - 11.21 ps
     - 10.58 ps
   * - Data inputs
     - 23,322
     - 12.07 ps
     - 9.87 ps
   * - Macro pins and gate enables
     - 2,766
     - 10.12 ps
     - 7.30 ps
   * - Output ports
     - 1,350
     - the flow 10.6 to 31.3 ps below sign-off
     - none (sign-off at least 57.7 ps)

The margin of 10 ps lay under the largest gap, and was met only because the router's hold repair
also pads ends that meet the margin narrowly: its routed repair of revision B found 14 failing ends
and inserted 1,686 buffers. The output ports were padded by the flow's pessimism there, not by a
need at sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - T1 (B)
     - Own leaf buffers along each chain, consecutive flip-flops of one clock net, at most 32
       within 14 um
     - 6,159 leaves of 3.8 flip-flops on average, because of the 23% of hops between clock nets;
       stopped at global route
     - no
   * - T2
     - Gated draft, chains by clock net, own leaves per net along the chain
     - 3,197 leaves; insertion delay 403 to 426 ps against 304 to 319; scan-input hold ends 2,785
       to 1,219 at global route, but data-input ends 1,234 to 4,204; 8,994 hold buffers against
       6,128
     - no
   * - T3, T4
     - Gated draft, chains by clock net, the builder's own tree (8 and 2 threads)
     - equal; 94,468 cells at global route against 99,611
     - yes
   * - T5
     - Release 1.0 at 8 threads
     - equal to release 1.0, so the thread count does not change results
     - control
   * - T6
     - T4, hold repair only at ends that miss the margin (10 ps)
     - 92,450 cells at global route; routed +22.7 / +10.1 ps
     - yes
   * - T7
     - T6, leaves fixed at BUFx8 of at most 40 flip-flops within 12 um
     - 3,050 leaves, 3,426 clock buffers
     - no
   * - T8
     - T6, hold margin 12.5 ps
     - A: 94,628 cells, +34.1 / +12.6 ps; B: 93,267 cells, +14.7 / +12.6 ps; B's sign-off power
       265.67 mW; scan-input hold ends 1,193 (A) and 1,150 (B)
     - yes
   * - T9
     - T8, leaves fixed at BUFx8 of at most 40 flip-flops within 40 um
     - insertion delay 421 to 445 ps, 1,648 clock buffers, +21.3 ps
     - no
   * - T10
     - T8's flow with the RTL of release 1.0
     - 97,978 cells, +6.5 / +12.2 ps; scan-input hold ends 852; the worst path, ``ptw_rsp_valid``
       to ``response_ppn``, runs through the enable mux behind two hold cells
     - reference
   * - T12
     - T8, the routed repair gives spare setup slack to area
     - 94,607 and 93,262 cells, slack unchanged
     - no
   * - T13
     - T8, power recovery on the global routes down to the setup margin
     - 94,593 and 93,255 cells; B's sign-off power 265.670 mW against 265.667, standard-cell
       leakage 0.665 mW in both
     - no

Chains by clock net and hold repair only where the margin is missed took the scan-input hold ends
from about 4,000 to about 1,000 in either revision, with or without gating (T8, T10). Gating moved
more data-input ends into hold repair (3,467 in T8's revision A against 1,508), since a gated
branch arrives later than the free registers that feed it. The derived tree with BUFx8 leaves (T7,
T9) was deeper and larger than the builder's own choice, and spare slack bought no measurable
leakage (T12, T13, where standard cells leak 0.67 mW of the 34.7 mW outside the macros).

The first build with the committed gating (52 gates) met everything in revision B, but revision A's
final report read 10.8 ps of hold in shift mode at FF, where its routed repair had reached 12.5 ps
on its own parasitics. The routed hold margin is therefore 14 ps.
