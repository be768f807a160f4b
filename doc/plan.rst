osmanthus-dts design plan
=========================

osmanthus-dts is the decompress-to-tiled scatter engine of a console SoC. It
takes decompressed data from four decoder lanes and writes it into tiled
surfaces in GPU memory. Each lane delivers a chunk as one header beat and a run
of 128-bit data beats. The top turns the linear offset of every beat into a
tiled virtual address, translates it in a shared micro-TLB and sends it across
a 4x4 crossbar to one of four staging slices. A slice combines beats into
64-byte lines and writes them out on its own AXI4 master. The scoreboard
tracks every chunk in flight and retires it in sequence order as a completion
record once memory has acknowledged all of its data. Software programs the
resource descriptors over APB.

The design is built in ASAP7 for 1.125 GHz and holds about 112,000 cells and 26
SRAM macros. What is seen at the ports and in the registers is specified in
*osmanthus-dts interface*, and this plan does not repeat it. The plan gives the
structure behind those ports, the floorplan and clocking, and the derivation of
the main sizes and margins. If you change a unit, check its derivation here
first.

Levels and modules
------------------

The design is hardened in three levels. The names in the first three columns
are used by the sign-off limits and must not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
     - First synthesis
     - Submodules
   * - Staging slice
     - ``dts_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 cells, 6 macros each
     - 32,362 cells each
     - ``dts_slice_queue``, ``dts_bank_arb``, ``dts_slice_drain``,
       ``dts_slice_fence``
   * - Scoreboard
     - ``dts_scoreboard``
     - ``u_scoreboard``
     - 18,000 cells, 2 macros
     - 24,972 cells (``SB_DEPTH`` 256)
     - ``dts_sb_entries``, ``dts_sb_retire``, ``dts_sb_arbiter``,
       ``dts_sb_decoder``
   * - Top
     - ``osmanthus_dts``
     -
     - 14,000 cells of its own
     - 49,823 cells of its own
     - ``dts_lane_frontend`` (with ``dts_fe_fifo``, ``dts_divider``,
       ``dts_fe_stepper``), ``dts_lane_xlate``, ``dts_lane_bus``,
       ``dts_tlb``, ``dts_apb_bridge``

Both partitions run on ``clk`` alone. Every crossing between ``pclk`` and
``clk`` is inside the top, in ``dts_apb_bridge``. Every signal that crosses a
partition boundary is launched by a flop and captured by a flop, so a flat
timing path across the hierarchy is register to register with one top-level
wire in between. The fence completions of a slice are captured by a flop of the
top beside that slice and launched again towards the scoreboard. The AXI and
completion ports are the exception. They pass from the top's pins straight to
the partition's port flops.

Sizes and field positions that the RTL shares are in ``rtl/dts_pkg.sv``. The
one sizing parameter is ``SB_DEPTH``, the number of scoreboard entries, which
is 128 (see `Scoreboard depth`_). The synthesis figures come from run
``synth-1`` and include scan flops, clock gates and buffers.

Data path
---------

A data beat passes through four stages in the top and four in the slice before
its bank write.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Module
     - Work
   * - L0
     - ``dts_fe_fifo``
     - Capture the beat from the port into the lane FIFO. A header is decoded
       as it arrives and starts its descriptor read here if no older header
       waits and the lane holds no valid copy of that resource.
   * - L1
     - ``dts_lane_frontend``
     - Pop the FIFO, step the coordinates and register the tiled virtual
       address. The lane credit is returned in the next cycle.
   * - L2
     - ``dts_lane_xlate``
     - Look up the micro-TLB, drop faulted beats, hold a miss until its
       refill, and register the physical address.
   * - L3
     - ``dts_lane_bus``
     - Select the slice, check the slice's queue credit and register the lane
       bus that drives all four slices.
   * - S0
     - ``dts_slice_queue``
     - Write the entry into that lane's input queue. The free entry at the
       write pointer loads the lane bus every cycle and ``lb_valid`` only moves
       the pointer, so the long wire from the top ends directly on the entry
       flops.
   * - S1
     - ``dts_slice``
     - Pick a lane queue in round-robin order, compute ``slot_of`` and read
       the slot's tag and byte-valid rows.
   * - S2
     - ``dts_slice``
     - Merge the regfile read data with the forwarded writes, compare the
       tag, check the bank words, and decide write, replay or drain. A beat
       that passes frees its queue entry.
   * - S3
     - ``dts_slice``, ``dts_bank_arb``
     - Drive the bank address and write the two banks of the beat's pair,
       and write the tag and byte-valid rows.

Cycles are counted as in the interface, in ``clk`` edges after the edge that
accepts the beat at the lane port (L0). S0 writes the queue entry at the
fourth edge, and S3 writes the bank at the seventh (S0 + 3). If the beat
completes its line, the drain is selected at S2 and ``m_axi_awvalid`` is high
at the eighth edge (S0 + 4). With ``awready`` and ``wready`` high, WLAST is
transferred at the twelfth. The interface allows 9 cycles to the bank write,
10 to AWVALID and 13 to WLAST for a beat that meets no contention and no
divide. The one cycle spare on WLAST is kept for the S3 hold (see
`Bank-pair arbiter`_), so no register may be added to this path.

Bank read data goes straight into the drain's line buffer. Regfile read data
feeds the S2 compare directly. The macros' clock-to-output is 218 ps in their
typical view, 240 ps with the 10% derate, which leaves about 550 ps of logic in
S2 once uncertainty, setup and skew are taken off.

Lane front-end
~~~~~~~~~~~~~~

The top holds four identical lane front-ends. A header carries the sequence
number, the resource number, the start offset and the byte length of a chunk of
up to 64 KiB. When the header is popped, the front-end holds a registration
for the scoreboard (``rg_`` port) and starts the divide as soon as it has the
descriptor. The registration is sent once the chunk lies within ``SB_DEPTH``
of ``retire_seq`` and the lane's previous registration has been written. The
chunk's data beats wait for it, so a lane that runs too far ahead stalls with
its FIFO full.

Each front-end keeps the last descriptor that it read, with its resource number
and a valid flag. It reads the scoreboard's copy (``dr_`` port) only when the
resource differs or the copy is not valid. When a descriptor commit has written
its entry, the APB bridge sends the entry number to every lane, and a lane that
keeps that entry drops its copy. A read that was in flight during the commit is
used by the chunk that asked for it but is not kept. The bridge acknowledges
the commit only after this, so a header accepted after BUSY falls always reads
the new descriptor.

The start offset is divided by the row pitch once for each chunk, with the
radix-2 non-restoring recurrence of *A Suite of Division Algorithms for Posit
Arithmetic*, section III.A (Algorithm 1). Each quotient bit comes from the sign
of the partial remainder and no restoring step is needed between iterations,
as described in *A New Compact Triangular Array Division Architecture Using
Newton-Raphson Algorithm*, section 2.A. The multiplicative methods compared in
*Comparative study of single precision floating point division using different
computational algorithms*, section 3, were not chosen because the front-end
has no multiplier and needs the exact remainder.

Start and pitch are multiples of 16 bytes, so ``dts_divider`` works in beats
and divides 28 bits by 20 bits. It does two iterations in a cycle, not the four
that the architecture planned: four in series missed 888 ps at SS by 195 ps,
and four with every outcome formed in parallel by 71 ps at over 6,000 cells a
divider, both before placement. The chunk-start time lost is won back by the
skip below, and the workload rate is measured with it. Each cycle
forms every outcome of its two add-or-subtract choices from the registered
partial remainder, with precomputed odd multiples of the pitch, and the signs
then select one, which leaves one adder in the cycle. The leading iterations
whose dividend bits lie below the pitch give zero quotient bits, so they are
skipped by loading those bits as the partial remainder. The skip is taken in
whole cycles and never passes the tap iteration below. One more cycle restores
a negative final remainder. A divide therefore takes at most 15 cycles, and one
cycle less for every two iterations skipped.

