First end-to-end CI run
=======================

``.ci/run`` was run on a fresh clone of the repository with the flow, constraint
and sign-off files of this change copied in, an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PDK_ROOT`` set. Its ``build/`` was an ordinary folder. The
run was held to four CPUs, while other flow runs used the rest of the machine,
so its times are longer than on a machine of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (min)
     - Result
   * - lock, design, bench at three levels
     - 0
     - pass, about 50 s a level
   * - mutants at three levels (background)
     - 2
     - pass (see below)
   * - floorplans of both partitions
     - 2
     - pass, ``Macro: 6 macros legal`` and ``Macro: 2 macros legal``
   * - abstracts from the floorplans
     - 8
     - pass
   * - slice flow to placement
     - 10
     - pass, ``Gate: PASS``
   * - floorplan and scan targets, SLVT share
     - 23
     - pass, utilization 52.1%, SLVT 14.3%
   * - ``signoff --early`` on the slice and the scoreboard
     - 23
     - PARTIAL (pass)
   * - ``signoff --early`` on the top netlist
     - 29
     - FAIL

The run stopped after 29 min 8 s::

   ERROR sdc          0 of 1 items passed, 0 s
           error run: a macro's lib has no entry for TT, typical or typical

The top's ``[[macro]]`` entries for the partitions gave only slow and fast views.
The abstract target now also writes a typical view (``CORNERS=typical`` with the
kit's TT libraries), and the entries name it. The early run of the top then
reported two more faults::

   fail endpoints/func: 156 endpoints are unconstrained: cpl_record[113], ...
   fail input_delay/func: scan_in[0], ...: [0, 0] ns as written at SS (max above 0)

The 156 ports are outputs that the partitions tie to constants (AWLEN, AWSIZE,
AWBURST, AWADDR[5:0] and the reserved record bits). The partition views carry no
arc for a tied pin, so the top SDC now holds those partition pins at their tied
values by case analysis. The functional scan budget of 0 ps had just replaced
the old 444 ps (see ``placement-top-sb128.rst``), and the check requires a budget
above zero, so it is now 89 ps. After both fixes the early run of the top on the same
netlist gave ``SIGNOFF PARTIAL`` with sdc, constrained and exceptions passing.
The whole CI was not run again after these fixes.

Mutants
-------

The mutants ran on the committed testbench, one level after the other.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (s)
     - All (bar 85%)
     - Control (bar 70%)
   * - dts_slice
     - 340
     - 29 of 30
     - 19 of 20
   * - dts_scoreboard
     - 325
     - 27 of 30
     - 16 of 20
   * - osmanthus_dts
     - 1,242
     - 27 of 30
     - 16 of 20

A separate top run on the working tree (``--out build/signoff-flow/mutants``, four
CPUs, while the top placement used four others) took 13 min 43 s, of which the
check itself took 821 s, with the same score: 27 of 30 and 16 of 20. Its survivors
are 7 (``dts_lane_frontend.sv:171``, reset value of ``waiting_headers``), 14
(``dts_scoreboard.sv:349``, ``grant[4]`` stuck at 1), 21 (``dts_sync.sv:13``,
``u_apb_bridge.u_echo_sync.q`` stuck at 0), 97 (``dts_slice_fence.sv:83``,
``log_error`` bit 52), 99 (``dts_slice_drain.sv:133``, ``m_axi_awvalid`` stuck at
1 in ``address_open``), 100 (``dts_apb_bridge.sv:168``, ``access_valid`` stuck at
1 in ``apb_pslverr``) and 105 (``dts_lane_xlate.sv:98``, ``!va_dfault`` stuck at
1).

In CI the three levels together take about 32 minutes on four shared CPUs, longer than the flow
steps beside them, so they set the length of a CI run. That is within the
180-minute limit, but above the 20-minute aim.

CI steps were also reordered after this run: the scoreboard's early run and the
top's synthesis and early run now go beside the slice placement.

Second run
----------

After the fixes above, and with the steps reordered, ``.ci/run`` was run again on
a fresh clone in the same way. Every flow step passed: the slice's placement gate
(``Gate: PASS``), the floorplan and scan targets, SLVT at 14.3%, and ``signoff
--early`` at all three levels (``SIGNOFF PARTIAL`` with lock, sdc, constrained and
exceptions passing). The flow part ended 20 minutes after the start. The mutants
of the slice (329 s), the scoreboard (306 s) and the top (941 s) passed again, and the
run ended with ``CI PASS`` after 28 min 33 s. The top's mutants set that end.
