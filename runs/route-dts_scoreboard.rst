Routing of dts_scoreboard
=========================

The scoreboard was built from synthesis to GDS on the RTL of commit a555cec
(run final-1). Its clock tree, global and detailed route and the closure stage
ran with the flow's hooks, and its whole sign-off run is recorded in
``runs/signoff.csv``.

Clock port spacing
------------------

The first detailed route of this pass ended at two markers after 64 iterations::

   violation type: Metal Spacing
       srcs: net:clk net:fd_seq[43]
       bbox = (1.2420, 0.0000) - (1.2600, 0.0370) on Layer M3

The tree's double-spacing rule (``CTS_NDR_0``) sat on the port net ``clk``,
whose pin stands one track from the ``fd_seq`` pins on each side, so the rule
could not be met at the pin. ``cts_attach.tcl`` now takes the rule off the
clock port's own net, and the scoreboard was built again from its clock tree.
The detailed route then converged to no marker.

Closure on the routed block
---------------------------

An incremental route inside the final report (hold buffers and the clock net
rerouted) began again from scratch, with 472,004 markers at 70% of its first
pass, and was stopped. The closure stage (``flow/scripts/eco_close.tcl``) now
changes only thresholds, which keep footprints and pins. Swapping tree buffers
had moved setup to -877 ps in a trial, so cells on clock nets are left alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock tree (cts-4)
     - 1,257 hold endpoints repaired, setup met, hold +8.4 ps
   * - Global route (grt-3)
     - no overflow, 29.1% of tracks, setup +0.85 ps, hold +10.0 ps after 29 buffers
   * - Detailed route (route-2)
     - 7,624 markers after the first pass, none after the last, 76 minutes on 6 threads
   * - Closure, extracted (final-1)
     - start: setup +13.7 ps, hold +3.2 ps; 1,088 SLVT cells to LVT (7,126 to 6,038 of
       18,297); 36 cells one threshold up on hold paths; end: setup +13.7 ps,
       hold +4.0 ps
