Scan shift simulation
=====================

``scripts/scan_shift_sim.sh LEVEL [DATABASE]`` checks every scan chain of one
level on its placed database (``3_place.odb`` unless another is named). It
runs three tools:

#. OpenROAD (``scripts/scan_shift_sim.tcl``) walks each chain back from
   ``scan_out[k]`` through SDFH flops, buffers and inverters to ``scan_in[k]``,
   and writes the length and inversion parity of each chain. Every SDFH flop
   drives QN only, so it inverts, and a chain of odd length has parity 1.
   It fails on a chain that is open, ends on another port, passes through any
   other cell or holds flops of more than one clock port, and on a scan flop
   that no chain reaches. It then writes the netlist without the physical-only
   cells.
#. Yosys builds the cell models from the TT Liberty files of the LVT, RVT and
   SLVT libraries. The clock gate has only a state table in Liberty, so its
   model is in ``tests/cases/icg_asap7.v``. The SRAM macros, and the
   partitions at the top, stay black boxes.
#. Icarus runs ``tests/scan_shift_tb.sv`` with ``scan_en`` high and every clock
   at 10 ns. It shifts a pseudo-random stream into every chain at once for the
   longest chain plus 128 clocks. All flops start at X, so ``scan_out[k]`` must
   stay unknown for exactly the traced length of the chain, and then repeat the
   stream, inverted when the parity is 1, for 128 clocks.

At the top, chains 0 to 19 run through the partitions. For each of them the
script checks that ``scan_in[k]`` reaches the partition's ``scan_in[j]`` and
that ``scan_out[k]`` comes from ``scan_out[j]`` of the same instance. Their flops
are simulated in the partition's own netlist.

Results
-------

The partitions were run on their placed databases of 18:17 (scoreboard) and
18:19 (slice), and the top on its placed database of 19:55.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Parity
     - First bit out after
     - Result
   * - dts_slice
     - 0, 1, 2
     - clk
     - 2,327
     - 1
     - 2,327 clocks
     - PASS
   * - dts_slice
     - 3
     - clk
     - 2,324
     - 0
     - 2,324 clocks
     - PASS
   * - dts_scoreboard
     - 0 to 3
     - clk
     - 611
     - 1
     - 611 clocks
     - PASS
   * - osmanthus_dts
     - 20, 21, 22
     - clk
     - 2,782
     - 0
     - 2,782 clocks
     - PASS
   * - osmanthus_dts
     - 23
     - clk
     - 2,779
     - 1
     - 2,779 clocks
     - PASS
   * - osmanthus_dts
     - 24
     - pclk
     - 318
     - 0
     - 318 clocks
     - PASS

Every scan flop is on a chain: 9,305 in the slice, 2,444 in the scoreboard and
11,443 in the top. The run takes about 25 s for the scoreboard, 2.5 minutes
for the slice and 5 minutes for the top, nearly all of it in Icarus.

Broken chains
-------------

``FAULT_CHAIN=N`` breaks chain N in the exported netlist only, after the trace,
so the simulation alone must find it. The database is not written back. By
default the SI pin of the middle flop is left open, and ``FAULT_KIND=skip``
feeds it from the SI net of the flop before, which drops one flop from the chain.

.. list-table::
   :header-rows: 1

   * - Command
     - Edit
     - Simulation
     - Exit
   * - ``FAULT_CHAIN=2 scripts/scan_shift_sim.sh dts_scoreboard``
     - SI of ``u_entries/dfault[3]`` open
     - chain 2 unknown for all 739 clocks
     - 1
   * - ``FAULT_CHAIN=2 FAULT_KIND=skip scripts/scan_shift_sim.sh dts_scoreboard``
     - ``u_entries/dfault[50]`` skipped
     - chain 2 first bit out after 610 clocks
     - 1
   * - ``FAULT_CHAIN=24 scripts/scan_shift_sim.sh osmanthus_dts``
     - SI of ``u_apb_bridge/staging[98]`` open
     - chain 24 unknown for all 2,910 clocks, chains 20 to 23 pass
     - 1

