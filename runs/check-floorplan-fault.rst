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