The quotient gives the surface row and the remainder the beat within the row.
The offset of the first tile band, ``(row >> tile_h) * pitch * 2^tile_h``,
also comes from the divider without a multiplier. The divider keeps the
partial remainder that stands ``tile_h`` iterations before the end, which is
the remainder of ``start >> tile_h`` by the pitch. The band offset is then the
start with its low ``tile_h`` bits cleared, less that remainder shifted back up
by ``tile_h``. The base, the start and that term are summed in one three-input
add.

``dts_fe_stepper`` then steps the coordinates by one beat for every data beat.
The column wraps at the pitch, the row within the tile band counts up to
``2^tile_h``, and the band base then grows by ``pitch * 2^tile_h``. The tiled
address of the interface is the band base plus the tile column, the row in the
tile and the column in the tile, which occupy separate bits and are merged
without an adder.

L2 is the flop stage behind the micro-TLB lookup and holds one beat, with a
one-beat skid entry ahead of it. ``va_ready`` is the skid entry's free flag, a
flop, so the L3 credit check and L2's stall never reach the front-end FIFO in
the same cycle. A beat passes straight into an open stage and waits in the
skid entry only when the stage is held, so the unstalled latency is unchanged.
The lookup and the faulted-page check are made as a beat enters the stage, and
the front-end hands over the next beat's page number from the input of its
output register, so the lookup starts at a flop. A beat whose page misses waits in L2 for its refill. A
faulted page is held in the lane's faulted-page register until the chunk's
fence arrives, and a beat to that page, or a beat of a chunk whose descriptor
is not valid, is dropped as it is taken into L2. When the fence of a chunk with
either fault leaves L2, the ``tfault`` and ``dfault`` flags go to the
scoreboard (``st_`` port), well ahead of any fence completion.

Micro-TLB
~~~~~~~~~

``dts_tlb`` holds 16 fully associative entries of 64 KiB pages, with a lookup
port for each lane and round-robin replacement. Misses are served one refill at
a time on the ``tlb_`` port, in round-robin order between lanes. A refill
releases every lane that waits on its page in the cycle that it is installed.
The fill is not bypassed into the lookup, so a lane that looks up in the
install cycle still misses. The fill therefore stays on offer to waiting lanes
for one more cycle, and the next refill request waits for that cycle. No page
is held twice, and no lane repeats a refill that another lane has made. A
faulted response is never installed, and the faulted page is kept only in the
lane's own register.

A FLUSH command clears every entry at once. A refill that is outstanding, or
still waiting for ``tlb_req_ready``, is marked stale, and its response is
accepted and discarded. Each lane's L2 then sends a flush fence to all four
slices behind the beats that it has already translated. The flush fence waits
behind a translated beat or chunk fence in L2, but overtakes a beat still
waiting there for its refill, which is then translated with mappings from after
the flush. Its payload has ``lb_data[16]`` set and ``lb_data[15:0]`` zero. The flush is done when the stale response has
arrived and all 16 ``fl_done`` reports (four lanes in four slices) are in. By
then every beat translated with an old mapping has been written and
acknowledged.

Crossbar
~~~~~~~~

The crossbar has no logic of its own. Each ``dts_lane_bus`` registers one lane
bus at L3 and drives it to all four slices, with a valid for each slice. The
slice is chosen by ``slice_of`` and the slot within the slice by ``slot_of``,
both in ``dts_pkg``. They XOR line address bits so that surfaces with
power-of-two pitches spread over all slices and slots. ``slice_of`` uses only
physical address bits 6 to 13, which lie inside the page offset.

Each slice holds an input queue of 8 entries for each lane, and the top holds a
credit counter for each lane and slice. A queue entry is freed, and its credit
returned on ``lb_credit``, only when its beat or fence passes S2 without being
squashed. A chunk-end fence or flush fence goes to all four slices in the same
cycle, in order with that lane's beats, so it waits for a credit in all four
queues.

Staging slice
~~~~~~~~~~~~~

A slice holds 128 direct-mapped line slots of 64 bytes. The line data sits in
four 256x64 banks. One 128x64 regfile holds each slot's line address (34 bits)
with a mark for each lane that wrote into it, and the other holds the 64
byte-valid bits. The regfiles have no reset and are not swept after it. The
slice keeps a written flag, a busy flag and the lane marks of every slot in
flops instead, and a slot that was never written since reset is taken as
empty.

Each lane queue has a write, an issue and a retire pointer. At S1 the lane
arbiter picks a lane with an unissued entry in round-robin order and reads the
rows of its slot. An entry is retired, and its credit returned, when it passes
S2 without a squash. A squash sets the lane's issue pointer back to its retire
pointer, so the squashed entry and every younger one of that lane are issued
again, and it also cancels that lane's S1 pick in the same cycle. The lane
issues again from the next cycle. Other lanes go on.

At S2 the beat sees the slot's tag, lane marks and byte-valid bits. The view is
built in a fixed order:

1. the regfile read data,
2. the last regfile write, by a beat or by a drain clear, which was made on the
   same clock edge as this beat's read and so is missing from the read data,
3. the write of the beat now in S3, which has not yet been made.

Each step applies its write's bit mask, and also its tag when the write
allocates. The regfile returns the old data when a row is read and written on
one edge, which is why the second step is needed. It covers a write made two
beats earlier, when an unrelated beat sits in S3 between them. The slot
matches for both steps are taken at the read and registered, so the compares
stay off the path from the regfile outputs. While S3 holds (see
`Bank-pair arbiter`_), the S2 beat reads its own slot again, and the next cycle
applies the same steps to that read, which gives the view that a stored copy
would give.

The beat then takes one of the following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Outcome
     - Condition and action
   * - Write
     - The slot is empty or holds the beat's line. The beat goes to S3, which
       writes its bank words, ORs its strobes into the byte-valid row and sets
       its lane mark. A beat into an empty slot writes the tag as well.
   * - Write and drain
     - As above, and the line becomes full. The drain is selected at once, and
       the S3 write itself clears the slot's byte-valid bits and lane marks.
   * - Evict
     - The slot holds another line, or the beat partly covers a bank word
       that holds valid bytes it does not write, and the drain queue has room.
       The old line is selected for a drain and the beat is replayed.
   * - Replay
     - The slot is busy with a drain, or a drain is needed and the drain queue
       is full.
   * - Drop
     - The beat has no strobe set. It retires its entry and writes nothing.

The bank word rule exists because the banks have no byte mask and a word is
always written whole. A slot whose byte-valid bits are all clear is empty,
whatever tag the regfile still holds, and a beat into it allocates and writes
its own tag. Full-line and eviction drains take the tag and byte-valid bits
from the S2 view, so they need no regfile read.

A chunk-end or flush fence waits in S2 until S3 is empty, so that the lane
marks are up to date. S1 stalls while a fence sits in S2, including the cycle
in which it leaves. The fence then selects one drain a cycle for the lowest
slot that carries its lane's mark and is not busy, and uses the regfile read
port to fetch that slot's tag, marks and byte-valid bits. That row needs no
forwarding, because S3 is empty and a clear on that edge can only be for a busy
slot, which the search skips. One cycle after the search comes up empty, from
a registered flag, the fence takes its ticket, passes and retires its queue
entry. A fence that needs a drain while the drain queue is full waits in S2.

The regfile read port goes to the fence search first, then to an S2 beat that
reads its slot again during a hold, then to S1. The search runs only while S1
is stalled behind the fence, so it never takes the port from S1.

Drains
~~~~~~

A slot is busy from the selection of its drain until its last bank read, and
until its clear where the drain needs one. The busy flag is written one cycle
after the selection and compared directly in the meantime. A beat that reaches
S2 for a busy slot is replayed, so a busy slot never gains bytes. The drain
keeps the byte-valid bits that it was selected with, takes WSTRB from them and
clears exactly those bits. A clear also removes every lane's mark of the slot,
so the slot is empty afterwards. A full-line drain has already cleared its slot
in the S3 write, and only eviction and fence drains request the regfile write
port for a clear.

