osmanthus-dts interface
=======================

osmanthus-dts takes chunks of decompressed data from four decoder lanes, writes
them into tiled surfaces in memory over four AXI4 write masters, and reports
each chunk as a completion record once all of its data has been acknowledged.
This document gives what is seen at the ports of the top level, at the ports of
the two hardened partitions, and in the APB registers. Sizes and names that
the RTL shares live in ``rtl/dts_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 888 ps (1.125 GHz). Every port but APB is on ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Synchronized inside.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion. Synchronized inside.

Both clocks must run while a reset is asserted. Each reset must stay asserted
for at least 2 cycles of ``pclk`` (20 ns), which also covers the 8 cycles of
``clk`` that the core needs. Outside reset ``pclk`` may stop. Lane traffic goes
on meanwhile, and a command in progress finishes once ``pclk`` runs again.

Normal operation
----------------

Software writes a resource descriptor into the APB staging registers and
commits it to one of 64 descriptor entries. A decoder lane then sends a chunk:
a header beat naming the resource, the chunk's start offset in the surface and
its length, followed by data beats. The top divides the start offset by the
surface's row pitch once, steps the coordinates with each data beat, forms the
tiled virtual address, translates it in the micro-TLB and sends the beat to the
staging slice chosen by the physical line address. The slice combines beats
into 64-byte lines and writes them out as 2-beat AXI bursts. The last data beat
of a chunk is followed by a fence, sent to all four slices, which drains every
line that the lane has written into and completes when the write responses of
those lines have returned. When all four slices have completed the fence of a
chunk, the scoreboard retires it in sequence order and presents its completion
record.

Decoder lanes
-------------

There are four identical lanes, ``lane0_`` to ``lane3_``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``laneN_valid``
     - in
     - 1
     - A beat is transferred in every cycle with ``valid`` high.
   * - ``laneN_data``
     - in
     - 128
     - Header fields or 16 data bytes, byte ``j`` in bits ``8j+7:8j``.
   * - ``laneN_strb``
     - in
     - 16
     - Byte enables of a data beat. Ignored on a header.
   * - ``laneN_seq``
     - in
     - 16
     - Sequence number of the chunk. Sampled on the header only.
   * - ``laneN_sop``
     - in
     - 1
     - The beat is a header.
   * - ``laneN_eop``
     - in
     - 1
     - The beat is the last data beat of its chunk.
   * - ``laneN_credit``
     - out
     - 1
     - One-cycle pulse that returns one credit to the decoder.

Credits
~~~~~~~

The decoder holds a credit counter that is cleared by ``rst_n``. Each beat
that it sends uses one credit, and it never sends without one. After reset the
top returns 8 credits, the depth of the lane FIFO. The first of them comes at
most 8 ``clk`` edges after ``rst_n`` rises, and the others follow one a cycle.
After that, a credit is returned in the cycle after the beat leaves the lane
FIFO. A beat sent without a credit is a protocol error and its effect is
undefined. While the core is in reset,
``laneN_credit`` is low and beats are ignored.

Chunks
~~~~~~

A chunk is one header beat (``sop`` = 1, ``eop`` = 0) followed by one or more
data beats (``sop`` = 0), the last of which has ``eop`` = 1. A beat with both
``sop`` and ``eop`` high is a protocol error. Data beat ``i`` of a chunk
carries the bytes at linear offset ``start + 16*i`` of the surface. The top
ends the chunk on ``eop`` and does not count beats against the length.

.. list-table:: Header beat fields
   :header-rows: 1

   * - Bits of ``data``
     - Field
     - Description
   * - 31:0
     - start
     - Linear byte offset of the first data beat. Bits 3:0 must be zero.
   * - 48:32
     - length
     - Byte length of the chunk, 1 to 65,536. Recorded only.
   * - 61:56
     - resource
     - Descriptor entry, 0 to 63.
   * - others
     -
     - Ignored.