The open SI, on the scoreboard::

   Scan trace: fault injected, SI of u_entries/dfault\[3\]$_SDFF_PN0_ disconnected from u_entries/_00318_
   chain 1: length 611, parity 1, first bit out after 611 clocks, 128 bits match, PASS
   chain 2: length 611, parity 1, scan_out unknown for all 739 clocks, FAIL
   FATAL: /work/main/tests/scan_shift_tb.sv:127: scan_shift_tb: 1 of 4 chains FAIL
   scan_shift_sim: dts_scoreboard FAIL

The skipped flop::

   Scan trace: fault injected, SI of u_entries/dfault\[3\]$_SDFF_PN0_ moved from u_entries/_00318_ to u_entries/_00351_, skipping u_entries/dfault\[50\]$_SDFF_PN0_
   chain 2: length 611, parity 1, first bit out after 610 clocks, first mismatch at clock 611, FAIL
   scan_shift_sim: dts_scoreboard FAIL

Limits
------

The simulation has zero delay, so it shows the connection and the order of each
chain but not hold on the shift paths, which the ``shift`` mode timing covers.
Both clocks of the top are driven from one source in the testbench, so only the
trace keeps ``clk`` and ``pclk`` flops apart. Its clock and port checks found
no fault here, and they have not been seen to fail on a damaged database. The
placed databases contain no clock tree or hold buffers. The trace accepts
buffers, hold cells and inverters on a chain, so the same command can be run on
a routed database once it exists.

Routed partitions (final-2)
---------------------------

The shift ran on both partitions' final databases of the rebuild
(``make scan-shift-dts_slice`` and ``make scan-shift-dts_scoreboard``), which
hold the clock trees, hold buffers and fill. Every chain passed::

   chain 0: length 2327, parity 1, first bit out after 2327 clocks, 128 bits match, PASS
   chain 3: length 2324, parity 0, first bit out after 2324 clocks, 128 bits match, PASS
   scan_shift_sim: dts_slice PASS
   chain 0: length 611, parity 1, first bit out after 611 clocks, 128 bits match, PASS
   scan_shift_sim: dts_scoreboard PASS

Chains 1 and 2 of the slice have the length of chain 0, and every chain of the
scoreboard the same 611.

Final databases of every level
------------------------------

From ``make signoff`` (``scripts/project_checks.sh``), the shift ran on the
slice's final-3, the scoreboard's eco-10 and the top's final-1. Every chain
passed, the top's five with the partitions as black boxes::

   chain 20: length 2975, parity 1, first bit out after 2975 clocks, 128 bits match, PASS
   chain 23: length 2972, parity 0, first bit out after 2972 clocks, 128 bits match, PASS
   chain 24: length 318, parity 0, first bit out after 318 clocks, 128 bits match, PASS
   scan_shift_sim: osmanthus_dts PASS

Chains 21 and 22 have the length of chain 20. The slice's and the scoreboard's
chains kept their lengths of final-2.

The partitions' rebuilt layouts of record
-----------------------------------------

``make scan-shift-dts_slice`` and ``make scan-shift-dts_scoreboard`` on eco-11
and eco-10b (commit 9858c8b), where each slice chain now ends at its
``scan_out_buffer`` port buffer::

   chain 0: length 2327, parity 1, first bit out after 2327 clocks, 128 bits match, PASS
   chain 3: length 2324, parity 0, first bit out after 2324 clocks, 128 bits match, PASS
   scan_shift_sim: dts_slice PASS
   chain 0: length 611, parity 1, first bit out after 611 clocks, 128 bits match, PASS
   scan_shift_sim: dts_scoreboard PASS

The buffer adds no flop, so the parities and lengths are those of final-2.
The top was not run again, since it has no new final netlist.
