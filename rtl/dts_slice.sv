// Staging slice

module dts_slice
    import dts_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        scan_en,
    input  logic [3:0]                  scan_in,
    output logic [3:0]                  scan_out,

    input  logic [LANES-1:0]            lb_valid,
    input  logic [LANES-1:0]            lb_fence,
    input  logic [LANES*34-1:0]         lb_addr,
    input  logic [LANES*2-1:0]          lb_gran,
    input  logic [LANES*16-1:0]         lb_strb,
    input  logic [LANES*128-1:0]        lb_data,
    output logic [LANES-1:0]            lb_credit,

    output logic                        fd_valid,
    output logic [SEQ_BITS-1:0]         fd_seq,
    output logic                        fd_error,
    output logic [LANES-1:0]            fl_done,

    output logic                        m_axi_awvalid,
    input  logic                        m_axi_awready,
    output logic [39:0]                 m_axi_awaddr,
    output logic [7:0]                  m_axi_awlen,
    output logic [2:0]                  m_axi_awsize,
    output logic [1:0]                  m_axi_awburst,
    output logic                        m_axi_wvalid,
    input  logic                        m_axi_wready,
    output logic [255:0]                m_axi_wdata,
    output logic [31:0]                 m_axi_wstrb,
    output logic                        m_axi_wlast,
    input  logic                        m_axi_bvalid,
    output logic                        m_axi_bready,
    input  logic [1:0]                  m_axi_bresp
);

    // Tag word: line address, then one mark for each lane that wrote the line
    localparam int MARK_LSB = LINE_ADDR_BITS;

    // Scan chains are stitched into the netlist, so scan_en and scan_in have
    // no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic scan_unused;
    assign scan_unused = scan_en ^ (^scan_in);
    /* verilator lint_on UNUSEDSIGNAL */
    assign scan_out = '0;

    // Fixed burst shape
    assign m_axi_awlen = 8'd1;
    assign m_axi_awsize = 3'd5;
    assign m_axi_awburst = 2'd1;

    function automatic logic [63:0] line_bytes(input logic [15:0] strb, input logic [1:0] gran);
        return 64'(strb) << {gran, 4'b0};
    endfunction

    function automatic logic [LANES-1:0] lane_mark(input logic [1:0] lane);
        return LANES'(1) << lane;
    endfunction

    // Register the partition reset
    logic reset_stage;
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_stage <= rst_n;
        reset_n <= reset_stage;
    end

    // Pipeline and slot state
    logic [LANES-1:0]           queue_pending;
    logic [LANES-1:0]           queue_fence;
    logic [LINE_ADDR_BITS-1:0]  queue_addr [LANES];
    logic [1:0]                 queue_gran [LANES];
    logic [15:0]                queue_strb [LANES];
    logic [127:0]               queue_data [LANES];
    logic [LANES-1:0]           queue_issue;
    logic [LANES-1:0]           queue_rewind;
    logic [LANES-1:0]           queue_retire;

    logic [1:0]                 granted_lane;
    logic [1:0]                 candidate;
    logic                       s1_found;
    logic [1:0]                 s1_lane;
    logic                       s1_go;
    logic [SLOT_BITS-1:0]       s1_slot;

    logic                       s2_valid;
    logic [1:0]                 s2_lane;
    logic                       s2_fence;
    logic [LINE_ADDR_BITS-1:0]  s2_addr;
    logic [1:0]                 s2_gran;
    logic [15:0]                s2_strb;
    logic [127:0]               s2_data;
    logic [SLOT_BITS-1:0]       s2_slot;
    logic                       s2_blocked;

    logic                       s3_valid;
    logic [1:0]                 s3_lane;
    logic [LINE_ADDR_BITS-1:0]  s3_addr;
    logic [1:0]                 s3_gran;
    logic [15:0]                s3_strb;
    logic [127:0]               s3_data;
    logic [SLOT_BITS-1:0]       s3_slot;
    logic                       s3_alloc;
    logic                       s3_drain;
    logic                       s3_write;
    logic [63:0]                s3_bytes;

    logic [SLOTS-1:0]           slot_busy;
    logic                       busy_set;
    logic [SLOT_BITS-1:0]       busy_set_slot;
    logic [SLOTS-1:0]           slot_written;
    logic [LANES*SLOTS-1:0]     slot_mark;

    logic                       hold;

    // S1: pick a lane round-robin
    always_comb begin
        s1_found = 1'b0;
        s1_lane = granted_lane;
        for (int offset = 1; offset <= LANES; offset++) begin
            candidate = 2'(int'(granted_lane) + offset);
            if (!s1_found && queue_pending[candidate]) begin
                s1_found = 1'b1;
                s1_lane = candidate;
            end
        end
    end

    assign s1_go = s1_found && !s2_blocked;
    assign s1_slot = slot_of(queue_addr[s1_lane]);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign queue_issue[lane] = s1_go && (s1_lane == 2'(lane));

        dts_slice_queue u_queue (
            .clk          (clk),
            .rst_n        (reset_n),
            .push         (lb_valid[lane]),
            .push_fence   (lb_fence[lane]),
            .push_addr    (lb_addr[34*lane +: 34]),
            .push_gran    (lb_gran[2*lane +: 2]),
            .push_strb    (lb_strb[16*lane +: 16]),
            .push_data    (lb_data[128*lane +: 128]),
            .pending      (queue_pending[lane]),
            .head_fence   (queue_fence[lane]),
            .head_addr    (queue_addr[lane]),
            .head_gran    (queue_gran[lane]),
            .head_strb    (queue_strb[lane]),
            .head_data    (queue_data[lane]),
            .issue        (queue_issue[lane]),
            .rewind       (queue_rewind[lane]),
            .retire       (queue_retire[lane]),
            .credit       (lb_credit[lane])
        );
    end

    // Regfiles: tags with lane marks, and byte-valid bits
    logic                       beat_read;
    logic [SLOT_BITS-1:0]       beat_raddr;
    logic                       rf_ren;
    logic [SLOT_BITS-1:0]       rf_raddr;
    logic [63:0]                tag_rdata;
    logic [63:0]                valid_rdata;
    logic                       rf_wen;
    logic [SLOT_BITS-1:0]       rf_waddr;
    logic [63:0]                tag_wdata;
    logic [63:0]                tag_wmask;
    logic [63:0]                valid_wdata;
    logic [63:0]                valid_wmask;

    dts_regfile_128x64 u_tag_rf (
        .clk    (clk),
        .ren    (rf_ren),
        .raddr  (rf_raddr),
        .rdata  (tag_rdata),
        .wen    (rf_wen),
        .waddr  (rf_waddr),
        .wdata  (tag_wdata),
        .wmask  (tag_wmask)
    );

    dts_regfile_128x64 u_valid_rf (
        .clk    (clk),
        .ren    (rf_ren),
        .raddr  (rf_raddr),
        .rdata  (valid_rdata),
        .wen    (rf_wen),
        .waddr  (rf_waddr),
        .wdata  (valid_wdata),
        .wmask  (valid_wmask)
    );

    // Tag bits above the marks are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:MARK_LSB+LANES] tag_rdata_unused;
    assign tag_rdata_unused = tag_rdata[63:MARK_LSB+LANES];
    /* verilator lint_on UNUSEDSIGNAL */

    // S2: regfile view with forwarding
    // The read in S1 misses the write made on the same edge, so the last
    // write is replayed here as well as the one from S3. Their slot matches are
    // taken at the read and registered, to keep the compares off the path
    // from the regfile outputs.
    logic                       written_hit;
    logic                       view_known;
    logic                       last_hit;
    logic                       s3_hit;
    logic                       last_clear;
    logic                       last_alloc;
    logic [1:0]                 last_write_lane;
    logic [LINE_ADDR_BITS-1:0]  last_addr;
    logic [63:0]                last_bytes;

    logic [LINE_ADDR_BITS-1:0]  view_addr;
    logic [LANES-1:0]           view_marks;
    logic [63:0]                view_bytes;

    always_ff @(posedge clk) begin
        if (beat_read) begin
            last_hit <= rf_wen && (rf_waddr == beat_raddr);
            s3_hit <= hold ? (s3_slot == beat_raddr) : (s2_slot == beat_raddr);
        end
    end

    // A slot that was never written since reset holds unknown regfile data.
    // Its view is taken as known only once an allocation is forwarded, and
    // the gating is applied after the wide reductions.
    assign written_hit = slot_written[s2_slot];
    assign view_known = written_hit || (last_hit && last_alloc && !last_clear) || (s3_valid && s3_hit && s3_alloc);

    always_comb begin
        view_addr = tag_rdata[LINE_ADDR_BITS-1:0];
        view_marks = tag_rdata[MARK_LSB +: LANES];
        view_bytes = valid_rdata;

        if (last_hit) begin
            if (last_clear) begin
                view_marks = '0;
                view_bytes = view_bytes & ~last_bytes;
            end else if (last_alloc) begin
                view_addr = last_addr;
                view_marks = lane_mark(last_write_lane);
                view_bytes = last_bytes;
            end else begin
                view_marks = view_marks | lane_mark(last_write_lane);
                view_bytes = view_bytes | last_bytes;
            end
        end

        if (s3_valid && s3_hit) begin
            if (s3_drain) begin
                view_marks = '0;
                view_bytes = '0;
            end else if (s3_alloc) begin
                view_addr = s3_addr;
                view_marks = lane_mark(s3_lane);
                view_bytes = s3_bytes;
            end else begin
                view_marks = view_marks | lane_mark(s3_lane);
                view_bytes = view_bytes | s3_bytes;
            end
        end
    end

    // S2: hit, allocate or conflict
    logic                       s2_beat;
    logic                       s2_null;
    logic                       s2_busy;
    logic [63:0]                s2_bytes;
    logic                       occupied;
    logic                       mismatch;
    logic [15:0]                granule_valid;
    logic [1:0]                 word_overlap;
    logic                       need_evict;
    logic                       line_full;
    logic                       drain_space;
    logic                       s2_squash;
    logic                       s2_select;
    logic                       s2_write;

    assign s2_beat = s2_valid && !s2_fence && !hold;
    assign s2_null = s2_strb == 16'b0;
    assign s2_busy = slot_busy[s2_slot] || (busy_set && (busy_set_slot == s2_slot));
    assign s2_bytes = line_bytes(s2_strb, s2_gran);

    assign occupied = view_known && (view_bytes != 64'b0);
    assign mismatch = occupied && (view_addr != s2_addr);
    assign granule_valid = view_bytes[16*s2_gran +: 16];

    // A bank word is written whole, so a partial word must not cover valid bytes
    always_comb begin
        for (int word = 0; word < 2; word++) begin
            word_overlap[word] = (s2_strb[8*word +: 8] != 8'h00) && (s2_strb[8*word +: 8] != 8'hff)
                && ((granule_valid[8*word +: 8] & ~s2_strb[8*word +: 8]) != 8'h00);
        end
    end

    assign need_evict = mismatch || (view_known && (word_overlap != 2'b00));
    assign line_full = !need_evict && view_known && ((view_bytes | s2_bytes) == {64{1'b1}});

    // Replay a beat to a busy slot, a conflict, or a full line with no room
    // in the drain queue. A conflict selects its eviction when there is room.
    assign s2_squash = s2_beat && !s2_null && (s2_busy || need_evict || (line_full && !drain_space));
    assign s2_select = s2_beat && !s2_null && !s2_busy && (need_evict || line_full) && drain_space;
    assign s2_write = s2_beat && !s2_null && !s2_busy && !need_evict && (!line_full || drain_space);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_control
        assign queue_rewind[lane] = s2_squash && (s2_lane == 2'(lane));
    end

    // S2: fence search over the lane marks
    logic [SLOTS-1:0]           scan_vector;
    logic                       scan_any;
    logic [SLOT_BITS-1:0]       scan_slot;
    logic                       node_any [SLOT_BITS+1][SLOTS];
    logic [SLOT_BITS-1:0]       node_slot [SLOT_BITS+1][SLOTS];
    logic                       fence_ready;
    logic                       fence_clear;
    logic                       scan_select;
    logic                       fence_space;
    logic                       fence_pass;
    logic                       scan_pending;
    logic [SLOT_BITS-1:0]       scan_pending_slot;
    logic [7:0]                 drain_count;

    assign scan_vector = slot_mark[s2_lane*SLOTS +: SLOTS] & ~slot_busy & ~(SLOTS'(busy_set) << busy_set_slot);

    // Find the lowest marked slot with a balanced tree
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            node_any[0][slot] = scan_vector[slot];
            node_slot[0][slot] = SLOT_BITS'(slot);
        end
        for (int level = 1; level <= SLOT_BITS; level++) begin
            for (int node = 0; node < SLOTS; node++) begin
                if (node < (SLOTS >> level)) begin
                    node_any[level][node] = node_any[level-1][2*node] || node_any[level-1][2*node+1];
                    node_slot[level][node] = node_any[level-1][2*node] ? node_slot[level-1][2*node] : node_slot[level-1][2*node+1];
                end else begin
                    node_any[level][node] = 1'b0;
                    node_slot[level][node] = '0;
                end
            end
        end
    end

    assign scan_any = node_any[SLOT_BITS][0];
    assign scan_slot = node_slot[SLOT_BITS][0];

    // A fence waits for S3 to empty so that the marks are up to date, then
    // selects one drain a cycle and leaves with the drain count as its ticket.
    // It leaves one cycle after the search comes up empty, to keep the search
    // tree off the retire pointers. No mark can be set while it waits with S3
    // empty, so the registered result still holds.
    assign fence_ready = s2_valid && s2_fence && !s3_valid;
    assign scan_select = fence_ready && scan_any && drain_space;
    assign fence_pass = fence_ready && fence_clear && fence_space;

    // S1 waits while a fence sits in S2, even in the cycle it leaves, to keep
    // the fence search off the issue path. This costs one cycle a fence.
    assign s2_blocked = s2_valid && (hold || s2_fence);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_retire
        assign queue_retire[lane] = ((s2_beat && !s2_squash) || fence_pass) && (s2_lane == 2'(lane));
    end

    // Regfile read port: fence search, else a stalled S2 beat, else S1
    assign beat_read = (s2_valid && hold) || s1_go;
    assign beat_raddr = (s2_valid && hold) ? s2_slot : s1_slot;
    assign rf_ren = scan_select || beat_read;
    assign rf_raddr = scan_select ? scan_slot : beat_raddr;

    // S2 and S3 registers
    always_ff @(posedge clk) begin
        if (s1_go) begin
            s2_lane <= s1_lane;
            s2_fence <= queue_fence[s1_lane];
            s2_addr <= queue_addr[s1_lane];
            s2_gran <= queue_gran[s1_lane];
            s2_strb <= queue_strb[s1_lane];
            s2_data <= queue_data[s1_lane];
            s2_slot <= s1_slot;
        end
        // Load S3 whenever S2 moves on and let s3_valid carry the decision, to
        // keep the late S2 result off the register enables.
        if (s2_valid && !hold) begin
            s3_lane <= s2_lane;
            s3_addr <= s2_addr;
            s3_gran <= s2_gran;
            s3_strb <= s2_strb;
            s3_data <= s2_data;
            s3_slot <= s2_slot;
            s3_alloc <= !occupied;
            s3_drain <= line_full;
        end
        if (scan_select) begin
            scan_pending_slot <= scan_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            granted_lane <= '0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            scan_pending <= 1'b0;
            fence_clear <= 1'b0;
            drain_count <= '0;
        end else begin
            if (s1_go) begin
                granted_lane <= s1_lane;
            end
            if (!s2_blocked) begin
                s2_valid <= s1_go && !(s2_squash && (s2_lane == s1_lane));
            end else if (fence_pass) begin
                s2_valid <= 1'b0;
            end
            if (!hold) begin
                s3_valid <= s2_write;
            end
            scan_pending <= scan_select;
            fence_clear <= fence_ready && !scan_any && !fence_pass;
            if (s2_select || scan_select) begin
                drain_count <= drain_count + 1'b1;
            end
        end
    end

    // S3: regfile write, or the drain clear that holds S3
    // A beat that fills its line clears the slot in the regfile with its own
    // write, so only eviction and fence drains need a clear of their own.
    logic                       clear_valid;
    logic                       clear_write;
    logic                       clear_urgent;
    logic                       clear_grant;
    logic                       clear_done;
    logic [SLOT_BITS-1:0]       clear_slot;
    logic [63:0]                clear_bytes;
    logic                       write_clear;
    logic [63:0]                write_clear_bytes;

    assign clear_done = clear_valid && (!clear_write || clear_grant);

    assign s3_write = s3_valid && !hold;
    assign s3_bytes = line_bytes(s3_strb, s3_gran);

    assign write_clear = clear_grant || s3_drain;
    assign write_clear_bytes = clear_grant ? clear_bytes : {64{1'b1}};

    assign rf_wen = s3_write || clear_grant;
    assign rf_waddr = clear_grant ? clear_slot : s3_slot;
    assign tag_wdata = write_clear ? 64'b0 : 64'({lane_mark(s3_lane), s3_addr});
    assign tag_wmask = write_clear ? 64'({{LANES{1'b1}}, {LINE_ADDR_BITS{1'b0}}})
        : (s3_alloc ? {64{1'b1}} : 64'({lane_mark(s3_lane), {LINE_ADDR_BITS{1'b0}}}));
    assign valid_wdata = write_clear ? 64'b0 : s3_bytes;
    assign valid_wmask = write_clear ? write_clear_bytes : (s3_alloc ? {64{1'b1}} : s3_bytes);

    always_ff @(posedge clk) begin
        if (rf_wen) begin
            last_clear <= write_clear;
            last_alloc <= s3_alloc;
            last_write_lane <= s3_lane;
            last_addr <= s3_addr;
            last_bytes <= write_clear ? write_clear_bytes : s3_bytes;
        end
    end

    // Slot state flops
    // A new busy bit is set one cycle after its selection and compared
    // directly in the meantime, to keep the selection off the 128 busy flops.
    always_ff @(posedge clk) begin
        busy_set_slot <= scan_select ? scan_slot : s2_slot;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy_set <= 1'b0;
            slot_busy <= '0;
            slot_written <= '0;
            slot_mark <= '0;
        end else begin
            busy_set <= s2_select || scan_select;
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (busy_set && (busy_set_slot == SLOT_BITS'(slot))) begin
                    slot_busy[slot] <= 1'b1;
                end else if (clear_done && (clear_slot == SLOT_BITS'(slot))) begin
                    slot_busy[slot] <= 1'b0;
                end
                if (s3_write && (s3_slot == SLOT_BITS'(slot))) begin
                    slot_written[slot] <= 1'b1;
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    if ((s3_write && s3_drain && (s3_slot == SLOT_BITS'(slot))) || (clear_grant && (clear_slot == SLOT_BITS'(slot)))) begin
                        slot_mark[lane*SLOTS+slot] <= 1'b0;
                    end else if (s3_write && (s3_slot == SLOT_BITS'(slot)) && (s3_lane == 2'(lane))) begin
                        slot_mark[lane*SLOTS+slot] <= 1'b1;
                    end
                end
            end
        end
    end

    // S3: bank-pair arbitration and the data banks
    logic [1:0]                 read_request;
    logic [7:0]                 read_row0;
    logic [7:0]                 read_row1;
    logic [1:0]                 read_grant;
    logic [3:0]                 bank_ce;
    logic [3:0]                 bank_we;
    logic [31:0]                bank_addr;
    logic [255:0]               bank_rdata;

    dts_bank_arb u_bank_arb (
        .write_valid   (s3_valid),
        .write_pair    (s3_gran[0]),
        .write_words   ({s3_strb[15:8] != 8'h00, s3_strb[7:0] != 8'h00}),
        .write_row     ({s3_slot, s3_gran[1]}),
        .read_request  (read_request),
        .read_row0     (read_row0),
        .read_row1     (read_row1),
        .read_grant    (read_grant),
        .clear_valid   (clear_valid && clear_write),
        .clear_urgent  (clear_urgent),
        .clear_grant   (clear_grant),
        .write_hold    (hold),
        .bank_ce       (bank_ce),
        .bank_we       (bank_we),
        .bank_addr     (bank_addr)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        dts_ram_256x64 u_bank (
            .clk    (clk),
            .ce     (bank_ce[bank]),
            .we     (bank_we[bank]),
            .addr   (bank_addr[8*bank +: 8]),
            .wdata  (s3_data[64*(bank % 2) +: 64]),
            .rdata  (bank_rdata[64*bank +: 64])
        );
    end

    // Drain queue input: a selection from S2, or a fence search result one
    // cycle after its regfile read
    logic                       push;
    logic [SLOT_BITS-1:0]       push_slot;
    logic [LINE_ADDR_BITS-1:0]  push_tag;
    logic [63:0]                push_bytes;
    logic [LANES-1:0]           push_marks;
    logic                       log_write;
    logic [5:0]                 log_index;
    logic [LANES-1:0]           log_marks;
    logic [7:0]                 response_count;

    always_comb begin
        push = s2_select || scan_pending;
        if (scan_pending) begin
            push_slot = scan_pending_slot;
            push_tag = tag_rdata[LINE_ADDR_BITS-1:0];
            push_bytes = valid_rdata;
            push_marks = tag_rdata[MARK_LSB +: LANES];
        end else if (need_evict) begin
            push_slot = s2_slot;
            push_tag = view_addr;
            push_bytes = view_bytes;
            push_marks = view_marks;
        end else begin
            push_slot = s2_slot;
            push_tag = s2_addr;
            push_bytes = {64{1'b1}};
            push_marks = view_marks | lane_mark(s2_lane);
        end
    end

    dts_slice_drain u_drain (
        .clk             (clk),
        .rst_n           (reset_n),
        .push            (push),
        .push_slot       (push_slot),
        .push_tag        (push_tag),
        .push_bytes      (push_bytes),
        .push_marks      (push_marks),
        .push_cleared    (!scan_pending && !need_evict),
        .push_reserved   (scan_pending),
        .space           (drain_space),
        .read_request    (read_request),
        .read_row0       (read_row0),
        .read_row1       (read_row1),
        .read_grant      (read_grant),
        .bank_rdata      (bank_rdata),
        .clear_valid     (clear_valid),
        .clear_write     (clear_write),
        .clear_urgent    (clear_urgent),
        .clear_slot      (clear_slot),
        .clear_bytes     (clear_bytes),
        .clear_done      (clear_done),
        .log_write       (log_write),
        .log_index       (log_index),
        .log_marks       (log_marks),
        .response_count  (response_count),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wstrb     (m_axi_wstrb),
        .m_axi_wlast     (m_axi_wlast)
    );

    // Fence completion
    dts_slice_fence u_fence (
        .clk             (clk),
        .rst_n           (reset_n),
        .push            (fence_pass),
        .push_seq        (s2_data[SEQ_BITS-1:0]),
        .push_flush      (s2_data[FENCE_FLUSH_BIT]),
        .push_lane       (s2_lane),
        .push_ticket     (drain_count),
        .space           (fence_space),
        .log_write       (log_write),
        .log_index       (log_index),
        .log_marks       (log_marks),
        .response_count  (response_count),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .m_axi_bresp     (m_axi_bresp),
        .fd_valid        (fd_valid),
        .fd_seq          (fd_seq),
        .fd_error        (fd_error),
        .fl_done         (fl_done)
    );

endmodule