Sequence numbers are 16 bits and come from one count shared by the four lanes.
The first chunk after ``rst_n`` is number 0, every number is used exactly once
before it wraps after 65,535, and each lane sends its chunks in increasing
order. A missing number stops retirement for good, since records are retired in
sequence order.

A lane holds a header whose sequence number is ``SB_DEPTH`` or more ahead of
the oldest unretired chunk (modulo 65,536) until enough chunks retire. The
header's own credit is returned, but the data beats behind it wait in the lane
FIFO, so the decoder stalls once the FIFO is full.

Descriptors
-----------

A descriptor is 256 bits. Software writes it into the staging registers and
commits it to an entry (see APB registers).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - base
     - Virtual base address of the surface. Bits 3:0 must be zero.
   * - 71:48
     - pitch
     - Row pitch in bytes. A nonzero multiple of the tile width.
   * - 75:72
     - tile_w
     - log2 of the tile width in bytes, 4 to 12.
   * - 79:76
     - tile_h
     - log2 of the tile height in rows, 0 to 8.
   * - 80
     - valid
     - The entry may be used. A chunk on an entry with ``valid`` = 0 writes
       nothing, makes no refill request and is retired with its ``dfault``
       flag set and ``tfault`` clear.
   * - 255:81
     -
     - Stored and ignored.

Descriptor entries are held in an SRAM without reset. Their contents after
power-up are unknown, so software must commit every entry that it uses.

Tiled address
~~~~~~~~~~~~~

For a byte at linear offset ``o`` of a surface, let ``row = o / pitch`` and
``x = o mod pitch``. The virtual address is::

    base + (row >> tile_h) * pitch * 2^tile_h
         + (x >> tile_w) * 2^(tile_w + tile_h)
         + (row mod 2^tile_h) * 2^tile_w
         + (x mod 2^tile_w)

A data beat covers 16 bytes that stay contiguous in memory, because
``tile_w`` is at least 4 and offsets are multiples of 16. The virtual address
is 48 bits and wraps.

Translation
-----------

A virtual address is translated in 64 KiB pages: the virtual page number is
``va[47:16]`` and the physical address is ``{ppn, va[15:0]}``, 40 bits.
Translations come from the IOMMU over the ``tlb_`` port and are cached in a
16-entry fully associative micro-TLB with round-robin replacement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tlb_req_valid``
     - out
     - 1
     - Refill request. Stays high until ``tlb_req_ready``.
   * - ``tlb_req_ready``
     - in
     - 1
     - The IOMMU accepts the request.
   * - ``tlb_req_vpn``
     - out
     - 32
     - Virtual page number. Stable while ``tlb_req_valid`` is high.
   * - ``tlb_rsp_valid``
     - in
     - 1
     - Refill response.
   * - ``tlb_rsp_ready``
     - out
     - 1
     - High while a request is outstanding, low otherwise.
   * - ``tlb_rsp_ppn``
     - in
     - 24
     - Physical page number.
   * - ``tlb_rsp_fault``
     - in
     - 1
     - The page is not mapped. ``tlb_rsp_ppn`` is then ignored.

One refill is outstanding at a time: after a request handshake the next
request waits for the response handshake. Lanes that miss wait in turn, served
round-robin, and a lane whose page is refilled meanwhile by another lane's
miss hits without a request of its own. A response without an outstanding
request is a protocol error.

A faulted page is not installed. The beat is dropped, the chunk's ``tfault``
flag is set, and the lane holds the last faulted page number for the rest of
the chunk, so later beats to that page are dropped without another request. A
faulted response releases every lane that waits on that page, and each drops
its beat and sets its chunk's ``tfault``. A FLUSH leaves a lane's held faulted
page in place.

Staging slices
--------------

A physical line address ``a = pa[39:6]`` picks one of four slices and one of
128 line slots in it::

    slice = a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6]
    slot  = a[8:2] ^ a[15:9]
    granule = pa[5:4]

Each slice combines the beats sent to it into the line held in the slot and
drains the line when it is full, when another line needs the slot, or when a
fence of a lane that wrote into it arrives.

