osmanthus-dts design review
===========================

Before any design work, the plan was checked against the requirements alone.
Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were
kept. The plan was then fixed. Rows R1 to R15 and M1 come from
that review, and rows C1 to C6 from a second review of the plan made in the
same way. Rows B1 to B7 come from the same kind of review of revision B (the
late change to the bank-pair arbiter), given only the requirements, the plan
and the interface. *osmanthus-dts design plan* and *osmanthus-dts interface* carry
every fix below. Every later change to the architecture gets the same review,
and its findings are added here. Rows V1 and on are faults found later, in
verification, and stand open until their fix and test exist.

The last column names what shows that the fix holds: a run of the top-level
testbench (``tb/osmanthus_dts_tb.sv``, by its ``+test`` name in the sign-off
run list), a Murphi model (``model/completion.m``, ``model/combine.m``) with
the variant of ``make -C model variants`` that must fail without the fix, or a
flow script or report. When you add a run that covers a row, enter it there. A
row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One lane writes granules 0 to 3 of a line into an empty slot on
       consecutive cycles. Each beat reads the slot before the previous beat
       has written it, so each allocates afresh and its byte-valid write
       erases the others. Only granule 3 drains, and the chunk still retires.
     - serious
     - S2 forwards tag, byte-valid bits and lane marks from the beat in S3,
       and since C4 also from the last regfile write, by a beat or a drain
       clear. A regfile read during a write to the same row returns the old
       data, and the forwarding allows for it.
     - ``conflict`` (back-to-back beats into one slot, full and partial).
       ``model/combine.m``.
   * - R2
     - Drains read whole rows from all four banks, so no drain shares a cycle
       with a write. A line costs 4 write cycles and 2 drain cycles, 0.67
       beats a cycle in a slice and 2.67 in all, short of 3.
     - serious
     - The bank pairs are arbitrated apart and a drain reads one pair's half
       row per grant. Full-line and eviction drains take tag and byte-valid
       from S2. Each pair is then busy 75% of the time at the target.
     - ``workload`` (``FIGURE beats_per_kcycle``, at least 3,000).
   * - R3
     - A fence drain reads row 0 of line X. The next chunk of the same lane
       writes granules 1 and 2 of X, and the drain reads row 1 and frees the
       slot. Those granules never drain, and the chunk retires.
     - serious
     - The drain keeps a snapshot of the byte-valid bits, clears only those
       bits and takes WSTRB from the snapshot. Since C2 the slot is busy from
       the drain's selection, so such writes are replayed and the snapshot is
       taken at selection.
     - ``conflict`` (a fence followed at once by the next chunk into the same
       line). ``model/combine.m``.
   * - R4
     - A one-line chunk fills its line, which drains at once. Its fence
       arrives two cycles later, finds no line of its lane and reports done a
       memory round trip before the B response.
     - serious
     - Each fence takes a ticket and completes when the count of B responses
       reaches it. C3 sets how the ticket is counted.
     - ``axi`` (one-line chunks against a slow B channel).
       ``model/completion.m``.
   * - R5
     - Credits are returned when an entry is popped. A squash rewinds two
       popped beats that the top has already re-credited, and later beats
       overwrite them. A fence behind a squashed last beat completes before
       that beat is written.
     - serious
     - An entry is freed, and its credit returned, only when its beat or fence
       passes S2 unsquashed. Fences are squashed like beats. The queue of 8
       covers the credit loop of 6 cycles.
     - ``conflict`` (conflict storm, and a conflict on a chunk's last beat
       while all four lanes fill the queues, six rounds), ``random``.
   * - R6
     - With 192 entries, 65,536 is not a multiple of the depth. After the wrap
       sequence 0 maps to entry 0 while 65,472 still holds it, and the retire
       pointer later waits on entry 64 for ever.
     - serious
     - ``SB_DEPTH`` is 128 or 256, and sequence numbers index it by their low
       bits.
     - ``wrap`` (65,936 chunks across the wrap), run by ``make bench-wrap``
       in CI because it is too long for the sign-off bench's time budget.
   * - R7
     - With a toggle handshake and request and acknowledge both high,
       ``presetn`` clears the request, and the core writes the cleared staging
       register into descriptor 0. With ``rst_n`` alone during a commit, the
       core later carries out a commit that software was told had failed.
     - serious
     - Four-phase handshake that acts on a rising request with the
       acknowledge low. Each domain's reset clears both sides of the
       handshake, and the core samples the staging register only while the
       APB side is out of reset.
     - ``core_reset`` (``rst_n`` at five points of a COMMIT), ``apb_reset``
       (``presetn`` at ten points of a COMMIT).
   * - R8
     - A refill is accepted, software flushes the TLB, and the response,
       walked before the page tables changed, is installed after the flush.
     - serious
     - A refill outstanding or waiting for ``tlb_req_ready`` at the flush is
       marked stale and its response is not installed. The lane misses again,
       and the flush is done only after the response.
     - ``tlb`` (flush during an outstanding refill, with the old mapping
       forbidden).
   * - R9
     - ``rst_n`` alone, with the decoders, IOMMU and fabric left running.
       Credits in flight are lost for good, the retire pointer restarts at 0
       while the decoders continue far ahead, and the fabric waits for a WLAST
       that never comes.
     - serious
     - ``rst_n`` resets the ``clk`` domain together with its partners on that
       clock. Credits are returned after it and the first chunk is sequence
       number 0.
     - ``core_reset`` (``rst_n`` in mid-traffic with the partner models
       reset, then the first credit and a STATUS read in the first ``pclk``
       cycle). The shortest ``rst_n`` is run by ``short_reset``, which is not
       yet in the sign-off run list.
   * - R10
     - With ``cpl_ready`` low, the retire pointer advances four a cycle past
       records that were never handed over, and the entries are reused.
       Prefetch also reads entries not yet registered.
     - serious
     - A chunk retires when its record is handed over, and the pointer
       advances by that count. Prefetch reads registered entries only.
     - ``retire`` (four-record hand-over after the depth stall, hand-overs at
       every alignment, random ``cpl_ready``). ``model/completion.m``
       (``completion-no-retire`` must fail).
   * - R11
     - A descriptor read across two boundaries and a divide of 16 cycles
       leave a lane idle 13 to 18 cycles a chunk. Chunks of 256 bytes then
       run at 1.8 to 2.2 beats a cycle in all.
     - serious
     - A divide of two iterations a cycle that skips the leading iterations
       below the pitch (at most 15 cycles), a descriptor kept in each lane and
       the header decoded at L0. The plan gives a ceiling of 3.16 beats a
       cycle for 1 KiB chunks at the longest divide and holds 3 beats a cycle
       for 4 KiB chunks, which the workload uses.
     - ``workload``, which also runs 256 B chunks that each need a
       descriptor read and a divide and records
       ``short_chunk_beats_per_kcycle`` (1,819, no bound).
   * - R12
     - The single-port metadata macro takes a write and a read for every
       chunk, which limits retire to half a chunk a cycle, and the plan did
       not say so.
     - serious
     - The plan states the rate and shows that lanes of chunks with 8 data
       beats or more cannot exceed it. Shorter chunks are held back by
       ``rg_done``. Prefetch wins over registration while fewer than four
       records are queued.
     - ``retire`` (backlog drained four records a cycle).
   * - R13
     - Only M6 crosses the scoreboard. Slice 0's 760 lane nets and the 165
       west-port nets would fill most of its roughly 970 tracks, far above the
       70% band limit.
     - serious
     - The APB bridge and refill registers sit in a west column, and the lane
       pins of every slice lie clear of the scoreboard, so no such net
       crosses it. Every band stays under 70% at global route.
     - Top-level global-route congestion report. The first global route of
       the frozen top (grt-1) overflowed at the scoreboard's south-west
       corner, where the completion ports' buffers had been placed under the
       scoreboard, not over it (``runs/route-osmanthus_dts.rst``). The
       congestion report of the next route, with rows beside the scoreboard,
       is not yet made. ``scripts/check_floorplan.tcl`` passed on every
       placement, with every pin on its edge.
   * - R14
     - The slice aspect was relaxed on wrong arithmetic. Four slices of 1:2.5
       with 12 um channels make a row of about 1.8:1, not 1.6:1.
     - serious
     - Slices 1:2.5, scoreboard 2:1, and a 1.6:1 top with a west column
       beside the row, about 435 x 272 um at the estimated sizes and
       498.1 x 311.0 um at the first placement of the top.
     - ``scripts/check_floorplan.tcl`` (outline aspect of every level), passed
       on the placed slice and on the first placed top (``place-1``), and seen
       to fail on a damaged slice. ``scripts/targets.sh`` on the routed
       partitions (final-1): slice 2.462, scoreboard 0.508, both within 10% of
       the target; the frozen top is 480.384 x 300.240 um (1.60:1).
   * - R15
     - After the late change a write can lose its bank pair to a drain, but
       in the base design S3 always wins. The beat has already updated its
       tag and freed its queue entry, and has nowhere to wait.
     - serious
     - S3 can hold its beat in the base design, where a drain clear taking the
       regfile write port uses the hold. The late change reuses it.
     - ``model/combine.m`` (cover for S3 held by a drain clear).
       ``conflict`` streams a line into a slot while the slot's previous line
       is evicted and other lanes keep S3 busy, and checks the data; whether
       the clear held S3 is not visible at the ports. The late change's bench
       does not exist yet.
   * - M1
     - A chunk on an unmapped 64 KiB page issues up to 4,096 refills in
       series and holds up every other lane's misses.
     - minor
     - Each lane holds its last faulted page for the rest of the chunk and
       drops its beats without a refill.
     - ``tlb`` (one refill for a faulted page in each chunk, and a later
       chunk on the same page that must not inherit ``tfault``).
   * - C1
     - Lane 0 keeps the descriptor of resource 5 with base A. Software commits
       base B for resource 5, and the commit completes. Lane 0's next chunk is
       again for resource 5, so it does not reread and writes to surface A.
     - serious
     - A commit clears every lane's kept copy of that entry before it is
       acknowledged. A header accepted after BUSY falls uses the new
       descriptor.
     - ``tlb`` (descriptor rewritten between two chunks of one lane).
   * - C2
     - A drain of slot 9 reads row ``{9,0}``. If the bits are cleared then, a
       replayed beat of another line allocates the slot and writes row
       ``{9,1}``, which the drain sends to the old address. If they are
       cleared after the last read, a beat that rewrote granule 0 in between
       is cleared and lost.
     - serious
     - A slot is busy from the selection of its drain until its last bank
       read and its clear. A beat that reaches S2 for a busy slot is
       replayed.
     - ``conflict`` (a slot refilled while its eviction drain is between its
       two reads). ``model/combine.m`` (``combine-no-busy`` must fail).
   * - C3
     - An eviction of lane 0's line waits in the line buffer with AWREADY
       low. Lane 0's fence finds no marked slot, takes the current AW count as
       its ticket, matches the B count at once and reports done before the
       line is written.
     - serious
     - Drains are numbered when they are selected and issued in that order.
       A fence's ticket counts every drain selected up to and including its
       own.
     - ``axi`` (a fence behind an eviction held by AWREADY, and a full line
       refilled while its drain waits for AWREADY). ``model/completion.m``
       (``completion-no-ticket`` must fail).
   * - C4
     - Beats A, B and C enter a slice on consecutive cycles, A and C to line
       X and B to another slot. C's regfile read shares a clock edge with A's
       write and returns old data, and when C is in S2, S3 holds B. A's bytes
       are lost, and a drain clear on that edge is missed alike.
     - serious
     - The last regfile write, from a beat or a drain clear, is registered and
       forwarded to S2 for one more cycle, below the forwarding from S3.
     - ``conflict`` (beats alternating between two slots of one slice).
       ``model/combine.m`` (``combine-no-last-write`` must fail).
   * - C5
     - ``presetn`` falls just before the core samples the staging register.
       A reset synchronizer with an asynchronous clear drops its output at an
       arbitrary time in the ``clk`` domain, so some bits capture and others
       do not, and a mixed descriptor is stored.
     - serious
     - The staging register has no reset. Each foreign reset passes through
       two plain flops of the receiving clock before synchronous logic uses
       it, in both directions.
     - ``apb_reset`` (``presetn`` at ten points of a COMMIT). Zero-delay
       simulation cannot show the late edge itself, so the sign-off crossing
       check (``crossings``) must also pass, which has not yet run.
   * - C6
     - A beat translated to page P waits in a partly filled line. Software
       remaps the page and flushes the TLB, and with no refill outstanding the
       flush is done at once. The line drains later and overwrites P, which
       has a new owner.
     - serious
     - The flush sends a flush fence behind the translated beats of every
       lane, and is done only when every slice has drained those beats and
       received their B responses.
     - ``tlb`` (flush with three translated beats in a partly filled line,
       then a remap with the old page forbidden).
   * - B1
     - A beat B on pair 1 streams behind its own lane. An eviction from another
       lane, selected while B is in S2, wins both of its reads and holds the
       beat ahead of B twice, then its clear is forced while B is in S3. B
       writes its banks 11 cycles after acceptance, although no drain ever
       requested B's pair, which the plan had called no contention.
     - moderate
     - No contention now means that no drain of the beat's slice requests a
       bank pair from the beat's acceptance to its bank write. Then only one
       clear of an earlier drain can hold the beat, which is the spare cycle
       of the 9-cycle bound.
     - ``arbiter`` quiet line (bank write at most 9 cycles, probed build).
   * - B2
     - The 9-cycle bound was checked by line to AWVALID, but AWVALID follows
       the drain selection at S2 and does not wait for a held S3 write, so
       a beat held past its bound still read 10 cycles or less at the port.
     - moderate
     - The interface drops that inference. The bank write is checked at the
       bank write enable, and at the ports as acceptance to WLAST within 13
       cycles (``line_to_wlast_cycles``).
     - ``arbiter`` quiet line.
   * - B3
     - A partial beat over valid bytes of its own line's bank word is evicted
       too (``need_evict``), and the plan gave that drain the eviction's
       priority, which the requirements give only to an eviction forced by a
       slot conflict.
     - moderate
     - Only a slot conflict (``mismatch``) marks a drain as a conflict
       eviction. Bank-word evictions follow the count rule.
     - ``arbiter`` bank-word eviction under a stream.
   * - B4
     - An eviction selected behind a full-line drain waits in the drain queue
       while that drain loses four cycles, wins and loses four again, and new
       writes take the eviction's banks in the meantime.
     - moderate
     - The drain in the read engine also wins while a conflict eviction waits
       behind it in the queue, because drains keep their queue order for AW
       and W. No flop is added.
     - ``arbiter`` full-line drain ahead of a queued eviction.
   * - B5
     - With an eviction's win stalling S1, round-robin picks another lane's
       beat first, which evicts a partial line that revision A drains whole.
       The AXI bursts and their strobes differ between the revisions, so a
       comparison of AXI traces across them fails.
     - moderate
     - The interface names what is equal across revisions: per-lane order and
       outcome rules, the bytes in memory after each fence and the
       completion records. Burst order and line splits may differ.
     - ``workload`` and ``conflict`` on both revisions (memory image and
       records checked by the reference model).
   * - B6
     - A completing beat is held by an eviction's last read in its first
       cycle in S3, and a full-line drain enters the read engine next. The
       plan's order proof covered only a clear hold in that cycle, so it did
       not show that the drain cannot read the row before the beat writes it.
     - moderate
     - The plan's Drains section now states that a clear becomes pending only
       after its drain's last bank read, and the proof covers every held
       cycle. A clear forced in the next cycle would have kept the eviction
       in the read engine.
     - ``conflict`` and ``arbiter`` on revision B, with the probed build's
       cycle model of the arbiter. The combine model still has revision A's
       arbiter, so no model covers this row.
   * - B7
     - ``scan_pending`` was used but never defined, and a "due" clear meant
       both a pending and a forced one.
     - minor
     - ``scan_pending`` is defined in the Drains section, and clears are
       pending or forced throughout.
     - None needed (wording).
   * - V1
     - A header on entry E waits in a lane's header queue behind a header
       whose descriptor has not been read yet, and a COMMIT to E finishes in
       the meantime. The waiting header takes the lane's descriptor when it
       leaves the queue, so its chunk gets the new descriptor although the
       header was accepted before BUSY rose. The interface then gave such a chunk
       the descriptor that its lane held at its header. Found while adding
       bench cases after RTL freeze.
     - moderate
     - The interface now gives a chunk the descriptor that its lane holds
       when the chunk's header leaves the header queue, so headers accepted
       before BUSY falls may see either. The RTL is unchanged, since it
       already behaves so and is frozen.
     - ``tlb`` (a header on E held in lane 0's queue behind a chunk stopped at
       the scoreboard's depth, COMMIT to E, then headers on E after BUSY
       falls). The queued chunk must land at one descriptor's addresses only,
       and the later ones at the new descriptor's.
