osmanthus-dts integration notes
===============================

``osmanthus_dts`` is delivered as one hard block in ASAP7. It contains four
hardened staging slices (``u_slice0`` to ``u_slice3``), the hardened scoreboard
(``u_scoreboard``), the top's own logic and 26 SRAM macros, and it runs on
``clk`` (888 ps) and the APB clock ``pclk`` (10 ns). Ports, registers,
protocols and reset behaviour are specified in *osmanthus-dts interface*, and
the floorplan, clocking and budgets are derived in *osmanthus-dts design plan*.

Hand-off views
--------------

``make views`` runs the top's flow to its final stage, writes the top's timing
models, one corner a session, and copies the views to ``build/views/``. The top
reads the partitions' LEF, Liberty and GDS from their builds, which ``make
abstracts`` writes and which must be present first.

=============================  ====================================================
File                           Contents
=============================  ====================================================
``osmanthus_dts.gds``          Layout of the top with both partitions merged
``osmanthus_dts.lef``          Outline, signal and supply pins, obstructions
``osmanthus_dts_slow.lib``     Timing model at SS, 0.63 V, 100 C
``osmanthus_dts_fast.lib``     Timing model at FF, for hold
``osmanthus_dts_typical.lib``  Timing model at TT
``osmanthus_dts.v``            Netlist of the top, with the partitions as instances
``osmanthus_dts.spef``         Parasitics of the top's own nets
``osmanthus_dts.func.sdc``     Functional mode constraints (ps, fF)
``osmanthus_dts.shift.sdc``    Scan shift constraints (ps, fF)
=============================  ====================================================

The timing models are written from the routed top, timed from the ``clk`` pin
with no driving cell and no source latency, and they keep the clock-tree arcs
so that your tree can allow for the block's insertion delay. The SRAM macros
are the kit's abstract ``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeram7_64x256``. They have typical Liberty views only, and any timing
figure through a macro is an estimate in all three models. The GDS holds
them as empty cells.

To time the block flat, read the partitions' ``6_final.v`` and ``6_final.spef``
from ``build/flow/LEVEL/results/asap7/LEVEL/base/`` beside the top's, each SPEF
with ``-path`` set to its instance, as ``make flat-timing`` does. The SDC files
take ``at_mean_arrival`` from the sign-off command's library
(``/opt/signoff/sdc.tcl``), which refers a port delay to the register clock pin
nearest the mean arrival. Without that library, refer the delays to ``clk`` or
``pclk`` and add the mean insertion delay from the timing model.

Outline and pins
----------------

At RTL freeze the block is 480.384 x 300.240 um. The flow derives the outline
again from the partitions' abstracts, and the LEF is the reference. The slices
stand in a row along the south edge, each above its AXI master, and the
scoreboard is in the north-west corner. The lane front-ends fill the north
strip, and the APB bridge and refill registers fill the west column under the
scoreboard. Place your partner logic on the same sides.

=========================================  =====  ===================  ======
Pins                                       Edge   Span (um)            Layers
=========================================  =====  ===================  ======
``lane0_`` to ``lane3_``                   North  145.000 to 480.384   M5, M7
``m0_axi_``                                South  103.680 to 188.621   M5, M7
``m1_axi_``                                South  200.448 to 285.389   M5, M7
``m2_axi_``                                South  297.216 to 382.157   M5, M7
``m3_axi_``                                South  393.984 to 478.925   M5, M7
``cpl_``                                   West   231.120 to 300.240   M4, M6
``apb_``, ``tlb_``, pclk, resets, scan     West   0 to 231.120         M4, M6
``clk``                                    North  215.916              M5
=========================================  =====  ===================  ======

The spans are the pin regions that the floorplan script sets for the freeze
outline. The lane span starts 12 um east of the scoreboard, and each AXI span
is the width of the slice above it. The ``clk`` pin stands among the lane pins,
midway between the scoreboard's clock pin and slice 3's, where the block's
trunk to the five partition clock pins starts.

The block routes signals on M1 to M7, and over a partition only on M6 and M7.
M8 and M9 carry its power grid. A third of M7 is left for your routes across
the block, in bands 6.4 um wide that run the whole height (M7 is vertical in
ASAP7). The first band starts at x = 9.6 um and the others follow every
19.2 um while a band fits inside the die, which gives 25 bands for the freeze
outline. The bands are routing obstructions for the block's routers, and its
M7 power straps lie between them. Route your nets across the block through
the bands and nowhere else below M8.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, shared by the top and both
partitions. Its supply pins are the M9 straps of the top's grid, which run
north-south over the M8 straps. On both layers each rail has a 1.6 um strap
every 10.8 um, with 0.8 um between the two rails. The partitions connect to
the mesh from M6 down to their M5 straps.

The grid expects flip-chip bumps over the block. Each rail's bumps stand on a
64.8 um grid, on every sixth M9 strap of that rail, with alternate columns
shifted by half a pitch in height. The two rails are offset from each other by
about half a pitch in both directions, and each bump has a 16 um pad centred
on its strap. ``scripts/bump_sources.tcl`` writes these points from the routed
top to ``signoff/osmanthus_dts.bumps.toml``, which sign-off reads as
``power.sources``. If your bump map differs, run the IR check again with your
points.

The specification allows a static drop of 3% on each rail. The top takes 2%
and each partition 1%, because the drops of the levels add. The bumps are taken
as ideal sources, so any drop in the package or above M9 comes out of your
budget. The analysis uses 1.5 mW for each 256x64 macro, 1.0 mW for each
128x64 and 2.0 mW for the 64x256, 35.5 mW in all.

