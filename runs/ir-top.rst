IR drop at the top: the partitions' current
==========================================

Sign-off's ``ir`` check on the top's final-1 read 18.70% on VSS and 16.73% on
VDD against the top's 2%, worst at the middle of each slice, and its branch
currents showed every segment over 1 mA in slice 3 between y = 106.7 and
110.6 um (``runs/route-osmanthus_dts.rst``). This record finds why, with
OpenROAD's solver (``analyze_power_grid``, the tool that the check runs) on
the top's floorplan, and changes the top's grid.

What was run
------------

The top was synthesized and floorplanned in a scratch build on the
partitions' floorplan views, with the grid of ``flow/scripts/pdn_top.tcl`` as
final-1 had it (M8 and M9 straps 1.6 um wide at a 32.4 um pitch). Its
unplaced cells were left out, so the only current is the partitions':
47.7 mW for each slice and 14.5 mW for the scoreboard, the figures that the
top's whole run of final-1 took from their own runs, 205.3 mW in all. The
sources are the bump points of ``signoff/osmanthus_dts.bumps.toml``.

The solver's voltage file names one node for each partition and rail::

   u_slice3,VDD,M1,437.2560,115.2900,0.604174

that is, the whole of slice 3's current enters the grid at one node near its
centre. The real slice draws it through every via between its M5 supply
straps (its supply pins, the full height of the slice) and the top's M6
straps, every 10.8 um along each strap.

``scripts/ir_spread.tcl`` puts the two models side by side on one grid: with
``MODEL=node`` the partitions stay as the solver models them, and with the
default ``MODEL=spread`` each partition is replaced by tiles of 2.7 x 5.4 um
with an M5 supply pin over the whole tile and an equal share of the
partition's power, so that the current enters where the partition's straps
meet the top's grid. It gives M8 and M9 0.4 ohm a square, which the
technology LEF leaves out. Runs with ``PARTITIONS_ONLY=1`` (the top's own
cells left out, as above):

.. list-table::
   :header-rows: 1

   * - Grid, partitions' current only
     - node model, VDD / VSS
     - spread model, VDD / VSS
   * - final-1's grid (M8, M9 at 32.4 um)
     - 17.09% / 18.72%
     - 3.07% / 3.52%
   * - M8, M9 at 10.8 um
     - 13.06% / 13.84%
     - 1.60% / 1.84%

The node model on final-1's grid gives 17.09% and 18.72%, next to the
16.73% and 18.70% that sign-off read with the top's own cells as well, so the
partitions' current, fed at one node each, makes almost all of sign-off's
figure. Spread over the partitions, the same current drops 3.07% and 3.52%.

Where the drop lies
-------------------

Earlier scratch runs of the same spread model, before the script, gave M8
and M9 the flow's extraction values (0.336 and 0.356 ohm a square) and read
2.81% on VDD on final-1's grid. In them the drop hardly varied across a slice
(19.1 mV mean and 19.7 mV worst in slice 2), so it lies in the grid above the
partitions rather than in them. Runs that took the resistance of the upper
layers away one at a time showed the share of each: M9 about 1.0 of the 2.81
points, M8 0.84, M7 0.50, M6 0.24 and the layers and vias below 0.23.

The change
----------

M8 and M9 carry nothing but power (the requirements' layer plan), so their
straps now run at 10.8 um in place of 32.4 um, at the same width and offset.
Every strap of final-1's grid is still there, so the bump points stand where
they stood: ``scripts/bump_sources.tcl`` now takes its bump columns a 64.8 um
pitch apart from any strap pitch that divides it, and writes the same
``signoff/osmanthus_dts.bumps.toml`` from both grids (compared byte for
byte). The partitions' current then drops 1.60% on VDD and 1.84% on VSS.

What stays open
---------------

Sign-off's check keeps the solver's model, so on the new grid it will still
read the partitions' current at one node (13.06% and 13.84% for that current
alone). The pending row of ``osmanthus_dts:ir:drop`` therefore begins with
``tool:``, and ``scripts/ir_spread.tcl`` stands in for it: on the routed top it
takes the top's own cells' power from the whole run's ``power/instances.tsv``
and fails without it. It has not yet run on a routed top with the new grid, so
the top's drop with its own cells is not known. The script was seen to fail
when ``CELL_POWER`` was missing.

The routed top (final-2)
------------------------

Sign-off's check on final-2 reads 13.88% (97.2 mV) on VSS and 13.06%
(91.4 mV) on VDD, worst at slice 3, with the partitions' current fed at one
node each as before::

   fail drop/VSS: 13.88 % (at most 2), 97.2 mV at u_slice3 (437.064, 115.29)
   fail drop/VDD: 13.055 % (at most 2), 91.4 mV at u_slice3 (437.256, 115.29)

``scripts/ir_spread.tcl`` ran on final-2 with the whole run's
``power/instances.tsv`` for the top's own cells. It needed two repairs on
its first routed top: the final report's closure script had written the
extraction values into M8 and M9, which the script's guard refused (it now
prints them and sets its 0.4 ohm a square), and the power table names cells
without the database's escapes of brackets, so 48,066 cells found no power
(the lookup now drops the escapes). With every one of the top's 71,501 cells
powered and the partitions' current spread over their areas::

   ir_spread: model spread, 241.6 mW in all, 71501 of the top's own cells
   ir_spread: VDD worst drop 26.09 mV, 3.73% of 0.70 V, clkbuf_blocks_5 at (329.0220, 222.7500)
   ir_spread: VSS worst drop 23.62 mV, 3.37% of 0.70 V, clkbuf_u_slice2_delay_1_0 at (329.0220, 222.4800)

