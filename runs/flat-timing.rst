Flat timing across the hierarchy
================================

Sign-off times the top with the partitions' Liberty views, so it does not see
a path from a top flop through the top-level wire into a partition's flop with
both clock trees in it. ``scripts/flat_sta.sh`` links the top's netlist with
the two partitions' own netlists in OpenSTA, reads each level's SPEF (the slice
SPEF once for each of ``u_slice0`` to ``u_slice3`` with ``read_spef -path``),
reads ``constraints/osmanthus_dts.func.sdc`` as after the clock tree and
propagates the clocks. Setup is timed at SS and hold at FF, one corner a
session, and both sessions run side by side.

By default the script reads ``6_final.v`` and ``6_final.spef`` of every level
under ``build/flow`` and fails if any of them is missing. With ``--estimate``
it writes each level's netlist and placement-estimated SPEF from the databases
named by ``SLICE_DATABASE``, ``SCOREBOARD_DATABASE`` and ``TOP_DATABASE``
first, which serves only to try the script. Reports go to
``build/targets/flat/``: ``setup-slow.rpt`` and ``hold-fast.rpt`` with the
worst paths of each group, and the annotation summaries.

Before the run
--------------

Two points were settled before the first run.

- The three netlists must not define a module twice, or the later definition
  would replace the earlier one without an error. The flow writes each level
  flat from its database, so the files define only ``dts_slice``,
  ``dts_scoreboard`` and ``osmanthus_dts``. The script stops when a name
  repeats, which was seen by giving it the slice netlist twice
  (``FLAT TIMING FAIL: module names clash``).
- The top's constraints derate only the top's own cells, because the top holds
  no macro. Flat, the 24 slice macros and 2 scoreboard macros need the 10%
  derate of their typical-only views, which the script adds after the SDC, as
  the partitions' constraints do.

The functional SDC reads cleanly in the flat design. Its case analysis on
``u_slice*/m_axi_*`` and ``u_scoreboard/cpl_record[*]`` matches the
hierarchical pins, and no warning other than the Liberty's own was printed.

Trial on the clock-tree databases
---------------------------------

The script was tried on the slice and scoreboard clock-tree databases and on a
copy of the top's placed database with a tree built in a bare OpenROAD session,
all with parasitics estimated from placement. That top tree is far from a real
one. On the worst setup path the top's lane bus flop is clocked 4,339 ps after
the ``clk`` port and the slice's queue flop 921 ps after it. The slacks below
therefore show only that the run, the counts and the crossing analysis work,
and they are not timing results::

   flat_sta: SS linked 244601 leaf cells (16 s)
   flat_sta: SS 0 drivers without parasitics, 2868 driving no load (228 s)
   flat_sta: SS setup path 1 slack -3369.3 ps, crosses top -> u_slice3, g_lane[1].u_lane_bus/lb_data[64]$_DFFE_PP_/CLK to u_slice3/g_lane[1].u_queue/entry_data[2][64]$_DFFE_PP_/D
   FLAT SS setup WNS -3369.3 ps TNS -24625693.2 ps violators 20868 unannotated 0
   flat_sta: FF hold path 1 slack -1694.9 ps, crosses u_slice3 -> top, u_slice3/u_fence/fd_seq[5]$_SDFFE_PN0P_/CLK to fd_seq_q[53]$_DFF_P_/D
   FLAT FF hold WNS -1694.9 ps TNS -6377401.0 ps violators 19774 unannotated 0

Each corner took about 5.5 minutes at 245,000 cells, most of it in the first
timing update that the SDC's mean-arrival budgets start. The drivers without a
load are the clock tree's dummy loads and unused macro outputs, which the
script leaves out of the annotation count.

Two faults of the first version were found in this trial. The launch and
capture points came out reversed, because the pin list of an OpenSTA path
starts at its end and holds the launch clock path. The next version, which
read ``is_clock`` on every pin of the path to skip that clock path, crashed
OpenSTA (segmentation fault) in both sessions after the counts. The cause was
not isolated further. The script now takes the ten worst paths from its own
report, whose data path starts at the launching pin.

.. list-table::
   :header-rows: 1

   * - Version
     - First setup path as printed
     - Exit
   * - First
     - ``crosses u_slice3 -> top``, from the endpoint's D pin to itself
     - 1 (timing)
   * - Reading ``is_clock`` on path pins
     - none, OpenSTA crashed after the counts
     - 1 (crash)
   * - From the report
     - ``crosses top -> u_slice3``, from the lane bus flop to the slice's queue
     - 1 (timing)

Routed levels
-------------

The script ran from ``make signoff`` (``scripts/project_checks.sh``) on the
final netlists and SPEF of the slice (final-3), the scoreboard (eco-10) and the
top (final-1). Both sessions annotated every net::

   FLAT SS setup WNS -783.4 ps TNS -1567560.7 ps violators 12995 unannotated 0
   FLAT FF hold WNS -299.7 ps TNS -184300.9 ps violators 3928 unannotated 0
   FLAT TIMING FAIL