``dts_slice_drain`` holds up to 4 selected drains in selection order, and an
entry stays until both the address channel and the read engine have taken it.
AW requests are issued from this queue in order, ahead of the data when the
fabric allows, through a registered output stage with a one-entry skid
register. ``m_axi_awready`` loads only those flops and never reaches the write
log or the counters. At most 64 writes are outstanding, counted when an
address is taken from the queue. A read engine takes one drain at a time and
reads its four granules, one bank-pair grant each, into the 512-bit line
buffer. On each pair it reads row 0 first, and the buffer is tracked per
granule, so a granule is read as soon as its part of the buffer is free. The
first W beat of a burst waits until its AW has been accepted. All writes use
one AXI ID, so B responses return in issue order.

Two timing facts of the read engine are relied on below. First, a drain
leaves the engine in the cycle of its last bank grant at the earliest, and its
clear is pending from the next cycle, so a clear never starts waiting before
its drain's last bank read. There is one clear register, so the next drain
cannot leave the engine until that clear is done. Second, a line-buffer
granule is released at least 3 cycles after its grant. The bank data is
captured in the cycle after the grant, the granule is ready for W one cycle
later, and the W load in that cycle frees it at the next edge. With
``awready`` and ``wready`` high, an uncontended drain taken in cycle ``t``
therefore reads its line in ``t+1`` and ``t+2`` and transfers WLAST in
``t+5``.

Drains are numbered as they are selected. A fence takes as its ticket the
number of drains selected up to and including its own, so drains that were
selected earlier and still wait in the queue or in the line buffer are covered.
``dts_slice_fence`` keeps up to 8 fences in ticket order. In each cycle it
either completes the oldest fence, when the count of B responses has reached
its ticket, or counts one more B response, never both. It then reports
``fd_valid`` for a chunk fence or ``fl_done`` for a flush fence. The lane marks
of every issued write are logged, and an error response sets ``fd_error`` on
the next chunk fence of each lane that the line held data for. Because a
response is counted only while the oldest fence still waits, the error of a
later drain never reaches an earlier fence. A flush fence neither reports nor
clears a lane's error.

Bank-pair arbiter
~~~~~~~~~~~~~~~~~

A beat at granule ``g`` writes banks ``2(g mod 2)`` and ``2(g mod 2)+1`` at row
``{slot, g/2}``, so it needs one bank pair. The pairs (banks 0 and 1, banks 2
and 3) are arbitrated separately in ``dts_bank_arb``, which also produces the
hold and the chip enable, write enable and address of all four banks. In
revision A the S3 write wins its pair, and a drain read is granted on each
pair that the write leaves free.

The regfile write port is shared by S3 and the drain clear. A clear is pending
(``clear_valid``) from the cycle after its drain leaves the read engine, and it
takes the port in the first pending cycle with S3 empty. In its third pending
cycle it is forced (``clear_urgent``) and takes the port anyway, and S3 holds
its beat for that cycle, which also stalls S1 and S2. The next clear becomes
pending only after this one is done and then waits again, so in revision A two
holds never come back to back. Revision B adds a pair won by a drain as a
second cause of the same hold in ``dts_bank_arb`` (see `Late change`_).

The arbiter, the bank address mux and the wire to the macro address pins must
close in one cycle. This path is synthesized and placed alone early.

Scoreboard
~~~~~~~~~~

The scoreboard holds ``SB_DEPTH`` entries in flops, indexed by the low bits of
the sequence number. An entry has a registered flag, a fence-done bit for each
slice and the status flags ``tfault``, ``dfault`` and ``werror``. Fence
completions and status reports may arrive before the registration. A chunk is
done when it is registered and all four fence bits are set.

Registrations wait in a holding register for each lane and are written into
the metadata macro in round-robin order. The registered flag of the entry is
set one cycle after the macro write, because the arbiter, the index select and
the entry decoder do not fit in one cycle together, and ``rg_done`` pulses with
the flag. Completion records come from an 8-entry queue that prefetches chunk
metadata from the metadata macro in sequence order, for registered entries
only. The registered flag of the next entry to prefetch is looked up a cycle
early, and a registration whose flag is not yet set is bypassed onto that
lookup. Up to four records stand in the record slots that drive ``cpl_valid``
and ``cpl_record``, and a slot keeps its record and status until it is handed
over. A chunk retires when its record is handed over, and the retire pointer
advances by the number handed over, up to four in a cycle. The entries of a
retired run are cleared one cycle after the hand-over. A registration, fence or
status write to an entry wins over that clear, because it can only belong to
the next lap.

The retire loop must close in one cycle and is synthesized and placed alone
early. The done and status bits are packed in groups of 16 entries. Twelve
entries from the retire pointer are read for both possible next pointers,
with and without a hand-over, and registered a cycle ahead, so the select over
``SB_DEPTH`` entries is outside the loop. A sample can be one cycle old, which
is safe because done and status bits only rise until their chunk retires. The
pointer's queue slot and its 16-entry group are kept one-hot, so no decoder or
incrementer sits in front of the selects. Both outcomes are built ahead of
``cpl_ready``, which drives only the last 2:1 select in front of each flop. The
candidates carry a keep attribute, so synthesis cannot merge the port back
into the loop.

The metadata macro is single-port. Prefetch reads win over registration writes
while fewer than four records are queued, and writes win otherwise. While a
backlog of finished chunks drains, ``rg_done`` can therefore wait up to about
``SB_DEPTH`` cycles. Descriptor reads of the lanes and descriptor writes from
the APB bridge share the descriptor macro in round-robin order. Read data
returns two cycles after the grant, and ``dw_done`` one cycle after the write,
so a read granted before the write answers no later than ``dw_done``.

The entry array takes its reset from a local flop, one cycle after the
partition's ``rst_n``, because the reset cannot reach all of its flops in one
cycle. The input capture flops cover the extra cycle. Both macros are kept
idle while the scoreboard is in reset.

APB bridge
~~~~~~~~~~

``dts_apb_bridge`` runs its registers on ``pclk``: ID, STATUS, COMMAND and the
256-bit descriptor staging register. The address is decoded in the setup phase,
and ``apb_prdata`` and ``apb_pslverr`` come from flops loaded then, so no path
runs from an APB input to an APB output. Writes to ID and STATUS are ignored
without an error, and an unlisted or unaligned offset gives ``apb_pslverr``.

A COMMIT or FLUSH crosses to ``clk`` by a four-phase request and acknowledge,
each through a ``dts_sync`` two-flop synchronizer. The core side acts only on a
request that rose while its acknowledge was low and while the APB side is out
of reset. It samples the staging register once, carries out the command and
raises the acknowledge. A COMMIT writes the entry, waits for ``dw_done`` and
then invalidates the lanes' kept copies. A FLUSH waits for the micro-TLB to
report done.

The staging register and the held command and entry flops have no reset and
cannot be written while a command is in progress, so the core always samples a
stable value, even if ``presetn`` falls meanwhile. A command whose APB side is
reset finishes its core work without an acknowledge. A core reset during a
command cancels it on the APB side, and STATUS then shows ABORTED. After a core
reset the core's ready flag stays low until its echo from the ``pclk`` side has
come back. A reset of a few ``clk`` cycles can fall between two ``pclk``
edges, and without the echo the APB side would never see it and never cancel
its command. The synchronizers that bring the ready flag and the acknowledge to
``pclk`` have no reset, so for a few ``pclk`` edges after ``presetn`` falls
they still hold the core's state from before. The APB side takes both as low
while its own reset is asserted, so a COMMAND written in the first cycle after
release is refused with ``apb_pslverr`` rather than accepted and dropped.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Count
     - Wrapper
   * - Line data, banks 0 to 3
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per slice
     - ``dts_ram_256x64``
   * - Slot line address and lane marks
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 per slice
     - ``dts_regfile_128x64``
   * - Byte-valid bits
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1 per slice
     - ``dts_regfile_128x64``
   * - Chunk metadata
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1 in the scoreboard
     - ``dts_ram_256x64``
   * - Resource descriptors
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1 in the scoreboard
     - ``dts_ram_64x256``

That makes 24 macros in the slices and 2 in the scoreboard. Every macro has its
pins on the left edge on M4, and every wrapper reads with a latency of one
registered cycle.

