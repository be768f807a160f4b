Protocol models
===============

Two Murphi models check the ordering rules of osmanthus-dts before the RTL of
the slice and the scoreboard is trusted. The completion model follows chunks
as messages from the lanes through the slices, the AXI write masters and the
scoreboard to the completion port. The combine model follows one slice cycle
by cycle, from its lane queues through S1 to S3, the drain engine and the AXI
master. Both are sized at the smallest point where requests collide on a slot,
a line or a scoreboard entry, and both record a write's data as the line it
belongs to and its place in the order of writes to that byte.

Running the models
------------------

You need the Debian package ``rumur`` (version 2025.02.02 was used). From the
top of the repository run::

    make model

which calls ``make -C model``. Each model is turned into a C verifier with two
threads and ``--deadlock-detection stuck``, compiled with ``-O2 -mcx16`` and
run. Logs, generated C and binaries go to ``build/model/``. A verifier that
runs longer than 300 seconds is stopped and the target fails.

``make -C model variants`` builds four variants, each with one rule of the
design switched off by its constant in the model file (every switch is
``true`` in the design). The target fails unless every variant finds a
counterexample, so it shows that the properties can fail.

Each model contains cover statements for the collisions it must reach. A
cover that is never hit is reported as an error, so a passing run also shows
that the situations below were explored.

Completion model
----------------

``model/completion.m`` models chunks as messages. It contains the following
parts.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Contents
   * - Lanes
     - A header takes the next sequence number from the shared count, stalls
       while it is ``SB_DEPTH`` or more ahead of ``retire_seq``, and sends a
       registration that reaches the scoreboard after any delay. Data beats go
       to the queue of the slice that owns their line, and the fence goes to
       every slice at once. Every entry needs a credit.
   * - Slices
     - One line slot per slice, with tag, byte-valid bits, data, a mark for
       each lane and a busy bit. The head of a lane queue is handled
       atomically: a beat merges, or selects an eviction and stays in the
       queue for replay, or waits while the slot is busy. A full line
       selects its drain. A fence selects a drain for its lane's marked slot
       unless that slot is already busy, and takes its ticket.
   * - AXI
     - A selected drain reads the slot into the single line buffer, then
       issues AW and W together. At most two writes are outstanding. B
       responses return in order after any delay, and a write reaches memory
       with its B response.
   * - Scoreboard
     - Two entries indexed by the low sequence bit, each with a registered
       flag and a fence-done bit for each slice. Records of done chunks are
       presented in sequence order, and ``cpl_ready`` hands over all of them
       at an arbitrary time.

.. list-table:: Completion model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Lanes, slices
     - 2, 2
   * - Line slots
     - 2 (one per slice)
   * - Lines
     - 3, lines 0 and 1 share the slot of slice 0, line 2 is in slice 1
   * - Granules per line
     - 2
   * - Chunks
     - 3, with 4 data beats in all, so one of the first two chunks has two
       beats
   * - ``SB_DEPTH``
     - 2
   * - Sequence numbers
     - 2 bits, first chunk 3, so the count wraps from 3 to 0 and entry 1 is
       used twice
   * - Queue depth, outstanding writes
     - 2 per lane and slice, 2 per slice

The model starts in the quiescent state that follows the retirement of
sequence numbers 0 to 2, because this lets three chunks cross the sequence
wrap. These sizes are a cut. An earlier form of the model with five chunks
passed 25 million states in five minutes without finishing. With the third
chunk also allowed two beats (``TWO_BEAT_CHUNKS`` = 3) the model explored
12.2 million states in 197 s to 258 s, too close to the limit.

The model leaves out the following, because none of it changes the order of
completion or it is checked in the combine model:

- descriptors, address generation, the micro-TLB and status flags,
- more than one slot in a slice, bank timing and the pipeline (combine model),
- partial strobes, flush fences, error responses and resets,
- a separate W handshake. Data lands only with its B response, so the time
  of W cannot change any property.

Every rule except the final one makes progress, so the state graph has no
cycle. Deadlock freedom therefore follows from stuck-state detection together
with a rule that is enabled only when every chunk has retired and the slices
are empty.

.. list-table:: Completion model properties
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - A slot's valid bytes all belong to its tag, and a burst carries only
       bytes of its own line.
   * - Data
     - When a record is presented, every byte that its chunk wrote is in
       memory, or a later write to that byte is. A write that lands is never
       older than what memory holds. When all is retired, memory holds the
       last write to every byte.
   * - Order
     - Records are presented and handed over in sequence order, and a chunk
       retires only when its record is handed over.
   * - Unexpected messages
     - A registration into an occupied entry or outside the window, a
       fence-done outside the window, twice for one entry or for a chunk of
       another lap, a B without an AW, and a queue write without a credit are
       errors.
   * - Deadlock
     - No state other than the final one is stuck. Every open drain is in the
       slot, the line buffer or the fabric, and no fence waits for more B
       responses than there are open drains.

