Placement at SB_DEPTH 128
=========================

``SB_DEPTH`` was set to 128 in ``rtl/dts_pkg.sv`` after the first synthesis,
because 128 brings the design nearer to the planned 112,000 cells than 256. Every
level was then synthesized and placed again, the partitions with the slice RTL
that carries the fence-log and queue retire-pointer changes, and the top on the
partitions' new placed abstracts.

Cell counts
-----------

The counts are Yosys cells of the synthesized netlist, before the scan swap.

.. list-table::
   :header-rows: 1

   * - Level
     - SB_DEPTH 256 (synth-1)
     - SB_DEPTH 128 (synth-2)
     - Flops at 128
     - Clock gates at 128
   * - dts_slice
     - 32,362
     - 32,218
     - 9,305
     - 60
   * - dts_scoreboard
     - 24,972
     - 16,819
     - 2,444
     - 14
   * - osmanthus_dts (own cells)
     - 49,823
     - 52,417
     - 11,602
     - 125
   * - Total (four slices)
     - 204,243
     - 198,108
     -
     -

The slice changed with its RTL, not with ``SB_DEPTH``. The top's own logic grew
with the front-end RTL between the two runs. At 256 the scoreboard would add about
8,200 cells to the 128 total, so 128 is the nearer setting, although both totals
are far above 112,000. The top's size check will fail while its own netlist is
above 42,000 cells (``osmanthus_dts:size`` in ``signoff/pending``).

Partition budgets
-----------------

The AXI pins of the slice (``m_axi_*``) and the completion pins of the scoreboard
(``cpl_*``) pass through the top without a flop. Their budgets are now the top's
budget plus 30 ps for the top-level wire: 475 ps for AXI and 430 ps for
completion, in place of 445 and 400.

Partition placement
-------------------

The scoreboard macro placer had stopped at the smaller core::

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Name: u_descriptor_ram/u_macro
     Height  |             66.80 |    64.80

The placer's default halo was 10 um. With ``MACRO_PLACE_HALO`` at 2.16 um, the
keep-out that the floorplan script and the check already use, the stage passed
and left the two fixed macros where the floorplan script put them.

The slice ``CORE_UTILIZATION`` went from 51 to 51.4 after place-3, which landed
at 51.6%.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Utilization
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - place-3
     - dts_scoreboard
     - not measured
     - 17,489
     - met (+64.4)
     - 0
     - 34.8%
   * - place-4
     - dts_scoreboard
     - 53.8%
     - 17,483
     - met (+38.5)
     - 0
     - 34.8%
   * - place-3
     - dts_slice
     - 51.6%
     - 34,778
     - met (+0.2)
     - 0
     - 13.4%
   * - place-4
     - dts_slice
     - 52.1%
     - 34,796
     - met (+14.0)
     - 0
     - 13.4%

The place-3 runs used the old budgets (AXI 445 ps, completion 400 ps) and the old
grid. The place-4 runs have the new budgets, the new grid and the placement gates.
The scoreboard lost 26 ps to the tighter ``cpl_ready`` budget, as expected. The
slice gained 14 ps although its AXI budget is tighter, because its worst path does
not touch the AXI pins, and the difference is within the spread of global
placement.

The slice's worst path runs from the byte-valid regfile read (S2) through the
squash decision into the lane 0 queue's issue pointer, 21 cells and 825.4 ps of
arrival against 839.4 ps required::

   Startpoint: u_valid_rf/u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_queue/issue_ptr[2]$_SDFFE_PN0P_
        2    1.5   27.4   53.6  825.2 v g_lane[0].u_queue/_6518_/Y (AO32x1_ASAP7_75t_R)
                                 14.0   slack (MET)

The bank-pair arbiter into the bank address pins has 367.7 ps of slack
(``s3_valid`` through ``u_bank_arb`` to ``g_bank[3].u_bank/u_macro/addr_in[1]``,
arrival 445.3 ps). The scoreboard's worst path is ``cpl_ready`` into the
completion record flops (+38.5 ps), and its retire pointer has 81.2 ps of slack
(``cpl_ready`` to ``u_retire/retire_seq[6]``, arrival 757.8 ps).
