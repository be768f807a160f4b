Clock tree and global route of dts_slice
========================================

The slice was taken from its place-4 database through the clock tree with the
flow's clock hooks (``cts_prepare.tcl`` and ``cts_attach.tcl``), as for the
scoreboard, and then into global routing, which did not converge and was
stopped. Timing below is the functional mode from ``route_timing.tcl``, setup at
SS and hold at FF.

The tree
--------

Most of the 9,305 flops sit behind the 60 clock gates, mainly in the lane
queues. TritonCTS built a tree of 15 leaf buffers for the gates and a register
tree (``clk_regs``, 1,354 sinks, 61 leaf buffers), 2,254 clock buffers in all,
every one BUFx24 LVT. Register clock arrivals were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Minimum
     - Mean
     - Maximum
   * - SS
     - 356.2 ps
     - 377.3 ps
     - 408.0 ps
   * - FF
     - 203.4 ps
     - 219.2 ps
     - 245.2 ps

The post-tree repair started from -83.4 ps of setup on 551 endpoints and ended
at +0.04 ps with the flow constraints. Hold repair then started from 12,640
endpoints and -96.0 ps, took 914 s and grew the cell area by 8.9%, and stopped
short on the byte-valid regfile::

   0 |  0 |  0 | 0 | +0.0% | -96.014 | -78631.461 | u_valid_rf/u_macro/wdata_in[5]
   final | 21 | 4 | 0 | +8.9% | -27.339 | -100.119 | u_valid_rf/u_macro/wdata_in[15]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Regfile clock on a distant leaf
-------------------------------

The first version of ``cts_attach.tcl`` put each macro clock pin on the leaf
whose driver was nearest. No leaf stands near ``u_valid_rf``, so its ``wclk`` and
``rclk`` went on a leaf 60.5 um away, and the hold path shows the cost::

   35.3  242.4 ^ clkbuf_leaf_12_clk_regs/Y (BUFx24_ASAP7_75t_L)
   84.5  326.9 ^ u_valid_rf/u_macro/wclk (fakeregfile_128x64)
   50.0  384.9   library hold time
        -27.1   slack (VIOLATED)

``cts_attach.tcl`` now keeps the nearest leaf only when its driver is within
20 um. Otherwise it adds a buffer of the leaf's size at the macro pin, fed from
the leaf's parent net. In a second tree (cts-2, same placed database) this gave
five such buffers (bank 0, both pins of each regfile) and kept banks 1 to 3 on
their leaves. The hold repair then started from -62.6 ps (bank 2 write data)
in place of -96.0 ps, took 241 s, and the regfile's worst hold came to -6.8 ps::

   0 | 0 | 0 | 0 | +0.0% | -62.588 | -67908.102 | g_bank[2].u_bank/u_macro/wd_in[61]
   final | 4 | 5 | 0 | +8.7% | -27.429 | -49.650 | u_drain/address_ptr[2]$_SDFFE_PN0P_/SI

The worst hold that is left is a scan hop with no logic between the flops, from
a register behind a clock gate (``u_drain/clear_write``, clock at 200.0 ps) to
one on the register tree (``u_drain/address_ptr[2]``, 239.0 ps). The gated and
ungated trees are about 40 ps apart at FF, and the repair did not buffer that
SI pin, although it had no setup cost. The cause is not yet known.

Global route
------------

Pin access took 28 minutes on one thread. The router then ran its 30 extra
iterations without removing overflow (summed overflow of the reported hotspots
849, 885, 820, 991 and 867 at iterations 5 to 25), dropped the clock's
non-default rule and began again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

It was stopped there, after 42 minutes. Every one of the 301 hotspots in the last
report lies between x = 50 and 80 um and y = 200 and 210 um, which is the strip
under the lane pins. The 732 lane-bus pins (``lb_data`` 512, ``lb_addr`` 136,
``lb_strb`` 64 and the rest) stand on the east 35% of the north edge
(``LANE_PIN_SHARE``), about 29 um, and their wires have to fan out horizontally
on M2 and M4 within the first few microns, through the lane-queue logic placed
right under them.

This is a floorplan matter. Either a wider lane-pin zone, where the top's
scoreboard shadow allows it, or a partial placement blockage a few microns deep
under the zone, should give the fan-out room. Both belong in the slice
floorplan script and are not made here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Setup TNS (SS)
     - Hold WNS (FF)
     - Hold TNS (FF)
     - Overflow
   * - Placed (place-4, ideal clock)
     - +14.0 ps
     - 0
     -
     -
     -
   * - Clock tree (cts-1)
     - -2.0 ps
     - -2.9 ps
     - -27.1 ps
     - -100.8 ps
     -
   * - Clock tree (cts-2, sibling buffers)
     - -1.1 ps
     - -1.6 ps
     - -23.4 ps
     - -49.9 ps
     -
   * - Global route
     - stopped
     -
     -
     -
     - not converged

Not run or not finished
-----------------------

Detailed routing, fill, GDS, the layout picture and the sign-off run were not
reached. Global routing ran on the cts-1 tree, and cts-2 has not been routed.
