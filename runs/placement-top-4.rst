Top placement on the retimed front-end
======================================

The top was synthesized again (synth-3, 51,958 cells of its own) from the
committed front-end RTL, which prepares the FIFO counts a cycle ahead and
starts the divide from a header register, and placed on the partitions'
place-4 abstracts with ``make place-osmanthus_dts KEEP_ABSTRACTS=1
NUM_CORES=6``. The placement gates passed::

   Placed timing: placed setup at SS, func mode: WNS -12.6 ps, TNS -36.7 ps
   Placed timing: 64558 cells, LVT 50.0%, RVT 29.6%, SLVT 20.4%
   Gate: check_setup, 0 problems
   Gate: PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - WNS (ps)
     - TNS (ps)
   * - place-3 (front-end RTL before the retiming)
     - 64,858
     - -20.3
     - -40.6
   * - place-4
     - 64,558
     - -12.6
     - -36.7

The worst path still runs from L2 of a lane through the slice select and
credit check of L3, back through L2's stall and the front-end's ``va_ready``,
into the lane FIFO's count, 847.0 ps of arrival against 834.4 ps required::

   g_lane[1].u_xlate/stage_offset[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)      81.3
   g_lane[1].u_lane_bus/_361_/Y (XNOR2x1_ASAP7_75t_SL)                      162.5
   g_lane[1].u_lane_bus/_696_/Y (OR2x2_ASAP7_75t_SL)                        324.8
   g_lane[1].u_xlate/_0861_/Y (AND2x2_ASAP7_75t_R)                          445.1
   g_lane[1].u_frontend/_1434_/Y (INVx1_ASAP7_75t_R)                        694.7
   g_lane[1].u_frontend/u_fifo/count[0]$_SDFF_PN0_/D                         847.0
                                                                   -12.6   slack (VIOLATED)

This is within the -44 ps target for placement. The fix that the path calls
for is in the RTL: a registered stall, or a skid entry at L2, so that the
credit check of L3 no longer reaches the FIFO in the same cycle. It is left for
the next RTL change. The floorplan and scan target script passed on this
database (utilization 62.0%, chains 20 to 23 of 2,779 to 2,782 clk flops and
chain 24 of 318 pclk flops), and the SLVT count gave 24.5% of 53,783 cells.

Slice select registered at L2 (place-5)
---------------------------------------

The slice hash uses PA[13:6], which lies in the page offset, so L2 now
registers the slice from the virtual address when it takes a beat, and the
credit check of L3 starts at that flop (commit 46e17ef). The top was
synthesized and placed again the same way::

   Placed timing: placed setup at SS, func mode: WNS -21.9 ps, TNS -88.9 ps
   Placed timing: 64646 cells, LVT 49.9%, RVT 29.7%, SLVT 20.4%
   Gate: PASS

The hash left the path, but the worst slack did not improve. The worst path now
starts at L2's valid flop and runs through the flush-fence select and the
credit check (340 ps), L2's stall (423 ps) and the front-end's pop logic into
the FIFO count (856 ps against 834 ps required)::

   g_lane[1].u_xlate/stage_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)        86.3
   g_lane[1].u_lane_bus/_388_/Y (AOI21x1_ASAP7_75t_SL)                       297.0
   g_lane[1].u_xlate/_0876_/Y (AND2x2_ASAP7_75t_R)                           422.9
   g_lane[1].u_frontend/_1424_/Y (INVx1_ASAP7_75t_R)                         705.2
   g_lane[1].u_frontend/u_fifo/_5979_/Y (AND2x2_ASAP7_75t_R)                 856.2
                                                                   -21.9   slack (VIOLATED)

The difference from place-4 lies within the spread of placement, and both runs
are inside the -44 ps target. Half the cycle is spent after ``va_ready`` in the
front-end, so the change that the path asks for is a skid entry at L2, which
makes ``va_ready`` a flop. The floorplan and scan targets passed again, and the
SLVT count gave 24.4%.
