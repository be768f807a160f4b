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

Rebuild on a new machine (final-2)
----------------------------------

The scoreboard was built again from the committed files, through every stage
in one pass on 6 threads (1 hour 36 minutes to its views from the final
database). The flow is the one of this commit. The earlier final-1 had run its
stages on the flow as it stood at each of several commits, so the two layouts
differ, and final-1's database no longer exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
   * - Cells placed
     - 18,297
     - 18,350
   * - Global route
     - no overflow, 29.1% of tracks
     - no overflow, 29.05% of tracks
   * - Detailed route
     - none after the last of 7,624 markers, 76 minutes
     - 7,393 markers after the first pass, none after the last, 65 minutes
   * - Closure (extracted), start and end
     - setup +13.7 / +13.7 ps, hold +3.2 / +4.0 ps
     - setup +5.0 / +5.0 ps, hold -5.7 / -5.7 ps; 1,089 SLVT cells to LVT, 31 cells up on hold paths
   * - Sign-off setup at SS
     - +8.7 ps
     - -2.6 ps, ``dr_valid[1]`` to ``desc_read_index[11]``, 1 of 5,216 endpoints
   * - Sign-off hold at FF
     - +4.0 ps
     - -1.3 ps, ``scan_in[3]`` to the SI pin of ``desc_write_data[168]``
   * - Port skew at SS (limit 44.4 ps)
     - passed
     - 46.4 ps, ``u_descriptor_arbiter/eligible[4]`` at 375.0 ps against a mean of 328.6 ps
   * - Slew over 320 ps
     - 32 pins, worst 382.6 ps
     - 26 pins at SS, 31 at FF, worst 373.9 ps at FF
   * - IR drop, power
     - 0.50%, 14.5 mW
     - 0.55% (3.8 mV), 14.5 mW
   * - DRC, LVS
     - 0 judged markers, LVS passed
     - 0 judged markers (10,398 not judged), LVS passed

The closure stage's hold swaps did not move its worst hold figure (-5.7 ps on
its own extraction), and sign-off's worst hold path starts at a scan input
(``scan_in[3]``). The new misses stand in
``signoff/pending`` under final-2.
