Floorplan check on a damaged database
=====================================

``scripts/check_floorplan.tcl`` was run on a copy of the placed slice in which
bank 0 had been unfixed and turned from MY to R0, so that its pins face the west
edge, and one scan flop had been moved next to the tag regfile. The copy was
written by a short OpenROAD session into a scratch folder outside the repository.

::

   FAIL macro g_bank\[0\].u_bank/u_macro is fixed
   FAIL macro g_bank\[0\].u_bank/u_macro lies on the site and row grid
   FAIL macro g_bank\[0\].u_bank/u_macro (R0) has its pins towards the centre
   FAIL no cell inside the 2.16 um keep-out of a macro (2202 found)
   FLOORPLAN CHECK FAIL: 4 failed

The script exited with status 1. On the undamaged placed slice the same command
printed ``FLOORPLAN CHECK PASS`` and exited with 0. The keep-out count is large
because turning the macro in place moved its outline over cells placed beside it.
The pin-side, layer and chain checks were not damaged in this test.

Chains behind repair buffers (top)
----------------------------------

On the top's placement of the eleventh build (seed1, and final-2's layout)
the script read chain 20 as 49 flops long and failed it, while a trace that
follows every buffer found all 2,975 flops. The chain's flop output also
drives logic, the placement's repair had split that net behind two buffers,
and the script followed only the last buffer among the loads. The script now
searches every buffer branch of a net for the next scan input and stops when
it finds none or more than one. On the top's placement with the stitched
port buffers (seed4) it passes every chain (2,975, 2,975, 2,975, 2,972 and
318 flops, 12,215 of 12,215 flops), and on the slice's and scoreboard's
placements it passes as before.

A copy of seed4's placement with the SI pin of one flop in chain 21
disconnected (written by a short OpenROAD session outside the repository)
fails::

   FAIL chain 21 runs from scan_in to scan_out (2559 flops)
   FAIL every scan flop is in one chain (11799 of 12215)
   FAIL chains on clk are balanced (2975 2559 2975 2972)
   FLOORPLAN CHECK FAIL: 3 failed