Row ``{s, h}`` of banks 0 and 1 holds granule ``2h`` of the line in slot ``s``,
and the same row of banks 2 and 3 holds granule ``2h+1``. The banks and the
scoreboard macros are single-port, so each takes one read or one write in a
cycle. The regfiles have one read and one bit-masked write port. In the slice
the write port is shared by S3 and the drain clears, and the read port by S1,
the fence search and an S2 beat that reads its slot again during a hold. The metadata row holds the record fields that come from
the header (sequence number, resource, lane and length), and the status flags
come from the entry flops. The descriptor row holds one descriptor.

Both scoreboard macros are kept idle while the scoreboard is in reset, because
the descriptors must survive a core reset. The kit's models of
``fakeregfile_128x64`` and ``fakeram7_64x256`` do not fit, so the project has its
own simulation models in ``sim/``, and the kit's OR-write in ``fakeram_256x64``
is corrected there. The macros have typical Liberty views only. Timing derates
them by 10%, and every figure that rests on these views (macro delays, setup
and the S2 margin above) is an estimate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 888 ps (1.125 GHz)
     - Everything except the APB side of the bridge
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB registers and the request side of the handshake

Timing is closed at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF. The
uncertainty is 25 ps for setup and 8 ps for hold. There are two modes. In
``func`` the clocks run as above and ``scan_en`` is low. In ``shift`` every
clock runs at 10 ns and ``scan_en`` is high.

Clock gates are inserted by synthesis. Yosys ``clockgate`` maps register
enables onto ``ICGx1_ASAP7_75t_R``, with its test enable on ``scan_en``. The
RTL instantiates no clock gate.

Clock trees are built by the project's own hooks at each level
(``flow/scripts/cts_prepare.tcl`` before the tree, ``cts_attach.tcl`` after
it), with the clock wire RC taken from M5, the layer that the tree uses. The
platform's default of 51 ohm/um overstates M5 by more than twice.

- Each partition's tree is balanced to its own clock pin.
- SRAM clock pins are disconnected before the tree is built and hung on the
  register tree afterwards, on the nearest leaf, or on a buffer of their own
  beside that leaf when its driver is more than 20 um away. Left on a
  separate macro tree, the macros would be clocked well ahead of their flops,
  and hold repair would run out of buffers.
- After the tree the constraints are read again with the tree built, so that
  the port budgets count from the mean clock arrival, and setup and hold are
  repaired at both corners. ``scan_en`` is timed from the mean arrival too,
  and the HB delay cells are allowed for hold repair. Timed from the ideal
  edge, every scan-enable pin asked for the whole insertion delay as hold,
  and the first scoreboard tree ran out of hold buffers
  (*Clock tree and routing of dts_scoreboard*).
- The top's tree and the partitions' branches are described under *The top's
  clock distribution* below.
- The tree's double-spacing rule is taken off each clock port's own net,
  because the pins beside a clock pin stand one track away.

The top's clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers and the partitions' registers must see the clock edge
together, and as early as the floorplan allows, because the 5% derate falls on
the whole part of a launch or capture path that the two clock paths do not
share. Each 100 ps of insertion saved returns about 10 ps of setup on every
path between the levels. A partition's own tree sets the floor. A slice's
registers sit 354 ps behind its clock pin at SS, the midpoint of its final
view's clock-tree arcs (324 and 385 ps), and the scoreboard's
SCOREBOARD_INSERTION.

The clock pin is on the north edge, at x = 215.9 um, midway between the
scoreboard's clock pin (x = 6.9 um, on the scoreboard's south edge) and slice
3's (x = 425.0 um). The farthest partition pins then lie 287 um of wire from
the port, a 78 um drop to the row of partition pins and 209 um along it. On the
west edge, where it stood before, slice 3's pin was about 430 um away.

.. list-table:: Distribution at the top
   :header-rows: 1

   * - Part
     - Structure
   * - Trunk
     - A BUFx24 (SLVT) at the port and one at the foot of the drop, then east
       and west along the row of partition pins, with a buffer at most
       150 um apart and one above each pin. Estimated on M5, each stage takes
       about 40 ps at SS, so the partition pins see 215 to 270 ps.
   * - Partition branches
     - Each partition pin hangs on the trunk next to it. Delay buffers (BUFx24,
       about 25 ps at SS) go ahead of a pin only where its registers would
       arrive before the latest partition's.
   * - Register tree
     - The clock tree builder's H-tree (SLVT buffers) hangs on the foot of the
       drop, so that the port's buffer and the drop are common to every path.
       Clock gates with more than 32 registers, or registers wider than
       40 um (width plus height), get a copy for each such group, placed at
       its middle, so each copy drives a compact local tree. A tree net with
       five or more buffer loads over more than 80 um (width plus height)
       gets a second driver from the same parent, each driving half of the
       loads from halfway to their middle, which keeps the levels as built.
   * - Line-up
     - Delay buffers between the drop and the register tree bring the top's
       registers' mean to the partitions' registers, at SS on placement
       estimates. A balance step after the first global route
       (``clock_balance.tcl``, which moves whole branches) is in the flow but
       off, since on cts-7's routes it took setup at SS from -404.2 to
       -577.6 ps.

Without its delay buffers the register tree reaches the registers about 400 ps
after the port at SS on placement estimates, so the partitions' trunk, not the
top's tree, sets the insertion: 215 to 270 ps at their pins plus their own
trees gives 570 to 620 ps, above the 550 ps of the targets. The tree was tried
in four forms on the same placement, with the partitions' views from their
clock trees (trials c1, c5, c4 and c2 of *Clock tree and global route of
osmanthus_dts*, SLVT buffers, placement estimates, SS):

.. list-table:: Clock gates and the top's registers
   :header-rows: 1

   * - Clock gates
     - Gates and copies
     - Tree alone, mean
     - Registers, 5th to 95th percentile after the line-up
   * - Split into groups of 32 registers within 40 um
     - 908
     - 379 ps
     - 666 to 698 ps (32 ps)
   * - Split into groups of 64 within 60 um
     - 521
     - 392 ps
     - 633 to 687 ps (54 ps)
   * - Split into groups of 128 within 80 um
     - 334
     - 398 ps
     - 619 to 688 ps (69 ps)
   * - Not split, each gate at the middle of its registers
     - 129
     - 408 ps
     - 650 to 701 ps (51 ps)

A whole gate over registers spread across a lane drives a deep local tree, so
the copies do not add a stage. They replace the upper levels of that local
tree, and the finest split gives both the earliest and the tightest arrivals.

Global routing adds 40 to 60 ps to these estimates. Routed once before its
balance (grt-7q), the tree put the partition pins at 247 to 304 ps and the
top's registers at 614 to 765 ps (mean 657 ps) at SS, against 630 ps for the
partitions' registers. Reaching 550 ps therefore needs the trunk to the
farthest partition pins to be about 100 ps faster at SS, not a change in the
register tree.

The targets, held by ``scripts/targets.sh`` at SS, are a spread of the top's
registers within 44.4 ps (the port-register skew that sign-off allows, 5% of
the period), their mean within 30 ps of the partitions' registers, and a mean
insertion of 550 ps or less. Clock slew is held to 60 ps at TT on every clock
pin. The script reads placement estimates after the tree, global-route
parasitics after global routing (``ESTIMATE_PARASITICS=grt``) and the
extracted parasitics of the routed database.

Closure on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final report of each level sources ``flow/scripts/eco_close.tcl`` on the
routed and filled database before it writes ``6_final``. It extracts the block
in a session of its own, because extraction drops the router's patches, and
reads the parasitics at SS and FF. It then changes only threshold voltages,
which keep footprints and pins, so placement and routing stand as they are.

- SLVT cells whose pins keep 40 ps of setup slack go to LVT, those with the
  most slack first, until SLVT is at 33% of the cells.
- Cells on hold paths under 10 ps go one threshold up (SLVT to LVT, LVT to
  RVT) where their setup slack stays above 20 ps.
- Cells on clock nets are never swapped.

