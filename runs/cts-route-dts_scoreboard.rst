Clock tree and routing of dts_scoreboard
========================================

The scoreboard was taken from its place-4 database through the clock tree and
global routing, and into detailed routing, with the flow's clock hooks
``flow/scripts/cts_prepare.tcl`` (``PRE_CTS_TCL``) and
``flow/scripts/cts_attach.tcl`` (``POST_CTS_TCL``). Before the tree is built,
clock wires are estimated with the M5 resistance and capacitance, and the clock
pins of the two macros are taken off ``clk``. After it, each macro clock pin is
hung on the register tree, the constraints are read again with
``clock_tree_built`` set, and setup and hold are repaired at both corners.
Timing below is the functional mode (``scan_en`` held low) from
``flow/scripts/route_timing.tcl``, setup at SS and hold at FF.

First tree: hold repair ran out of buffers
------------------------------------------

The first run stopped in the post-tree repair::

   0 |       0 |       0 |    0 |  +0.0% | -240.734 | -266413.594 | u_retire/cpl_record[130]$_DFF_P_/SE
   [INFO RSZ-0032] Inserted 3562 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

There were two causes. The flow constraints give ``scan_en`` an input delay of 0
against the ideal clock edge, so once the tree exists every SE pin asks for the
whole insertion delay (about 240 ps at FF) as hold. The shift mode counts the
same port from the registers' mean clock arrival. Every other input port has a
minimum delay of 0 at the mean arrival, which with 5% OCV, 8 ps uncertainty and
the 10 ps flow margin needs about 50 ps of delay at FF. The platform's ``*xp*``
rule bars the HB delay cells, so repair used BUFx2 and larger at about 10 ps
each.

``cts_attach.tcl`` now times ``scan_en`` from the mean arrival and frees
HB1xp67 to HB4xp67 for the post-tree repair only. The second run found 1,177
hold endpoints and inserted 235 hold buffers, and the step took 59 s.

The tree
--------

TritonCTS built the register tree (``clk_regs``, 1,514 sinks after the scan
swap, 78 leaf buffers, depth 3 to 4) and a separate tree for the 14 clock gates,
all in BUFx24 LVT. The macro clock pins were placed on these leaves::

   cts_attach: u_descriptor_ram/u_macro/clk on clknet_leaf_32_clk_regs (19 loads), driver 10.2 um away
   cts_attach: u_meta_ram/u_macro/clk on clknet_leaf_15_clk_regs (10 loads), driver 24.9 um away

This run used the first version of ``cts_attach.tcl``, which always takes the
nearest leaf. The current version adds a sibling buffer at the macro when the
nearest leaf driver is more than 20 um away (see the slice's record), so a
rebuilt scoreboard will give ``u_meta_ram`` its own buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Hold TNS (FF)
     - Overflow
     - Router violations
   * - Clock tree (cts-2)
     - +15.1 ps
     - 0
     - +9.8 ps
     - 0
     -
     -
   * - Global route
     - -3.9 ps
     - -23.0 ps
     - +8.9 ps
     - 0
     - 0
     -
   * - Detailed route, after 9 iterations
     -
     -
     -
     -
     -
     - 19

Global routing had no overflow, and usage was 40% on M2 and M3, 24% on M4 and
10% on M5::

   M2              167340         67157           40.13%             0 /  0 /  0
   M3              223974         88945           39.71%             0 /  0 /  0
   Total           728736        214363           29.42%             0 /  0 /  0

The global-route repair found no setup violation with the flow constraints and
added 40 hold buffers. In the functional mode, five paths from ``cpl_ready`` into
the completion record flops miss by up to 3.9 ps at global route. That is the
430 ps completion budget, which the placed run already showed as the
scoreboard's worst path.

Detailed routing
----------------

The router's violation count went 8,524, 1,629, 1,380, 241, 114, 77, 37, 19 and
19 over its first nine iterations, which took 70 minutes on four threads of a
shared machine (the 0th alone 15 minutes). The 19 that are left sit in stubborn
tiles, spread over M2 to V4 (shorts, spacing and end-of-line on M3, cut spacing
on V3 and V4), and were not falling between the last two iterations.

Not run or not finished
-----------------------

Detailed routing was still in its stubborn-tile iterations when this record was
written. Fill, GDS, post-route timing from extracted parasitics, the layout
picture and the sign-off run follow from that database and were not run.
