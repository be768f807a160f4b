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
+        // write instead when the drain has lost LOST_LIMIT cycles in a row, or
+        // when a conflict eviction is in the read engine or waits behind it.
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
@@ -0,0 +1,175 @@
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
+    input  logic         mismatch,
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
+    bit waiting_evict;
+    int lost_count;
+    int hold_run;
+    int wait_run [2];
+    int hold_limit;
+    int beat_count_holds;
+    int beat_priority_holds;
+    arb_in_t arb_in;
+    arb_out_t expected;
+
+    initial begin
+        engine_evict = 0;
+        lost_count = 0;
+        hold_run = 0;
+        wait_run = '{0, 0};
+        beat_count_holds = 0;
+        beat_priority_holds = 0;
+    end
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            queue_evict.delete();
+            engine_evict = 0;
+            lost_count = 0;
+            hold_run = 0;
+            wait_run = '{0, 0};
+            beat_count_holds = 0;
+            beat_priority_holds = 0;
+        end else begin
+            // Build the arbiter's inputs as revision B sees them
+            waiting_evict = 0;
+            foreach (queue_evict[k]) begin
+                waiting_evict |= queue_evict[k];
+            end
+            arb_in.write_valid = write_valid;
+            arb_in.write_pair = write_pair;
+            arb_in.read_request = read_request;
+            arb_in.read_evict = engine_active && (engine_evict || waiting_evict);
+            arb_in.clear_valid = clear_valid;
+            arb_in.clear_urgent = clear_urgent;
+
+            // Sort each hold by its cause and count those of the beat in S3
+            if (write_hold && !clear_grant) begin
+                if (!arb_in.read_evict) begin
+                    count_wins[SLICE]++;
+                    beat_count_holds++;
+                end else begin
+                    if (engine_evict) begin
+                        evict_wins[SLICE]++;
+                    end else begin
+                        ahead_wins[SLICE]++;
+                    end
+                    beat_priority_holds++;
+                end
+                if (beat_count_holds == COUNT_HOLD_LIMIT + 1 && !arb_in.read_evict) begin
+                    fail($sformatf("slice %0d: one beat held %0d times by the loss count, limit %0d", SLICE,
+                                   beat_count_holds, COUNT_HOLD_LIMIT));
+                end
+                if (beat_priority_holds == PRIORITY_HOLD_LIMIT + 1 && arb_in.read_evict) begin
+                    fail($sformatf("slice %0d: one beat held %0d times by one drain under eviction priority, limit %0d",
+                                   SLICE, beat_priority_holds, PRIORITY_HOLD_LIMIT));
+                end
+                if (beat_count_holds > count_holds_max[SLICE]) begin
+                    count_holds_max[SLICE] = beat_count_holds;
+                end
+                if (beat_priority_holds > priority_holds_max[SLICE]) begin
+                    priority_holds_max[SLICE] = beat_priority_holds;
+                end
+            end
+
+            // Predict the arbiter's outputs and compare
+            expected = reference::arbitrate(arb_in, lost_count);
+            // Report the first difference of each slice since the last clear_arbiter_stats
+            if ({read_grant, clear_grant, write_hold} != {expected.read_grant, expected.clear_grant, expected.write_hold}) begin
+                model_differences[SLICE]++;
+            end
+            if ({read_grant, clear_grant, write_hold} != {expected.read_grant, expected.clear_grant, expected.write_hold}
+                && model_differences[SLICE] == 1) begin
+                fail($sformatf("slice %0d arbiter: grant %b clear %b hold %b, revision %s expects %b %b %b (request %b, write %b on pair %0d, evict %b, waiting %0d)",
+                               SLICE, read_grant, clear_grant, write_hold, revision, expected.read_grant,
+                               expected.clear_grant, expected.write_hold, read_request, write_valid, write_pair,
+                               engine_evict, queue_evict.size()));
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
+                if (arb_in.read_evict && wait_run[pair] > 0) begin
+                    priority_refusals[SLICE]++;
+                    if (revision == "B" && priority_refusals[SLICE] == 1) begin
+                        fail($sformatf("slice %0d: drain read on pair %0d refused under eviction priority (engine %s)",
+                                       SLICE, pair, engine_evict ? "conflict eviction" : "ahead of one"));
+                    end
+                end
+            end
+
+            // Start the counts again when the beat writes or the engine takes a drain
+            if (write_valid && !write_hold) begin
+                beat_count_holds = 0;
+                beat_priority_holds = 0;
+            end
+            if (engine_take) begin
+                beat_priority_holds = 0;
+            end
+
+            // Time each beat from acceptance to its bank write
+            if (bank_we != 4'b0000 && accept_of_data.exists(write_data)) begin
+                bank_latency_of_data[write_data] = int'(cycle - accept_of_data[write_data]);
+                count_latency(bank_write_histogram, cycle - accept_of_data[write_data]);
+                accept_of_data.delete(write_data);
+            end
+
+            // Track which drains are conflict evictions, as revision B stores them
+            // Only a slot conflict sets the bit. The search result pushed one
+            // cycle after a fence's regfile read is a fence drain whatever S2 shows.
+            if (engine_take) begin
+                engine_evict = queue_evict.size() > 0 ? queue_evict.pop_front() : 1'b0;
+            end
+            if (push) begin
+                queue_evict.push_back(mismatch && !scan_pending);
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
@@ -21,6 +21,31 @@
     // Shortest rst_n pulse allowed
     localparam int RESET_MIN_CYCLES = 24;
 
+    // Cycles from acceptance to the bank write, for a beat that meets no contention
+    localparam int BANK_WRITE_LIMIT = 9;
+
+    // Cycles from acceptance to WLAST, for a beat that completes a line without contention
+    localparam int LINE_WLAST_LIMIT = 13;
+
+    // Cycles from AWVALID to WLAST in revision B: a drain starved by a stream,
+    // a conflict eviction under the same stream, and a drain without contention
+    localparam int STARVED_WLAST_LIMIT = 12;
+    localparam int EVICT_WLAST_LIMIT = 4;
+    localparam int QUIET_WLAST_CYCLES = 4;
+
+    // Cycles from the AWVALID of a queued conflict eviction to the WLAST of the line ahead of it
+    // The line's remaining reads are granted in that cycle and the next, and
+    // WLAST follows the last grant by 3 cycles.
+    localparam int AHEAD_WLAST_LIMIT = 3;
+
+    // Longest run of S3 holds in each revision
+    localparam int HOLD_RUN_LIMIT_A = 1;
+    localparam int HOLD_RUN_LIMIT_B = 15;
+
+    // Holds of one beat by the loss count, and by one drain under eviction priority
+    localparam int COUNT_HOLD_LIMIT = 1;
+    localparam int PRIORITY_HOLD_LIMIT = 2;
+
     // Cycles from the beat that completes a line to its awvalid, for a beat that meets no contention
     localparam int LINE_LATENCY_LIMIT = 10;
 
@@ -58,6 +83,33 @@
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
+    int priority_refusals [4] = '{0, 0, 0, 0};
+    int count_wins [4] = '{0, 0, 0, 0};
+    int evict_wins [4] = '{0, 0, 0, 0};
+    int ahead_wins [4] = '{0, 0, 0, 0};
+    int count_holds_max [4] = '{0, 0, 0, 0};
+    int priority_holds_max [4] = '{0, 0, 0, 0};
+    int model_differences [4] = '{0, 0, 0, 0};
+    longint arbiter_cycles_checked = 0;
+
     // IOMMU
     int iommu_latency_min = 2;
     int iommu_latency_max = 6;
@@ -137,6 +189,9 @@
     localparam int RES_QUEUED = 37;
     localparam int RES_AHEAD = 38;
     localparam int RES_SHORT_FIRST = 40;
+    localparam int RES_ARB_LOW = 48;
+    localparam int RES_ARB_HIGH = 49;
+    localparam int RES_ARB_LINE = 50;
 
     // Register map
     localparam bit [11:0] REG_ID = 12'h000;
@@ -163,6 +218,53 @@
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
+            priority_refusals[slice] = 0;
+            count_wins[slice] = 0;
+            evict_wins[slice] = 0;
+            ahead_wins[slice] = 0;
+            count_holds_max[slice] = 0;
+            priority_holds_max[slice] = 0;
+            model_differences[slice] = 0;
+        end
+    endfunction
+
     class stimulus;
 
         static function automatic bit [127:0] next_pattern();
@@ -317,6 +419,10 @@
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
+        .mismatch      (dut.u_slice``index.mismatch), \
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
@@ -571,25 +618,80 @@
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
+    // Hold each probed line's WLAST to its limit from the beat that completed it
+    // Call before check_probes, which forgets the probed lines.
+    function automatic void check_line_wlast(string what, inout longint worst);
+        bit [33:0] line;
+        longint latency;
+        foreach (probe_line[write]) begin
+            line = probe_line[write];
+            if (!probe_accept.exists(line) || !wlast_of_line.exists(line) || wlast_of_line[line] < probe_accept[line]) begin
+                fail($sformatf("%s: line %h never reached WLAST", what, line));
+                continue;
+            end
+            latency = wlast_of_line[line] - probe_accept[line];
+            if (latency > worst) begin
+                worst = latency;
+            end
+            if (latency > LINE_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST of line %h %0d cycles after its completing beat, limit %0d", what, line,
+                               latency, LINE_WLAST_LIMIT));
+            end
+        end
+    endfunction
+
     task automatic test_latency();
         desc_t desc;
         int id;
