diff -ruN a/dts_ref_pkg.sv b/dts_ref_pkg.sv
--- a/dts_ref_pkg.sv
+++ b/dts_ref_pkg.sv
@@ -46,6 +46,28 @@
         desc_t     desc_alt;
     } chunk_t;
 
+    // One cycle of a slice's bank-pair arbiter, at its ports
+    typedef struct packed {
+        bit       write_valid;
+        bit       write_pair;
+        bit [1:0] read_request;
+        bit       read_evict;
+        bit       clear_valid;
+        bit       clear_urgent;
+    } arb_in_t;
+
+    typedef struct packed {
+        bit [1:0] read_grant;
+        bit       clear_grant;
+        bit       write_hold;
+    } arb_out_t;
+
+    // Revision of the bank-pair arbiter that the model follows (+revision=A or B)
+    string revision = "B";
+
+    // Drain losses in a row before the drain wins, revision B
+    localparam int LOST_LIMIT = 4;
+
     // Bench time and error count
     longint cycle = 0;
     int errors = 0;
@@ -535,6 +557,29 @@
             $display("final memory check: %0d bytes compared", bytes);
         endfunction
 
+        // Arbitrate one cycle of a bank pair and advance the drain's loss count
+        // Revision A always gives the S3 write its pair. Revision B holds the
+        // write instead when the drain has lost LOST_LIMIT cycles in a row or
+        // reads a conflict eviction.
+        static function automatic arb_out_t arbitrate(input arb_in_t in, inout int lost_count);
+            arb_out_t out;
+            bit drain_wins;
+            bit write_go;
+            bit [1:0] pair_write;
+            out.clear_grant = in.clear_valid && (!in.write_valid || in.clear_urgent);
+            drain_wins = revision == "B" && (lost_count >= LOST_LIMIT || in.read_evict);
+            out.write_hold = in.write_valid && (out.clear_grant || (drain_wins && in.read_request[in.write_pair]));
+            write_go = in.write_valid && !out.write_hold;
+            pair_write = write_go ? 2'b01 << in.write_pair : 2'b00;
+            out.read_grant = in.read_request & ~pair_write;
+            if (write_go && in.read_request[in.write_pair]) begin
+                lost_count++;
+            end else begin
+                lost_count = 0;
+            end
+            return out;
+        endfunction
+
         // Forget everything in flight at a core reset
         static function automatic void core_reset();
             foreach (retire_order[k]) begin
