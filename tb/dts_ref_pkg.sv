// Scatter engine reference model

package dts_ref_pkg;

    import dts_pkg::*;

    typedef struct packed {
        bit [47:0] base;
        bit [23:0] pitch;
        bit [3:0]  tile_w;
        bit [3:0]  tile_h;
        bit        valid;
    } desc_t;

    // One data beat as it should reach memory
    typedef struct packed {
        bit [35:0]  granule;
        bit [127:0] data;
        bit [15:0]  strb;
        bit [1:0]   lane;
        int         chunk;
        longint     accept;
        bit         error_line;
        bit [1:0]   group;
        bit         discarded;
        int         epoch;
    } write_t;

    typedef struct packed {
        bit [15:0] seq;
        bit [1:0]  lane;
        bit [5:0]  resource;
        bit [16:0] length;
        bit [31:0] start;
        int        beats;
        bit        tfault;
        bit        dfault;
        bit        werror;
        bit        either;
        bit        closed;
        bit        abandoned;
        longint    header_accept;
        longint    last_accept;
        longint    complete;
        desc_t     desc;
        desc_t     desc_alt;
    } chunk_t;

    // Bench time and error count
    longint cycle = 0;
    int errors = 0;
    int error_limit = 20;

    // Descriptors, page table and fabric error lines as software set them up
    desc_t desc_table [64];
    bit [23:0] page_map [bit [31:0]];
    bit page_fault [bit [31:0]];
    bit error_lines [bit [33:0]];

    // Predicted traffic
    write_t writes [$];
    int granule_writes [bit [35:0]][$];
    chunk_t chunks [$];
    int chunk_writes [int][$];
    int retire_order [$];
    bit [15:0] next_seq = 0;
    int reset_epoch = 0;
    int checked_bytes = 0;

    // Memory behind the four AXI masters, updated at the B handshake
    bit [511:0] mem_data [bit [33:0]];
    bit [63:0] mem_valid [bit [33:0]];

    // Report a failed check
    function automatic void fail(string message);
        if (errors >= error_limit) begin
            return;
        end
        errors++;
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
        if (errors >= error_limit) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic bit [7:0] byte_of(bit [127:0] data, int j);
        return data[8*j +: 8];
    endfunction

    class reference;

        // Map a linear offset to its tiled virtual address
        static function automatic bit [47:0] tiled_va(desc_t desc, bit [31:0] offset);
            longint unsigned row;
            longint unsigned x;
            longint unsigned address;
            longint unsigned tile_rows;
            longint unsigned tile_cols;
            row = longint'(offset) / longint'(desc.pitch);
            x = longint'(offset) % longint'(desc.pitch);
            tile_rows = (row >> desc.tile_h) * longint'(desc.pitch) << desc.tile_h;
            tile_cols = (x >> desc.tile_w) << (int'(desc.tile_w) + int'(desc.tile_h));
            address = longint'(desc.base) + tile_rows + tile_cols;
            address += (row & ((64'd1 << desc.tile_h) - 1)) << desc.tile_w;
            address += x & ((64'd1 << desc.tile_w) - 1);
            return address[47:0];
        endfunction

        static function automatic bit [23:0] default_ppn(bit [31:0] vpn);
            return vpn[23:0] ^ 24'h5a0000;
        endfunction

        // Walk the page table as the IOMMU would
        static function automatic void lookup(input bit [31:0] vpn, output bit [23:0] ppn, output bit fault);
            fault = page_fault.exists(vpn);
            if (page_map.exists(vpn)) begin
                ppn = page_map[vpn];
            end else begin
                ppn = default_ppn(vpn);
            end
        endfunction

        static function automatic desc_t make_desc(bit [47:0] base, bit [23:0] pitch, int tile_w, int tile_h, bit valid);
            desc_t desc;
            desc.base = base;
            desc.pitch = pitch;
            desc.tile_w = 4'(tile_w);
            desc.tile_h = 4'(tile_h);
            desc.valid = valid;
            return desc;
        endfunction

        static function automatic bit [255:0] desc_bits(desc_t desc);
            bit [255:0] bits;
            bits = '0;
            bits[47:0] = desc.base;
            bits[71:48] = desc.pitch;
            bits[75:72] = desc.tile_w;
            bits[79:76] = desc.tile_h;
            bits[80] = desc.valid;
            return bits;
        endfunction

        // Open a chunk and give it the next sequence number
        static function automatic int open_chunk(int lane, int resource, bit [31:0] start, bit [16:0] length);
            chunk_t chunk;
            chunk = '0;
            chunk.seq = next_seq;
            chunk.lane = 2'(lane);
            chunk.resource = 6'(resource);
            chunk.length = length;
            chunk.start = start;
            chunk.desc = desc_table[resource];
            chunk.dfault = !chunk.desc.valid;
            chunk.header_accept = -1;
            chunk.last_accept = -1;
            chunk.complete = -1;
            chunks.push_back(chunk);
            retire_order.push_back(chunks.size() - 1);
            next_seq++;
            return chunks.size() - 1;
        endfunction

        static function automatic int new_write(int id, desc_t desc, int index, bit [127:0] data, bit [15:0] strb,
                                                bit [1:0] group);
            write_t write;
            bit [47:0] va;
            bit [23:0] ppn;
            bit fault;
            bit [39:0] pa;
            if (!desc.valid) begin
                return -1;
            end
            va = tiled_va(desc, chunks[id].start + 32'(16 * index));
            lookup(va[47:16], ppn, fault);
            if (fault) begin
                chunks[id].tfault = 1;
                return -1;
            end
            pa = {ppn, va[15:0]};
            write = '0;
            write.granule = pa[39:4];
            write.data = data;
            write.strb = strb;
            write.lane = chunks[id].lane;
            write.chunk = id;
            write.accept = -1;
            write.error_line = error_lines.exists(pa[39:6]);
            write.group = group;
            if (write.error_line && strb != 0) begin
                chunks[id].werror = 1;
            end
            writes.push_back(write);
            granule_writes[write.granule].push_back(writes.size() - 1);
            chunk_writes[id].push_back(writes.size() - 1);
            return writes.size() - 1;
        endfunction

        // Predict one data beat and return its write (and alternative), or -1 when nothing is written
        static function automatic void add_beat(input int id, input bit [127:0] data, input bit [15:0] strb,
                                         output int write_id, output int write_alt);
            int index;
            index = chunks[id].beats;
            chunks[id].beats++;
            write_alt = -1;
            if (chunks[id].either) begin
                write_id = new_write(id, chunks[id].desc, index, data, strb, 2'd1);
                write_alt = new_write(id, chunks[id].desc_alt, index, data, strb, 2'd2);
            end else begin
                write_id = new_write(id, chunks[id].desc, index, data, strb, 2'd0);
            end
        endfunction

        static function automatic bit [39:0] write_pa(int w);
            return {writes[w].granule, 4'h0};
        endfunction

        // Tell whether write a surely reaches memory before write b
        static function automatic bit known_before(int a, int b);
            longint done;
            if (writes[a].accept < 0 || writes[b].accept < 0) begin
                return 0;
            end
            if (writes[a].epoch != writes[b].epoch) begin
                return writes[a].epoch < writes[b].epoch;
            end
            if (writes[a].lane == writes[b].lane && writes[a].accept < writes[b].accept) begin
                return 1;
            end
            done = chunks[writes[a].chunk].complete;
            return done >= 0 && done < writes[b].accept;
        endfunction

        static function automatic bit counts(int w);
            return writes[w].accept >= 0 && !writes[w].discarded && !writes[w].error_line;
        endfunction

        static function automatic bit mem_byte(input bit [39:0] pa, output bit [7:0] value);
            bit [33:0] line;
            int index;
            line = pa[39:6];
            index = int'(pa[5:0]);
            value = 8'h00;
            if (!mem_valid.exists(line) || !mem_valid[line][index]) begin
                return 0;
            end
            value = mem_data[line][8*index +: 8];
            return 1;
        endfunction

        // Check that memory holds byte j of write w, or the value of a write not known to precede it
        static function automatic void check_byte(int w, int j, string what);
            bit [35:0] granule;
            bit [7:0] value;
            bit present;
            bit matched;
            int other;
            granule = writes[w].granule;
            present = mem_byte({granule, 4'(j)}, value);
            matched = present && value == byte_of(writes[w].data, j);
            foreach (granule_writes[granule][k]) begin
                other = granule_writes[granule][k];
                if (matched) begin
                    break;
                end
                if (other != w && counts(other) && writes[other].strb[j] && !known_before(other, w)) begin
                    matched = present && value == byte_of(writes[other].data, j);
                end
            end
            checked_bytes++;
            if (!matched) begin
                fail($sformatf("%s: pa %h holds %s, expected %h from seq %0d lane %0d",
                               what, {granule, 4'(j)}, present ? $sformatf("%h", value) : "nothing",
                               byte_of(writes[w].data, j), chunks[writes[w].chunk].seq, writes[w].lane));
            end
        endfunction

        // Find a later write of the same chunk to the same byte
        static function automatic bit superseded_in_chunk(int w, int j);
            foreach (granule_writes[writes[w].granule][k]) begin
                int other;
                other = granule_writes[writes[w].granule][k];
                if (other != w && writes[other].chunk == writes[w].chunk && writes[other].strb[j]
                    && writes[other].group == writes[w].group && writes[other].accept > writes[w].accept) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        static function automatic void check_writes(int id, bit [1:0] group, string what);
            foreach (chunk_writes[id][k]) begin
                int w;
                w = chunk_writes[id][k];
                if (writes[w].group != group || !counts(w)) begin
                    continue;
                end
                for (int j = 0; j < 16; j++) begin
                    if (writes[w].strb[j] && !superseded_in_chunk(w, j)) begin
                        check_byte(w, j, what);
                    end
                end
            end
        endfunction

        // Count the bytes of one group that are in memory with the value written
        static function automatic void count_group(input int id, input bit [1:0] group, output int total,
                                                   output int found);
            bit [7:0] value;
            total = 0;
            found = 0;
            foreach (chunk_writes[id][k]) begin
                int w;
                w = chunk_writes[id][k];
                if (writes[w].group != group) begin
                    continue;
                end
                for (int j = 0; j < 16; j++) begin
                    if (writes[w].strb[j]) begin
                        total++;
                        if (mem_byte({writes[w].granule, 4'(j)}, value) && value == byte_of(writes[w].data, j)) begin
                            found++;
                        end
                    end
                end
            end
        endfunction

        static function automatic void discard_group(int id, bit [1:0] group);
            foreach (chunk_writes[id][k]) begin
                if (writes[chunk_writes[id][k]].group == group) begin
                    writes[chunk_writes[id][k]].discarded = 1;
                end
            end
        endfunction

        // Settle which descriptor a chunk used from what reached memory
        static function automatic void resolve_either(int id, bit dfault);
            int total_first;
            int found_first;
            int total_second;
            int found_second;
            count_group(id, 2'd1, total_first, found_first);
            count_group(id, 2'd2, total_second, found_second);
            if (dfault) begin
                if (chunks[id].desc.valid && chunks[id].desc_alt.valid) begin
                    fail($sformatf("seq %0d: dfault set although both candidate descriptors are valid", chunks[id].seq));
                end
                if (found_first != 0 || found_second != 0) begin
                    fail($sformatf("seq %0d: dfault set but %0d bytes were written", chunks[id].seq,
                                   found_first + found_second));
                end
                discard_group(id, 2'd1);
                discard_group(id, 2'd2);
            end else if (total_first > 0 && found_first == total_first && found_second == 0) begin
                discard_group(id, 2'd2);
                $display("  seq %0d used the first descriptor", chunks[id].seq);
            end else if (total_second > 0 && found_second == total_second && found_first == 0) begin
                discard_group(id, 2'd1);
                $display("  seq %0d used the second descriptor", chunks[id].seq);
            end else begin
                fail($sformatf("seq %0d: memory matches neither descriptor (%0d/%0d and %0d/%0d bytes)",
                               chunks[id].seq, found_first, total_first, found_second, total_second));
                discard_group(id, 2'd1);
                discard_group(id, 2'd2);
            end
        endfunction

        // Check a completion record and its data when the record first appears
        static function automatic void check_record(int id, bit [63:0] record);
            bit [63:0] expected;
            bit [63:0] mask;
            chunk_t chunk;
            chunk = chunks[id];
            expected = '0;
            expected[15:0] = chunk.seq;
            expected[21:16] = chunk.resource;
            expected[23:22] = chunk.lane;
            expected[24] = chunk.tfault;
            expected[25] = chunk.dfault;
            expected[26] = chunk.werror;
            expected[48:32] = chunk.length;
            mask = '1;
            if (chunk.either) begin
                mask[25] = 0;
            end
            if (chunk.header_accept < 0 || chunk.last_accept < 0 || !chunk.closed) begin
                fail($sformatf("record for seq %0d before its last beat was accepted", chunk.seq));
            end
            if ((record & mask) != (expected & mask)) begin
                fail($sformatf("record %h, expected %h (seq %0d lane %0d)", record, expected, chunk.seq, chunk.lane));
            end
            chunks[id].complete = cycle;
            if (chunk.either) begin
                resolve_either(id, record[25]);
            end else begin
                check_writes(id, 2'd0, $sformatf("seq %0d complete", chunk.seq));
            end
        endfunction

        // Check that each byte of these writes holds its value or a newer one
        static function automatic void check_write_list(int list [$], string what);
            foreach (list[k]) begin
                if (!counts(list[k])) begin
                    continue;
                end
                for (int j = 0; j < 16; j++) begin
                    if (writes[list[k]].strb[j]) begin
                        check_byte(list[k], j, what);
                    end
                end
            end
        endfunction

        // Check that none of a chunk's bytes are in memory
        static function automatic void check_absent(int id, string what);
            bit [7:0] value;
            foreach (chunk_writes[id][k]) begin
                int w;
                w = chunk_writes[id][k];
                for (int j = 0; j < 16; j++) begin
                    if (writes[w].strb[j] && mem_byte({writes[w].granule, 4'(j)}, value)
                        && value == byte_of(writes[w].data, j)) begin
                        fail($sformatf("%s: seq %0d byte at %h is already in memory", what, chunks[id].seq,
                                       {writes[w].granule, 4'(j)}));
                        return;
                    end
                end
            end
        endfunction

        // Check that a W beat carries only values that accepted beats wrote to those bytes
        static function automatic void check_w_beat(int master, bit [33:0] line, bit half, bit [255:0] data,
                                                    bit [31:0] strb);
            for (int g = 0; g < 2; g++) begin
                bit [35:0] granule;
                granule = {line, half, 1'(g)};
                for (int j = 0; j < 16; j++) begin
                    bit [7:0] value;
                    bit matched;
                    if (!strb[16*g + j]) begin
                        continue;
                    end
                    value = data[128*g + 8*j +: 8];
                    matched = 0;
                    if (granule_writes.exists(granule)) begin
                        foreach (granule_writes[granule][k]) begin
                            int w;
                            w = granule_writes[granule][k];
                            if (writes[w].accept >= 0 && writes[w].strb[j] && byte_of(writes[w].data, j) == value) begin
                                matched = 1;
                                break;
                            end
                        end
                    end
                    if (!matched) begin
                        fail($sformatf("m%0d W carries %h to pa %h, which no accepted beat wrote", master, value,
                                       {granule, 4'(j)}));
                        return;
                    end
                end
            end
        endfunction

        // Apply one acknowledged line write
        static function automatic void mem_write(bit [33:0] line, bit [511:0] data, bit [63:0] strb);
            bit [511:0] old_data;
            bit [63:0] old_valid;
            old_data = mem_data.exists(line) ? mem_data[line] : '0;
            old_valid = mem_valid.exists(line) ? mem_valid[line] : '0;
            for (int j = 0; j < 64; j++) begin
                if (strb[j]) begin
                    old_data[8*j +: 8] = data[8*j +: 8];
                end
            end
            mem_data[line] = old_data;
            mem_valid[line] = old_valid | strb;
        endfunction

        // Check that each byte ends with a write that nothing is known to follow
        static function automatic void check_final_memory();
            bit [7:0] value;
            int bytes;
            bytes = 0;
            foreach (granule_writes[granule]) begin
                for (int j = 0; j < 16; j++) begin
                    bit present;
                    bit matched;
                    bit lost_allowed;
                    int candidates;
                    present = mem_byte({granule, 4'(j)}, value);
                    matched = 0;
                    lost_allowed = 1;
                    candidates = 0;
                    foreach (granule_writes[granule][k]) begin
                        int w;
                        bit last;
                        w = granule_writes[granule][k];
                        if (!counts(w) || !writes[w].strb[j]) begin
                            continue;
                        end
                        last = 1;
                        foreach (granule_writes[granule][m]) begin
                            int other;
                            other = granule_writes[granule][m];
                            if (other != w && counts(other) && writes[other].strb[j] && known_before(w, other)
                                && !chunks[writes[other].chunk].abandoned) begin
                                last = 0;
                                break;
                            end
                        end
                        if (!last) begin
                            continue;
                        end
                        candidates++;
                        if (!chunks[writes[w].chunk].abandoned) begin
                            lost_allowed = 0;
                        end
                        if (present && value == byte_of(writes[w].data, j)) begin
                            matched = 1;
                        end
                    end
                    if (candidates == 0) begin
                        continue;
                    end
                    bytes++;
                    if (!matched && !(lost_allowed && !present)) begin
                        fail($sformatf("end of run: pa %h holds %s, which is not the last value written",
                                       {granule, 4'(j)}, present ? $sformatf("%h", value) : "nothing"));
                    end
                end
            end
            $display("final memory check: %0d bytes compared", bytes);
        endfunction

        // Forget everything in flight at a core reset
        static function automatic void core_reset();
            foreach (retire_order[k]) begin
                chunks[retire_order[k]].abandoned = 1;
            end
            retire_order.delete();
            next_seq = 0;
            reset_epoch++;
        endfunction

    endclass

endpackage