AXI4 write masters
------------------

Slice ``N`` owns master ``mN_axi_``. All fields not listed are fixed by the
fabric port: one ID, normal non-secure data access, no lock, no QoS.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mN_axi_awvalid``, ``mN_axi_awready``
     - out, in
     - 1
     - Address handshake.
   * - ``mN_axi_awaddr``
     - out
     - 40
     - Line address, 64-byte aligned.
   * - ``mN_axi_awlen``
     - out
     - 8
     - Always 1 (two beats).
   * - ``mN_axi_awsize``
     - out
     - 3
     - Always 5 (32 bytes).
   * - ``mN_axi_awburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``mN_axi_wvalid``, ``mN_axi_wready``
     - out, in
     - 1
     - Data handshake.
   * - ``mN_axi_wdata``
     - out
     - 256
     - Bytes 0 to 31 of the line, then 32 to 63.
   * - ``mN_axi_wstrb``
     - out
     - 32
     - Byte-valid bits of the line at the drain. May be all zero on a beat.
   * - ``mN_axi_wlast``
     - out
     - 1
     - High on the second beat.
   * - ``mN_axi_bvalid``, ``mN_axi_bready``
     - in, out
     - 1
     - Response handshake. ``bready`` is high whenever the core is out of
       reset.
   * - ``mN_axi_bresp``
     - in
     - 2
     - SLVERR and DECERR set the ``werror`` flag of the chunks whose data the
       line held.

The first W beat of a burst is never sent before its AW. A slice has at most
64 writes outstanding without a response, and responses return in issue order
since the ID is shared.

Completion records
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cpl_valid``
     - out
     - 4
     - Valid record slots, filled from bit 0 upwards.
   * - ``cpl_record``
     - out
     - 256
     - Record ``i`` in bits ``64i+63:64i``, record 0 the oldest.
   * - ``cpl_ready``
     - in
     - 1
     - Every valid record is handed over in a cycle with ``cpl_ready`` high.

Records are presented in increasing sequence order. A chunk retires exactly
when its record is handed over, so the oldest unretired chunk advances by the
number of records handed over, up to four a cycle. While ``cpl_ready`` is low,
a set valid bit stays set and its record stays unchanged, and more records may
be added above it. A chunk is complete when all four slices have completed its
fence, which happens only after the write responses of all the lines that held
its data.

.. list-table:: Record fields
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - seq
     - Sequence number.
   * - 21:16
     - resource
     - Descriptor entry of the chunk.
   * - 23:22
     - lane
     - Lane that delivered the chunk.
   * - 24
     - tfault
     - At least one beat was dropped on a translation fault.
   * - 25
     - dfault
     - The descriptor was not valid, and no beat was written.
   * - 26
     - werror
     - A write that held data of this chunk had an error response.
   * - 48:32
     - length
     - Byte length from the header.
   * - others
     -
     - Zero.

APB registers
-------------

The APB port (``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``) is
on ``pclk``. ``apb_pready`` is always high, so every access takes two cycles.
Addresses that are not listed, including unaligned ones, complete with
``apb_pslverr`` and have no effect. Writes to ID and STATUS are ignored without
an error.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4F44_5453.
   * - 0x004
     - STATUS
     - RO
     - Bit 0 BUSY: a command is in progress. Bit 1 CORE_READY: the core is
       out of reset and its side of the bridge is out of APB reset. Bit 2
       ABORTED: the last command was cancelled by a core reset. It clears
       when the next command starts.
   * - 0x008
     - COMMAND
     - WO
     - Bit 0 COMMIT: write the staging registers into descriptor entry
       ``bits[13:8]``. Bit 1 FLUSH: invalidate the micro-TLB. Reads as zero.
   * - 0x020 to 0x03C
     - DESC0 to DESC7
     - RW
     - Staging register, DESCk holds descriptor bits ``32k+31:32k``.

