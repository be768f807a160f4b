osmanthus-dts integration notes
===============================

``osmanthus_dts`` is delivered as one hard block in ASAP7. It contains four
hardened staging slices (``u_slice0`` to ``u_slice3``), the hardened scoreboard
(``u_scoreboard``), the top's own logic and 26 SRAM macros, and it runs on
``clk`` (888 ps) and the APB clock ``pclk`` (10 ns). Ports, registers,
protocols and reset behaviour are specified in *osmanthus-dts interface*, and
the floorplan, clocking and budgets are derived in *osmanthus-dts design plan*.

The block comes in two revisions. Revision A is the design as closed.
Revision B changes only the bank-pair arbiter inside each slice (*osmanthus-dts
design plan*, section Late change). It keeps the outline, pins, macros, clock
buffers, scoreboard and top, so everything in these notes holds for both
revisions unless a section says otherwise.

Hand-off views
--------------

``make views`` writes the views of every level of both revisions into
``build/views/REVISION/LEVEL/``, where ``REVISION`` is ``rev_a`` or ``rev_b``
and ``LEVEL`` is ``osmanthus_dts``, ``dts_slice`` or ``dts_scoreboard``. Each
level's views are taken from its layout of record. ``make views`` builds
nothing: each of its rules stops with a message naming the first database or
view that is missing, so the levels must be built first (``make
final-osmanthus_dts``, ``make abstracts``, ``make eco-rev_b-dts_slice``). Single
levels are written by ``make views-REVISION-LEVEL``, for example ``make
views-rev_b-dts_slice``.

Every level folder holds the same set of files.

============================  =====================================================
File                          Contents
============================  =====================================================
``LEVEL.gds``                 Layout. The top's holds both partitions merged.
``LEVEL.lef``                 Outline, signal and supply pins, obstructions
``LEVEL_slow.lib``            Timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``         Timing model at TT, 0.70 V, 25 C
``LEVEL_fast.lib``            Timing model at FF, 0.77 V, 0 C, for hold
``LEVEL.v``                   Netlist. The top's has the partitions as instances.
``LEVEL_slow.spef``           Parasitics of the level's own nets, for SS
``LEVEL_typical.spef``        The same extraction, for TT
``LEVEL_fast.spef``           The same extraction, for FF
``LEVEL.func.sdc``            Functional mode constraints (ps, fF)
``LEVEL.shift.sdc``           Scan shift constraints (ps, fF)
``LEVEL.odb``                 OpenROAD database of the layout of record
============================  =====================================================

The views of each level come from the layouts below. The build folders are
under ``build/flow/LEVEL/results/asap7/LEVEL/``.

========  ==================  =======================================  ==================================
Revision  Level               Layout of record                         Timing models and LEF written by
========  ==================  =======================================  ==================================
A         ``osmanthus_dts``   ``base``, the top's final database       ``make views``
A         ``dts_slice``       ``eco``, the slice's ECO round           ``make abstracts``
A         ``dts_scoreboard``  ``eco``, the scoreboard's ECO round      ``make abstracts``
B         ``osmanthus_dts``   ``rev_b``, revision A's top (see below)  ``make views``
B         ``dts_slice``       ``rev_b``, the revision B ECO            ``make views``
B         ``dts_scoreboard``  ``eco``, revision A's scoreboard         ``make abstracts``
========  ==================  =======================================  ==================================

The timing models are written from each routed level, one corner a session,
timed from the clock pin with no driving cell and no source latency. They keep
the clock-tree arcs, so that your tree can allow for the block's insertion
delay. The top's models are written with the partitions' own models loaded.
The GDS holds the SRAM macros as empty cells, since the kit gives them no
layout.

The kit has one set of extraction rules, with a single RC corner, and the flow
extracts each routed level once. The three SPEF files of a level are copies of
that one extraction, so that a set-up with one SPEF a corner finds its file.
The block's wires have the same resistance and capacitance at every corner.
If your method needs RC corners, add your own margin for them.

Revision B's top
~~~~~~~~~~~~~~~~

The top is not rebuilt for revision B. Its database is revision A's top
database with the four slice instances put on revision B's slice abstract, and
its GDS is revision A's with the ``dts_slice`` cell replaced by revision B's
slice layout. ``make views`` writes both into the top's ``rev_b`` build folder
and checks what the top relies on:

* revision B's slice LEF must equal the one that the top was built on,
* the ``dts_slice`` cell in the merged GDS must equal revision B's slice GDS,
  and the top must still place it four times,
* the top's LEF written from revision B's database must equal revision A's.

The top's netlist, SPEF and SDC in ``build/views/rev_b/osmanthus_dts/`` are
therefore revision A's files, and its LEF equals revision A's. Its GDS and its
timing models differ, the models because they are written on revision B's
slice models. For revision B, take the whole ``build/views/rev_b/`` folder:
the top's GDS to stream out, the top's LEF and timing models to place and time
the block, and the partition folders with the top's netlist and SPEF to time or
simulate it flat. A floorplan made on revision A needs no change.

Flat timing
~~~~~~~~~~~

