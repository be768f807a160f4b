Top placement on corrected views
================================

The top was synthesized on the new placed abstracts of both partitions (views
without the clock insertion arcs) and placed twice. Its netlist was synthesized
from the working tree as it stood, which held front-end RTL edits that were not
yet committed, so the top must be placed again once those land. The outline came
out at 480.4 x 300.2 um (1.6:1) with a west column of 102.2 um, because the slice
is 84.9 x 209.1 um and the scoreboard 131.8 x 67.0 um.

Placed timing
-------------

The first run (place-2) reported ``WNS -138.0 ps`` under the flow constraints. Its
worst paths were not functional::

   Startpoint: scan_in[15] (input port clocked by clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                               -138.0   slack (VIOLATED)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[0].u_frontend/u_fifo/entries[2][131]$_DFFE_PP_
                                -67.6   slack (VIOLATED)

The scan ports are on the west edge, and chains 12 to 15 enter slice 3 about
400 um east. In the functional mode these ports carried half the cycle as an
outside budget, although scan_en is held low there. Their functional budget is now
10% of the cycle (89 ps), and shift mode keeps the specification's 5 ns. The
scan_en paths exist only in ``flow/flow.sdc``, which releases the enable so that
repair sees the shift paths. The placed report now times the functional SDC as
signed off and gives the scan_en tree apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - scan_en tree slack (ps)
   * - place-2, flow constraints
     - 64,840
     - -138.0
     - -8,005.3
     -
   * - place-2, functional SDC with the new scan budget
     - 64,840
     - -0.6
     - -1.2
     - +356.8
   * - place-3, placed with the new scan budget
     - 64,858
     - -20.3
     - -40.6
     - +258.5

The place-3 figure is within the target of -44 ps. Its worst path is inside lane
0, from the translation stage's valid flop back to the lane FIFO's read pointer,
20 cells and 854.3 ps of arrival against 834.0 ps required::

   Startpoint: g_lane[0].u_xlate/stage_valid$_SDFFE_PN0P_
   Endpoint: g_lane[0].u_frontend/u_fifo/read_pointer[2]$_SDFFE_PN0P_
     8    7.4   44.1   35.9  139.0 ^ g_lane[0].u_xlate/_0874_/Y (OR2x2_ASAP7_75t_SL)
     3    2.4   32.2   21.2  237.5 ^ g_lane[0].u_lane_bus/_412_/Y (INVx1_ASAP7_75t_SL)
     4    7.6   93.0   85.7  496.6 v g_lane[0].u_frontend/_0739_/Y (NOR2x1_ASAP7_75t_R)
    10    8.6  133.6   80.0  702.2 ^ g_lane[0].u_frontend/_1409_/Y (INVx1_ASAP7_75t_R)
     2    1.2   19.0   30.5  854.3 ^ g_lane[0].u_frontend/u_fifo/_5962_/Y (AND2x2_ASAP7_75t_R)
                                -20.3   slack (VIOLATED)

The stall of L3 (``u_lane_bus``) passes back through L2 (``u_xlate``) and L1
(``u_frontend``) to the FIFO read in the same cycle. The cause is in the RTL. A
registered stall or a skid entry at L2 would break the chain. The next paths, from
the divider's tap register into the stepper's row base and from the kept pitch
into the divider, have 16.8 and 18.9 ps of slack.

Constant partition outputs
--------------------------

With the placement gate in the flow, ``check_setup`` listed 156 unconstrained
endpoints at the top. They are outputs that the partitions tie to constants
(``m*_axi_awlen``, ``awsize``, ``awburst``, ``awaddr[5:0]`` and the reserved record
bits), for which a partition's timing view has no arc. The top SDC now holds those
partition pins at their tied values by case analysis, and place-3 printed
``Gate: check_setup, 0 problems``.