An incremental route of new hold buffers inside the same session began the
detailed route again from scratch and was dropped. Hold buffers are placed by
the repair after the tree and after global routing.

Resets
------

``rst_n`` and ``presetn`` are each synchronized by a ``dts_reset_sync``, the
only flops with an asynchronous clear. They are kept out of the scan chains.
The synchronized ``rst_n`` is fanned out from flops. Each partition gets it one
flop after the synchronizer, as a synchronous reset, and the slices register
it twice more inside. The top's own units leave reset two cycles after the
partitions, so the first registration and the first lane bus entry never meet
a partition that is still in reset. Assertion is not delayed in this way.

Each synchronized reset also reaches the other domain through a plain
``dts_sync`` of that domain's clock, so no synchronous logic is cleared at an
arbitrary point in its cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Cleared
     - Kept
   * - ``rst_n``
     - Lane front-ends with their kept descriptors, micro-TLB, lane bus
       credits, slices (queues, slot flags, drains, fences), scoreboard
       entries and pointers, and the core side of the bridge.
     - Descriptor and regfile contents, the staging register and the APB
       side registers.
   * - ``presetn``
     - STATUS and the APB side of the handshake.
     - The staging register, the held command, the descriptors and all
       ``clk`` traffic.

``rst_n`` must be applied together with the decoders, the IOMMU port and the
AXI fabric, because beats, refills and bursts in flight are lost. After it the
lane front-ends return their credits one a cycle and the first chunk is
sequence number 0. What each reset alone shows at the ports, and what an access
in the first cycle after it sees, is given in *osmanthus-dts interface*,
section Resets.

Scan
----

Every flop except the reset synchronizers is a scan flop, and every level has
``scan_en``, ``scan_in`` and ``scan_out``. Flops are swapped to their scan
twins by a scripted step before floorplan, and chains are stitched by location
after global placement and balanced in length. Each partition has four chains,
and the top has four on ``clk`` and one on ``pclk``. No chain mixes clocks, and
no chain ends on the first stage of a synchronizer. In the RTL the scan outputs
are tied low until stitching. A flop added by the late change joins an
existing chain of its slice.

Floorplan
---------

The outlines below come from cell-area estimates (a scan flop 0.36 um2, an
average logic cell 0.08 um2, about 7,000 flops in a slice, most of them in the
lane queues, and 3,000 in the scoreboard). They are replaced by the figures of
the first synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Macros
     - Core
     - Utilization
     - Outline
   * - Slice
     - 3,560 um2
     - 3,370 um2
     - 13,300 um2
     - 52%
     - 73 x 183 um (1:2.5)
   * - Scoreboard
     - 2,280 um2
     - 2,260 um2
     - 8,400 um2
     - 54%
     - 130 x 65 um (2:1)
   * - Top
     - sparse
     - 5 partitions
     - 118,000 um2
     -
     - 435 x 272 um (1.6:1)

The top's outline follows from the slices. Four slices of 73 um with three
12 um channels make a row 328 um wide and 183 um tall, about 1.8:1 by itself.
A 1.6:1 top therefore needs a strip along the north edge and also a column
along the west edge. The height stacks a 10.8 um strip for the AXI port
buffers, the slices, a 12 um channel and the 65 um scoreboard, about 272 um
with the core margins. The width is 1.6 times that, about 435 um, and the west
column takes what the row leaves, about 93 um. No channel between partitions
may be wider than 12 um. The flow computes this outline from the partitions'
abstracts, so it follows the synthesized sizes.

The partitions came out larger than estimated. In the first placement of the
top (run ``place-1`` of ``osmanthus_dts``, ``SB_DEPTH`` 256) the slice is
86.0 x 211.7 um and the scoreboard 146.9 x 74.5 um, which makes the top
498.1 x 311.0 um (1.6:1) with a west column 115.6 um wide.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below is fixed at RTL freeze. It follows from the partitions'
floorplans at their utilization targets (slice 51.4% at the floorplan and 52.1%
placed, scoreboard 54%), with ``SB_DEPTH`` 128, and the flow derives it again
from the partitions' abstracts (``flow/scripts/top_outline.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Aspect (width to height)
   * - Slice
     - 84.941 x 209.113 um
     - 17,762 um2
     - 1:2.46
   * - Scoreboard
     - 131.704 x 66.932 um
     - 8,815 um2
     - 1.97:1
   * - Top
     - 480.384 x 300.240 um
     - 144,230 um2
     - 1.60:1

At the top the slices stand 96.768 um apart (224 sites), which leaves
channels of 11.827 um. Slice 0 starts at x = 103.680 um, so the west column is
102.6 um wide, and the scoreboard ends at x = 133.0 um, west of slice 0's lane
pins, which start at 137.7 um.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region of the top
     - Contents
   * - South row
     - The four slices from west to east, slice 3 against the east edge, each
       above its own AXI pins, all in orientation R0.
   * - North-west corner
     - The scoreboard, against the west edge where the completion pins are.
   * - West column
     - The APB bridge and the refill port's registers, under the scoreboard,
       with the APB, refill, reset and scan pins, so those wires do not cross
       the scoreboard.
   * - North strip
     - The lane front-ends and the micro-TLB, east of the scoreboard and under
       the lane pins, with the clock pin among them. The rest of the strip
       carries the lane buses and their repeaters.
   * - Lane bus band
     - The lane bus registers of all four lanes, in a band 24 um high above
       the middle two slices (from the middle of slice 1 to the middle of
       slice 2), where each bit's four branches to the slices are about equal.

Global placement alone puts the whole micro-TLB in the west column, pulled by
the refill pins, about 170 um from the lanes' lookups (run grt-9). Its 912
entry registers are therefore fixed for global placement in a box in the north
strip, beside the lanes' translation logic and above the lane bus band, one
column an entry and one row a bit, and are freed again for legalization. The
box holds the TLB's cell area at the placement density (about 74 x 37 um). The
compare and select logic then settles between the entries and the lanes, and
the refill registers between the entries and the west pins.

In a slice the lane queues and the lane arbiter take the north part, 60% of
the height that the macros leave. Each side edge holds a column of one regfile
above two banks, with the pins facing the centre, so the west column is
mirrored. The drain engine and the AXI logic sit at the south edge above the
AXI pins. Slice pins are on M3 and M5.

In the scoreboard both macros hang from the north edge. The metadata macro,
placed a fifth of the width from the west edge, faces west towards the
completion pins. The descriptor macro, at three fifths, is mirrored to face
east towards the lane front-ends. The completion pins are on the west edge,
the lane front-end ports on the east edge, and the fence completions,
descriptor writes, clock, reset and scan pins on the south edge.

The scoreboard stands above the west part of slice 0, so the lane pins of every
slice are placed in the east 60% of its north edge, about 51 um, and the few
other north pins west of them. The pins stand at least three tracks apart,
which leaves 472 M3 and 354 M5 places for the 732 lane-bus pins (728 inputs and
4 credits), so the pin placer must spread them over the whole zone. All four
slices use the same zone, because they are one hardened block. The top's
floorplan script stops if slice 0's zone does not clear the scoreboard.

The zone was first the east 35% of the edge with pins one track apart. Global
routing then overflowed within 10 um of the north edge and did not converge,
because the pin placer had put 243 pins within 5 um at the zone's west end
(runs/route-dts_slice.rst). A density limit of 50% in the top 8.64 um under
the zone keeps room there for the pins' nets during global placement.

Routing layers
~~~~~~~~~~~~~~

The partitions route on M1 to M5. The top routes on M1 to M7, and over a
partition only on M6 and M7. A third of the M7 tracks (6.4 um in every
19.2 um of width) is reserved for chip routes that cross the block, by routing
blockages that both routers honour. M8 and M9 carry power. Every routing band
must stay under 70% at global route.