+        int bank_worst;
         longint worst;
+        longint wlast_worst;
         desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
         commit(RES_LINEAR, desc);
         worst = 0;
+        bank_worst = 0;
+        wlast_worst = 0;
         for (int lane = 0; lane < 4; lane++) begin
             id = stimulus::start_chunk(lane, RES_LINEAR, 32'(lane) * 4096, 17'd256);
             stimulus::push_beats(id, 3, 0);
             wait_cycles(60);
             probe_beat(id, 0);
             wait_cycles(60);
+            check_line_wlast($sformatf("latency, lane %0d", lane), wlast_worst);
             check_probes($sformatf("latency, lane %0d", lane), worst);
+            check_bank_writes(id, 3, 3, $sformatf("latency, lane %0d", lane), bank_worst);
             stimulus::push_beats(id, 12, 1);
             wait_quiet($sformatf("latency, lane %0d", lane));
         end
         $display("[%0d] latency: full line on AW at most %0d cycles after its last beat", cycle, worst);
         $display("FIGURE line_to_aw_cycles %0d", worst);
+        $display("FIGURE line_to_wlast_cycles %0d", wlast_worst);
+`ifdef DTS_BENCH_PROBES
+        $display("FIGURE bank_write_cycles %0d", bank_worst);
+`endif
     endtask
 
     // Stream whole lines into each slice in turn