A write to COMMAND with exactly one of COMMIT and FLUSH set, while BUSY is low
and CORE_READY is high, starts the command and sets BUSY. CORE_READY is taken
in the setup phase of the access, as a STATUS read takes it. Any other write to
COMMAND, and a write to DESCk while BUSY is high, completes with
``apb_pslverr`` and has no effect. BUSY falls when the command is done:

- COMMIT is done when the entry is written and every lane's kept copy of that
  entry has been invalidated. A header accepted after BUSY has fallen uses the
  new descriptor.
- FLUSH is done when every micro-TLB entry has been invalidated, a refill that
  was outstanding or waiting for ``tlb_req_ready`` has had its response (which
  is then discarded), and every beat that was translated before the
  invalidation has been written to memory and acknowledged. A beat translated after the flush uses only mappings
  refilled after it.

Crossing
~~~~~~~~

A command crosses to ``clk`` by a four-phase handshake with two-flop
synchronizers. The APB side raises the request with the command held in
``pclk`` flops. The core acts only on a rising request while its acknowledge is
low and the APB side is out of reset, samples the staging register once,
carries out the command and raises the acknowledge. The APB side then drops
the request, the core drops the acknowledge, and BUSY falls. The staging
register has no reset and cannot be written while BUSY is high, so the core
always samples a stable value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two beats of one lane write the same bytes.
     - The later beat's bytes are in memory.
   * - Beats of two lanes write the same bytes.
     - The order between lanes is free. Each byte ends as one of the values
       written.
   * - A descriptor is committed while chunks on it are in flight.
     - A chunk takes the descriptor that its lane holds when the chunk's
       header leaves the lane's header queue, and keeps it for all its beats.
       Headers accepted before BUSY falls may therefore see either, including
       one that waited in the queue behind a descriptor read. Headers accepted
       after BUSY falls see the new one.
   * - A descriptor read of a lane and a commit to the same entry.
     - The scoreboard serves them in arbitration order, and the commit
       invalidates every kept copy after its write, so a copy read before the
       write is not kept.
   * - A refill response and a flush.
     - A refill outstanding or waiting for ``tlb_req_ready`` at the flush is
       marked stale. Its response is accepted and not installed, and the lane
       misses again.
   * - A beat whose slot holds another line.
     - The old line is evicted, and the beat and the younger beats and fences
       of its lane in the slice pipeline are replayed from the lane's queue.
       Other lanes go on.
   * - A beat to a slot that is being drained.
     - The beat is replayed until the drain has read the line and cleared it.
   * - A partial beat onto valid bytes of a bank word that it does not fully
       cover.
     - The line is evicted first, as for a slot conflict.
   * - A chunk's fence and earlier drains of its lane.
     - The fence completes only after the write responses of every drain
       selected before it, queued or buffered ones included.
   * - Retirement and ``cpl_ready``.
     - A chunk retires only in the cycle that its record is handed over.
   * - A beat and a drain of its slice need the same bank pair.
     - The bytes in memory do not depend on which goes first, and the per-lane
       order rules above hold either way. The winner differs between the
       revisions, and so can the order of bursts between lanes and the split
       of lines into bursts (see `Revision B`_).

Resets
------

``rst_n`` alone resets the whole ``clk`` domain: lane front-ends, micro-TLB,
slices, scoreboard and the core side of the APB bridge. The decoders, the
IOMMU port and the AXI fabric ports must be reset with it, because beats,
refills and bursts in flight are lost. The descriptor entries keep their
contents. After the reset the first chunk is sequence number 0 and the lanes
return their credits as described above. A command in progress is cancelled
(BUSY falls and ABORTED is set), unless the core had already finished it, in
which case it may complete normally. A cancelled COMMIT has either written the
whole descriptor or nothing. While the core is in reset every ``clk`` port is
idle (``laneN_credit``, ``tlb_req_valid``, ``tlb_rsp_ready``,
``mN_axi_awvalid``, ``mN_axi_wvalid``, ``mN_axi_bready`` and ``cpl_valid`` are
low from the fourth ``clk`` edge after ``rst_n`` falls). A write to COMMAND
whose setup phase ends at the fourth ``pclk`` edge after ``rst_n`` falls, or
later, completes with ``apb_pslverr``. A write accepted before then is
cancelled.