The top stays above its 2% with its own cells, which add about 2 points to
the partitions' 1.60% and 1.84%. The worst point is the clock trunk above
slice 2, where the north strip's logic, the trunk buffers and the lane bus
band draw their current furthest from the bump columns. The grid has not
been changed for it yet; the next step is a bump column or denser M6 and M7
straps over the north strip, judged by the same script.

Grid trials on the placed top (ir-grid-1)
-----------------------------------------

The grid was rebuilt in copies of the top's placement of commit e6d5166 (the
placement that final-2 came from) and measured with ``scripts/ir_spread.tcl``
unchanged. No sign-off power table exists for a placement, so the top's own
cells took OpenROAD's power at TT with the flow's default activity and
placement parasitics (51.5 mW), scaled to 36.3 mW so that the whole top
draws final-2's 241.6 mW with the partitions at 47.7 and 14.5 mW. The
placement has no clock tree. Rebuilding the committed grid gives the figures
of the placement as written, and its bump file equals the committed one.
These are trial figures for choosing a grid, not the routed top's.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Committed grid
     - 4.16% (29.12 mV)
     - 4.08% (28.54 mV)
   * - A: M8 and M9 1.7 um wide, 1.0 um apart, every 5.4 um
     - 3.74%
     - 3.56%
   * - B: one M6 pair at the foot of the north strip
     - 2.57%
     - 2.50%
   * - C: A and B
     - 2.03%
     - 2.07%
   * - C, M5 every 2.7 um
     - 1.61% (11.24 mV)
     - 1.53% (10.72 mV)
   * - C, M5 every 3.6 um
     - 2.03%
     - 2.16%
   * - C, M6 every 5.4 um
     - 1.89%
     - 1.88%
   * - C, a second M7 pair in each 19.2 um period
     - 1.79%
     - 1.84%
   * - C, bumps every 43.2 um
     - 1.70%
     - 1.80%

The excess over the slices' even 10 to 11.5 mV lies in the first rows of
the north strip above slices 1 and 2 (y = 220 to 240 um), at 19 to 29 mV on
the committed grid. The top's M5 straps start at y = 222.19 um, and the
nearest M6 straps run at 218.82 um (over the slices, below the M5 ends) and
229.62 um, so those rows hang on M5 stubs about 7.4 um long that reach M6 at
one end only. The lane bus band is also the densest logic of the block
(2.57 mW in a 20 um square, 2.4 times the slices' density). Along such a row
the drop rises about 1.8 mV from an M5 strap to the midpoint between two,
so the rails and the M2 to M5 via stacks carry much of the local drop, which
is why denser M5 helps more than more M6, M7 or bumps. The M8 and M9
spacing of the committed grid (0.8 um) is below the 1.0 um that the kit's
deck asks between edges of wires 1 um wide or more (M8.S.8, M9.S.8, one
marker per strap pair in a deck run on the power layers alone); grid A meets it.

Grid C with M5 every 2.7 um is the candidate for the next build. It costs
about 7% more of M5's vertical tracks wherever the top has rows and 12 M6
tracks once in the north strip, and it has not been through global routing;
it goes into the flow only after a placement and global route of the top
with it show no new overflow.

A global route of the top's placement on each grid (30 congestion
iterations, the top's layer adjustments, no clock tree) found no overflow on
either. With grid C and M5 every 2.7 um, M5's capacity fell by 5.2% and M3's
by 4.2% under the denser via stacks, and the wire grew from 964,909 um to
971,561 um (0.7%)::

   committed grid   Total  11892300  1462383  12.30%  0 / 0 / 0
   grid C, M5 2.7   Total  11667066  1470844  12.61%  0 / 0 / 0

The new grid on the routed top (final-4)
----------------------------------------

The grid of the trials above (M5 every 2.7 um, an M6 pair at the north
strip's foot, M8 and M9 every 5.4 um at 1.7 um with 1.0 um between the rails)
went into the flow at commit d3c2fa3 and into the top's thirteenth build.
Sign-off's ``ir`` check on final-4 now has the partitions' whole runs of
this session to take their power from (47.68 mW a slice, 14.48 mW for the
scoreboard), and feeds each partition's current at one node again::

   fail drop/VDD: 11.582 % (at most 2), 81.1 mV at u_slice3 (437.256, 115.29)
   fail drop/VSS: 11.635 % (at most 2), 81.4 mV at u_slice3 (437.064, 115.29)
   Total power      : 2.42e-01 W

``scripts/ir_spread.tcl`` on final-4 with the run's instance power (2 threads
each, about 5 minutes)::

   ir_spread: model node, 242.3 mW in all, 74124 of the top's own cells
   ir_spread: VDD worst drop 82.00 mV, 11.71% of 0.70 V, u_slice3 at (437.2560, 115.2900)
   ir_spread: VSS worst drop 81.79 mV, 11.68% of 0.70 V, u_slice3 at (437.0640, 115.2900)

   ir_spread: model spread, 242.3 mW in all, 74124 of the top's own cells
   ir_spread: VDD worst drop 10.60 mV, 1.51% of 0.70 V, clkbuf_0_g_lane\[1\].u_lane_bus\/_366__region15 at (336.7440, 237.3300)
   ir_spread: VSS worst drop 9.87 mV, 1.41% of 0.70 V, wire17810 at (340.8480, 233.8200)

The node model reproduces the check's figure and place on the same grid, so
the row is a ``tool:`` row again, and the stand-in reads 1.51% and 1.41%
against the top's 2% (final-3 on the former grid: 3.70% and 3.37%). The
worst point is now in the lane bus band above slice 2, at the strip's foot.