Covers: a slot conflict between lanes, a full line, a fence without drains
that waits for a buffered one, a fence-done before registration, two records
waiting for ``cpl_ready``, the sequence wrap, and a lane stalled by the
scoreboard depth.

Combine model
-------------

``model/combine.m`` follows one slice cycle by cycle. The lanes write their
queues between clock edges, and the AXI handshakes and B responses happen
between edges at any time. Everything else changes in one clock rule, whose
only choice is the lane that the S1 arbiter prefers, so the model holds for
any arbitration order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Contents
   * - Lane queues
     - Entries stay in the queue until they pass S2 unsquashed, which frees
       them and returns their credit. A replay sets the lane's read position
       back to its oldest entry.
   * - S1
     - Lane arbitration and the regfile read of the slot's row. A read on
       the edge of a write returns the old row.
   * - S2
     - The beat's view of the row is its read data, then the registered last
       regfile write, then this edge's write (the S3 beat or a drain clear).
       The beat then writes, evicts the other line and replays, or replays on
       a busy slot. A beat that fills its line selects the drain, or replays
       if the drain queue is full. A fence waits until S3 is empty, selects
       one marked slot that is not busy in each cycle, reading its row while
       S1 waits, and passes with its ticket when none is left.
   * - S3
     - Writes the bank, the lane mark and the regfile with a bit mask. Only
       an allocating beat writes the tag. S3 holds for one cycle when a drain
       clear takes the regfile write port, and S1 and S2 hold with it.
   * - Banks
     - Granule 0 is on bank pair 0 and granule 1 on pair 1. The write stage
       wins a pair over a drain read.
   * - Drains
     - Served one at a time in selection order. A drain reads both pairs
       into the line buffer, one grant each, and clears its snapshot bits one
       cycle after the last read.
   * - AXI and fences
     - As in the completion model. A fence is done when every drain that
       was selected before it passed S2 has its B response.

.. list-table:: Combine model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Lanes
     - 2
   * - Line slots
     - 2
   * - Lines
     - 3, lines 0 and 2 share slot 0, line 1 is in slot 1
   * - Granules per line
     - 2, one byte each, in one row half
   * - Items per lane
     - 3, beats or fences, the last a fence, so at most 2 beats
   * - Queue depth
     - 2 per lane
   * - Drains, counting the one in the line buffer
     - 2
   * - Outstanding writes
     - 2

Granules of one byte make every beat cover its whole bank word, so the
partial-beat eviction rule and the drop of a beat without strobes are not
modelled. With two granules a line has one row half, so a drain needs two bank
reads, one on each pair. The AW of a drain is issued together with its data,
although the RTL may issue it earlier, because no property depends on the time
of AW (the ticket counts selected drains and data lands with its B). Four
lanes, flush fences, error responses, the arbiter change of the late ECO and
resets are left out.

The clock rule is always enabled, so a stuck state cannot occur. Deadlock and
livelock are checked by counting the cycles in which nothing passes S2 and no
drain advances while work waits inside the slice. Six such cycles in a row are
an error. Cycles in which the next drain waits for the line buffer, which
waits for ``awready``, are not counted because the fabric may stall for any
time. Every open drain must be in the drain queue, the line buffer or the
fabric, and no fence may wait for more B responses than there are open
drains, so every fence is eventually done.

.. list-table:: Combine model properties
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - Ownership
     - A slot's valid bytes in the banks all belong to its tag, S2 never sees
       valid bytes without a tag, a burst carries only bytes of its own line,
       and a fence never selects an empty slot.
   * - Data
     - When a fence is done, every byte written by its lane before it is in
       memory, or a later write to that byte is. A landing write is never
       older than memory. When all is done, every slot is empty and memory
       holds the last write to every byte.
   * - Order
     - Every queue entry passes S2 exactly once, in its lane's order, and is
       freed only then.
   * - Deadlock
     - At most five cycles in a row without progress inside the slice, and
       every fence waits only for open drains.

Covers: S3 held by a drain clear, S2 using the last write and a drain clear,
a drain read losing its pair to S3, a replay on a busy slot, a slot conflict
with a younger beat of the same lane in S1, a full line, a full line replayed
on a full drain queue, a fence waiting for S3, S1 waiting for a fence search,
and a fence with no drains of its own that waits for older ones.

Rules fixed by the models
-------------------------

The specification leaves the details below open. The models use these rules,
and the RTL must follow them.

1. The S2 view is built in a fixed order: read data, then the registered last
   regfile write, then this edge's write. Each step applies the write's bit
   mask, and its tag when the write allocates.
2. In a cycle where S3 holds, S2 stores its view in a register and uses it
   with the same overlays in the next cycle, because the regfile output then
   carries the S1 row.
3. The row that a fence search reads needs no forwarding. S3 is empty then,
   and a drain clear on that edge can only be for a busy slot, which the
   search skips.
