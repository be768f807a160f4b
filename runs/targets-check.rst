Target scripts on the placed and clock-tree databases
=====================================================

Three scripts hold each level to the targets of *osmanthus-dts requirements*
(section Targets) that the sign-off command does not judge.
``scripts/targets.sh LEVEL`` runs ``scripts/targets.tcl`` in three openroad
sessions: one for the outline, and one clock session for each of SS and FF,
because several corners in one session mix their latencies.
``scripts/ir_budget.py`` adds the static drop of the levels per rail, and
``scripts/flat_sta.sh`` times the whole hierarchy (see *Flat timing across the
hierarchy*). Each prints one line per figure and exits with 1 when a target is
missed or a figure cannot be computed.

.. list-table::
   :header-rows: 1

   * - Figure
     - How it is counted
     - Target
   * - Utilization
     - Standard cells, taps and macros (partitions at the top) over the core
       area, fill left out
     - slice 52%, scoreboard 54%, each within 3 points; top none
   * - Outline aspect
     - Die height over width
     - slice 2.5, scoreboard 0.5, top 0.625, each within 10%
   * - Channel width (top)
     - Free distance between facing sides of two partitions, and between a
       partition and the core edge outside the west column and the north strip
     - at most 12 um, the widest is judged
   * - Clock insertion and skew
     - Rise arrival from the ``clk`` port at every register clock pin, with
       SRAM and partition clock pins listed apart, derates removed, from
       extracted parasitics
     - none in the plan, figures only
   * - Static IR drop
     - ``ir_drop_pct`` per rail from each level's sign-off report
     - partition 1%, top 2%, worst partition plus top 3% per rail

Figures on the current databases
--------------------------------

No level has a routed database yet, so the outline was checked on the placed
databases of the flow and on the clock-tree databases of the first backend
runs. The clock figures below come from parasitics estimated from the
placement (``ESTIMATE_PARASITICS=1``) and only show that the script works. They
are not sign-off figures, and without that switch the clock sessions fail.

.. list-table::
   :header-rows: 1

   * - Level and database
     - Utilization
     - Aspect
     - Widest channel
     - Verdict
   * - Slice, place
     - 52.1%
     - 2.462
     -
     - PASS
   * - Slice, clock tree
     - 60.2%
     - 2.462
     -
     - FAIL
   * - Scoreboard, place
     - 53.8%
     - 0.508
     -
     - PASS
   * - Scoreboard, clock tree
     - 56.7%
     - 0.508
     -
     - PASS
   * - Top, place
     - 62.0%
     - 0.625
     - 12.28 um
     - FAIL

The top's channel between ``u_slice0`` and ``u_slice1`` is 0.28 um over the
limit::

   INFO channel 12.28 um, u_slice0 east side to u_slice1, over 209.1 um
   INFO channel 11.85 um, u_slice1 east side to u_slice2, over 209.1 um
   INFO channel 11.85 um, u_slice2 east side to u_slice3, over 209.1 um
   INFO channel 11.27 um, u_slice0 north side to u_scoreboard, over 29.8 um
   INFO channel 9.72 um, u_slice0 south side to core edge, over 84.9 um
   FAIL widest channel 12.28 um (u_slice0 east side to u_slice1) of 11, at most 12 um

``flow/scripts/floorplan_osmanthus_dts.tcl`` rounds each slice's x position
down to the 0.432 um grid on its own, so the rounding errors of neighbouring
slices add up in one gap and cancel in the others. Stepping the slices west
from slice 3 by one pitch, ``floor((slice width + 12) / 0.432) * 0.432``,
keeps every gap at or under 12 um.

The slice grows from 52.1% to 60.2% between placement and the clock tree,
because the tree and the repair after it add about 1,400 um2 of cells. The
target is judged on whichever database you give the script, and
``scripts/targets.sh`` reads the final one by default, so this growth will
count there.

The clock sessions on the partitions' clock-tree databases, with estimated
parasitics, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Registers
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - SRAM clock pins (ps)
   * - Slice
     - SS
     - 9,311
     - 384.3 / 412.2 / 494.5
     - 110.2
     - 409.6 to 494.5
   * - Slice
     - FF
     - 9,311
     - 236.8 / 264.4 / 342.0
     - 105.2
     - 259.8 to 342.0
   * - Scoreboard
     - SS
     - 2,446
     - 328.8 / 352.9 / 396.5
     - 67.7
     - 394.2 to 395.7
   * - Scoreboard
     - FF
     - 2,446
     - 204.2 / 224.6 / 266.7
     - 62.5
     - 265.0 to 265.9

The top's placed database has no clock tree, and a tree built on a scratch copy
in a bare session gave several nanoseconds of insertion, so no top clock figure
is recorded here.

Fault inputs
------------

Each script was run once on a damaged input. The damaged databases are written
by ``tests/cases/targets_damage.tcl`` into the build folder, and the drop
reports are in ``tests/cases/ir_budget_within`` and ``ir_budget_over``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - Top with ``u_slice0`` moved 8 um west
     - ``FAIL widest channel 20.28 um (u_slice0 east side to u_slice1) of 11, at most 12 um``
     - 1
   * - Placed slice with its die 30% wider
     - ``FAIL die height/width 1.894 (110.4 x 209.1 um), target 2.5``
     - 1
   * - Clock session without a SPEF
     - ``FAIL clock figures at fast need extracted parasitics (SPEF unset)``
     - 1
   * - Drop reports within every budget
     - ``PASS VDD total 2.32% (dts_slice 0.62% + top 1.70%), at most 3%``
     - 0
   * - Drop reports with the slice's VDD at 1.30% and the top's at 1.90%
     - ``FAIL dts_slice VDD drop 1.30%, at most 1%`` and
       ``FAIL VDD total 3.20% (dts_slice 1.30% + top 1.90%), at most 3%``
     - 1
   * - A real sign-off report whose ir check could not run
     - ``FAIL dts_scoreboard: no ir figures (ir check did not run (error: extraction found no routed net; ...))``
     - 1
   * - Flat timing with the slice SPEF missing
     - ``FLAT TIMING FAIL: 1 inputs missing``
     - 1
   * - Flat timing with the slice netlist given twice
     - ``FLAT TIMING FAIL: module names clash``
     - 1

What is not checked yet
-----------------------

No routed database with extracted parasitics exists, so no clock figure here
is a sign-off figure, and the top's clock sessions have not run on a real tree.
The ir check has not produced figures at any level yet. ``ir_budget.py`` takes
a figure whose name holds the rail and ``ir_drop_pct``, else the first
percentage in the ir item named after the rail, else the check's
``ir_drop_pct``, which is the worst over the nets. The drop reports in
``tests/cases`` follow that reading, and it must be compared with the first
real report.