``presetn`` alone resets the APB side of the bridge: STATUS and the handshake.
The staging registers keep their contents, and descriptors and traffic are
untouched. A command in progress either completes or is dropped, and a COMMIT
never writes a mix of two descriptors. The reset reaches the core side through
two flops of ``clk``, and ``rst_n`` reaches the APB side through two flops of
``pclk``.

.. list-table:: The first access after a reset
   :header-rows: 1

   * - Reset
     - Access
     - What it sees
   * - ``rst_n``
     - APB read of STATUS in the first ``pclk`` cycle after release
     - CORE_READY low, BUSY low. It rises within 4 ``pclk`` cycles.
   * - ``rst_n``
     - APB write of COMMAND before CORE_READY rises
     - ``apb_pslverr``, no effect.
   * - ``rst_n``
     - Lane beat
     - Only after a credit pulse. The first credit comes at most 8 ``clk``
       edges after ``rst_n`` rises.
   * - ``presetn``
     - APB read of DESCk in the first cycle after release
     - The value written before the reset.
   * - ``presetn``
     - APB read of STATUS in the first cycle after release
     - BUSY low, CORE_READY low. CORE_READY rises within 4 ``pclk`` cycles.
   * - ``presetn``
     - Lane beats and completions
     - Unaffected throughout.

Latency and rate
----------------

Cycles are counted in ``clk`` edges: N cycles after a beat's acceptance means
at the Nth ``clk`` edge after the edge that accepted it.

A data beat accepted at a lane port reaches its bank write at most 9 cycles
later when it meets no contention and its chunk needs no divide or descriptor
read. No contention means all of the following, from the beat's acceptance to
its bank write. The beat hits in the micro-TLB. No earlier beat of its lane
waits in the lane FIFO. Its slice queue has a credit for it. No beat or fence
of another lane is ahead of it in its slice, and no drain of its slice
requests a bank pair. The beat can then be held at most once, by the clear of
an earlier drain. You can check the bound at the bank write enable
(``bank_we``) of ``u_sliceN.u_bank_arb``.

At the ports, a line completed by such a beat appears on ``mN_axi_awvalid`` at
most 10 cycles after that beat was accepted, with ``awready`` high. AWVALID
does not wait for the bank write, so this bound says nothing about it. With
``awready`` and ``wready`` high, fewer than 64 writes outstanding and no other
beat written into that slice until WLAST, the line's WLAST transfer comes at
most 13 cycles after the beat was accepted (``FIGURE line_to_wlast_cycles``).
Without a hold it comes 12 cycles after acceptance and 4 after AWVALID, and
the one allowed hold adds a cycle.

With the four lanes streaming 4 KiB chunks to spread addresses, and the fabric
and the completion port never stalling, at least 3 data beats a cycle are
accepted.

A backlog of complete chunks retires at one record a cycle, because each record
takes one read of the single-port metadata macro. When the lanes have stalled
on the scoreboard depth with ``cpl_ready`` low, the ``SB_DEPTH`` waiting
records are all handed over within ``SB_DEPTH`` cycles of the first hand-over,
and ``cpl_valid`` falls to zero at most once before the last of them, while the
record queue refills after the first hand-overs. This holds with ``cpl_ready``
held high while the lanes register the chunks held behind the stall, and with
``cpl_ready`` low in one cycle of every three when no chunk waits behind.

Revision B
~~~~~~~~~~

Revision B changes only the bank-pair arbiter inside each slice
(*osmanthus-dts design plan*, section Late change). No port is added or
changed. The following are the same in both revisions:

* the order and outcome rules of each lane in `Where requests meet`_,
* the bytes in memory after each chunk or flush fence has completed,
* the completion records.

