First placement of the partitions
=================================

Both partitions were taken through the floorplan script, the scan swap, timing-driven
global placement with the scan stitch, repair and detailed placement. Timing is
the placed setup check at the slow corner, with scan flops, clock gates, 5% OCV,
10% on the typical-only macros, 25 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - place-1
     - dts_scoreboard
     - 52.1%
     - met (+52.5)
     - 0
     - ``cpl_ready`` to ``u_retire/retire_seq[4]``
   * - place-2
     - dts_scoreboard
     - 53.9%
     - met (+56.2)
     - 0
     - ``cpl_ready`` to ``u_retire/retire_seq[14]``
   * - place-1
     - dts_slice
     - not measured
     - -166.4
     - -62,824
     - ``s2_slot[2]`` to ``g_lane[0].u_queue/issue_ptr[0]``
   * - place-2
     - dts_slice
     - 50.8%
     - -90.6
     - -14,535
     - ``m_axi_awready`` to ``u_fence/log_lanes[33][2]``

The scoreboard met 888 ps at its first placement. Its utilization came out at 52.1%
with ``CORE_UTILIZATION`` at 52, so the setting was raised to 54 for the second
run, which landed at 53.9%. The retire loop is not critical: the worst path from a
register into the retire pointer is

::

   Startpoint: u_retire/cpl_valid[1]$_SDFF_PN0_
   Endpoint: u_retire/retire_seq[14]$_SDFFE_PN0P_
           269.5   slack (MET)

The slice's first run was 166 ps short on a 24-level path from the S2 slot register
through the slot compare and the squash to the issue pointers of every lane queue
(about 1,006 ps of arrival against 839 ps required). The RTL changed before the
second run, and that path no longer leads. The second run misses by 90.6 ps on
the AXI input ``m_axi_awready``, which has only 443 ps inside the slice after its
445 ps budget and feeds the fence log through the AW issue logic. Register to
register, the worst slice path is -27.9 ps into ``g_lane[1].u_queue/retire_ptr[2]``.
The bank-pair arbiter to the macro address pins has 338.9 ps of slack
(``s3_valid`` to ``g_bank[3].u_bank/u_macro``).

Both slice paths are RTL fixes: register ``m_axi_awready`` before it reaches the
fence log, and shorten the queue retire-pointer update. The slice utilization of
50.8% is under the 52% target, so ``CORE_UTILIZATION`` goes from 50 to 51 for the
next run. Not yet run: clock tree, routing, and the slice at the raised utilization.