diff -ruN a/dts_tb_arb_probe.sv b/dts_tb_arb_probe.sv
--- a/dts_tb_arb_probe.sv
+++ b/dts_tb_arb_probe.sv
@@ -0,0 +1,125 @@
+// Bank-pair arbiter probe
+
+module dts_tb_arb_probe #(
+    parameter int SLICE = 0
+) (
+    input  logic         clk,
+    input  logic         reset_n,
+
+    // Arbiter ports
+    input  logic         write_valid,
+    input  logic         write_pair,
+    input  logic [1:0]   read_request,
+    input  logic [1:0]   read_grant,
+    input  logic         clear_valid,
+    input  logic         clear_urgent,
+    input  logic         clear_grant,
+    input  logic         write_hold,
+    input  logic [3:0]   bank_we,
+    input  logic [127:0] write_data,
+
+    // Drain selection and the read engine
+    input  logic         push,
+    input  logic         need_evict,
+    input  logic         scan_pending,
+    input  logic         engine_take,
+    input  logic         engine_active
+);
+
+    import dts_ref_pkg::*;
+    import dts_tb_pkg::*;
+
+    bit queue_evict [$];
+    bit engine_evict;
+    int lost_count;
+    int hold_run;
+    int wait_run [2];
+    int hold_limit;
+    arb_in_t arb_in;
+    arb_out_t expected;
+
+    initial begin
+        engine_evict = 0;
+        lost_count = 0;
+        hold_run = 0;
+        wait_run = '{0, 0};
+    end
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            queue_evict.delete();
+            engine_evict = 0;
+            lost_count = 0;
+            hold_run = 0;
+            wait_run = '{0, 0};
+        end else begin
+            // Predict the arbiter's outputs and compare
+            arb_in.write_valid = write_valid;
+            arb_in.write_pair = write_pair;
+            arb_in.read_request = read_request;
+            arb_in.read_evict = engine_active && engine_evict;
+            arb_in.clear_valid = clear_valid;
+            arb_in.clear_urgent = clear_urgent;
+            if (write_hold && !clear_grant) begin
+                if (arb_in.read_evict) begin
+                    evict_wins[SLICE]++;
+                end else begin
+                    count_wins[SLICE]++;
+                end
+            end
+            expected = reference::arbitrate(arb_in, lost_count);
+            // Report the first difference of each slice since the last clear_arbiter_stats
+            if ({read_grant, clear_grant, write_hold} != {expected.read_grant, expected.clear_grant, expected.write_hold}) begin
+                model_differences[SLICE]++;
+            end
+            if ({read_grant, clear_grant, write_hold} != {expected.read_grant, expected.clear_grant, expected.write_hold}
+                && model_differences[SLICE] == 1) begin
+                fail($sformatf("slice %0d arbiter: grant %b clear %b hold %b, revision %s expects %b %b %b (request %b, write %b on pair %0d, evict %b)",
+                               SLICE, read_grant, clear_grant, write_hold, revision, expected.read_grant,
+                               expected.clear_grant, expected.write_hold, read_request, write_valid, write_pair,
+                               arb_in.read_evict));
+            end
+            arbiter_cycles_checked++;
+
+            // Measure runs of S3 holds and of refused drain reads
+            hold_run = write_hold ? hold_run + 1 : 0;
+            hold_limit = revision == "B" ? HOLD_RUN_LIMIT_B : HOLD_RUN_LIMIT_A;
+            if (hold_run > hold_run_max[SLICE]) begin
+                hold_run_max[SLICE] = hold_run;
+            end
+            if (hold_run == hold_limit + 1) begin
+                fail($sformatf("slice %0d: S3 held more than %0d cycles in a row, the limit of revision %s", SLICE,
+                               hold_limit, revision));
+            end
+            for (int pair = 0; pair < 2; pair++) begin
+                wait_run[pair] = (read_request[pair] && !read_grant[pair]) ? wait_run[pair] + 1 : 0;
+                if (wait_run[pair] > wait_run_max[SLICE]) begin
+                    wait_run_max[SLICE] = wait_run[pair];
+                end
+                if (revision == "B" && wait_run[pair] == LOST_LIMIT + 1) begin
+                    fail($sformatf("slice %0d: drain read on pair %0d refused more than %0d cycles in a row", SLICE,
+                                   pair, LOST_LIMIT));
+                end
+                if (arb_in.read_evict && wait_run[pair] > evict_wait_max[SLICE]) begin
+                    evict_wait_max[SLICE] = wait_run[pair];
+                end
+            end
+
+            // Time each beat from acceptance to its bank write
+            if (bank_we != 4'b0000 && accept_of_data.exists(write_data)) begin
+                bank_latency_of_data[write_data] = int'(cycle - accept_of_data[write_data]);
+                count_latency(bank_write_histogram, cycle - accept_of_data[write_data]);
+                accept_of_data.delete(write_data);
+            end
+
+            // Track which drain is a conflict eviction, as revision B stores it
+            if (engine_take) begin
+                engine_evict = queue_evict.size() > 0 ? queue_evict.pop_front() : 1'b0;
+            end
+            if (push) begin
+                queue_evict.push_back(need_evict && !scan_pending);
+            end
+        end
+    end
+
+endmodule
diff -ruN a/dts_tb_axi.sv b/dts_tb_axi.sv
--- a/dts_tb_axi.sv
+++ b/dts_tb_axi.sv
@@ -33,6 +33,9 @@
     } response_t;
 
     bit [33:0] aw_lines [$];
+    longint aw_rises [$];
+    bit aw_pending;
+    longint aw_rise;
     response_t responses [$];
     bit w_half;
     bit [511:0] w_data;
@@ -56,6 +59,8 @@
         bvalid = 0;
         bresp = 0;
         w_half = 0;
+        aw_pending = 0;
+        aw_rise = 0;
         w_data = '0;
         w_strb = '0;
         reset_cycles = 0;
@@ -106,8 +111,10 @@
             reset_cycles++;
             run_cycles = 0;
             aw_lines.delete();
+            aw_rises.delete();
             responses.delete();
             w_half = 0;
+            aw_pending = 0;
             awready <= 0;
             wready <= 0;
             bvalid <= 0;
@@ -138,6 +145,12 @@
                 fail($sformatf("m%0d_axi_bready low out of reset", MASTER));
             end
 
+            // Note the cycle in which each address first stands
+            if (awvalid && !aw_pending) begin
+                aw_rise = cycle;
+            end
+            aw_pending = awvalid && !awready;
+
             // Take an address
             if (awvalid && awready) begin
                 if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awaddr[5:0] != 6'd0) begin
@@ -154,6 +167,11 @@
                     probe_aw[awaddr[39:6]] = cycle;
                 end
                 aw_lines.push_back(awaddr[39:6]);
