Streaming latency of revisions A and B
======================================

Revision B changes only the slice's bank-pair arbiter. A drain that has lost
four arbitrations in a row wins the next one. A drain also wins at once while
it is a conflict eviction or a conflict eviction waits behind it in the drain
queue. Only a slot conflict (tag mismatch) makes a conflict eviction, so a
bank-word eviction follows the count rule, as full-line and fence drains do
(*osmanthus-dts design plan*, section Late change). This record compares the
two revisions under the same streaming workload and under the directed cases
of the ``arbiter`` run.

How the figures are made
------------------------

The measurement lives in the revision B testbench, ``eco/rev_b/tb.patch``,
which ``make rev_b-tb`` applies to a copy of ``tb/``. The reference model's
arbitration rule follows ``+revision=A`` or ``+revision=B`` (B by default), so
the same bench code, with the same sampling, measures both revisions and
``tb/`` stays as frozen. Revision A is run as that bench with ``+revision=A``
on ``rtl/``, and revision B as the bench with its default on
``build/rev_b/rtl``. A separate measurement in the style of the frozen bench
would have needed a second copy of the workload and of the monitors, so it
was not used.

The beat-to-bank-write latency is seen only inside the slices. The bench
built with ``+define+DTS_BENCH_PROBES`` attaches ``dts_tb_arb_probe`` to
``u_sliceN.u_bank_arb`` of each slice and times each beat, by its unique data,
from its acceptance at the lane port to the first cycle in which its bank
write enable is asserted. The probe also predicts the arbiter's grants, hold
and clear grant in every cycle from the reference model and fails on the first
difference of each slice. It reads only signals that both revisions share, so
it rebuilds the eviction bit of each drain from ``mismatch`` and
``scan_pending`` at the push, keeps the bits of the drains that the read
engine has not yet taken, and ORs them with the bit of the drain in the
engine. The probe also fails on a drain read refused under eviction priority,
on a refusal longer than 4 cycles, on a run of S3 holds longer than 15 cycles
(1 in revision A), and on one beat held more than once by the count or more
than twice by one drain under eviction priority. The sign-off bench is built
without the define and stays at the ports.

To regenerate every figure below, run::

   scripts/streaming_latency.sh

It builds both probed benches, runs ``+test=workload`` and ``+test=arbiter``
on each revision, fails unless every run ends in ``BENCH PASS``, and prints
these tables.

Workload
--------

The workload is the ``workload`` run: four lanes stream 4 KiB chunks to spread
addresses, and the fabric and completion port never stall. Latencies count
every data beat of the 96 chunks and every AW issued while they run. Line to
AW is measured from the last beat accepted into the line to the cycle in
which AWVALID first stands for it. AW to WLAST is measured from that cycle to
the WLAST transfer.

.. list-table:: Workload, cycles
   :header-rows: 1

   * - Quantity
     - Revision
     - Count
     - Min
     - Median
     - 90%
     - 99%
     - Max
     - Mean
   * - Beat to bank write
     - A
     - 24576
     - 12
     - 21
     - 39
     - 80
     - 153
     - 24.28
   * -
     - B
     - 24576
     - 12
     - 22
     - 42
     - 80
     - 175
     - 25.68
   * - Line to AW
     - A
     - 6293
     - 11
     - 25
     - 45
     - 91
     - 511
     - 29.39
   * -
     - B
     - 6328
     - 11
     - 27
     - 48
     - 94
     - 415
     - 30.71
   * - AW to WLAST
     - A
     - 6293
     - 4
     - 13
     - 21
     - 25
     - 28
     - 13.63
   * -
     - B
     - 6328
     - 4
     - 11
     - 19
     - 23
     - 28
     - 11.74

Under spread addresses the beats queue in the lane FIFOs and slice queues, so
most of the beat latency is queueing and both revisions look alike. Revision B
shortens AW to WLAST by about 1.9 cycles on average, because starved drains no
longer wait for a gap in the stream. Its beats wait about 1.4 cycles longer
for their bank write, and its rate is 2% below revision A's. Both revisions
stay above the workload figure of 3,000 beats per kcycle.

The revised rule changed revision B's workload figures as follows. The
earlier column is the one recorded here for the previous arbiter patch, under
the same script and workload. Revision A's figures did not change.

.. list-table:: Revision B before and after the revised rule
   :header-rows: 1

   * - Figure
     - Previous rule
     - Revised rule
   * - ``beats_per_kcycle``
     - 3329
     - 3230
   * - ``short_chunk_beats_per_kcycle``
     - 1992
     - 1802
   * - Beat to bank write, mean and max
     - 24.71, 148
     - 25.68, 175
   * - AW to WLAST, mean and max
     - 12.23, 27
     - 11.74, 28

