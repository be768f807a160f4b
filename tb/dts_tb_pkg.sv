// Testbench stimulus and partner settings

package dts_tb_pkg;

    import dts_ref_pkg::*;

    typedef struct packed {
        bit         sop;
        bit         eop;
        bit [15:0]  seq;
        bit [127:0] data;
        bit [15:0]  strb;
        int         chunk;
        int         write_id;
        int         write_alt;
    } lane_beat_t;

    // Clk edge after rst_n falls that leaves every core port idle
    localparam int RESET_SETTLE = 4;

    // Shortest rst_n pulse allowed
    localparam int RESET_MIN_CYCLES = 24;

    // Cycles from the beat that completes a line to its awvalid, for a beat that meets no contention
    localparam int LINE_LATENCY_LIMIT = 10;

    // Cycles from the first hand-over after a depth stall to the last of its SB_DEPTH records
    localparam int BACKLOG_DRAIN_LIMIT = dts_pkg::SB_DEPTH;

    // Cycles after rst_n rises by which the first credit and all eight must have come
    localparam int FIRST_CREDIT_LIMIT = 11;
    localparam int CREDIT_DEADLINE = 18;

    // Decoder lanes
    lane_beat_t lane_queue [4][$];
    bit lane_pause [4] = '{0, 0, 0, 0};
    int lane_send_percent = 100;
    longint data_beats = 0;
    longint last_activity = 0;
    int credit_returns [4] = '{0, 0, 0, 0};
    longint first_credit [4] = '{-1, -1, -1, -1};

    // AXI fabric, with ready mode 0 always, 1 random, 2 long stretches and 3 only after valid
    int aw_mode [4] = '{0, 0, 0, 0};
    int w_mode [4] = '{0, 0, 0, 0};
    bit aw_hold [4] = '{0, 0, 0, 0};
    int ready_percent = 50;
    int b_latency_min = 2;
    int b_latency_max = 4;
    longint aw_count [4] = '{0, 0, 0, 0};
    longint b_count [4] = '{0, 0, 0, 0};
    int aw_line_count [bit [33:0]];
    bit forbidden_on = 0;
    bit [23:0] forbidden_ppn = '0;

    // Latency probes on the lines that marked beats complete, by write and by line
    bit [33:0] probe_line [int];
    longint probe_accept [bit [33:0]];
    longint probe_aw [bit [33:0]];

    // IOMMU
    int iommu_latency_min = 2;
    int iommu_latency_max = 6;
    int iommu_ready_percent = 100;
    bit stale_once = 0;
    bit [23:0] stale_ppn = '0;
    int tlb_requests = 0;
    int tlb_vpn_requests [bit [31:0]];
    longint tlb_request_cycle = -1;
    longint tlb_response_cycle = -1;

    // Completion port, with mode 0 always ready, 1 random, 2 held low, 3 one cycle in twelve and 4 low one cycle in three
    int cpl_mode = 0;
    int cpl_ready_percent = 30;
    int retired = 0;
    longint last_handover = -1;
    bit watch_empty = 0;
    longint empty_starts [$];
    int max_handover = 0;
    int handover_counts [5] = '{0, 0, 0, 0, 0};

    // Random numbers, reproducible from +seed
    bit [63:0] random_state = 64'h9e3779b97f4a7c15;

    function automatic bit [31:0] rand32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int rand_range(int low, int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return rand_range(0, 99) < percent;
    endfunction

    function automatic bit [31:0] mix32(bit [31:0] value);
        value ^= value >> 16;
        value *= 32'h7feb352d;
        value ^= value >> 15;
        value *= 32'h846ca68b;
        value ^= value >> 16;
        return value;
    endfunction

    // Data pattern of a beat, unique per beat in practice
    int pattern_count = 0;

    // Address regions, 256 MiB apart so that no two phases share a page
    localparam bit [47:0] WORK_BASE = 48'h10_0000_0000;
    localparam bit [47:0] REGION_BASE = 48'h40_0000_0000;
    localparam bit [47:0] REGION_SIZE = 48'h00_1000_0000;
    int next_region = 0;

    // Resources
    localparam int RES_LINEAR = 4;
    localparam int RES_REWRITE = 5;
    localparam int RES_CONFLICT = 6;
    localparam int RES_BYPASS = 7;
    localparam int RES_MIX_FIRST = 8;
    localparam int RES_MIX_LAST = 13;
    localparam int RES_THRASH = 14;
    localparam int RES_PITCH_FIRST = 15;
    localparam int RES_INVALID = 20;
    localparam int RES_PAGES = 31;
    localparam int RES_REFILL = 32;
    localparam int RES_FLUSH = 33;
    localparam int RES_PROBE = 34;
    localparam int RES_RACE = 35;
    localparam int RES_ALIAS = 36;
    localparam int RES_QUEUED = 37;
    localparam int RES_AHEAD = 38;
    localparam int RES_SHORT_FIRST = 40;

    // Register map
    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_STATUS = 12'h004;
    localparam bit [11:0] REG_COMMAND = 12'h008;
    localparam bit [11:0] REG_DESC = 12'h020;
    localparam bit [31:0] ID_VALUE = 32'h4f44_5453;

    // APB requests, served in order by the APB master
    typedef struct packed {
        bit        write;
        bit [11:0] address;
        bit [31:0] wdata;
        bit        expect_error;
    } apb_request_t;

    apb_request_t apb_requests [$];
    int apb_issued = 0;
    int apb_completed = 0;
    bit [31:0] apb_results [int];

    function automatic bit lanes_empty();
        return lane_queue[0].size() == 0 && lane_queue[1].size() == 0
            && lane_queue[2].size() == 0 && lane_queue[3].size() == 0;
    endfunction

    class stimulus;

        static function automatic bit [127:0] next_pattern();
            bit [127:0] data;
            pattern_count++;
            for (int k = 0; k < 4; k++) begin
                data[32*k +: 32] = mix32(32'(pattern_count) * 4 + 32'(k) + 32'h1234_5678);
            end
            return data;
        endfunction

        // Push a header beat
        static function automatic int start_chunk(int lane, int resource, bit [31:0] start, bit [16:0] length);
            lane_beat_t beat;
            int id;
            id = reference::open_chunk(lane, resource, start, length);
            beat = '0;
            beat.sop = 1;
            beat.seq = chunks[id].seq;
            beat.data = {rand32(), rand32(), rand32(), rand32()};
            beat.data[31:0] = start;
            beat.data[48:32] = length;
            beat.data[61:56] = 6'(resource);
            beat.chunk = id;
            beat.write_id = -1;
            beat.write_alt = -1;
            lane_queue[lane].push_back(beat);
            return id;
        endfunction

        static function automatic int start_either_chunk(int lane, int resource, bit [31:0] start, bit [16:0] length,
                                                  desc_t first, desc_t second);
            int id;
            id = start_chunk(lane, resource, start, length);
            chunks[id].desc = first;
            chunks[id].desc_alt = second;
            chunks[id].either = 1;
            chunks[id].dfault = 0;
            return id;
        endfunction

        // Push one data beat of an open chunk
        static function automatic int push_beat(int id, bit [127:0] data, bit [15:0] strb, bit eop);
            lane_beat_t beat;
            beat = '0;
            beat.eop = eop;
            beat.data = data;
            beat.strb = strb;
            beat.chunk = id;
            reference::add_beat(id, data, strb, beat.write_id, beat.write_alt);
            if (eop) begin
                chunks[id].closed = 1;
            end
            lane_queue[chunks[id].lane].push_back(beat);
            return beat.write_id;
        endfunction

        // Push data beats with fresh data
        static function automatic void push_beats(int id, int count, bit eop, int partial_percent = 0);
            for (int i = 0; i < count; i++) begin
                bit [15:0] strb;
                strb = 16'hffff;
                if (partial_percent > 0 && chance(partial_percent)) begin
                    strb = 16'(rand32());
                end
                void'(push_beat(id, next_pattern(), strb, eop && i == count - 1));
            end
        endfunction

        // Queue a whole chunk
        static function automatic int send_chunk(int lane, int resource, bit [31:0] start, int count,
                                                 int partial_percent = 0);
            int id;
            id = start_chunk(lane, resource, start, 17'(16 * count));
            push_beats(id, count, 1, partial_percent);
            return id;
        endfunction

        static function automatic void clear_lanes();
            for (int lane = 0; lane < 4; lane++) begin
                lane_queue[lane].delete();
            end
        endfunction

        static function automatic int apb_post(bit write, bit [11:0] address, bit [31:0] wdata, bit expect_error);
            apb_request_t request;
            request.write = write;
            request.address = address;
            request.wdata = wdata;
            request.expect_error = expect_error;
            apb_requests.push_back(request);
            apb_issued++;
            return apb_issued - 1;
        endfunction

        // Queue the eight staging writes of a descriptor
        static function automatic void stage_desc(desc_t desc);
            bit [255:0] bits;
            bits = reference::desc_bits(desc);
            bits[255:81] = 175'({7{rand32()}});
            for (int k = 0; k < 8; k++) begin
                void'(apb_post(1, REG_DESC + 12'(4 * k), bits[32*k +: 32], 0));
            end
        endfunction

        static function automatic bit [47:0] fresh_region();
            next_region++;
            return REGION_BASE + REGION_SIZE * 48'(next_region);
        endfunction

        static function automatic bit [39:0] pa_of(desc_t desc, bit [31:0] offset);
            bit [47:0] va;
            bit [23:0] ppn;
            bit fault;
            va = reference::tiled_va(desc, offset);
            reference::lookup(va[47:16], ppn, fault);
            return {ppn, va[15:0]};
        endfunction

        // Queue one random chunk on the mixed surfaces
        static function automatic int random_chunk(int lane, int max_beats, int partial_percent, int invalid_percent);
            int resource;
            int count;
            bit [31:0] start;
            int id;
            resource = rand_range(RES_MIX_FIRST, RES_MIX_LAST);
            if (chance(invalid_percent)) begin
                resource = RES_INVALID;
            end
            count = rand_range(1, max_beats);
            if (resource == RES_MIX_FIRST) begin
                start = 32'(rand_range(0, 5)) * 32'h40_0000 + 32'(rand_range(0, 63)) * 16;
            end else begin
                start = 32'(rand_range(0, 511)) * 16;
            end
            if (chance(10)) begin
                id = start_chunk(lane, resource, start, 17'(rand_range(1, 65536)));
            end else begin
                id = start_chunk(lane, resource, start, 17'(16 * count));
            end
            push_beats(id, count, 1, partial_percent);
            return id;
        endfunction

        // Record a beat taken by the lane port
        static function automatic void note_accept(lane_beat_t beat);
            if (beat.sop) begin
                chunks[beat.chunk].header_accept = cycle;
            end else begin
                data_beats++;
                if (beat.eop) begin
                    chunks[beat.chunk].last_accept = cycle;
                end
            end
            if (beat.write_id >= 0) begin
                writes[beat.write_id].accept = cycle;
                writes[beat.write_id].epoch = reset_epoch;
                if (probe_line.exists(beat.write_id)) begin
                    probe_accept[probe_line[beat.write_id]] = cycle;
                end
            end
            if (beat.write_alt >= 0) begin
                writes[beat.write_alt].accept = cycle;
                writes[beat.write_alt].epoch = reset_epoch;
            end
            last_activity = cycle;
        endfunction

    endclass

endpackage
