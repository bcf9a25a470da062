Revision A, first route
=======================

The RTL at ``SLOTS`` = 8 was taken from synthesis to GDS with the project's flow at commit f923db4,
on 8 threads, in 3 minutes 39 seconds plus 25 seconds for the GDS merge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup at SS, WNS / TNS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement
     - 100,789
     - +20.8 / 0
     -
     - ideal clocks
   * - clock tree
     - 106,188
     - +2.7 / 0
     - +10.0
     - about 4,020 hold buffers
   * - global route, before repair
     - 106,188
     - -31.7 / -32.9
     - -4.3
     - ``u_drain.older[0]`` to a merge buffer macro
   * - global route, after repair
     - 109,085
     - +16.3 / 0
     - +10.0
     - no overflow
   * - detailed route and repair
     - about 110,600
     - +14.8 / 0
     - +6.0
     - 0 router violations
   * - final, with fill
     - 409,610 (102,741 cells)
     - +14.8 / 0
     - +5.98
     - SLVT 5.9% of cells, 65% utilization

Three causes were found and fixed on the way.

The macro clock pins were first hung on register leaves after the tree was built. That loaded
the parent nets and pushed nearby port registers 31 ps after the mean arrival, past the 30 ps
target. Each macro's clock pins now sit behind their own BUFx16f before the tree is built, so the
tree balances that buffer with the registers. Port registers then lie within 11.7 ps of the mean at
SS and 8.4 ps at FF.

Hold margin fell by up to 15 ps from global route to extraction, because the global-route
estimate prices wires heavier than the extracted ones. The route stage now repairs timing once more
after detailed routing, with 10 ps of setup and 5 ps of hold margin. An earlier layout failed
sign-off hold at FF by 0.3 ps on ``scan_in[5]``, which this repair closed.

A weak hold cell on ``l1_rsp_data[18]`` reached a slew of 0.325 ns against Liberty's 0.32 ns.
Design repair with a 10% slew margin after hold repair removed it.

The sign-off command's timing groups (``--only slack,electrical``) then passed every item: setup
+6.8 ps at SS in the functional mode (TT +113.6, FF +167.8), hold +3.2 ps at FF in both modes. Sign-off
reads setup about 8 ps worse than the flow's own extraction. The DRC, LVS and routing checks were
not part of that run.