To time the block flat, read the partitions' netlists and SPEF beside the
top's, each partition's SPEF with ``-path`` set to its instance, as ``make
flat-timing`` does. It reads revision A's files from the build folders. For
revision B, give it revision B's slice::

   make flat-timing SLICE_NETLIST=build/views/rev_b/dts_slice/dts_slice.v \
       SLICE_SPEF=build/views/rev_b/dts_slice/dts_slice_slow.spef

The SDC files take ``at_mean_arrival`` from the sign-off command's library
(``/opt/signoff/sdc.tcl``), which refers a port delay to the register clock
pin nearest the mean arrival. Without that library, refer the delays to
``clk`` or ``pclk`` and add the mean insertion delay from the timing model.

Estimates
~~~~~~~~~

The SRAM macros are the kit's abstract ``fakeram_256x64``,
``fakeregfile_128x64`` and ``fakeram7_64x256``. Their Liberty views are
typical only (TT, 0.7 V, 25 C), and the same view is read at SS, TT and FF,
with a 10% derate in place of a corner. Every figure that rests on them is an
estimate:

* the setup and hold slack of every level at every corner, wherever a path
  starts or ends at a macro pin,
* the bank-pair arbiter's path through the bank address mux to the macro pins,
* any arc of the three timing models that passes a macro,
* the macros' hold needs at FF, since their setup and hold windows are the
  typical ones.

The IR drop analysis takes the specification's power for each macro (1.5 mW
for a 256x64, 1.0 mW for a 128x64 and 2.0 mW for the 64x256) in place of a
figure from the views.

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
north-south over the M8 straps. On both layers each rail has a 1.7 um strap
every 5.4 um, with 1.0 um between the two rails. Below them the top has M7
straps every 19.2 um between the routing bands, M6 straps every 10.8 um with
one more pair at the foot of the north strip, just above the slices, and M5
straps every 2.7 um over its own rows. The partitions connect to the mesh from
M6 down to their M5 straps.

The grid expects flip-chip bumps over the block. Each rail's bumps stand on a
64.8 um grid, on every twelfth M9 strap of that rail, with alternate columns
shifted by half a pitch in height. The two rails are offset from each other by
about half a pitch in both directions, and each bump has a 16 um pad centred
on its strap. ``scripts/bump_sources.tcl`` writes these points from the top's
grid (``make bumps``) to ``signoff/osmanthus_dts.bumps.toml``, which sign-off
reads as ``power.sources``. For the freeze outline it gives 36 ``VDD`` bumps
in 8 columns and 31 ``VSS`` bumps in 7 columns, each bump as five feed points
along its strap under the pad. If your bump map differs, run the IR check
again with your points.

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

Revision B adds three flops to each slice's bank-pair arbiter and five to its
drain. They join the slice's existing chains, so the chain lengths of the
slices differ between the revisions. Take the lengths from ``make
scan-shift-LEVEL`` on the revision that you test.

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
passed yet with its reason. Both partitions of revision A are signed off. The
items below are open at the top, in both revisions.

* Timing and the clock tree. The routed top (final-6) misses setup by
  87.9 ps at SS (115 endpoints, in the micro-TLB's flush logic) and hold by
  8.0 ps at FF (14 endpoints, from the port ``m0_axi_bvalid`` into slice 0),
  and two scan outputs their budget by up to 16.8 ps. Timed flat, it misses
  setup by 88.2 ps from the top's reset release into slice 3 and hold by
  17.0 ps from slice 2's fence outputs. Its port skew is 54.3 ps at SS,
  52.3 ps at TT and 52.2 ps at FF against 44.4 ps, and its clock slew 66.2 ps
  against 60 ps on 11 pins. Its ECO round has not run on final-6.
* Electrical limits at final-6: 20 pins over the 320 ps slew limit at SS, 9
  at TT and 7 at FF. The partitions' timing views carry a 120 ps slew limit
  on their data inputs; hold your nets into a partition within it, since the
  views' setup and hold constraints are taken at a fast edge.
* IR drop. Sign-off's check feeds each partition's current into the top's
  grid at one node near its centre and reads 11.58% on ``VDD`` and 11.64% on
  ``VSS`` at final-6. The project's stand-in, with each partition's current
  spread over its straps, reads 1.58% and 1.47% against the top's 2% on the
  denser grid described above (*IR drop at the top: the partitions'
  current*).
* The fakeram macros have no layout, so DRC and LVS see them as their LEF pins
  only.

``make views`` has built both revisions' views at every level, the tops' on
final-6. Revision B's top passes its ``frozen`` check against revision A's
top and shares its timing figures; its whole sign-off run
(``signoff/osmanthus_dts_rev_b.toml``) is given in the README.

Revision B's slice is signed off on one clean run of ``make
eco-rev_b-dts_slice``, and its top is open for the reasons above. The README,
section Revision B, gives the slice's figures, and *Revision B ECO on
dts_slice* the run behind them.

The top's LEF is written from its own shapes, without the whole-layer
obstructions of a partition's LEF, so that the reserved M7 bands stay open in
it. ``make views`` wrote the LEF of final-6, which has not been checked for
the bands yet. Until one has, take them from `Outline and pins`_.