Clocks
------

``clk`` is 888 ps (1.125 GHz) and ``pclk`` 10 ns. They are asynchronous, and
the block needs no phase relation between them. Each pin drives a clock tree
inside the block. The ``clk`` tree balances the five partition clock pins so
that the partitions' registers are clocked with the top's own, and the SRAM
clock pins hang on the register tree. Treat each clock pin as a sink with the
insertion delay of the timing model's clock-tree arcs. ``make
targets-osmanthus_dts`` reports the ``clk`` insertion at SS and FF from the
routed database and its SPEF, as minimum, mean and maximum to the top's
registers, to the SRAM clock pins and to each partition clock pin.

Every port budget counts from the mean clock arrival at the block's
registers. Balance your tree so that this arrival meets the arrival at your
partner registers, because any skew between them comes out of the budget.

Port budgets
------------

The table gives the delay that belongs outside the block. The minimum outside
delay is 0 ps on all ports. The block meets hold at its inputs with no delay
outside, and your registers must meet hold from the earliest output change.
Sign-off drives each input with a ``BUFx2_ASAP7_75t_R`` and loads each
output with 4 fF. Drive each input at least as strongly, and buffer an output
near the pin if your wire is longer.

=======================================  =====  ==============  =====
Ports                                    Clock  Outside (func)  Shift
=======================================  =====  ==============  =====
``laneN_`` inputs, ``laneN_credit``      clk    355 ps          5 ns
``mN_axi_`` inputs and outputs           clk    445 ps          5 ns
``tlb_`` inputs and outputs              clk    400 ps          5 ns
``cpl_`` inputs and outputs              clk    400 ps          5 ns
``apb_`` inputs and outputs              pclk   5 ns            5 ns
``scan_in[23:0]``, ``scan_out[23:0]``    clk    89 ps           5 ns
``scan_in[24]``, ``scan_out[24]``        pclk   5 ns            5 ns
=======================================  =====  ==============  =====

The scan ports on ``clk`` keep 89 ps outside in the functional mode, where they
carry nothing, because chains 12 to 15 run about 400 um east into slice 3. The
resets are asynchronous and ``scan_en`` is a constant of each mode.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB side of the bridge.
Both are active low, assert asynchronously and are released through a
``dts_reset_sync`` of their clock, which takes care of the release timing. Keep
both clocks running during a reset, and hold each reset for at least two
``pclk`` cycles (20 ns), as *osmanthus-dts interface*, section Clocks and
resets, requires.

``rst_n`` must come from the same reset as the four decoders, the IOMMU refill
port and the four AXI fabric ports, because beats, refills and bursts in flight
are lost with it. The block then restarts at sequence number 0 and returns the
lane credits afresh. ``presetn`` may be asserted alone. *osmanthus-dts
interface*, section Resets, gives what each reset alone shows at the ports.
Software must commit each descriptor entry that it uses after power-up, because
the entries have no reset.

Scan
----

``scan_en`` switches all scan flops and the test enables of all clock gates.
There is no test-mode port. The reset synchronizers are neither on a chain nor
bypassed, and you must hold ``rst_n`` and ``presetn`` high while you shift. Shift
runs at 100 MHz with ``clk`` and ``pclk`` both at 10 ns. Chains 0 to 23 shift on
``clk`` and chain 24, which holds the top's ``pclk`` flops, on ``pclk``. No
chain mixes the two, and *osmanthus-dts interface*, section Scan, gives the
partition that each chain runs through.

The scan flops feed the chain from their QN output, so a chain of odd length
inverts. ``make scan-shift-osmanthus_dts`` traces each chain of the routed top
and prints its length and inversion. A capture cycle with ``scan_en`` low is
timed by the functional constraints. Switch ``scan_en`` with the clocks
stopped, because neither SDC times a change of it.

Exceptions to carry
-------------------

The first two exceptions below act on paths inside the block and matter only
when you time it flat. Keep the other two at chip level as well.

Crossings between ``clk`` and ``pclk``
   A maximum delay of 888 ps without clock latency in both directions, and no
   hold check. Every such path goes through the APB bridge's four-phase
   handshake. The request, acknowledge and reset echo land on ``dts_sync``
   first stages, and the command and staging bits stay still for the whole
   handshake.

``rst_n`` and ``presetn``
   A maximum delay of 888 ps without clock latency from each pin, and no hold
   check. Each reaches only the clear pins of its reset synchronizer.

``scan_en``
   Held at 0 in the functional mode and at 1 in shift.

Constant outputs
   Every ``mN_axi_awlen`` is 1, ``awsize`` 5, ``awburst`` 1 (INCR) and
   ``awaddr[5:0]`` 0, and bits 27 to 31 and 49 to 63 of each 64-bit
   completion record are 0. They are tied inside the partitions, so the timing
   model has no arc to them. Case them to these values.

Open items
----------

The block is not signed off. The README gives the state of each level with
its measured figures, and ``signoff/pending`` names each check that has not
passed yet with its reason. ``make views`` and the bump list both need a routed
top. The LEF is written with each occupied layer covered by one obstruction, and
it shows the whole of M7 as blocked. Until it shows the bands open, take
them from `Outline and pins`_.

The plan's late change to the slice's bank arbiter comes as a second revision.
It adds or moves cells inside the slices only and keeps the outline, pins,
macros, clock buffers and top. These notes hold for both revisions.