Only M6 crosses the scoreboard in the east-west direction. Over its 65 um
height M6 has about 1,015 tracks at 64 nm pitch, about 970 after the power
straps. If slice 0's lane pins lay under the scoreboard and the west ports
were served from the north strip, the 756 lane-bus nets and about 200 nets
of the APB, refill, clock, reset and scan pins would need about 98% of those
tracks. With the pin zone and the west column, no lane or west-port net
crosses the scoreboard. The lane buses run east-west in the north strip, about
77 um tall, on M2, M4 and M6, which offer about 2,100, 1,600 and 1,200 tracks.
The 756 lane-bus nets (740 bus wires, each reaching all four slices, and 16
credit returns) take about a sixth of them.

Power grid
~~~~~~~~~~

The partitions have M1 and M2 rails with M4 and M5 straps. The top carries M6
to M9, and M8 and M9 are fed at the bump points, which are given to sign-off as
``power.sources``. The static drop limit of 3% on each rail is shared between
the levels, because their drops add. Each partition may drop 1% and the top
2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power
     - Drop limit
   * - Slice
     - 4 x 1.5 + 2 x 1.0 = 8.0 mW
     - 1%
   * - Scoreboard
     - 1.5 + 2.0 = 3.5 mW
     - 1%
   * - Top
     - 35.5 mW in all partitions
     - 2%

Timing budgets
--------------

Every budget counts from the mean clock arrival at the registers, at SS with
5% OCV and 25 ps setup uncertainty, which leaves 863 ps of each 888 ps cycle.
At a partition port the cycle is split between the top, which owns the wire,
and the partition. The partition's SDC sets the top's share as the input or
output delay of the port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Partition ports
     - Path in the top
     - Top (ps)
     - Partition (ps)
   * - Slice ``lb_*`` in, ``lb_credit`` out
     - L3 flop or credit flop, up to 400 um of repeated wire
     - 505
     - 358
   * - Slice ``fd_*``, ``fl_done`` out
     - capture flop beside the slice
     - 355
     - 508
   * - Slice ``rst_n`` in
     - reset flop beside the slice
     - 265
     - 598
   * - Slice ``m_axi_*``
     - outside delay of the top's port, and about 30 ps of the top's wire
     - 475
     - 388
   * - Scoreboard ``rg_``, ``st_``, ``dr_`` in, ``rg_done``, ``dr_rsp_``,
       ``retire_seq`` out
     - front-end flops in the north strip, up to 300 um away
     - 445
     - 418
   * - Scoreboard ``fd_`` in
     - a slice's capture flop, across the die
     - 355
     - 508
   * - Scoreboard ``dw_`` in, ``dw_done`` out, ``rst_n`` in
     - bridge and reset flops in the west column below
     - 265
     - 598
   * - Scoreboard ``cpl_*``
     - outside delay of the top's port, and about 30 ps of the top's wire
     - 430
     - 433

A slice sits directly on its AXI pins and the scoreboard on the completion
pins. The partition's share at those ports is what is left after the top's
external delay and about 30 ps for the top's wire from the partition's edge to
the die edge. The top's own ports have the external delays of the
specification (lanes 355 ps, AXI 445 ps, refill and completion 400 ps, APB
5 ns) and the scan ports half the shift period.

Placed timing at SS, with scan flops, clock gates, 5% OCV and 25 ps
uncertainty, must be within about 5% of the period (WNS no worse than -44 ps)
at every level before routing starts. SLVT cells may make up at most 35% of
the cells, counted by the project's own script. The table gives the placed
results so far, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - Worst path
   * - Scoreboard (``SB_DEPTH`` 256)
     - ``place-2``
     - +56.2
     - ``cpl_ready`` to ``retire_seq``
   * - Slice
     - ``place-2``
     - -90.6
     - ``m_axi_awready`` to the fence log
   * - Slice, AW skid and fence pass from a registered flag
     - ``place-3``
     - +0.2
     - regfile read data to a lane queue's issue pointer
   * - Top
     - ``place-1``
     - not a timing result
     - partition views carried false clock insertion arcs

The scoreboard met timing at its first placement, and the retire loop is not
its critical path. The slice's -90.6 ps came from ``m_axi_awready``, which fed
the fence log through the AW issue logic. The registered AW stage with its
skid register, and the fence pass one cycle after an empty search, removed
that path and the path from the search tree to the queue pointers. The top is
being placed again on corrected partition views.

Sizes and margins
-----------------

Slice input queue
~~~~~~~~~~~~~~~~~

The top spends a credit in cycle 0, when it sends an entry into the L3
register. The entry is written into the queue at the end of cycle 1, passes S1
in cycle 2 and S2 in cycle 3. The slice registers ``lb_credit`` at the end of
cycle 3, the top captures it at the end of cycle 4 and adds it to its counter
at the end of cycle 5, so the credit can be spent again in cycle 6. A lane
that streams into one slice therefore needs 6 credits to send every cycle. The
queue has 8 entries, which leaves two for cycles in which the lane loses the 4:1
arbitration or S2 stalls. A replay does not return credits, so it costs rate
but never overruns a queue.

Lane FIFO
~~~~~~~~~

The decoder may send only with a credit, and it holds as many credits as the
lane FIFO has entries, 8. A beat that is popped in the cycle after its capture
returns its credit to the decoder about 3 cycles after it was sent, so 4
entries would sustain a full stream. The other 4 let the decoder keep sending
while L1 waits for a divide, a refill or a slice credit, so the next beats are
queued when L1 starts again.

Latency
~~~~~~~

The decoders hold only 8 credits, which is why the interface limits the path
from acceptance to bank write to 9 cycles, and the data path above takes 7.
AWVALID of the line that such a beat completes does not wait for the bank
write, so its bound of 10 cycles does not cover the write. The testbench
checks the write at the bank write enable, or at the ports by the cycles to
that line's WLAST, whose bound the interface derives.

Bank bandwidth
~~~~~~~~~~~~~~

With spread addresses the target of 3 beats a cycle gives 0.75 beats a cycle to
each slice. A line of 4 beats costs each pair 2 write cycles and 2 drain reads,
so a pair is busy 4 cycles for every 4 beats of its slice, 75% at the target.
The ceiling is 1 beat a cycle in a slice, set by S3.

A drain that read whole rows would need all four banks at once and could never
share a cycle with a write. A line would then cost 4 write cycles and 2 drain
cycles, which limits a slice to 0.67 beats a cycle and the design to 2.67 in
all. That is why the pairs are arbitrated apart.

Chunk start
~~~~~~~~~~~

When the lane holds the descriptor, a header leaves the FIFO in the cycle that
the previous chunk's fence goes out. The divide and the stepper load then take
``d + 1`` more cycles before the first data beat leaves L1, where ``d`` is the
divide time of at most 15 cycles (see `Lane front-end`_). A chunk of ``n``
data beats therefore occupies its lane for at most ``n + 17`` cycles. The
table gives the ceiling of four lanes at that worst case. Three beats a cycle
are held for 4 KiB chunks, the interface's figure and the workload's chunk
size. For 1 KiB chunks at the longest divides (a 16-byte pitch and starts near
4 GiB) the ceiling of 3.16 leaves only about 5% for contention in the slices,
so 3 beats a cycle are not assured there. Typical
offsets and pitches let the divider skip most leading iterations, which brings
the overhead closer to 8 cycles. A descriptor read adds about 6 cycles when the
header reaches the lane port too late for the read to finish behind the
previous chunk.

.. list-table::
   :header-rows: 1

   * - Chunk
     - Data beats
     - Ceiling of four lanes, worst divide (beats a cycle)
   * - 256 B
     - 16
     - 1.94
   * - 1 KiB
     - 64
     - 3.16
   * - 4 KiB
     - 256
     - 3.75

Metadata macro rate
~~~~~~~~~~~~~~~~~~~

The metadata macro takes one registration write and one prefetch read for every
chunk, so it sustains half a chunk a cycle. A divide that skips most of its
iterations lets a lane finish a very short chunk in a few cycles, so four lanes
of chunks under 8 data beats can register more than half a chunk a cycle. Each
lane then waits for ``rg_done`` before its next registration, which costs rate
but loses nothing. A chunk of 8 data beats or more occupies its lane for at
least 12 cycles, so four such lanes start at most a third of a chunk a cycle
and the macro does not limit them. Bursts of four records come from the
queue.