+                aw_rises.push_back(aw_rise);
+                aw_rise_of_line[awaddr[39:6]] = aw_rise;
+                if (last_accept_of_line.exists(awaddr[39:6])) begin
+                    count_latency(line_aw_histogram, aw_rise - last_accept_of_line[awaddr[39:6]]);
+                end
                 aw_count[MASTER]++;
                 if (aw_line_count.exists(awaddr[39:6])) begin
                     aw_line_count[awaddr[39:6]]++;
@@ -178,6 +196,8 @@
                     w_strb[32*w_half +: 32] = wstrb;
                     if (w_half) begin
                         response_t response;
+                        wlast_of_line[aw_lines[0]] = cycle;
+                        count_latency(aw_wlast_histogram, cycle - aw_rises.pop_front());
                         response.line = aw_lines.pop_front();
                         response.data = w_data;
                         response.strb = w_strb;
diff -ruN a/dts_tb_pkg.sv b/dts_tb_pkg.sv
--- a/dts_tb_pkg.sv
+++ b/dts_tb_pkg.sv
@@ -21,6 +21,19 @@
     // Shortest rst_n pulse allowed
     localparam int RESET_MIN_CYCLES = 24;
 
+    // Cycles from acceptance to the bank write, for a beat that meets no contention
+    localparam int BANK_WRITE_LIMIT = 9;
+
+    // Cycles from AWVALID to WLAST in revision B: a drain starved by a stream,
+    // a conflict eviction under the same stream, and a drain without contention
+    localparam int STARVED_WLAST_LIMIT = 12;
+    localparam int EVICT_WLAST_LIMIT = 4;
+    localparam int QUIET_WLAST_CYCLES = 4;
+
+    // Longest run of S3 holds in each revision
+    localparam int HOLD_RUN_LIMIT_A = 1;
+    localparam int HOLD_RUN_LIMIT_B = 15;
+
     // Cycles from the beat that completes a line to its awvalid, for a beat that meets no contention
     localparam int LINE_LATENCY_LIMIT = 10;
 
@@ -55,6 +68,30 @@
     longint probe_accept [bit [33:0]];
     longint probe_aw [bit [33:0]];
 
+    // AW and WLAST cycles of the last drain of each line
+    longint aw_rise_of_line [bit [33:0]];
+    longint wlast_of_line [bit [33:0]];
+    longint last_accept_of_line [bit [33:0]];
+
+    // Latency histograms, filled while latency_on is set
+    bit latency_on = 0;
+    int bank_write_histogram [int];
+    int line_aw_histogram [int];
+    int aw_wlast_histogram [int];
+
+    // Beats waiting for their bank write, by data, and the latency of those written
+    longint accept_of_data [bit [127:0]];
+    int bank_latency_of_data [bit [127:0]];
+
+    // Arbiter activity of each slice since the last clear_arbiter_stats
+    int hold_run_max [4] = '{0, 0, 0, 0};
+    int wait_run_max [4] = '{0, 0, 0, 0};
+    int evict_wait_max [4] = '{0, 0, 0, 0};
+    int count_wins [4] = '{0, 0, 0, 0};
+    int evict_wins [4] = '{0, 0, 0, 0};
+    int model_differences [4] = '{0, 0, 0, 0};
+    longint arbiter_cycles_checked = 0;
+
     // IOMMU
     int iommu_latency_min = 2;
     int iommu_latency_max = 6;
@@ -131,6 +168,9 @@
     localparam int RES_QUEUED = 37;
     localparam int RES_AHEAD = 38;
     localparam int RES_SHORT_FIRST = 40;
+    localparam int RES_ARB_LOW = 48;
+    localparam int RES_ARB_HIGH = 49;
+    localparam int RES_ARB_LINE = 50;
 
     // Register map
     localparam bit [11:0] REG_ID = 12'h000;
@@ -157,6 +197,50 @@
             && lane_queue[2].size() == 0 && lane_queue[3].size() == 0;
     endfunction
 