@@ -1005,6 +1107,486 @@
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
+            $display("  slice %0d: %0d eviction wins, %0d reads refused under priority, longest hold %0d",
+                     slice, evict_wins[slice], priority_refusals[slice], hold_run_max[slice]);
+            if (evict_wins[slice] < 1 || priority_refusals[slice] != 0) begin
+                fail($sformatf("%s: %0d eviction wins and %0d reads refused under priority, expected a win and none",
+                               what, evict_wins[slice], priority_refusals[slice]));
+            end
+`endif
+        end
+    endtask
+
+    // Evict a stream line for a partial bank word under the same kind of stream, on pair 0
+    // Lane 3 writes the low half of bank word 0 of a granule that lane 0 has
+    // just filled, which evicts that line with its own tag. This is no slot
+    // conflict, so the drain must follow the count rule.
+    task automatic test_word_eviction(input int slice, output longint latency);
+        localparam int COLUMN = 2;
+        bit [127:0] used;
+        bit [39:0] pa;
+        bit [33:0] line;
+        int ids [3];
+        int owner;
+        string what;
+        int wins;
+        int refusal;
+        what = $sformatf("bank-word eviction under a stream, slice %0d", slice);
+        stream_surfaces(slice, 0, used);
+        pa = stimulus::pa_of(desc_table[RES_ARB_LOW], 32'(16 * COLUMN));
+        line = pa[39:6];
+        warm_stream();
+        owner = stimulus::start_chunk(3, RES_ARB_LOW, 32'(16 * COLUMN), 17'd16);
+        wait_cycles(60);
+
+        // Send the partial beat 20 cycles into the stream
+        queue_stream(ids);
+        lane_pause[3] = 1;
+        void'(stimulus::push_beat(owner, stimulus::next_pattern(), 16'h000f, 1));
+        wlast_of_line.delete(line);
+        clear_arbiter_stats();
+        start_stream();
+        release_lane(3, 20);
+        wait_wlast(line, what, latency);
+        wins = count_wins[slice] + evict_wins[slice] + ahead_wins[slice];
+        refusal = wait_run_max[slice];
+        wait_quiet(what);
+        $display("[%0d] %s: WLAST %0d cycles after AWVALID at %0d, stream drains from %0d", cycle, what, latency,
+                 wlast_of_line[line], first_stream_drain(line));
+        if (revision == "B") begin
+            if (latency > STARVED_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST %0d cycles after AWVALID, limit %0d", what, latency, STARVED_WLAST_LIMIT));
+            end
+            if (latency <= EVICT_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST %0d cycles after AWVALID, as fast as a conflict eviction", what, latency));
+            end
+            if (wlast_of_line[line] >= first_stream_drain(line)) begin
+                fail($sformatf("%s: WLAST at %0d, after the stream's drains began at %0d, so the eviction met no stream",
+                               what, wlast_of_line[line], first_stream_drain(line)));
+            end
+`ifdef DTS_BENCH_PROBES
+            $display("  slice %0d: up to its WLAST, longest refusal %0d cycles and %0d wins", slice, refusal, wins);
+            if (wins != 0 && refusal != LOST_LIMIT) begin
+                fail($sformatf("%s: %0d wins after refusals of at most %0d cycles, expected %0d first", what, wins,
+                               refusal, LOST_LIMIT));
+            end
+`endif
+        end
+    endtask
+
+    // Drain a full line while a conflict eviction waits behind it, under a stream on pair 0
+    // Lane 3 writes a surface of 32-byte tiles, two of them across, so that
+    // row 0 holds granules 0 and 1 of two lines and row 1 granules 2 and 3.
+    // Row 0 goes in before the stream, with null strobes for the second line.
+    // In row 1 the first line completes, and the second line's first beat
+    // finds a stream line in its slot and selects its eviction. The two lines
+    // share a slice only where a carry crosses PA[13:6], so the tile height
+    // and the base are searched for.
+    task automatic test_line_ahead(input int slice, output longint latency, output longint after_evict);
+        desc_t desc;
+        localparam int EARLY_COLUMNS = 10;
+        bit [127:0] used;
+        bit [127:0] early;
+        bit [39:0] pa;
+        bit [33:0] line;
+        bit [33:0] victim;
+        bit [47:0] base;
+        bit found;
+        longint evict_latency;
+        int ids [3];
+        int owner;
+        string what;
+        what = $sformatf("line ahead of an eviction, slice %0d", slice);
+        stream_surfaces(slice, 0, used);
+
+        // Place the surface so that its second line takes the slot of a stream line written early
+        // The first line may share a slot with a stream line written after it
+        // has drained, which leaves room for the carry that the search needs.
+        early = '0;
+        for (int column = 0; column < EARLY_COLUMNS; column++) begin
+            early[dts_pkg::slot_of(stream_lines[column])] = 1;
+            early[dts_pkg::slot_of(stream_lines[STREAM_COLUMNS + column])] = 1;
+        end
+        base = stimulus::fresh_region();
+        found = 0;
+        for (int height = 1; height <= 8 && !found; height++) begin
+            for (int column = 0; column < 2 * STREAM_COLUMNS && !found; column++) begin
+                if (column % STREAM_COLUMNS >= 5) begin
+                    continue;
+                end
+                victim = stream_lines[column];
+                for (int step = 0; step < 8192 && !found; step++) begin
+                    desc = reference::make_desc(base + 48'(64 * step), 24'd64, 5, height, 1);
+                    pa = stimulus::pa_of(desc, 0);
+                    line = pa[39:6];
+                    pa = stimulus::pa_of(desc, 32);
+                    found = dts_pkg::slice_of(line) == 2'(slice) && dts_pkg::slice_of(pa[39:6]) == 2'(slice)
+                        && !early[dts_pkg::slot_of(line)] && dts_pkg::slot_of(pa[39:6]) == dts_pkg::slot_of(victim)
+                        && pa[39:6] != victim;
+                end
+            end
+        end
+        if (!found) begin
+            fail($sformatf("%s: no surface base puts its second line in the slot of an early stream line", what));
+            return;
+        end
+        commit(RES_ARB_LINE, desc);
+        warm_stream();
+
+        // Write row 0 and keep the chunk open
+        owner = stimulus::start_chunk(3, RES_ARB_LINE, 0, 17'd128);
+        stimulus::push_beats(owner, 2, 0);
+        void'(stimulus::push_beat(owner, stimulus::next_pattern(), 16'h0000, 0));
+        void'(stimulus::push_beat(owner, stimulus::next_pattern(), 16'h0000, 0));
+        wait_cycles(60);
+
+        // Send row 1 20 cycles into the stream
+        queue_stream(ids);
+        lane_pause[3] = 1;
+        stimulus::push_beats(owner, 4, 1);
+        wlast_of_line.delete(line);
+        wlast_of_line.delete(victim);
+        clear_arbiter_stats();
+        start_stream();
+        release_lane(3, 20);
+        wait_wlast(line, what, latency);
+        wait_wlast(victim, what, evict_latency);
+        after_evict = wlast_of_line[line] - aw_rise_of_line[victim];
+        wait_quiet(what);
+        $display("[%0d] %s: WLAST %0d cycles after its AWVALID and %0d after the eviction's, eviction WLAST %0d after its AWVALID, stream drains from %0d",
+                 cycle, what, latency, after_evict, evict_latency, first_stream_drain(victim));
+        if (revision == "B") begin
+            if (after_evict > AHEAD_WLAST_LIMIT) begin
+                fail($sformatf("%s: WLAST %0d cycles after the eviction's AWVALID, limit %0d", what, after_evict,
+                               AHEAD_WLAST_LIMIT));
+            end
+            if (after_evict < 0) begin
+                fail($sformatf("%s: WLAST before the eviction's AWVALID, so no eviction waited behind the line", what));
+            end
+            if (wlast_of_line[line] >= first_stream_drain(victim)) begin
+                fail($sformatf("%s: WLAST at %0d, after the stream's drains began at %0d, so the line met no stream",
+                               what, wlast_of_line[line], first_stream_drain(victim)));
+            end
+`ifdef DTS_BENCH_PROBES
+            $display("  slice %0d: %0d wins ahead of an eviction, %0d eviction wins, %0d reads refused under priority",
+                     slice, ahead_wins[slice], evict_wins[slice], priority_refusals[slice]);
+            if (ahead_wins[slice] < 1 || priority_refusals[slice] != 0) begin
+                fail($sformatf("%s: %0d wins ahead of the eviction and %0d reads refused under priority, expected a win and none",
+                               what, ahead_wins[slice], priority_refusals[slice]));
+            end
+`endif
+        end
+    endtask
+
+    // Write one line with no other traffic, after its chunk's divide and its page's refill
+    task automatic test_quiet_line(input int slice, inout longint worst, inout longint wlast_worst, inout int bank_worst);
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
+        check_line_wlast(what, wlast_worst);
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
+        longint after_evict;
+        longint starved_worst;
+        longint evict_worst;
+        longint word_worst;
+        longint ahead_worst;
+        longint ahead_evict_worst;
+        longint quiet_worst;
+        longint wlast_worst;
+        int bank_worst;
+        if (revision != "B") begin
+            $display("[%0d] arbiter: revision %s has no drain priority, so the revision B bounds are not applied",
+                     cycle, revision);
+        end
+        quiet_worst = 0;
+        wlast_worst = 0;
+        bank_worst = 0;
+        for (int slice = 0; slice < 4; slice++) begin
+            test_quiet_line(slice, quiet_worst, wlast_worst, bank_worst);
+        end
+        $display("FIGURE line_to_aw_cycles %0d", quiet_worst);
+        $display("FIGURE line_to_wlast_cycles %0d", wlast_worst);
+`ifdef DTS_BENCH_PROBES
+        $display("FIGURE bank_write_cycles %0d", bank_worst);
+`endif
+        starved_worst = 0;
+        evict_worst = 0;
+        word_worst = 0;
+        ahead_worst = 0;
+        ahead_evict_worst = -1000;
+        for (int slice = 0; slice < 4; slice++) begin
+            test_starved_drain(slice, latency);
+            if (latency > starved_worst) begin
+                starved_worst = latency;
+            end
+            test_starved_eviction(slice, latency);
+            if (latency > evict_worst) begin
+                evict_worst = latency;
+            end
+            test_word_eviction(slice, latency);
+            if (latency > word_worst) begin
+                word_worst = latency;
+            end
+            test_line_ahead(slice, latency, after_evict);
+            if (latency > ahead_worst) begin
+                ahead_worst = latency;
+            end
+            if (after_evict > ahead_evict_worst) begin
+                ahead_evict_worst = after_evict;
+            end
+        end
+        $display("FIGURE starved_aw_to_wlast_cycles %0d", starved_worst);
+        $display("FIGURE evict_aw_to_wlast_cycles %0d", evict_worst);
+        $display("FIGURE word_evict_aw_to_wlast_cycles %0d", word_worst);
+        $display("FIGURE ahead_aw_to_wlast_cycles %0d", ahead_worst);
+        $display("FIGURE ahead_evict_aw_to_wlast_cycles %0d", ahead_evict_worst);
+    endtask
+
     // Fabric back-pressure, write errors and fence ordering
 
     task automatic test_axi();
@@ -2263,6 +2845,7 @@
             "short_reset": test_short_reset();
             "apb_reset": test_apb_reset();
             "random": test_random();
+            "arbiter": test_arbiter();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
 
@@ -2270,6 +2853,13 @@
         reference::check_final_memory();
         $display("[%0d] %0d chunks retired, %0d data beats, %0d refills, %0d bytes checked at completion",
                  cycle, retired, data_beats, tlb_requests, checked_bytes);
+`ifdef DTS_BENCH_PROBES
+        $display("arbiter model: %0d slice cycles compared, revision %s", arbiter_cycles_checked, revision);
+        for (int slice = 0; slice < 4; slice++) begin
+            $display("  slice %0d: longest hold run %0d, holds of one beat %0d by the count and %0d by one drain under priority",
+                     slice, hold_run_max[slice], count_holds_max[slice], priority_holds_max[slice]);
+        end
+`endif
         $display("FIGURE cycles %0d", cycle);
         if (errors == 0) begin
             $display("BENCH PASS");