Scoreboard depth
~~~~~~~~~~~~~~~~

``SB_DEPTH`` must be a power of two. With any other depth the entry of a
sequence number changes at the wrap from 65,535 to 0, and the retire pointer
waits on an entry that is never filled. Only 128 and 256 are in range. It is
set in the default of ``dts_pkg``, because hardened blocks are instantiated
with no parameter override.

The depth was chosen after the first synthesis (run ``synth-1``, at 256) as the
one that brings the total nearest 112,000 cells, which is 128. At either depth
the total is far above 112,000.

.. list-table::
   :header-rows: 1

   * - ``SB_DEPTH``
     - Slice
     - Scoreboard
     - Top's own cells
     - Total cells
   * - 256
     - 4 x 32,362
     - 24,972
     - 49,823
     - 204,243
   * - 128
     - 4 x 32,362
     - about 16,800
     - 49,823
     - about 196,000

The scoreboard figure at 128 comes from a later synthesis of the scoreboard
alone (16,819 cells), which has no record in ``runs/`` yet. The estimates were
low in two places. The top's own logic holds 11,598 flops at ``synth-1``,
mostly in the four lane front-ends with their FIFOs and dividers, the lane bus
registers to four slices and the micro-TLB. The slice holds 9,267 flops, most
of them in its input queues, 8 entries of 181 bits for each lane. The lane
front-end is being reduced and retimed, and the counts above are those of
``synth-1``.

Verification
------------

The reference model is a SystemVerilog package (``tb/dts_ref_pkg.sv``) that
the self-checking top-level testbench ``tb/osmanthus_dts_tb.sv`` uses as its
predictor. The partitions are tested where they stand, inside the top. The
runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - Four lanes, spread addresses, 4 KiB chunks. Prints ``FIGURE
       beats_per_kcycle N``, the data beats accepted in a thousand cycles
       after warm-up, which must be at least 3,000.
   * - ``conflict``
     - Latency to AW of a single line (prints ``FIGURE line_to_aw_cycles N``)
       and of 16 whole lines streamed from one lane into each slice (``FIGURE
       stream_line_to_aw_cycles N``), row ends with
       pitches that set and clear each pitch bit, a partial line in every slot
       of every slice, beats alternating between two slots of one slice,
       back-to-back beats into one slot, a slot refilled during its eviction
       drain, the same bytes from one and two lanes, partial bank words, beats
       without strobes, a fence followed by the next chunk into the same line,
       and a conflict storm.
   * - ``axi``
     - One-line chunks against slow B responses, a fence behind an eviction
       held by AWREADY, a full line refilled while its drain waits for
       AWREADY, ready stretches, random ready, and write errors kept to the
       chunks and lanes that they belong to.
   * - ``tlb``
     - A faulted page with its refill count, an invalid descriptor, a flush
       during a refill, a flush with translated beats pending and a remap, a
       descriptor rewritten between chunks, and a slow IOMMU with more pages
       than entries.
   * - ``retire``
     - The depth stall, a four-record hand-over after it, a backlog drained
       four a cycle, every status flag on every entry, hand-overs of four at
       every alignment, and random ``cpl_ready``.
   * - ``wrap``
     - One-beat chunks through sequence 65,535 to 0, with the window checked
       across the wrap.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with the partners reset, the first
       credit and STATUS read after it, ``rst_n`` at five points of a
       COMMIT, and a COMMAND write in the first ``pclk`` cycle after it.
   * - ``apb_reset``
     - ``presetn`` alone in mid-traffic, the first DESC and STATUS reads after
       it, the edges of the register map, and ``presetn`` at ten points of a
       COMMIT.
   * - ``random``
     - Mixed traffic with random back-pressure, faults and flushes
       (``+seed=1`` in the sign-off list).
   * - ``short_reset``
     - STATUS in the first ``pclk`` cycle after the shortest ``rst_n``, alone
       and during a COMMIT. It is not yet in the sign-off run list.
   * - ``arbiter``
     - Revision B only. A full line drained while S3 of its slice writes into
       one bank pair in every cycle (prints ``FIGURE
       starved_aw_to_wlast_cycles N``), and a conflict eviction under the same
       stream (``FIGURE evict_aw_to_wlast_cycles N``).

Protocol models
~~~~~~~~~~~~~~~

The completion protocol and the slice's combine pipeline are model-checked in
Murphi (``model/completion.m`` and ``model/combine.m``), and ``make model``
runs them outside CI. *Protocol models* gives their sizes,
properties, cuts and counterexamples. The rules that they fixed are part of
`Staging slice`_ and `Drains`_ above. In the last runs, both with two threads,
the completion model explored 8,006,379 states in 157 s and the combine model
3,070,885 states in 54 s, both without error and with every cover hit.

``make -C model variants`` checks four copies, each with one rule switched
off, and each must fail. Each counterexample is also a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Variant
     - Failing check
     - Finding
     - Run
   * - ``completion-no-ticket``
     - completion before the chunk's data is in memory
     - C3
     - ``axi``
   * - ``completion-no-retire``
     - a chunk retired without its record being handed over
     - R10
     - ``retire``
   * - ``combine-no-last-write``
     - S2 sees valid bytes without a tag
     - C4
     - ``conflict``
   * - ``combine-no-busy``
     - fence done before its lane's data is in memory
     - C2
     - ``conflict``

Neither model has descriptors, translation, flush fences, faults, write errors
or resets, which the testbench covers. The combine model has whole-granule
strobes, so the bank-word rule is covered only by the ``conflict`` run, and its
write stage always wins the bank pair, as in revision A.

Late change
-----------

Revision A is the design as closed. Revision B changes the bank-pair arbiter of
the slice and nothing else. A drain that has lost four arbitrations in a row
wins the next one, and an eviction forced by a slot conflict goes ahead of new
writes to its banks. Both revisions are delivered, and what they show at the
ports is compared in *osmanthus-dts interface*, section Revision B.

Arbitration rule
~~~~~~~~~~~~~~~~

The read engine of ``dts_slice_drain`` requests a pair (``read_request``)
while it has a granule of that pair to read and room for it in the line
buffer. A request stays up until it is granted, because only a grant moves the
engine on or fills a buffer entry. The S3 write needs one pair, so it can meet
the drain on at most one pair in a cycle.

The drain loses an arbitration in a cycle in which the S3 write takes a pair
that the drain requests. Losses are counted per cycle for the drain as a
whole, not per pair, and a cycle in which the drain loses one pair and is
granted the other counts as a loss. ``dts_bank_arb`` keeps the number of lost
cycles in a row in ``lost_count``. The count goes up by one after a lost cycle
and returns to zero after any other cycle. That includes a cycle without a
request, a cycle in which every request is granted and a cycle in which S3 is
held. Reset clears it. A waiting request is refused only by a loss, so the
count runs without a break for as long as any request waits. A drain leaves
the engine only in a cycle without a loss, so the count always belongs to the
drain in the read engine and is zero in its first cycle there.

The drain wins when ``lost_count`` is 4, or by eviction priority
(``read_evict``) when the drain in the read engine is a conflict eviction or a
conflict eviction waits for the engine in the drain queue. A win gives the
drain every pair that it requests. If the S3 write wants one of those pairs,
the arbiter raises ``write_hold`` for that cycle, the same hold that a forced
clear uses. The beat keeps its data and its bank and regfile writes in S3 and
tries again in the next cycle, while S1 and S2 stall behind it. Nothing is
dropped. The held beat freed its queue entry and returned its credit at S2,
and the beats stalled in S1 and S2 keep theirs, so no queue entry or credit
changes hands.

.. list-table:: One cycle, for the pair that the S3 write wants
   :header-rows: 1
   :widths: 34 20 28 18

   * - Case
     - S3 write
     - Drain
     - ``lost_count`` next
   * - A forced clear holds S3
     - held
     - every pair it requests
     - 0
   * - S3 empty, or the drain does not request the pair
     - writes
     - every pair it requests
     - 0
   * - The drain requests the pair and does not win
     - writes
     - the other pair, if requested
     - plus 1
   * - The drain requests the pair and wins
     - held
     - every pair it requests
     - 0