What differs is when a drain reads its line from the banks, and so when its W
beats leave, and how long beats wait in a slice while a drain needs the same
banks. A drain that wins holds S3 and stalls S1, so the round-robin pick can
then take another lane first. The order of bursts on a master, and the way a
lane's beats to one line are split into bursts, can therefore differ between
the revisions. A testbench compares memory images and completion records, not
AXI traces.

Granules 0 and 2 of a line share one bank pair of the slice, and granules 1
and 3 the other. A beat writes one pair, and a drain reads two granules from
each pair. You can keep one pair of a slice busy in every cycle with beats of
even granules only (or odd only) to lines of that slice that hold no other
data, sent from all four lanes at once. The slice of an address is given in
`Staging slices`_.

In the first three cases below no other drain of that slice is in progress,
``awready`` and ``wready`` are high, and fewer than 64 writes are outstanding.
The figures count from the cycle in which ``mN_axi_awvalid`` rises for the
line to the cycle of its WLAST transfer.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Case
     - Revision A
     - Revision B
   * - A full line is drained while beats keep one of its bank pairs busy in
       every cycle.
     - The drain reads the pair only in cycles that the stream leaves free,
       so WLAST waits for the stream.
     - The drain wins its fifth arbitration on the pair. WLAST comes at most
       12 cycles after AWVALID (``FIGURE starved_aw_to_wlast_cycles``).
   * - A conflict eviction is drained under the same stream.
     - As for a full line.
     - The eviction goes ahead of the new writes to its banks. WLAST comes at
       most 4 cycles after AWVALID (``FIGURE evict_aw_to_wlast_cycles``).
   * - A line is drained without contention.
     - WLAST comes 4 cycles after AWVALID.
     - The same.
   * - A conflict eviction waits in the drain queue behind a full line,
       under the same stream.
     - As for a full line.
     - The drains ahead of the eviction also go ahead of the new writes to
       their banks, so no read of theirs is refused while the eviction waits.
   * - A partial beat onto valid bytes of a bank word evicts its own line
       under the same stream.
     - As for a full line.
     - As for a full line. Only a slot conflict gives an eviction priority.
   * - A beat meets no contention, and its chunk needs no divide or
       descriptor read.
     - The bounds of `Latency and rate`_, to the bank write, to AWVALID and
       to WLAST.
     - The same (``FIGURE line_to_aw_cycles``,
       ``FIGURE line_to_wlast_cycles``).

Under contention a beat can stay longer in its slice than in revision A, which
shows at the ports only as later lane credits, a later AWVALID or WLAST, and
another order of bursts. A test can
also count, by hierarchical reference to ``u_sliceN.u_bank_arb``, the runs of
cycles with ``write_hold`` high and the runs with ``read_request[p]`` high and
``read_grant[p]`` low. The plan gives their limits in its section Late change.

Scan
----

``scan_en`` selects shift in every flop and clock gate. Chains run from
``scan_in[k]`` to ``scan_out[k]`` and never mix clocks. Reset synchronizers are
not in the chains.

.. list-table:: Chains at the top
   :header-rows: 1

   * - Bits
     - Chains
   * - 3:0
     - slice 0 (``u_slice0``)
   * - 7:4
     - slice 1
   * - 11:8
     - slice 2
   * - 15:12
     - slice 3
   * - 19:16
     - scoreboard
   * - 23:20
     - top, ``clk``
   * - 24
     - top, ``pclk``

Partition ports
---------------

Every signal between the top and a partition is driven by a flop and captured
by a flop, except the AXI and completion ports, which pass from the top's pins
straight to the partition's port flops. Every partition has ``clk``,
``rst_n`` (a synchronous reset driven by a flop of the top), ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``.