The plan expects each drain under eviction priority to cost a stream into its
pair two cycles, and the revised rule puts the drains ahead of an eviction
under that priority too. That fits the lower rate, but the wins were not
counted by kind in the workload.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``beats_per_kcycle`` (workload, at least 3,000)
     - 3295
     - 3230
   * - ``short_chunk_beats_per_kcycle`` (workload)
     - 1872
     - 1802
   * - ``line_to_aw_cycles`` (arbiter, quiet line, at most 10)
     - 8
     - 8
   * - ``line_to_wlast_cycles`` (arbiter, quiet line, at most 13)
     - 12
     - 12
   * - ``bank_write_cycles`` (arbiter, quiet line, at most 9)
     - 7
     - 7
   * - ``starved_aw_to_wlast_cycles`` (arbiter, revision B at most 12)
     - 55
     - 12
   * - ``evict_aw_to_wlast_cycles`` (arbiter, revision B at most 4)
     - 10
     - 4
   * - ``word_evict_aw_to_wlast_cycles`` (arbiter, revision B at most 12 and
       more than 4)
     - 10
     - 10
   * - ``ahead_aw_to_wlast_cycles`` (arbiter)
     - 10
     - 7
   * - ``ahead_evict_aw_to_wlast_cycles`` (arbiter, revision B at most 3)
     - 6
     - 3

The ``arbiter`` run
-------------------

In each slice, lanes 0 to 2 keep one bank pair busy with beats of two granules
of that pair only, written to 48 lines in slots of their own on 12 pages,
which the micro-TLB holds. Lane 3 supplies the line under test 20 cycles into
the stream. The run has five cases in every slice:

- A starved drain. Lane 3 completes a line on the free pair, so its drain must
  win the busy pair twice.
- A conflict eviction under the stream. Lane 3 sends a beat into the slot of a
  stream line, which selects that line's eviction and is replayed until the
  slot is clear. The replays are the only cycles that the stream leaves free,
  which is why revision A still finishes in 10 cycles here.
- A bank-word eviction under the stream. Lane 3 writes the low half of bank
  word 0 of a granule that lane 0 has just filled, which evicts the stream
  line with its own tag. The drain must follow the count rule, so its WLAST
  must come at most 12 cycles after AWVALID and not within the 4 of a
  conflict eviction.
- A full line ahead of a queued conflict eviction. Lane 3 writes two
  neighbouring lines of a surface of 32-byte tiles, which share a slice only
  where a carry crosses PA[13:6], so the bench searches the tile height and
  base. The first line completes under the stream, and the next beat finds a
  stream line in the second line's slot. From the eviction's push on, no read
  of the full line may be refused (*osmanthus-dts interface*, section Revision
  B). Its remaining reads are then granted in that cycle and the next, and
  WLAST follows the last grant by 3 cycles (*osmanthus-dts design plan*,
  section Drains), so the line's WLAST must come at most 3 cycles after the
  eviction's AWVALID.
- A quiet line, written after its chunk's divide and its page's refill, with
  no other traffic. Its WLAST must come at most 13 cycles after the beat that
  completed it, which holds the bank write to 9 cycles at the ports.

.. list-table:: Checks and how each was seen to fail
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Passes on
     - Seen to fail on
   * - Starved drain: WLAST at most 12 cycles after AWVALID
     - revision B
     - revision A's RTL (55 cycles)
   * - Starved drain: WLAST before the stream's own fence drains begin
     - both
     - revision A's RTL (3431 against 3430)
   * - Starved drain, probes: longest refusal exactly 4 cycles and at least
       two count wins
     - revision B
     - revision A's RTL (51 cycles, no win)
   * - Conflict eviction: WLAST at most 4 cycles after AWVALID
     - revision B
     - revision A's RTL (10 cycles)
   * - Conflict eviction, probes: a win and no read refused under priority
     - revision B
     - revision A's RTL (no win, 6 refused reads)
   * - Bank-word eviction: WLAST at most 12 cycles after AWVALID
     - both
     - a copy of revision A whose S1 offers lane 3 only every other round
       (16 cycles). Revision B with the same change passes (10 cycles).
   * - Bank-word eviction: WLAST more than 4 cycles after AWVALID
     - both
     - the previous revision B patch, which gave the eviction priority
       (4 cycles)
   * - Bank-word eviction: WLAST before the stream's own fence drains begin
     - both
     - a copy of revision A whose drain asks for a pair only when no read of
       that pair is being captured (6605 against 6605)
   * - Bank-word eviction, probes: any win up to its WLAST follows a
       refusal of 4 cycles
     - revision B
     - the previous revision B patch (2 wins after no refusal)
   * - Line ahead of an eviction: WLAST at most 3 cycles after the
       eviction's AWVALID
     - revision B
     - revision A's RTL (6), the previous revision B patch (6)
   * - Line ahead of an eviction: WLAST not before the eviction's AWVALID
     - both
     - an earlier version of the case whose surface search did not check the
       second line's slice (-48)
   * - Line ahead of an eviction, probes: a win ahead of the eviction and no
       read refused under priority
     - revision B
     - revision A's RTL (9 refused reads), the previous revision B patch
       (3 refused reads)
   * - Quiet line: WLAST at most 13 cycles after the completing beat
     - both
     - a copy of revision A whose S1 picks only into an empty S2 (15 cycles)
   * - Quiet line: bank write at most 9 cycles after acceptance (probes), AW at
       most 10 cycles after the completing beat
     - both
     - the copy whose S1 picks only into an empty S2 (11 cycles to AW)
   * - Quiet line: WLAST 4 cycles after AWVALID
     - both
     - the copy whose drain asks for a pair only when no read of that pair is
       being captured (5 cycles)
   * - Probes: the arbiter's outputs equal the model's in every cycle
     - each revision under its own ``+revision``
     - revision A's RTL under B, revision B's RTL under A, and the previous
       revision B patch (a bank-word eviction given priority, and a full line
       refused with a conflict eviction waiting)
   * - Probes: no drain read refused under eviction priority
     - revision B
     - revision A's RTL under B, the previous revision B patch
   * - Probes: one beat held at most once by the count
     - revision B
     - the previous revision B patch, whose bank-word eviction wins the model
       counts as count wins (2 holds)
   * - Probes: refused drain reads at most 4 cycles (B), S3 holds at most 15
       cycles (B) or 1 (A) in a row
     - each revision under its own ``+revision``
     - revision A's RTL under B (refusals), revision B's RTL under A (a run of
       2 holds in the eviction case)