The clear keeps its revision A rule (``clear_grant`` is unchanged), which keeps
the new terms off the regfile write port and the slot flags. A clear that is
forced in a winning cycle takes the port in that cycle, and S3 is held once for
both. A clear that is pending but not forced does not take the port during a
win, because S3 is not empty.

Conflict evictions
~~~~~~~~~~~~~~~~~~

A conflict eviction is a drain selected at S2 because the beat found another
line in its slot (``mismatch``). A beat that partly covers a bank word with
valid bytes that it does not write also selects an eviction of its own line
(the other term of ``need_evict``). That drain is not a conflict eviction and
follows the count rule, as full-line and fence drains do.

No existing flag tells the read engine what kind of drain it holds.
``queue_cleared`` only marks a drain that needs no clear of its own, and fence
drains share its value with evictions, which would put them ahead of the next
chunk's stream. Revision B therefore stores one more bit with each drain queue
entry and with the drain in the read engine.

Drains keep their queue order for AW and W, so a conflict eviction cannot pass
the drains ahead of it. If only the eviction won, a full-line drain ahead of it
could lose four cycles, win, and lose four again while new writes went on into
the eviction's banks. The drain in the read engine therefore also wins while
any entry that the engine has not yet taken holds a conflict eviction. The
entries from ``read_ptr`` up to ``write_ptr`` are the waiting ones, and their
``queue_evict`` bits are ORed. This needs no new flop.

.. list-table:: New signals inside the slice
   :header-rows: 1
   :widths: 18 36 46

   * - Signal
     - From and to
     - Meaning
   * - ``push_evict``
     - ``dts_slice`` to an input of ``dts_slice_drain``
     - ``mismatch && !scan_pending``. It is written into the free queue entry
       with the other push fields.
   * - ``read_evict``
     - an output of ``dts_slice_drain`` to an input of ``dts_bank_arb``
     - The read engine is active, and its drain's bit or the bit of a waiting
       queue entry is set.

``scan_pending`` is the existing flop set in the cycle after the fence search
selects a drain (``scan_select``). In that cycle the push carries the fence
drain, with the regfile row that the search read, and S2 holds the fence, so
``mismatch`` does not describe the pushed drain and is masked.

Both new signals are ports of submodules. The ports of ``dts_slice`` do not
change.

.. list-table:: New registers
   :header-rows: 1
   :widths: 20 24 12 44

   * - Register
     - Module
     - Flops
     - Reset
   * - ``lost_count``
     - ``dts_bank_arb``
     - 3
     - Cleared by the slice reset.
   * - ``queue_evict``
     - ``dts_slice_drain``
     - 4
     - None. It is written with its entry, as ``queue_cleared`` is, and read
       only for waiting entries.
   * - ``engine_evict``
     - ``dts_slice_drain``
     - 1
     - None. ``read_evict`` is qualified by ``engine_active``.

Order and holds
~~~~~~~~~~~~~~~

A drain must not read a row before a beat of its own line has written it.
Evictions of both kinds are selected only in a cycle in which S3 writes or is
empty, and fence drains only while S3 is empty, so their lines are already in
the banks.

A full-line drain D is selected at S2 in the cycle in which its completing
beat B moves into S3, and it enters the queue in B's first cycle in S3. D can
read B's pair before B writes only in a cycle in which S3 holds B, and no such
hold can come while D is in the engine:

* A count win of D needs four lost cycles of D, each of them an S3 write after
  B entered S3, so B has written.
* An eviction priority win of D needs a conflict eviction queued behind D. It
  was selected after D, in a cycle without a hold, in which B wrote.
* A clear forced in cycle ``t`` has been pending since ``t-2``, so its drain
  left the engine in ``t-3`` (first fact of `Drains`_). The drain after it
  cannot leave before ``t``, so D is that drain and entered the engine no
  earlier than ``t-2``. In ``t-1`` that clear is pending but not forced and
  no other clear exists, and D has lost at most one cycle, so S3 can only be
  held in ``t-1`` by an eviction priority win, which the case above rules out.
  B therefore wrote in ``t-1`` at the latest.

This covers a first cycle held by a win. For example, when B is held in its
first cycle (c7) by the last read of an eviction and D enters the engine in
c8, no clear can be forced in c8. Such a clear would have been pending in c7
and would have kept the eviction in the engine.

Holds can now come back to back, a clear hold before or after a win, or two
wins for the reads of one drain. The S2 beat reads its slot again in every
held cycle and builds its view from the last read and the regfile write made
on that edge, so a run of holds needs nothing new in S2. In revision A no run
was longer than one cycle.

Bounds
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Revision B
   * - Lost cycles before a win
     - 4, the fifth arbitration is won
   * - A drain read request, from the cycle it is raised to its grant on the
       pair
     - at most 4 cycles, and none under eviction priority
   * - Holds of one beat by ``lost_count``
     - at most 1
   * - Holds of one beat by one drain under eviction priority
     - at most 2
   * - Longest run of S3 holds
     - 15 cycles (revision A 1)
   * - Time of a beat in S3 beyond revision A
     - at most 14 cycles

A count win follows four cycles in which S3 wrote, so it can hold a beat only
in its first cycle in S3. A drain reads each pair twice, so under eviction
priority it holds one beat at most twice, and a forced clear holds it once. No
drain is selected while S3 holds, so during the stay of one beat the read
engine works through at most five drains, its current one and four waiting in
the queue. All five win by eviction priority when the last of them is a
conflict eviction. At most five clears can hold the beat, the one pending when
it arrives and those of the first four drains to leave the engine, because the
clear of the fifth is not forced before the beat leaves. Ten wins and five
clears give 15 cycles. A count win only replaces the eviction priority holds
of the first drain with one and does not raise the bound.

A drain that wins by count costs a continuous stream into its pair one cycle
in five. Under eviction priority each drain costs that stream two cycles, one
for each read of the pair. Each line still costs each pair two reads, so the
budget of `Bank bandwidth`_ is unchanged, and both revisions must reach the
workload figure.

The interface's bound from acceptance to bank write applies to a beat that
meets no contention. That means no drain of its slice requests a bank pair
from the beat's acceptance to its bank write. No drain can then win or lose,
so the arbiter behaves as in revision A. The only hold that can reach the beat
is the clear of a drain that finished its reads before the acceptance, once,
on the spare cycle kept in `Latency`_. It is not enough that no drain requests
the beat's own pair while the beat is in S3. An eviction selected in c3 from
another lane can win its two reads in c5 and c6 and stall S1 and S2, so the
beat reaches S3 in c9, where the eviction's clear is forced and holds it, and
the beat writes in c10 (11 cycles). Revision A writes the same beat in c8.

Implementation
~~~~~~~~~~~~~~

The count needs five states, so it takes the three flops of the estimate
alone. The eviction bit adds five flops, one with each of the four drain queue
entries and one with the read engine. Revision B therefore adds eight flops,
five more than the estimate of three. The logic comes to about 35 gates. The
count never passes 4, so the win is ``lost_count[2] || read_evict``.

In revision A the hold came from three flops through two gates. In revision B
it also depends on ``read_request``, a few gates behind the drain's flops, and
on the win term, which compares each queue entry's position against
``read_ptr`` and ``write_ptr``. The hold drives the bank address mux, the
regfile read address and the enables of S1 to S3, so check those paths first
on the ECO database.

The frozen design's RTL and scripts stay as they are. The change is a patch in
``eco/`` applied to a copy, and a script on the routed slice database, proved
equivalent to the changed RTL. At most 300 cells of the slice are added or
moved, the macros stay put, and the new flops join existing clock leaves and
scan chains. The scoreboard, the top and all clock buffers stay frozen. The
revision B database has its own sign-off configuration named ``eco``.

The testbench runs ``arbiter`` on revision B only, and every other run on both
revisions. The ``conflict`` run on revision B includes a line completed while
S3 is held, which exercises the order rule above. The combine model keeps the
arbiter of revision A.
