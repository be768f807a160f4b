Placement gates and the partition power grid
============================================

The partition flow now stops on four kinds of fault before the placed database is
written. You can find each gate in the flow hooks.

.. list-table::
   :header-rows: 1

   * - Fault
     - Where it is checked
     - How it stops the flow
   * - Illegal macro (unfixed, rotated, off the site and row grid, outside the
       core, inside another macro's keep-out)
     - ``flow/scripts/macro_check.tcl``, after macro placement
     - Tcl error in stage 2_2, ``Macro: ILLEGAL ...``
   * - Unconstrained endpoint, unclocked path, or an output without an output delay
     - ``flow/scripts/flow_checks.tcl``, after detailed placement
     - ``check_setup`` and a search for outputs with infinite slack
   * - Constraint query that matches nothing
     - ``flow/scripts/flow_checks.tcl``
     - the level's SDC files are read again with the query commands wrapped
   * - Instance that either supply does not reach
     - ``flow/scripts/flow_checks.tcl``
     - ``check_power_grid`` on VDD and VSS

Note that ``check_setup`` returns 1 when it finds nothing, and that it does not
list an output port without an output delay. The script therefore reads the
report that ``check_setup`` writes and counts such outputs itself.

Power grid fault
----------------

The supply gate failed on its first use, on the partitions' existing grids. On the
slice floorplan, before any change, it reported::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1.080um, 4.041um) - (84.888um, 4.059um), layer: M1.
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_329_2_Right_913/VSS at location (65.610um, 90.180um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rows under each M4 strap pair (two rows every 10.8 um) were cut off from both
supplies: 144 instances on each net in the slice and 189 reports in the
scoreboard. Each M4 pair sat over rails of the opposite nets, so no M2-M4 via was
made, and the pair blocked the M2-M5 via stacks of the rails under it. Moving the
pair by one row, so that each strap lies over a rail of its own net, made pdngen
stop with ``[ERROR PDN-0179] Unable to repair all channels``, because the pair
still blocks the via stacks of the neighbouring rails. Centring the pair between
rails (2.775 um) failed in the same way, and so did the thinnest legal M4 width
(0.024 um) over rails of its own net.

The M4 core straps were removed. The partition grid is now M1 and M2 rails with
M5 straps, and the macros' own M4 supply bars join the M5 straps that cross them.
With that grid both supplies reach every instance of both partitions.

.. list-table::
   :header-rows: 1

   * - Grid
     - Slice result
   * - M4 pair at 2.64 um offset (before)
     - 288 unconnected instances, PSM-0069 on VDD and VSS
   * - M4 pair moved one row (2.91, 2.37 or 3.45 um)
     - PDN-0179, no grid
   * - M4 pair between rails, or 0.024 um wide
     - PDN-0179, no grid
   * - No M4 core straps (after)
     - every placed instance reached (``Gate: VDD reaches every instance``)

Seen to fail
------------

Each gate was run once on a bad input, in scratch copies outside the repository.

* Supply: the scoreboard placed on the old grid gave ``Gate: FAIL VDD does not
  reach every instance (PSM-0069)`` and the same for VSS.
* Constraint query: the scoreboard SDC with ``dw_done`` misspelt as
  ``dw_finished`` gave ``Gate: matches nothing: get_ports dw_finished`` and
  ``Gate: FAIL 2 constraint queries match nothing`` (the query is read once through
  ``flow/flow.sdc`` and once from the functional SDC itself).
* Unconstrained output: with the output delay of ``dw_done`` removed,
  ``check_setup`` stayed silent, and the script's search, run alone, found the
  port at infinite slack. Removing
  the input delay of ``dw_valid`` made ``check_setup`` report
  ``There is 1 unconstrained endpoint. _2253_/ENA``.
* Macro: the scoreboard floorplan with the metadata macro moved by 0.01 um and the
  descriptor macro turned to R90 gave ``Macro: ILLEGAL u_descriptor_ram/u_macro is
  rotated to R90`` and two off-grid faults, then ``Macro: 3 illegal macro
  placements``.

The good scoreboard placement then printed ``Gate: PASS``.