The broken copies were edits of ``rtl/`` in scratch space and are not kept.
Where a row names revision B with the same change, ``eco/rev_b/rtl.patch`` was
applied on top of the edited copy. The previous revision B patch is the
version of ``eco/rev_b/rtl.patch`` before the revised rule. The edits were:

- ``s1_go`` of ``dts_slice`` also needs ``!s2_valid``.
- ``read_request`` of ``dts_slice_drain`` also needs
  ``!capture_valid[pair]``.
- S1 of ``dts_slice`` skips lane 3 in every other round. This makes the
  replays of a bank-word eviction's beat rare enough that the stream starves
  the drain.

With the probes, all twelve runs (the sign-off list of both revisions, ``wrap``
and ``arbiter``) pass on both revisions, each under its own ``+revision``. The
model agreed with the arbiters over 3,981,384 slice cycles on revision B and
2,012,764 on revision A. Without the probes, the same twelve runs pass on
revision B, and revision A's ten runs pass with ``tb/`` as it is. No bench or
script compares AXI traces across the revisions. Both check memory images and
completion records against the reference model, and the script above compares
only latency distributions. At the ports the nine sign-off runs of revision B
took 31.3 s of simulation together and ``arbiter`` 2.3 s more, measured while
other runs shared the machine.

Mutants on the change
---------------------

``signoff`` draws its mutants over all modules, from the text of each
expression, and a configuration can only keep whole modules out of the draw
(``[[mutants.keep]]``). No configuration can point the draw at the changed
lines. ``scripts/rev_b_mutants.sh`` therefore makes them from every expression
that ``eco/rev_b/rtl.patch`` adds: each logical operator swapped, each
negation removed, each literal bit inverted, the whole expression stuck at 0
and at 1, and each register held. All mutants are woven into one copy of
``build/rev_b/rtl`` and selected with ``+mutant=N``, and each is run through
``arbiter``, ``workload`` and ``conflict`` until one fails or hangs. The
revised patch gives 46 mutants (38 before).

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Caught first by
   * - At the ports (sign-off build)
     - 42 of 46
     - ``arbiter`` 39, ``workload`` 3
   * - With the probes
     - 43 of 46
     - ``arbiter`` 42, ``workload`` 1

Three survivors are the reset of ``lost_count`` in ``dts_bank_arb``: the
reset term stuck at 0, the reset value stuck at all ones, and the count held
during reset. After the slice reset S3 is empty and the read engine is idle,
so the first cycle is not a loss and the count returns to 0 before any beat
can meet a drain. None of the three can then change an output. This follows
from the plan's count rule and was not proved.

The fourth survivor, at the ports only, is mutant 33 in ``dts_slice_drain``,
the position of a queue entry behind ``read_ptr`` stuck at 0. The probe build
catches it by the model comparison. At the ports it changes nothing unless a
queue entry that is not waiting still holds a conflict eviction's bit while
another drain waits, and then only a drain that would win by count a few
cycles later wins earlier. No directed case sets that up, and no port bound
is broken by it.

Not checked
-----------

- The ``arbiter`` run is not yet in the plusargs of the revision B design
  description, so sign-off does not run it.
- The probes, and with them the bank-write latency and the model comparison,
  run only in these scripts, because the sign-off bench must not reach inside
  the design.
- In the unbroken design the bank-word eviction never meets the count rule.
  Its beat is replayed every fourth cycle, which gives the drain a free cycle
  before a fifth loss. The count rule for that drain was exercised only on
  the copy that offers lane 3 every other round.
- The limit of two holds of one beat by one drain under eviction priority was
  not seen to fail. The longest such count in any run was 2.
- The limit of 3 cycles in the line-ahead case is derived from the plan's
  timing of the read engine, and the interface states no figure for it.
- The ``conflict`` run has no line completed while S3 is held, which the
  design plan asks of it for revision B.
- The long tails of line to AW in the workload (511 and 415 cycles) were not
  traced to their lines.
