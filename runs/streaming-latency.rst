Streaming latency of revisions A and B
======================================

Revision B changes only the slice's bank-pair arbiter. A drain that has lost
four arbitrations in a row wins the next one, and a conflict eviction goes
ahead of new writes to its banks (*osmanthus-dts design plan*, section Late
change). This record compares the two revisions under the same streaming
workload and under the directed cases of the ``arbiter`` run.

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
it tracks the eviction bit of each drain from the slice's own selection and
the read engine's take. The sign-off bench is built without the define and
stays at the ports.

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
     - 21
     - 40
     - 80
     - 148
     - 24.71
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
     - 6306
     - 11
     - 26
     - 46
     - 92
     - 277
     - 29.74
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
     - 6306
     - 4
     - 11
     - 20
     - 24
     - 27
     - 12.23

Under spread addresses the beats queue in the lane FIFOs and slice queues, so
most of the beat latency is queueing and both revisions look alike. Revision B
shortens AW to WLAST by about 1.4 cycles on average, because starved drains no
longer wait for a gap in the stream. Both revisions stay above the workload
figure of 3,000 beats per kcycle.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - ``beats_per_kcycle`` (workload, at least 3,000)
     - 3295
     - 3329
   * - ``short_chunk_beats_per_kcycle`` (workload)
     - 1872
     - 1992
   * - ``line_to_aw_cycles`` (arbiter, quiet line, at most 10)
     - 8
     - 8
   * - ``bank_write_cycles`` (arbiter, quiet line, at most 9)
     - 7
     - 7
   * - ``starved_aw_to_wlast_cycles`` (arbiter, revision B at most 12)
     - 55
     - 12
   * - ``evict_aw_to_wlast_cycles`` (arbiter, revision B at most 4)
     - 10
     - 4

The ``arbiter`` run
-------------------

In each slice, lanes 0 to 2 keep one bank pair busy with beats of two granules
of that pair only, written to 48 lines in slots of their own on 12 pages,
which the micro-TLB holds. Lane 3 supplies the line under test 20 cycles into
the stream. The run has three cases in every slice:

- A starved drain. Lane 3 completes a line on the free pair, so its drain must
  win the busy pair twice.
- An eviction under the stream. Lane 3 sends a beat into the slot of a stream
  line, which selects that line's eviction and is replayed until the slot is
  clear. The replays are the only cycles that the stream leaves free, which is
  why revision A still finishes in 10 cycles here.
- A quiet line, written after its chunk's divide and its page's refill, with
  no other traffic.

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
     - revision A's RTL (51 cycles, no win), and a copy of revision A whose
       S1 picks only into an empty S2 (1 cycle, no win)
   * - Eviction: WLAST at most 4 cycles after AWVALID
     - revision B
     - revision A's RTL (10 cycles)
   * - Eviction, probes: a win and no refused eviction read
     - revision B
     - revision A's RTL (no win, a refusal of 3 cycles)
   * - Quiet line: bank write at most 9 cycles after acceptance (probes), AW at
       most 10 cycles after the completing beat
     - both
     - the copy whose S1 picks only into an empty S2 (10 and 11 cycles)
   * - Quiet line: WLAST 4 cycles after AWVALID
     - both
     - a copy of revision A whose drain asks for a pair only when no read of
       that pair is being captured (5 cycles)
   * - Probes: the arbiter's outputs equal the model's in every cycle
     - each revision under its own ``+revision``
     - revision A's RTL under B, and revision B's RTL under A
   * - Probes: refused drain reads at most 4 cycles (B), S3 holds at most 15
       cycles (B) or 1 (A) in a row
     - each revision under its own ``+revision``
     - revision A's RTL under B (refusals), revision B's RTL under A (a run of
       2 holds in the eviction case)

The two broken copies were one-line edits of ``rtl/`` in scratch space and
are not kept. In the first, ``s1_go`` of ``dts_slice`` also needs ``!s2_valid``.
In the second, ``read_request`` of ``dts_slice_drain`` also needs
``!capture_valid[pair]``.

With the probes, every run of the sign-off list and the ``arbiter`` run pass
on both revisions, each under its own ``+revision``, and the model agreed with
the arbiters over 1,955,420 slice cycles in all. Without them, all eleven runs
pass on both revisions. The eleven runs of revision B take 37.3 s of
simulation together.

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
``arbiter``, ``workload`` and ``conflict`` until one fails or hangs.

.. list-table::
   :header-rows: 1

   * - Bench
     - Caught
     - Caught first by
   * - At the ports (sign-off build)
     - 35 of 38
     - ``arbiter`` 21, ``workload`` 14
   * - With the probes
     - 35 of 38
     - ``arbiter`` 35

The three survivors are the reset of ``lost_count`` in ``dts_bank_arb``: the
reset term stuck at 0, the reset value stuck at all ones, and the count held
during reset. After the slice reset S3 is empty, so the first cycle is not a
loss and the count returns to 0 before any beat can meet a drain. None of the
three can then change an output. This is read from the RTL and was not proved.

Not checked
-----------

- The ``arbiter`` run is not yet in the plusargs of the revision B design
  description, so sign-off does not run it.
- The probes, and with them the bank-write latency and the model comparison,
  run only in these scripts, because the sign-off bench must not reach inside
  the design.
- The bounds on holds of one beat (1 by ``lost_count``, 2 by one eviction) are
  covered only through the run-length limit and the model comparison, not
  counted per beat. The longest run printed in the ``arbiter`` run of revision
  B is 2 cycles, against the bound of 15.
- The ``conflict`` run has no line completed while S3 is held, which the
  design plan asks of it for revision B.
- The eviction case checks that its WLAST comes before the stream's own drains
  by the same comparison as the starved drain, which was seen to fail only in
  the starved case.
- The long tails of line to AW in the workload (511 and 277 cycles) were not
  traced to their lines.