4. A drain clear removes its snapshot bits and every lane's mark of the slot.
   The slot is empty after the clear, since no beat can write a busy slot.
5. A drain keeps its drain-queue entry until its burst has left the line
   buffer. A beat that needs a drain while the queue is full is replayed, and
   a fence that needs one waits in S2.
6. A replayed lane issues again from the edge after the replay, not on the
   same edge.
7. The regfile keeps the tag of a cleared slot. A beat that finds no valid
   byte allocates and writes the tag, whatever the old tag was.

Forwarding the clear of the current edge to S2 is never needed while the busy
rule holds, because a beat to a busy slot is replayed. It is kept in the model
because the specification states it.

Results
-------

Both runs used two threads on the development machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - completion
     - 8,006,379
     - 32,666,778
     - 157 s
     - no error, every cover hit
   * - combine
     - 3,070,885
     - 10,928,429
     - 54 s
     - no error, every cover hit

Variants and counterexamples
----------------------------

Each variant stops at its first error. The states column gives the states
explored up to that point in the last run, a count that changes from run to
run because the two threads race.

.. list-table::
   :header-rows: 1
   :widths: 20 32 34 14

   * - Variant
     - Rule switched off
     - Error found
     - States
   * - ``completion-no-ticket``
     - ``TICKET_RULE``, so a fence without drains of its own takes the number
       of issued AWs as its ticket
     - completion before the chunk's data is in memory
     - 51,851
   * - ``completion-no-retire``
     - ``RETIRE_RULE``, so a record retires when it is presented
     - a chunk retired without its record being handed over
     - 8,848
   * - ``combine-no-last-write``
     - ``LAST_WRITE_RULE``, so S2 does not see the regfile write of the last
       edge
     - S2 sees valid bytes without a tag
     - 1,321
   * - ``combine-no-busy``
     - ``BUSY_RULE``, so beats to a busy slot are not replayed
     - fence done before its lane's data is in memory
     - 59,362

Each counterexample is a directed test at the top level. In the steps below,
lines X and Y share a slice and a slot, which holds for any two physical line
addresses that differ by XOR 0x8140 (for example 0x1000 and 0x9140, both in
slice 1, slot 16). Cycles are counted at S1 of that slice. Beats of different
lanes keep their spacing from the lane ports to S1 when nothing else contends.

**Fence behind a selected drain (completion-no-ticket).** The variant reports
a chunk whose fence passed S2 while the drain of a full line holding its data
was selected but not yet issued, so the fence found no drain of its own. The
line was filled by the chunk itself in one run and by a beat of the other lane
in another.

1. Hold ``awready`` low on the slice that owns line X.
2. Send one chunk on lane 0 whose four data beats fill line X, then its fence.
3. Keep ``awready`` low for 50 cycles after the fence, then raise it, and
   return the B response 30 cycles after the AW.
4. Check that ``cpl_valid`` for the chunk rises only after that B response.
5. Repeat with lane 0 writing granule 0 of X and lane 1 writing granules 1
   to 3 of X, so that lane 1 fills the line just before lane 0's fence.
6. Repeat with the drain caused by a conflict. Lane 0 writes two granules of
   X in one chunk, lane 1 writes line Y (evicting X) while ``awready`` is low,
   and lane 0's chunk then ends. Lane 0's record must wait for X's B
   response.

**Retire without hand-over (completion-no-retire).** The variant retires the
first done chunk at once.

1. Hold ``cpl_ready`` low and complete one chunk.
2. Check that its record stays valid and unchanged for 100 cycles, and that a
   header ``SB_DEPTH`` sequence numbers ahead is still held back.
3. Raise ``cpl_ready`` and check that the record is handed over exactly once.

**Read on the edge of a write (combine-no-last-write).** Three beats to one
line reach S1 in consecutive cycles. The third reads the row on the edge where
the first writes it and misses its tag, so the second beat's forwarded bit
shows a valid byte under a stale tag.

1. Write line Y and end its chunk, so that Y is drained and the slot is empty
   but still holds Y's tag.
2. Send a beat from lane 0 to granule 1 of X in cycle t, and beats from lane 1
   to granule 1 of X in cycles t+1 and t+2.
3. End both chunks.
4. Check that Y is not written again and that X's bytes hold the data of lane
   0's beat or of lane 1's second beat, never of lane 1's first.
5. Repeat with a beat from lane 1 to granule 1 of Y in cycle t+2 and no beat
   for that slice in cycle t+1. Both lines must reach memory whole.

**Write between a drain's reads (combine-no-busy).** Lane 0's beat hits line
X after the full-line drain has read one bank pair, and the clear drops it.

1. Lane 1 sends the beats that fill line X, the last one in cycle t.
2. Lane 0 sends a beat to granule 0 of X in cycle t+1 (on the other bank pair
   from lane 1's last beat, which wrote granule 3), then ends its chunk.
3. Check that lane 0's bytes are in memory before lane 0's record is
   presented, and that they are the final contents of those bytes.