The worst paths cross the partitions' edges. Setup fails from the top's lane
bus into every slice's input queue, and hold from the scoreboard and the
slices into the top's registers::

   flat_sta: SS setup path 1 slack -783.4 ps, crosses top -> u_slice3, g_lane[0].u_lane_bus/lb_addr[17]$_DFFE_PP_/CLK to u_slice3/g_lane[0].u_queue/entry_addr[2][17]$_DFFE_PP_/D
   flat_sta: SS setup path 9 slack -773.2 ps, crosses top -> u_slice2, g_lane[0].u_lane_bus/lb_addr[17]$_DFFE_PP_/CLK to u_slice2/g_lane[0].u_queue/entry_addr[2][17]$_DFFE_PP_/D
   flat_sta: FF hold path 1 slack -299.7 ps, crosses u_scoreboard -> top, u_scoreboard/u_retire/retire_seq[15]$_SDFFE_PN0P_/CLK to retire_seq_q[15]$_SDFF_PN0_/D
   flat_sta: FF hold path 10 slack -241.3 ps, crosses u_slice0 -> top, u_slice0/u_fence/fl_done[3]$_SDFF_PN0_/CLK to fl_done_q[3]$_SDFF_PN0_/D

Both follow from the top's clock tree. Its own registers arrive between 400.0
and 1,015.8 ps at SS, with a mean of 812.8 ps, while the partitions' clock pins
arrive at 400.0 to 472.0 ps (``scripts/targets.sh`` on final-1). A late lane
bus register launches into a slice whose registers sit about 385 ps behind
their pin, and an early top register captures from the scoreboard. The top's
own sign-off run, which reads the partitions by their Liberty views, put the
same setup endpoints at -322.0 ps (``u_slice3/lb_addr[100]``) and the same hold
path at -266.4 ps. The flat setup figure is the worse one, so the views do not
carry the whole of the slices' input timing.

Top of the eleventh build (final-2)
-----------------------------------

``scripts/flat_sta.sh`` on final-2 (the top with the TLB's entries among the
lanes, routed without a violation) and the partitions' layouts of record
(slice eco-11, scoreboard eco-10) annotated every net::

   FLAT SS setup WNS -98.0 ps TNS -22824.0 ps violators 797 unannotated 0
   FLAT FF hold WNS -129.5 ps TNS -24793.8 ps violators 930 unannotated 0
   FLAT TIMING FAIL

Setup now fails on the lane bus into slice 0, the farthest slice from the
band, and hold on the slices' fence and credit outputs into the top's
registers::

   flat_sta: SS setup path 1 slack -98.0 ps, crosses top -> u_slice0, g_lane[1].u_lane_bus/lb_data[106]$_DFFE_PP_/CLK to u_slice0/g_lane[1].u_queue/entry_data[6][106]$_DFFE_PP_/D
   flat_sta: FF hold path 1 slack -129.5 ps, crosses u_slice1 -> top, u_slice1/g_lane[0].u_queue/credit$_SDFF_PN0_/CLK to credit_q[4]$_SDFF_PN0_/D

The top's own sign-off timing, which reads the partitions by their views, put
setup at -81.4 ps (a lookup into lane 1's ``stage_ppn``) and hold at -102.4 ps
at FF on the same ``fd_error_q[1]`` path. The hold misses come from the tree:
on global-route estimates at SS the top's registers arrive 340.6 ps after the
partitions' clock pins, and the slice's own tree takes 367.8 ps (its mean at
SS), so a slice's output launches a little after the top's registers are
clocked, and the short wires from the slices' south-facing fence outputs to
the top's registers do not cover hold at FF. The flow's hold repair ran on
placement estimates with the partitions' early views.

final-3
-------

``scripts/flat_sta.sh`` on final-3, with the slice's eco-11 and the
scoreboard's eco-10, ran for 8 minutes::

   FLAT SS setup WNS -198.6 ps TNS -37993.8 ps violators 1223 unannotated 0
   FLAT FF hold WNS -22.1 ps TNS -13692.8 ps violators 1820 unannotated 0
   FLAT TIMING FAIL

Hold improved from -129.5 ps to -22.1 ps with the hold repair on global
routes. Its worst paths now run from the lanes' data inputs into the lanes'
FIFOs (inside the top, against the input ports' minimum delay) and from
slice 1's fence outputs into the top's registers (-18.9 ps).

Setup got worse on one net. Eight of the first ten paths run from one bus
bit, lane 3's ``lb_data[66]``, into slice 0's input queue::

   flat_sta: SS setup path 1 slack -198.6 ps, crosses top -> u_slice0, g_lane[3].u_lane_bus/lb_data[66]$_DFFE_PP_/CLK to u_slice0/g_lane[3].u_queue/entry_data[5][66]$_DFFE_PP_/D
   flat_sta: SS setup path 9 slack -105.9 ps, crosses top -> u_slice3, g_lane[0].u_lane_bus/lb_data[9]$_DFFE_PP_/CLK to u_slice3/g_lane[0].u_queue/entry_data[4][9]$_DFFE_PP_/D

The last top repeater of that bit (``wire14764``, BUFx16f) drives 59.3 fF
into slice 0's pin, and the pin sees 356.2 ps of slew after 118.7 ps of
wire. The slice's own hold buffer behind the pin (HB4) then takes 281.8 ps. The top's sign-off reads the slice by its view,
which does not model that slew into the hold buffer, so it does not show
this path. Why the slew repair on global-route parasitics left this wire
has not been read. The top has no slew repair after its detailed route
until its ECO round runs.

Not run
-------

Hold inside each partition, flat against its own sign-off figure, has not
been compared yet, because the paths across the edges fill the reports.