Staging slice (``dts_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four lane buses enter every slice. Lane ``L`` uses bit ``L`` of the one-bit
signals and the ``L``-th field of the wide ones.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lb_valid``
     - in
     - 4
     - An entry for this slice's queue of lane ``L``.
   * - ``lb_fence``
     - in
     - 4
     - The entry is a fence. ``lb_data[15:0]`` is the sequence number and
       ``lb_data[16]`` marks a flush fence.
   * - ``lb_addr``
     - in
     - 4 x 34
     - Physical line address ``pa[39:6]``.
   * - ``lb_gran``
     - in
     - 4 x 2
     - Granule ``pa[5:4]``.
   * - ``lb_strb``
     - in
     - 4 x 16
     - Byte enables.
   * - ``lb_data``
     - in
     - 4 x 128
     - Data, or the fence payload.
   * - ``lb_credit``
     - out
     - 4
     - Pulse: one entry of lane ``L``'s queue is free.
   * - ``fd_valid``
     - out
     - 1
     - Pulse: a chunk fence is complete.
   * - ``fd_seq``
     - out
     - 16
     - Its sequence number.
   * - ``fd_error``
     - out
     - 1
     - A write of its lane since that lane's previous fence had an error.
   * - ``fl_done``
     - out
     - 4
     - Pulse: the flush fence of lane ``L`` is complete.
   * - ``m_axi_*``
     - 
     -
     - The AXI4 write master, as ``mN_axi_*``.

The top holds a credit counter for each lane and slice, reset to the queue
depth of 8. A beat goes to one slice, and a fence to all four at once, so a
fence waits for a credit in all four. A queue entry is freed, and its credit
returned, only when its beat or fence passes S2 without being squashed.

A fence of lane ``L`` selects a drain for every line that carries lane
``L``'s mark. Drains are numbered as they are selected, and AW requests are
issued in that order. The fence takes as its ticket the number of drains
selected up to and including its own, and completes when that many write
responses have been received. A flush fence is handled in the same way and
reported on ``fl_done`` instead of ``fd_valid``. It neither reports nor clears
the lane's write error. A data beat with no byte enable set passes S2 and writes
nothing.

Scoreboard (``dts_scoreboard``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rg_valid``
     - in
     - 4
     - Pulse: lane ``L`` registers a chunk. One at a time per lane.
   * - ``rg_seq``, ``rg_resource``, ``rg_length``
     - in
     - 4 x 16, 4 x 6, 4 x 17
     - The chunk's header fields.
   * - ``rg_done``
     - out
     - 4
     - Pulse: the registration of lane ``L`` is written. The lane may then
       send its next one.
   * - ``st_valid``
     - in
     - 4
     - Pulse: lane ``L`` reports status flags of a chunk.
   * - ``st_seq``, ``st_flags``
     - in
     - 4 x 16, 4 x 2
     - Sequence number, and flags (bit 0 ``tfault``, bit 1 ``dfault``) that
       are ORed into the chunk's status. A lane reports them before it sends
       the chunk's fence.
   * - ``fd_valid``, ``fd_seq``, ``fd_error``
     - in
     - 4, 4 x 16, 4
     - Fence completions of slices 0 to 3.
   * - ``dr_valid``, ``dr_index``
     - in
     - 4, 4 x 6
     - Pulse: lane ``L`` reads a descriptor entry. One at a time per lane.
   * - ``dr_rsp_valid``, ``dr_rsp_data``
     - out
     - 4, 256
     - Pulse: the descriptor for lane ``L``.
   * - ``dw_valid``, ``dw_index``, ``dw_data``
     - in
     - 1, 6, 256
     - Pulse: write a descriptor entry. One at a time.
   * - ``dw_done``
     - out
     - 1
     - Pulse: the entry is written. A read served after the write returns the
       new value.
   * - ``retire_seq``
     - out
     - 16
     - Sequence number of the oldest unretired chunk.
   * - ``cpl_valid``, ``cpl_record``, ``cpl_ready``
     - out, out, in
     - 4, 256, 1
     - The completion port, as at the top.

A chunk retires once it is registered, all four of its fence bits are set and
its record has been handed over. Fence completions and status reports for a
chunk may arrive before its registration. An entry is cleared when its chunk
retires and by ``rst_n``.
