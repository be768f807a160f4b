First synthesis of every level
==============================

Each level was synthesized once from the RTL as it stood, with the project's
synthesis script (``flow/scripts/synth.tcl``): hierarchical, LVT, RVT and SLVT
libraries at the slow corner, an empty adder map, ``-noabc`` with the ABC speed
script at 888 ps, DFFHQx4 barred, and clock gates from Yosys ``clockgate`` with
ICGx1_ASAP7_75t_R on enable groups of eight flops or more. The top read the
partitions as black boxes with their placed abstracts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Area (um2, macros included)
     - SLVT share
   * - dts_slice
     - 32,362
     - 9,267
     - 59
     - 8,023
     - 17.1%
   * - dts_scoreboard
     - 24,972
     - 3,426
     - 18
     - 5,319
     - 34.7%
   * - osmanthus_dts (own cells)
     - 49,823
     - 11,598
     - 125
     - 
     - 

Counted as built, the design holds 4 x 32,362 + 24,972 + 49,823 = 204,243 cells
against the planned 112,000, with ``SB_DEPTH`` at 256. The slice is within its
planned 40,000 and the scoreboard within 36,000, but the top's own logic is 3.6
times its planned 14,000 and above 1.5 times the 28,000 of its limits file, so
the size check of the top will fail on this netlist. Lowering ``SB_DEPTH`` to 128
would take roughly 8,000 cells out of the scoreboard and cannot close the gap by
itself. Most of the top's cells sit in its 11,598 flops (lane FIFOs, the lane bus
registers to four slices and the micro-TLB).

Synthesis took about 3 minutes a level. The scoreboard's SLVT share is just under
the 35% bar at synthesis. Placement brought it down to 30.5%, because repair
sized up LVT cells rather than swapping threshold.