+    function automatic void count_latency(ref int histogram [int], input longint latency);
+        if (!latency_on) begin
+            return;
+        end
+        if (histogram.exists(int'(latency))) begin
+            histogram[int'(latency)]++;
+        end else begin
+            histogram[int'(latency)] = 1;
+        end
+    endfunction
+
+    // Print a histogram as one line a value, then its mean and worst case
+    function automatic void print_histogram(string name, int histogram [int]);
+        longint total;
+        longint sum;
+        int worst;
+        total = 0;
+        sum = 0;
+        worst = 0;
+        foreach (histogram[latency]) begin
+            $display("HISTOGRAM %s %0d %0d", name, latency, histogram[latency]);
+            total += histogram[latency];
+            sum += longint'(latency) * histogram[latency];
+            worst = latency;
+        end
+        if (total == 0) begin
+            $display("HISTOGRAM %s empty", name);
+            return;
+        end
+        $display("FIGURE %s_mean_x100 %0d", name, sum * 100 / total);
+        $display("FIGURE %s_max %0d", name, worst);
+    endfunction
+
+    function automatic void clear_arbiter_stats();
+        for (int slice = 0; slice < 4; slice++) begin
+            hold_run_max[slice] = 0;
+            wait_run_max[slice] = 0;
+            evict_wait_max[slice] = 0;
+            count_wins[slice] = 0;
+            evict_wins[slice] = 0;
+            model_differences[slice] = 0;
+        end
+    endfunction
+
     class stimulus;
 
         static function automatic bit [127:0] next_pattern();
@@ -311,6 +395,10 @@
                     chunks[beat.chunk].last_accept = cycle;
                 end
             end
+            if (beat.write_id >= 0 && beat.strb != 16'h0000) begin
+                accept_of_data[beat.data] = cycle;
+                last_accept_of_line[writes[beat.write_id].granule[35:2]] = cycle;
+            end
             if (beat.write_id >= 0) begin
                 writes[beat.write_id].accept = cycle;
                 writes[beat.write_id].epoch = reset_epoch;
diff -ruN a/osmanthus_dts_tb.sv b/osmanthus_dts_tb.sv
--- a/osmanthus_dts_tb.sv
+++ b/osmanthus_dts_tb.sv
@@ -21,6 +21,9 @@
         if (!$value$plusargs("period_ns=%f", period_ns)) begin
             period_ns = 0.8888;
         end
+        if ($value$plusargs("revision=%s", revision) && revision != "A" && revision != "B") begin
+            fail($sformatf("unknown revision %s", revision));
+        end
 
         // Drop both resets a quarter period in, before the first clk edge
         // A reset held low from time zero has no falling edge, so a two-state gate
@@ -269,6 +272,38 @@
         .pslverr (apb_pslverr)
     );
 
+`ifdef DTS_BENCH_PROBES
+    // Watch each slice's bank-pair arbiter from inside the design
+    // Only signals that both revisions share are probed, so one bench build
+    // serves both. This build is outside the sign-off list, whose bench stays
+    // at the ports.
+`define DTS_ARB_PROBE(index) \
+    dts_tb_arb_probe #(.SLICE(index)) u_arb_probe``index ( \
+        .clk           (clk), \
+        .reset_n       (dut.u_slice``index.reset_n), \
+        .write_valid   (dut.u_slice``index.u_bank_arb.write_valid), \
+        .write_pair    (dut.u_slice``index.u_bank_arb.write_pair), \
+        .read_request  (dut.u_slice``index.u_bank_arb.read_request), \
+        .read_grant    (dut.u_slice``index.u_bank_arb.read_grant), \
+        .clear_valid   (dut.u_slice``index.u_bank_arb.clear_valid), \
+        .clear_urgent  (dut.u_slice``index.u_bank_arb.clear_urgent), \
+        .clear_grant   (dut.u_slice``index.u_bank_arb.clear_grant), \
+        .write_hold    (dut.u_slice``index.u_bank_arb.write_hold), \
+        .bank_we       (dut.u_slice``index.u_bank_arb.bank_we), \
+        .write_data    (dut.u_slice``index.s3_data), \
+        .push          (dut.u_slice``index.push), \
+        .need_evict    (dut.u_slice``index.need_evict), \
+        .scan_pending  (dut.u_slice``index.scan_pending), \
+        .engine_take   (dut.u_slice``index.u_drain.engine_take), \
+        .engine_active (dut.u_slice``index.u_drain.engine_active) \
+    );
+
+    `DTS_ARB_PROBE(0)
+    `DTS_ARB_PROBE(1)
+    `DTS_ARB_PROBE(2)
+    `DTS_ARB_PROBE(3)
+`endif
+
     // Stop on the cycle limit or when pending work makes no progress
     always @(posedge clk) begin
         if (cycle > max_cycles) begin
@@ -471,12 +506,13 @@
         for (int lane = 0; lane < 4; lane++) begin
             commit(lane, reference::make_desc(WORK_BASE + 48'h100_0000 * 48'(lane) + 48'h40 * 48'(lane), 24'd4096, 8, 2, 1));
         end
+        latency_on = 1;
         for (int k = 0; k < chunks_per_lane; k++) begin
             for (int lane = 0; lane < 4; lane++) begin
                 void'(stimulus::send_chunk(lane, lane, 32'(k) * 4096, 256));
             end
         end
-        $display("[%0d] workload: %0d chunks of 4 KiB queued", cycle, 4 * chunks_per_lane);
+        $display("[%0d] workload: %0d chunks of 4 KiB queued, revision %s", cycle, 4 * chunks_per_lane, revision);
 
         // Measure after warm-up while every lane still has beats
         while (data_beats < 2048) begin
@@ -497,9 +533,20 @@
             fail($sformatf("workload rate %0d beats per kcycle, below 3000", rate));
         end
         wait_quiet("workload");
+        latency_on = 0;
+        print_latency();
         test_short_chunks();
     endtask
 
+    // Print the latency histograms of the workload
+    function automatic void print_latency();
+`ifdef DTS_BENCH_PROBES
+        print_histogram("beat_to_bank_write_cycles", bank_write_histogram);
+`endif
+        print_histogram("line_to_aw_cycles", line_aw_histogram);
+        print_histogram("aw_to_wlast_cycles", aw_wlast_histogram);
+    endfunction
+
     // Record the rate of 256-byte chunks, each lane switching between two surfaces
     task automatic test_short_chunks();
         int chunks_per_lane;
@@ -571,13 +618,38 @@
         probe_aw.delete();
     endtask
 
+    // Hold beats of a chunk that met no contention to the bank write limit
+    // Only a probe build sees the bank write. Without it the AW bound above
+    // stands in, because a drain reads the line only after the write.
+    function automatic void check_bank_writes(int id, int first, int last, string what, inout int worst);
+`ifdef DTS_BENCH_PROBES
+        for (int k = first; k <= last; k++) begin
+            bit [127:0] data;
+            data = writes[chunk_writes[id][k]].data;
+            if (!bank_latency_of_data.exists(data)) begin
+                fail($sformatf("%s: beat %0d of seq %0d never reached its bank", what, k, chunks[id].seq));
+                continue;
+            end
+            if (bank_latency_of_data[data] > worst) begin
+                worst = bank_latency_of_data[data];
+            end
+            if (bank_latency_of_data[data] > BANK_WRITE_LIMIT) begin
+                fail($sformatf("%s: beat %0d of seq %0d written to its bank %0d cycles after acceptance, limit %0d",
+                               what, k, chunks[id].seq, bank_latency_of_data[data], BANK_WRITE_LIMIT));
+            end
+        end
+`endif
+    endfunction
+
     task automatic test_latency();
         desc_t desc;
         int id;
+        int bank_worst;
         longint worst;
         desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
         commit(RES_LINEAR, desc);
         worst = 0;
+        bank_worst = 0;
         for (int lane = 0; lane < 4; lane++) begin
             id = stimulus::start_chunk(lane, RES_LINEAR, 32'(lane) * 4096, 17'd256);
             stimulus::push_beats(id, 3, 0);
@@ -585,11 +657,15 @@
             probe_beat(id, 0);
             wait_cycles(60);
             check_probes($sformatf("latency, lane %0d", lane), worst);
+            check_bank_writes(id, 3, 3, $sformatf("latency, lane %0d", lane), bank_worst);
             stimulus::push_beats(id, 12, 1);
             wait_quiet($sformatf("latency, lane %0d", lane));
         end
         $display("[%0d] latency: full line on AW at most %0d cycles after its last beat", cycle, worst);
         $display("FIGURE line_to_aw_cycles %0d", worst);
+`ifdef DTS_BENCH_PROBES
+        $display("FIGURE bank_write_cycles %0d", bank_worst);
+`endif
     endtask
 
     // Stream whole lines into each slice in turn
@@ -1005,6 +1081,300 @@
         wait_quiet("conflict storm");
     endtask
 
+    // Bank-pair arbitration under a stream
+
+    // Columns of the stream surfaces that each stream lane writes
+    // Three lanes of 24 beats keep one pair busy for about 70 cycles, and the
+    // 48 lines sit on 12 pages, so the stream and the line under test stay
+    // within the 16 entries of the micro-TLB.
+    localparam int STREAM_COLUMNS = 24;
+    bit [33:0] stream_lines [$];
+
+    // Set up two surfaces whose row 0 hits one bank pair of one slice
+    // Tiles 16 bytes wide and 1024 rows high put the columns of a row 16 KiB
+    // apart, so every beat lands on the granule of the base in its own line
+    // and slot of the slice. The second surface takes the pair's other granule.
+    task automatic stream_surfaces(input int slice, input int pair, output bit [127:0] used);
+        desc_t low;
+        desc_t high;
+        bit [47:0] base;
+        bit [39:0] pa;
+        base = stimulus::fresh_region() + 48'(64 * slice);
+        low = reference::make_desc(base + 48'(16 * pair), 24'h10_0000, 4, 10, 1);
+        high = reference::make_desc(base + 48'(16 * (pair + 2)), 24'h10_0000, 4, 10, 1);
+        used = '0;
+        stream_lines.delete();
+        for (int column = 0; column < 2 * STREAM_COLUMNS; column++) begin
+            pa = stimulus::pa_of(low, 32'(column) * 16);
+            stream_lines.push_back(pa[39:6]);
+            if (dts_pkg::slice_of(pa[39:6]) != 2'(slice) || used[dts_pkg::slot_of(pa[39:6])] || pa[5:4] != 2'(pair)) begin
+                fail($sformatf("arbiter: stream column %0d leaves slice %0d, pair %0d or its own slot", column, slice, pair));
+            end
+            used[dts_pkg::slot_of(pa[39:6])] = 1;
+        end
+        commit(RES_ARB_LOW, low);
+        commit(RES_ARB_HIGH, high);
+    endtask
+
+    // Write the stream lines once, which also fills the micro-TLB, and let them drain
+    task automatic warm_stream();
+        void'(stimulus::send_chunk(0, RES_ARB_LOW, 0, STREAM_COLUMNS));
+        void'(stimulus::send_chunk(1, RES_ARB_HIGH, 0, STREAM_COLUMNS));
+        void'(stimulus::send_chunk(2, RES_ARB_LOW, 32'(16 * STREAM_COLUMNS), STREAM_COLUMNS));
+        wait_quiet("stream warm-up");
+    endtask
+
+    // Queue the stream on lanes 0 to 2 and hold it there
+    task automatic queue_stream(output int ids [3]);
+        ids[0] = stimulus::start_chunk(0, RES_ARB_LOW, 0, 17'(16 * STREAM_COLUMNS));
+        ids[1] = stimulus::start_chunk(1, RES_ARB_HIGH, 0, 17'(16 * STREAM_COLUMNS));
+        ids[2] = stimulus::start_chunk(2, RES_ARB_LOW, 32'(16 * STREAM_COLUMNS), 17'(16 * STREAM_COLUMNS));
+        park_lanes(4'b0111);
+        for (int k = 0; k < 3; k++) begin
+            stimulus::push_beats(ids[k], STREAM_COLUMNS, 1);
+        end
+    endtask
+
+    task automatic start_stream();
+        @(negedge clk);
+        for (int lane = 0; lane < 3; lane++) begin
+            lane_pause[lane] = 0;
+        end
+    endtask
+
+    // Wait for the WLAST of a line's drain and return its cycles after AWVALID
+    task automatic wait_wlast(input bit [33:0] line, input string what, output longint latency);
+        longint start;
+        start = cycle;
+        latency = -1;
+        while (!wlast_of_line.exists(line)) begin
+            @(posedge clk);
+            if (cycle - start > 5000) begin
+                fail($sformatf("%s: line %h never drained", what, line));
+                return;
+            end
+        end
+        latency = wlast_of_line[line] - aw_rise_of_line[line];
+    endtask
+
+    // Find the first AWVALID of the stream's own drains, which come from its fences
+    // No stream chunk has passed all its beats before then, so a drain whose
+    // WLAST comes earlier met the stream throughout.
+    function automatic longint first_stream_drain(bit [33:0] except);
+        longint first;
+        first = -1;
+        foreach (stream_lines[k]) begin
+            if (stream_lines[k] != except && aw_rise_of_line.exists(stream_lines[k])
+                && (first < 0 || aw_rise_of_line[stream_lines[k]] < first)) begin
+                first = aw_rise_of_line[stream_lines[k]];
+            end
+        end
+        return first;
+    endfunction
+
+    // Drain a full line while lanes 0 to 2 stream into its pair 0
+    // Lane 3 writes granules 0 to 2 of the line before the stream and its
+    // granule 3 on the free pair during it, so the drain starts with the
+    // stream under way and must win pair 0 twice.
+    task automatic test_starved_drain(input int slice, output longint latency);
+        desc_t desc;
+        bit [127:0] used;
+        bit [31:0] found [$];
+        bit [39:0] pa;
+        bit [33:0] line;
+        int ids [3];
+        int owner;
+        string what;
+        what = $sformatf("starved drain, slice %0d", slice);
+        stream_surfaces(slice, 0, used);
+        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
+        commit(RES_ARB_LINE, desc);
+        find_lines(desc, 0, slice, 1, used, found);
+        pa = stimulus::pa_of(desc, found[0]);
+        line = pa[39:6];
+        warm_stream();
+
+        // Write granules 0 to 2 and keep the chunk open
+        owner = stimulus::start_chunk(3, RES_ARB_LINE, found[0], 17'd96);
+        stimulus::push_beats(owner, 3, 0);
+        wait_cycles(60);
+
+        // Complete the line 20 cycles into the stream
+        queue_stream(ids);
+        lane_pause[3] = 1;
+        stimulus::push_beats(owner, 1, 0);
+        wlast_of_line.delete(line);
+        clear_arbiter_stats();
+        start_stream();
+        release_lane(3, 20);
+        wait_wlast(line, what, latency);
+
+        // Close the chunk, which writes on into the next line
+        stimulus::push_beats(owner, 2, 1);
+        release_lane(3);
+        wait_quiet(what);
+        $display("[%0d] %s: WLAST %0d cycles after AWVALID at %0d, stream drains from %0d", cycle, what, latency,
+                 wlast_of_line[line], first_stream_drain(line));
+        if (revision == "B") begin
+            if (latency > STARVED_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST %0d cycles after AWVALID, limit %0d", what, latency, STARVED_WLAST_LIMIT));
+            end
+            if (wlast_of_line[line] >= first_stream_drain(line)) begin
+                fail($sformatf("%s: WLAST at %0d, after the stream's drains began at %0d, so the drain was never starved",
+                               what, wlast_of_line[line], first_stream_drain(line)));
+            end
+`ifdef DTS_BENCH_PROBES
+            $display("  slice %0d: longest refusal %0d cycles, %0d count wins, longest hold %0d", slice,
+                     wait_run_max[slice], count_wins[slice], hold_run_max[slice]);
+            if (wait_run_max[slice] != LOST_LIMIT || count_wins[slice] < 2) begin
+                fail($sformatf("%s: longest refusal %0d cycles and %0d count wins, expected %0d and at least 2", what,
+                               wait_run_max[slice], count_wins[slice], LOST_LIMIT));
+            end
+`endif
+        end
+    endtask
+
+    // Evict a stream line under the same kind of stream, on pair 1
+    // Lane 0 writes the line early in its stream. Lane 3 then sends a beat to
+    // another line of the same slot, which selects the eviction and is replayed
+    // until the eviction has cleared the slot. Lane 3 streams nothing, so its
+    // replays are the only cycles that the stream leaves free.
+    task automatic test_starved_eviction(input int slice, output longint latency);
+        localparam int COLUMN = 2;
+        desc_t desc;
+        bit [127:0] used;
+        bit [39:0] pa;
+        bit [33:0] line;
+        bit [31:0] offset;
+        int slot;
+        int ids [3];
+        int owner;
+        string what;
+        what = $sformatf("eviction under a stream, slice %0d", slice);
+        stream_surfaces(slice, 1, used);
+        pa = stimulus::pa_of(desc_table[RES_ARB_LOW], 32'(16 * COLUMN));
+        line = pa[39:6];
+        slot = int'(dts_pkg::slot_of(line));
+        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
+        commit(RES_ARB_LINE, desc);
+        offset = 0;
+        pa = stimulus::pa_of(desc, offset);
+        while (dts_pkg::slice_of(pa[39:6]) != 2'(slice) || int'(dts_pkg::slot_of(pa[39:6])) != slot) begin
+            offset += 64;
+            pa = stimulus::pa_of(desc, offset);
+        end
+        warm_stream();
+
+        // Fill the micro-TLB with the other line's page, then open its chunk
+        void'(stimulus::send_chunk(3, RES_ARB_LINE, offset, 4));
+        wait_quiet($sformatf("%s, page warm-up", what));
+        owner = stimulus::start_chunk(3, RES_ARB_LINE, offset, 17'd64);
+        wait_cycles(60);
+
+        // Send the conflicting beat 20 cycles into the stream
+        queue_stream(ids);
+        lane_pause[3] = 1;
+        stimulus::push_beats(owner, 1, 0);
+        wlast_of_line.delete(line);
+        clear_arbiter_stats();
+        start_stream();
+        release_lane(3, 20);
+        wait_wlast(line, what, latency);
+
+        // Close the chunk after the stream
+        stimulus::push_beats(owner, 3, 1);
+        release_lane(3);
+        wait_quiet(what);
+        $display("[%0d] %s: WLAST %0d cycles after AWVALID at %0d, stream drains from %0d", cycle, what, latency,
+                 wlast_of_line[line], first_stream_drain(line));
+        if (revision == "B") begin
+            if (latency > EVICT_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST %0d cycles after AWVALID, limit %0d", what, latency, EVICT_WLAST_LIMIT));
+            end
+            if (wlast_of_line[line] >= first_stream_drain(line)) begin
+                fail($sformatf("%s: WLAST at %0d, after the stream's drains began at %0d, so the eviction met no stream",
+                               what, wlast_of_line[line], first_stream_drain(line)));
+            end
+`ifdef DTS_BENCH_PROBES
+            $display("  slice %0d: %0d eviction wins, longest refusal of an eviction %0d cycles, longest hold %0d",
+                     slice, evict_wins[slice], evict_wait_max[slice], hold_run_max[slice]);
+            if (evict_wins[slice] < 1 || evict_wait_max[slice] != 0) begin
+                fail($sformatf("%s: %0d eviction wins and an eviction read refused for %0d cycles, expected a win and none",
+                               what, evict_wins[slice], evict_wait_max[slice]));
+            end
+`endif
+        end
+    endtask
+
+    // Write one line with no other traffic, after its chunk's divide and its page's refill
+    task automatic test_quiet_line(input int slice, inout longint worst, inout int bank_worst);
+        desc_t desc;
+        bit [31:0] found [$];
+        bit [39:0] pa;
+        bit [33:0] line;
+        longint latency;
+        int id;
+        string what;
+        what = $sformatf("quiet line, slice %0d", slice);
+        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
+        commit(RES_ARB_LINE, desc);
+        find_lines(desc, 0, slice, 1, '0, found);
+        pa = stimulus::pa_of(desc, found[0]);
+        line = pa[39:6];
+
+        // Fill the micro-TLB with the line's page first
+        void'(stimulus::send_chunk(slice, RES_ARB_LINE, found[0], 4));
+        wait_quiet($sformatf("%s, page warm-up", what));
+
+        wlast_of_line.delete(line);
+        id = stimulus::start_chunk(slice, RES_ARB_LINE, found[0], 17'd64);
+        wait_cycles(60);
+        stimulus::push_beats(id, 3, 0);
+        probe_beat(id, 1);
+        wait_quiet(what);
+        check_probes(what, worst);
+        check_bank_writes(id, 0, 3, what, bank_worst);
+        latency = wlast_of_line[line] - aw_rise_of_line[line];
+        if (latency != QUIET_WLAST_CYCLES) begin
+            fail($sformatf("%s: WLAST %0d cycles after AWVALID, expected %0d", what, latency, QUIET_WLAST_CYCLES));
+        end
+    endtask
+
+    task automatic test_arbiter();
+        longint latency;
+        longint starved_worst;
+        longint evict_worst;
+        longint quiet_worst;
+        int bank_worst;
+        if (revision != "B") begin
+            $display("[%0d] arbiter: revision %s has no drain priority, so the revision B bounds are not applied",
+                     cycle, revision);
+        end
+        quiet_worst = 0;
+        bank_worst = 0;
+        for (int slice = 0; slice < 4; slice++) begin
+            test_quiet_line(slice, quiet_worst, bank_worst);
+        end
+        $display("FIGURE line_to_aw_cycles %0d", quiet_worst);
+`ifdef DTS_BENCH_PROBES
+        $display("FIGURE bank_write_cycles %0d", bank_worst);
+`endif
+        starved_worst = 0;
+        evict_worst = 0;
+        for (int slice = 0; slice < 4; slice++) begin
+            test_starved_drain(slice, latency);
+            if (latency > starved_worst) begin
+                starved_worst = latency;
+            end
+            test_starved_eviction(slice, latency);
+            if (latency > evict_worst) begin
+                evict_worst = latency;
+            end
+        end
+        $display("FIGURE starved_aw_to_wlast_cycles %0d", starved_worst);
+        $display("FIGURE evict_aw_to_wlast_cycles %0d", evict_worst);
+    endtask
+
     // Fabric back-pressure, write errors and fence ordering
 
     task automatic test_axi();
@@ -2164,6 +2534,7 @@
             "short_reset": test_short_reset();
             "apb_reset": test_apb_reset();
             "random": test_random();
+            "arbiter": test_arbiter();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
 
@@ -2171,6 +2542,9 @@
         reference::check_final_memory();
         $display("[%0d] %0d chunks retired, %0d data beats, %0d refills, %0d bytes checked at completion",
                  cycle, retired, data_beats, tlb_requests, checked_bytes);
+`ifdef DTS_BENCH_PROBES
+        $display("arbiter model: %0d slice cycles compared, revision %s", arbiter_cycles_checked, revision);
+`endif
         $display("FIGURE cycles %0d", cycle);
         if (errors == 0) begin
             $display("BENCH PASS");
