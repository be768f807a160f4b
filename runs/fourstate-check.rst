Four-state reset simulation
===========================

The top RTL (every file of ``design.json`` with the memory models in ``sim/``)
is compiled in Icarus Verilog with ``tests/fourstate_tb.sv`` and run by
``scripts/fourstate_sim.sh``. Every input is driven to a known value from time
zero, ``clk`` runs at 888 ps and ``pclk`` at 10 ns on an unrelated phase. Both
resets fall together. ``rst_n`` is held for 24 ``clk`` cycles and ``presetn``
for 2 ``pclk`` cycles, which is the minimum of the interface contract.

Sampling starts at the fourth ``clk`` edge after ``rst_n`` falls, when the
contract has every ``clk`` port idle, and the ``pclk`` outputs are sampled from
the second ``pclk`` edge after ``presetn`` falls. From then on the testbench
counts every sample in which one of these outputs is X or Z:

- ``laneN_credit``, ``mN_axi_awvalid``, ``mN_axi_wvalid``, ``mN_axi_wlast``,
  ``mN_axi_bready``, ``tlb_req_valid``, ``tlb_rsp_ready`` and the four bits of
  ``cpl_valid`` (26 bits, at every falling ``clk`` edge)
- ``apb_pready`` and ``apb_pslverr`` (at every falling ``pclk`` edge)
- the payload of a transfer whose valid is high: ``awaddr``, ``awlen``,
  ``awsize``, ``awburst``, ``wstrb``, ``tlb_req_vpn`` and the valid
  ``cpl_record`` slots

The traffic commits descriptor 0 over APB and then sends two chunks of 16 full
beats on each lane (sequence numbers 0 to 7). The IOMMU model answers each
refill three cycles later, each master returns OKAY two cycles after WLAST, and
``cpl_ready`` is low one cycle in four. The run lasts 3,000 ``clk`` cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Outcome
     - Exit
   * - Contract minimum
     - none
     - PASS, 3,000 samples, no unknown output, 136 beats, 32 writes, 8 records
     - 0
   * - No core reset
     - ``+reset_clk_cycles=0``
     - FAIL, 19 outputs unknown, no traffic completes
     - 1
   * - Forced unknown flop
     - ``+force_unknown``
     - FAIL, ``cpl_valid[3:0]`` unknown from cycle 44
     - 1
   * - One-cycle resets
     - ``+reset_clk_cycles=1 +reset_pclk_cycles=1``
     - PASS
     - 0

Lines from the passing run::

   fourstate_tb: rst_n low for 24 clk cycles, presetn low for 2 pclk cycles
   fourstate_tb: cycle 23 rst_n released
   fourstate_tb: cycle 503 descriptor 0 committed, STATUS 0x00000002
   fourstate_tb: 3000 clk samples of 26 control outputs after reset acted
   fourstate_tb: traffic 136 beats sent, 32 writes acknowledged, 8 completion records
   fourstate_tb: PASS, 26 control outputs and both APB outputs known in every sample

With ``rst_n`` left high the flops keep their power-up X::

     m3_axi_awvalid   unknown in 3000 samples, first at cycle 4, FAIL
     tlb_req_valid    unknown in 3000 samples, first at cycle 4, FAIL
     cpl_valid[0]     unknown in 1499 samples, first at cycle 6, FAIL
   FATAL: fourstate_tb: FAIL, 19 outputs unknown after reset

``+force_unknown`` forces ``u_scoreboard.u_retire.slot_valid`` to X for one
cycle, 20 cycles after ``rst_n`` is released, and releases it. The register
holds its own value while no record is handed over, so the X stays::

   fourstate_tb: cycle 44 forcing the scoreboard's completion slots unknown
     cpl_valid[0]     unknown in 1480 samples, first at cycle 44, FAIL
   FATAL: fourstate_tb: FAIL, 5 outputs unknown after reset

A reset held for a single cycle of either clock still passes. The core reset
synchronizer asserts at once and holds its output low for two ``clk`` edges,
and the reset flops behind it carry that to every unit, so the design is not
sensitive to a short pulse. That is why the failing cases use a missing reset
and a forced flop.

Compiling the RTL in Icarus
---------------------------

Icarus 13 rejected four constructs, each an assignment that indexes a
multi-dimensional packed array with two loop variables, or a struct member of a
packed array element. They were rewritten with the same logic:
``slot_mark`` in ``dts_slice`` became a flat vector, ``fence_done`` and
``group_word`` in ``dts_sb_entries`` are written a row at a time and by
generate loops, and ``dts_sb_retire`` writes a whole queue entry and reads the
status bits through a flat copy. Yosys ``equiv_simple`` and ``equiv_induct``
proved each edited module equal to the version before it (23,141, 6,642 and
1,738 equivalence cells). Verilator lint of the top gives the same warnings as
before, and ``signoff run signoff/osmanthus_dts.toml --only design,bench``
passes (14 of 14 items each).

Icarus still warns that some ``always_comb`` blocks are sensitive to the whole
of a vector whose bits they select. This costs simulation time only.

Limits
------

This is an RTL simulation, and an ``if`` on an X condition takes the ``else``
branch in Verilog, so it can miss an X that a gate-level simulation would show.
The descriptor SRAM has no reset, and the test commits the only entry that it
uses. The APB read data is not checked, since the staging registers have no
reset and may be read before they are written.
