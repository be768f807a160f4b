// osmanthus-dts top-level testbench

module osmanthus_dts_tb;

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    // Clocks, resets and run selection
    logic clk = 0;
    logic pclk = 0;
    logic rst_n = 1;
    logic presetn = 1;
    real period_ns = 0.8888;
    string test_name = "workload";
    longint max_cycles = 400000;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.8888;
        end

        // Drop both resets a quarter period in, before the first clk edge
        // A reset held low from time zero has no falling edge, so a two-state gate
        // simulation would clear the reset synchronizers only at the first clk edge,
        // one edge later than the partners' idle count allows.
        fork
            begin
                #(period_ns / 4.0);
                rst_n = 0;
                presetn = 0;
            end
        join_none
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Start pclk at an odd phase to the core clock
    initial begin
        #3.37;
        forever #5.0 pclk = ~pclk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Connect the design
    logic [3:0]   lane_valid;
    logic [127:0] lane_data [4];
    logic [15:0]  lane_strb [4];
    logic [15:0]  lane_seq [4];
    logic [3:0]   lane_sop;
    logic [3:0]   lane_eop;
    logic [3:0]   lane_credit;
    logic [3:0]   awvalid;
    logic [3:0]   awready;
    logic [39:0]  awaddr [4];
    logic [7:0]   awlen [4];
    logic [2:0]   awsize [4];
    logic [1:0]   awburst [4];
    logic [3:0]   wvalid;
    logic [3:0]   wready;
    logic [255:0] wdata [4];
    logic [31:0]  wstrb [4];
    logic [3:0]   wlast;
    logic [3:0]   bvalid;
    logic [3:0]   bready;
    logic [1:0]   bresp [4];
    logic         tlb_req_valid;
    logic         tlb_req_ready;
    logic [31:0]  tlb_req_vpn;
    logic         tlb_rsp_valid;
    logic         tlb_rsp_ready;
    logic [23:0]  tlb_rsp_ppn;
    logic         tlb_rsp_fault;
    logic [3:0]   cpl_valid;
    logic [255:0] cpl_record;
    logic         cpl_ready;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [24:0]  scan_out;

    osmanthus_dts dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pclk           (pclk),
        .presetn        (presetn),
        .lane0_valid    (lane_valid[0]),
        .lane0_data     (lane_data[0]),
        .lane0_strb     (lane_strb[0]),
        .lane0_seq      (lane_seq[0]),
        .lane0_sop      (lane_sop[0]),
        .lane0_eop      (lane_eop[0]),
        .lane0_credit   (lane_credit[0]),
        .lane1_valid    (lane_valid[1]),
        .lane1_data     (lane_data[1]),
        .lane1_strb     (lane_strb[1]),
        .lane1_seq      (lane_seq[1]),
        .lane1_sop      (lane_sop[1]),
        .lane1_eop      (lane_eop[1]),
        .lane1_credit   (lane_credit[1]),
        .lane2_valid    (lane_valid[2]),
        .lane2_data     (lane_data[2]),
        .lane2_strb     (lane_strb[2]),
        .lane2_seq      (lane_seq[2]),
        .lane2_sop      (lane_sop[2]),
        .lane2_eop      (lane_eop[2]),
        .lane2_credit   (lane_credit[2]),
        .lane3_valid    (lane_valid[3]),
        .lane3_data     (lane_data[3]),
        .lane3_strb     (lane_strb[3]),
        .lane3_seq      (lane_seq[3]),
        .lane3_sop      (lane_sop[3]),
        .lane3_eop      (lane_eop[3]),
        .lane3_credit   (lane_credit[3]),
        .m0_axi_awvalid (awvalid[0]),
        .m0_axi_awready (awready[0]),
        .m0_axi_awaddr  (awaddr[0]),
        .m0_axi_awlen   (awlen[0]),
        .m0_axi_awsize  (awsize[0]),
        .m0_axi_awburst (awburst[0]),
        .m0_axi_wvalid  (wvalid[0]),
        .m0_axi_wready  (wready[0]),
        .m0_axi_wdata   (wdata[0]),
        .m0_axi_wstrb   (wstrb[0]),
        .m0_axi_wlast   (wlast[0]),
        .m0_axi_bvalid  (bvalid[0]),
        .m0_axi_bready  (bready[0]),
        .m0_axi_bresp   (bresp[0]),
        .m1_axi_awvalid (awvalid[1]),
        .m1_axi_awready (awready[1]),
        .m1_axi_awaddr  (awaddr[1]),
        .m1_axi_awlen   (awlen[1]),
        .m1_axi_awsize  (awsize[1]),
        .m1_axi_awburst (awburst[1]),
        .m1_axi_wvalid  (wvalid[1]),
        .m1_axi_wready  (wready[1]),
        .m1_axi_wdata   (wdata[1]),
        .m1_axi_wstrb   (wstrb[1]),
        .m1_axi_wlast   (wlast[1]),
        .m1_axi_bvalid  (bvalid[1]),
        .m1_axi_bready  (bready[1]),
        .m1_axi_bresp   (bresp[1]),
        .m2_axi_awvalid (awvalid[2]),
        .m2_axi_awready (awready[2]),
        .m2_axi_awaddr  (awaddr[2]),
        .m2_axi_awlen   (awlen[2]),
        .m2_axi_awsize  (awsize[2]),
        .m2_axi_awburst (awburst[2]),
        .m2_axi_wvalid  (wvalid[2]),
        .m2_axi_wready  (wready[2]),
        .m2_axi_wdata   (wdata[2]),
        .m2_axi_wstrb   (wstrb[2]),
        .m2_axi_wlast   (wlast[2]),
        .m2_axi_bvalid  (bvalid[2]),
        .m2_axi_bready  (bready[2]),
        .m2_axi_bresp   (bresp[2]),
        .m3_axi_awvalid (awvalid[3]),
        .m3_axi_awready (awready[3]),
        .m3_axi_awaddr  (awaddr[3]),
        .m3_axi_awlen   (awlen[3]),
        .m3_axi_awsize  (awsize[3]),
        .m3_axi_awburst (awburst[3]),
        .m3_axi_wvalid  (wvalid[3]),
        .m3_axi_wready  (wready[3]),
        .m3_axi_wdata   (wdata[3]),
        .m3_axi_wstrb   (wstrb[3]),
        .m3_axi_wlast   (wlast[3]),
        .m3_axi_bvalid  (bvalid[3]),
        .m3_axi_bready  (bready[3]),
        .m3_axi_bresp   (bresp[3]),
        .tlb_req_valid  (tlb_req_valid),
        .tlb_req_ready  (tlb_req_ready),
        .tlb_req_vpn    (tlb_req_vpn),
        .tlb_rsp_valid  (tlb_rsp_valid),
        .tlb_rsp_ready  (tlb_rsp_ready),
        .tlb_rsp_ppn    (tlb_rsp_ppn),
        .tlb_rsp_fault  (tlb_rsp_fault),
        .cpl_valid      (cpl_valid),
        .cpl_record     (cpl_record),
        .cpl_ready      (cpl_ready),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (1'b0),
        .scan_in        (25'd0),
        .scan_out       (scan_out)
    );

    // Attach the core's partners, which rst_n resets with it
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        dts_tb_lane #(.LANE(lane)) u_lane (
            .clk    (clk),
            .rst_n  (rst_n),
            .valid  (lane_valid[lane]),
            .data   (lane_data[lane]),
            .strb   (lane_strb[lane]),
            .seq    (lane_seq[lane]),
            .sop    (lane_sop[lane]),
            .eop    (lane_eop[lane]),
            .credit (lane_credit[lane])
        );
    end

    for (genvar master = 0; master < 4; master++) begin : gen_axi
        dts_tb_axi #(.MASTER(master)) u_axi (
            .clk     (clk),
            .rst_n   (rst_n),
            .awvalid (awvalid[master]),
            .awready (awready[master]),
            .awaddr  (awaddr[master]),
            .awlen   (awlen[master]),
            .awsize  (awsize[master]),
            .awburst (awburst[master]),
            .wvalid  (wvalid[master]),
            .wready  (wready[master]),
            .wdata   (wdata[master]),
            .wstrb   (wstrb[master]),
            .wlast   (wlast[master]),
            .bvalid  (bvalid[master]),
            .bready  (bready[master]),
            .bresp   (bresp[master])
        );
    end

    dts_tb_iommu u_iommu (
        .clk       (clk),
        .rst_n     (rst_n),
        .req_valid (tlb_req_valid),
        .req_ready (tlb_req_ready),
        .req_vpn   (tlb_req_vpn),
        .rsp_valid (tlb_rsp_valid),
        .rsp_ready (tlb_rsp_ready),
        .rsp_ppn   (tlb_rsp_ppn),
        .rsp_fault (tlb_rsp_fault)
    );

    dts_tb_cpl u_cpl (
        .clk        (clk),
        .rst_n      (rst_n),
        .cpl_valid  (cpl_valid),
        .cpl_record (cpl_record),
        .cpl_ready  (cpl_ready)
    );

    dts_tb_apb u_apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    // Stop on the cycle limit or when pending work makes no progress
    always @(posedge clk) begin
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: %0d cycles", max_cycles));
            $display("BENCH FAIL");
            $finish;
        end
        if (rst_n && (!lanes_empty() || retire_order.size() > 0) && cycle - last_activity > 30000) begin
            fail($sformatf("watchdog: no progress for 30000 cycles, %0d chunks outstanding", retire_order.size()));
            $display("BENCH FAIL");
            $finish;
        end
    end

    // Common steps

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic apb_wait(input int ticket, output bit [31:0] rdata);
        while (apb_completed <= ticket) begin
            @(posedge pclk);
        end
        rdata = apb_results[ticket];
        apb_results.delete(ticket);
    endtask

    task automatic wait_apb_idle();
        while (apb_completed < apb_issued) begin
            @(posedge pclk);
        end
    endtask

    task automatic apb_write(bit [11:0] address, bit [31:0] value, bit expect_error = 0);
        bit [31:0] rdata;
        apb_wait(stimulus::apb_post(1, address, value, expect_error), rdata);
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] rdata);
        apb_wait(stimulus::apb_post(0, address, 32'h0, 0), rdata);
    endtask

    task automatic apb_read_error(bit [11:0] address);
        bit [31:0] rdata;
        apb_wait(stimulus::apb_post(0, address, 32'h0, 1), rdata);
    endtask

    // Poll STATUS until BUSY falls
    task automatic wait_not_busy(string what);
        bit [31:0] status;
        for (int poll = 0; poll < 400; poll++) begin
            apb_read(REG_STATUS, status);
            if (!status[0]) begin
                return;
            end
        end
        fail($sformatf("%s: BUSY stuck high", what));
    endtask

    task automatic wait_core_ready();
        bit [31:0] status;
        for (int poll = 0; poll < 100; poll++) begin
            apb_read(REG_STATUS, status);
            if (status[1]) begin
                return;
            end
        end
        fail("CORE_READY never rose");
    endtask

    // Commit a descriptor and wait for BUSY to fall
    task automatic commit(int index, desc_t desc);
        stimulus::stage_desc(desc);
        apb_write(REG_COMMAND, {18'd0, 6'(index), 8'h01});
        wait_not_busy("COMMIT");
        desc_table[index] = desc;
    endtask

    task automatic flush_tlb();
        apb_write(REG_COMMAND, 32'h2);
        wait_not_busy("FLUSH");
    endtask

    // Wait until every queued beat is sent and every chunk has retired
    task automatic wait_quiet(string what, int limit = 200000);
        longint start;
        start = cycle;
        while (!lanes_empty() || retire_order.size() > 0) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d chunks still outstanding after %0d cycles", what, retire_order.size(), limit));
                return;
            end
        end
        $display("[%0d] %s: quiet, %0d retired, %0d data beats, %0d bytes checked", cycle, what, retired,
                 data_beats, checked_bytes);
    endtask

    // Wait until nothing has moved for a while
    task automatic wait_still(int idle);
        while (cycle - last_activity < idle) begin
            @(posedge clk);
        end
    endtask

    // Release a held lane on a falling edge, so that its driver sends from the next rising edge
    task automatic release_lane(int lane, int delay = 0);
        repeat (delay + 1) @(negedge clk);
        lane_pause[lane] = 0;
    endtask

    // Send the headers of chunks on idle lanes, let them set up, then hold the lanes
    task automatic park_lanes(bit [3:0] lanes);
        wait_cycles(40);
        for (int lane = 0; lane < 4; lane++) begin
            if (lanes[lane]) begin
                lane_pause[lane] = 1;
            end
        end
    endtask

    // Collect offsets of lines of a surface that fall in one slice, each in a slot of its own
    task automatic find_lines(input desc_t desc, input bit [31:0] from, input int slice, input int count,
                              input bit [127:0] avoid, output bit [31:0] found [$]);
        bit [39:0] pa;
        bit [31:0] offset;
        found.delete();
        offset = from;
        while (found.size() < count) begin
            pa = stimulus::pa_of(desc, offset);
            if (dts_pkg::slice_of(pa[39:6]) == 2'(slice) && !avoid[dts_pkg::slot_of(pa[39:6])]) begin
                found.push_back(offset);
                avoid[dts_pkg::slot_of(pa[39:6])] = 1;
            end
            offset += 64;
        end
    endtask

    task automatic reset_core(int hold = 12, bit now = 0);
        if (!now) begin
            @(posedge clk);
            #(period_ns * 0.3);
        end
        rst_n = 0;
        wait_cycles(hold);
        reference::core_reset();
        stimulus::clear_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            first_credit[lane] = -1;
            credit_returns[lane] = 0;
        end
    endtask

    task automatic release_core();
        @(posedge clk);
        rst_n <= 1;
    endtask

    // Set up surfaces that overlap in memory and in line slots
    task automatic setup_mix(bit [47:0] base);
        commit(8, reference::make_desc(base, 24'h40_0000, 12, 0, 1));
        commit(9, reference::make_desc(base + 48'h40, 24'd256, 4, 2, 1));
        commit(10, reference::make_desc(base + 48'h1fc0, 24'd32, 4, 2, 1));
        commit(11, reference::make_desc(base + 48'h1000, 24'd1024, 6, 3, 1));
        commit(12, reference::make_desc(base, 24'd4096, 8, 1, 1));
        commit(13, reference::make_desc(base + 48'h40_0000, 24'd512, 5, 0, 1));
    endtask

    bit generate_on = 0;

    // Keep the lanes fed with mixed chunks
    task automatic run_random(int total, int max_beats, int partial_percent, int invalid_percent);
        int made;
        made = 0;
        generate_on = 1;
        while (made < total && generate_on) begin
            int lane;
            lane = rand_range(0, 3);
            if (lane_queue[lane].size() < 40) begin
                void'(stimulus::random_chunk(lane, max_beats, partial_percent, invalid_percent));
                made++;
            end else begin
                @(posedge clk);
            end
        end
        generate_on = 0;
    endtask

    // Sustained workload

    task automatic test_workload();
        int chunks_per_lane;
        longint start_cycle;
        longint start_beats;
        longint end_cycle;
        longint end_beats;
        longint rate;
        chunks_per_lane = 24;
        for (int lane = 0; lane < 4; lane++) begin
            commit(lane, reference::make_desc(WORK_BASE + 48'h100_0000 * 48'(lane) + 48'h40 * 48'(lane), 24'd4096, 8, 2, 1));
        end
        for (int k = 0; k < chunks_per_lane; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                void'(stimulus::send_chunk(lane, lane, 32'(k) * 4096, 256));
            end
        end
        $display("[%0d] workload: %0d chunks of 4 KiB queued", cycle, 4 * chunks_per_lane);

        // Measure after warm-up while every lane still has beats
        while (data_beats < 2048) begin
            @(posedge clk);
        end
        start_cycle = cycle;
        start_beats = data_beats;
        while (lane_queue[0].size() > 0 && lane_queue[1].size() > 0 && lane_queue[2].size() > 0
               && lane_queue[3].size() > 0) begin
            @(posedge clk);
        end
        end_cycle = cycle;
        end_beats = data_beats;
        rate = (end_beats - start_beats) * 1000 / (end_cycle - start_cycle);
        $display("[%0d] workload: %0d data beats in %0d cycles", cycle, end_beats - start_beats, end_cycle - start_cycle);
        $display("FIGURE beats_per_kcycle %0d", rate);
        if (rate < 3000) begin
            fail($sformatf("workload rate %0d beats per kcycle, below 3000", rate));
        end
        wait_quiet("workload");
        test_short_chunks();
    endtask

    // Record the rate of 256-byte chunks, each lane switching between two surfaces
    task automatic test_short_chunks();
        int chunks_per_lane;
        longint start_cycle;
        longint start_beats;
        longint rate;
        chunks_per_lane = 48;
        for (int lane = 0; lane < 4; lane++) begin
            for (int surface = 0; surface < 2; surface++) begin
                commit(RES_SHORT_FIRST + 2 * lane + surface,
                       reference::make_desc(WORK_BASE + 48'h400_0000 + 48'h100_0000 * 48'(2 * lane + surface)
                                            + 48'h40 * 48'(lane), 24'd4096, 8, 2, 1));
            end
        end
        start_beats = data_beats;
        for (int k = 0; k < chunks_per_lane; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                void'(stimulus::send_chunk(lane, RES_SHORT_FIRST + 2 * lane + k % 2, 32'(k) * 256 + 32'h1_0000, 16));
            end
        end
        $display("[%0d] short chunks: %0d chunks of 256 B queued", cycle, 4 * chunks_per_lane);

        // Measure after warm-up while every lane still has beats
        while (data_beats < start_beats + 256) begin
            @(posedge clk);
        end
        start_cycle = cycle;
        start_beats = data_beats;
        while (lane_queue[0].size() > 0 && lane_queue[1].size() > 0 && lane_queue[2].size() > 0
               && lane_queue[3].size() > 0) begin
            @(posedge clk);
        end
        rate = (data_beats - start_beats) * 1000 / (cycle - start_cycle);
        $display("[%0d] short chunks: %0d data beats in %0d cycles", cycle, data_beats - start_beats, cycle - start_cycle);
        $display("FIGURE short_chunk_beats_per_kcycle %0d", rate);
        wait_quiet("short chunks");
    endtask

    // Combining, conflicts, partial beats and the same bytes

    // Push a full data beat and probe the line that it completes
    task automatic probe_beat(int id, bit eop);
        int write;
        write = stimulus::push_beat(id, stimulus::next_pattern(), 16'hffff, eop);
        probe_line[write] = 34'(reference::write_pa(write) >> 6);
    endtask

    // Hold every probed line to the latency limit, then drop the probes
    task automatic check_probes(input string what, inout longint worst);
        bit [33:0] line;
        longint latency;
        foreach (probe_line[write]) begin
            line = probe_line[write];
            if (!probe_accept.exists(line) || !probe_aw.exists(line)) begin
                fail($sformatf("%s: line %h never appeared on AW", what, line));
            end else begin
                latency = probe_aw[line] - probe_accept[line];
                if (latency > LINE_LATENCY_LIMIT) begin
                    fail($sformatf("%s: %0d cycles from the beat that completes line %h to awvalid, limit %0d", what,
                                   latency, line, LINE_LATENCY_LIMIT));
                end
                if (latency > worst) begin
                    worst = latency;
                end
            end
        end
        probe_line.delete();
        probe_accept.delete();
        probe_aw.delete();
    endtask

    task automatic test_latency();
        desc_t desc;
        int id;
        longint worst;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        worst = 0;
        for (int lane = 0; lane < 4; lane++) begin
            id = stimulus::start_chunk(lane, RES_LINEAR, 32'(lane) * 4096, 17'd256);
            stimulus::push_beats(id, 3, 0);
            wait_cycles(60);
            probe_beat(id, 0);
            wait_cycles(60);
            check_probes($sformatf("latency, lane %0d", lane), worst);
            stimulus::push_beats(id, 12, 1);
            wait_quiet($sformatf("latency, lane %0d", lane));
        end
        $display("[%0d] latency: full line on AW at most %0d cycles after its last beat", cycle, worst);
        $display("FIGURE line_to_aw_cycles %0d", worst);
    endtask

    // Stream whole lines into each slice in turn
    // Tiles one line wide and 256 rows high place the lines of a row 16 KiB
    // apart, so they keep PA[13:6] and with it the slice, each in a slot of its
    // own. A slice takes a beat a cycle, so no beat of the stream meets
    // contention and every line must reach AW within the latency limit.
    task automatic test_stream_latency();
        localparam int LINES = 16;
        desc_t desc;
        bit [39:0] pa;
        bit [127:0] used;
        int id;
        longint worst;
        worst = 0;
        for (int slice = 0; slice < 4; slice++) begin
            desc = reference::make_desc(stimulus::fresh_region() + 48'h40 * 48'(slice), 24'd4096, 6, 8, 1);
            used = '0;
            for (int line = 0; line < LINES; line++) begin
                pa = stimulus::pa_of(desc, 32'(line) * 64);
                if (dts_pkg::slice_of(pa[39:6]) != 2'(slice) || used[dts_pkg::slot_of(pa[39:6])]) begin
                    fail($sformatf("stream: line %0d of the surface leaves slice %0d or its own slot", line, slice));
                end
                used[dts_pkg::slot_of(pa[39:6])] = 1;
            end
            commit(RES_LINEAR, desc);

            // Warm the micro-TLB with the same lines
            void'(stimulus::send_chunk(slice, RES_LINEAR, 0, 4 * LINES));
            wait_quiet($sformatf("stream warm-up, slice %0d", slice));

            // Let the header set up, then send the data beats back to back
            id = stimulus::start_chunk(slice, RES_LINEAR, 0, 17'(64 * LINES));
            park_lanes(4'b0001 << slice);
            for (int line = 0; line < LINES; line++) begin
                stimulus::push_beats(id, 3, 0);
                probe_beat(id, line == LINES - 1);
            end
            release_lane(slice);
            wait_quiet($sformatf("stream, slice %0d", slice));
            check_probes($sformatf("stream into slice %0d", slice), worst);
        end
        $display("[%0d] stream latency: full line on AW at most %0d cycles after its last beat", cycle, worst);
        $display("FIGURE stream_line_to_aw_cycles %0d", worst);
    endtask

    // Leave one partial line in every slot of every slice from each lane, then fence
    task automatic test_slot_sweep();
        desc_t desc;
        int id;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd8192, 4, 2, 1);
        commit(RES_LINEAR, desc);
        for (int lane = 0; lane < 4; lane++) begin
            id = stimulus::start_chunk(lane, RES_LINEAR, 32'(lane) * 32'h8000, 17'd8192);
            stimulus::push_beats(id, 512, 1, lane * 20);
        end
        wait_quiet("slot sweep");
    endtask

    task automatic test_bypass();
        desc_t desc;
        int id;
        // Alternate consecutive beats between two slots of one slice (X, Y, X+16 and so on)
        desc = reference::make_desc(stimulus::fresh_region() + 48'h1fc0, 24'd32, 4, 2, 1);
        if (dts_pkg::slice_of(34'(stimulus::pa_of(desc, 0) >> 6))
            != dts_pkg::slice_of(34'(stimulus::pa_of(desc, 16) >> 6))) begin
            fail("bypass: test surface does not stay in one slice");
        end
        commit(RES_BYPASS, desc);
        for (int pass = 0; pass < 3; pass++) begin
            for (int lane = 0; lane < 4; lane++) begin
                id = stimulus::start_chunk(lane, RES_BYPASS, 32'(lane) * 512, 17'd256);
                stimulus::push_beats(id, 16, 1, pass == 0 ? 0 : 60);
            end
        end
        wait_quiet("bypass");

        // Stream back-to-back beats into one slot, full and partial
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        for (int k = 0; k < 8; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(k) * 64, 4, k < 4 ? 0 : 70));
        end
        for (int k = 0; k < 8; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(k) * 64, 4, 80));
        end
        wait_quiet("back-to-back");
    endtask

    // Refill a slot while its eviction drain is between its two reads
    task automatic test_evict_refill();
        desc_t desc;
        int first;
        int second;
        int third;
        desc = reference::make_desc(stimulus::fresh_region(), 24'h40_0000, 12, 0, 1);
        commit(RES_CONFLICT, desc);
        for (int delay = 0; delay < 8; delay++) begin
            bit [31:0] column;
            column = 32'(delay) * 64 + 32'(delay % 2) * 4096;
            lane_pause[0] = 1;
            lane_pause[1] = 1;
            first = stimulus::start_chunk(0, RES_CONFLICT, column, 17'd48);
            stimulus::push_beats(first, 2, 0);
            second = stimulus::start_chunk(1, RES_CONFLICT, 32'h40_0000 + column + 32, 17'd16);
            stimulus::push_beats(second, 1, 1, 50);
            lane_pause[0] = 0;
            wait_cycles(20);
            lane_pause[1] = 0;
            wait_cycles(delay);
            stimulus::push_beats(first, 1, 1);
            third = stimulus::start_chunk(0, RES_CONFLICT, column, 17'd16);
            stimulus::push_beats(third, 1, 1);
            wait_quiet($sformatf("evict-refill delay %0d", delay));
        end
    endtask

    // Write the same bytes from one lane and from two lanes, then overlap partial bank words
    task automatic test_same_bytes();
        desc_t desc;
        int id;
        bit [127:0] data;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        for (int k = 0; k < 4; k++) begin
            void'(stimulus::send_chunk(0, RES_LINEAR, 32'(k) * 64, 4));
            void'(stimulus::send_chunk(0, RES_LINEAR, 32'(k) * 64 + 16, 2, 50));
        end
        wait_quiet("same bytes, one lane");
        for (int k = 0; k < 4; k++) begin
            lane_pause[1] = 1;
            lane_pause[2] = 1;
            void'(stimulus::send_chunk(1, RES_LINEAR, 32'h1000 + 32'(k) * 64, 4, 30));
            void'(stimulus::send_chunk(2, RES_LINEAR, 32'h1000 + 32'(k) * 64, 4, 30));
            lane_pause[1] = 0;
            lane_pause[2] = 0;
        end
        wait_quiet("same bytes, two lanes");
        for (int k = 0; k < 4; k++) begin
            id = stimulus::start_chunk(3, RES_LINEAR, 32'h2000 + 32'(k) * 64, 17'd16);
            data = stimulus::next_pattern();
            void'(stimulus::push_beat(id, data, 16'h000f, 1));
            id = stimulus::start_chunk(k == 3 ? 2 : 3, RES_LINEAR, 32'h2000 + 32'(k) * 64, 17'd16);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'h003c << k, 1));
        end
        wait_quiet("partial bank word");

        // Mix beats with no byte enable into chunks, which write nothing
        for (int k = 0; k < 4; k++) begin
            id = stimulus::start_chunk(k, RES_LINEAR, 32'h5000 + 32'(k) * 128, 17'd96);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'h0000, 0));
            stimulus::push_beats(id, 2, 0, 50);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'h0000, 0));
            stimulus::push_beats(id, 1, 0);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'h0000, 1));
        end
        wait_quiet("beats with no byte enable");

        // Follow a fence at once with the next chunk into the same line
        for (int k = 0; k < 8; k++) begin
            id = stimulus::start_chunk(k % 4, RES_LINEAR, 32'h3000 + 32'(k) * 64, 17'd32);
            stimulus::push_beats(id, 2, 1);
            id = stimulus::start_chunk(k % 4, RES_LINEAR, 32'h3000 + 32'(k) * 64 + 16, 17'd32);
            stimulus::push_beats(id, 2, 1, 40);
        end
        wait_quiet("fence then same line");
    endtask

    // Cross row ends on every lane with pitches that set and clear each pitch bit
    task automatic test_pitch_sweep();
        bit [23:0] pitches [5] = '{24'hff_fff0, 24'h00_0010, 24'h00_0020, 24'h55_5550, 24'haa_aaa0};
        for (int k = 0; k < 5; k++) begin
            commit(RES_PITCH_FIRST + k, reference::make_desc(stimulus::fresh_region(), pitches[k], 4, k % 3, 1));
        end
        for (int lane = 0; lane < 4; lane++) begin
            for (int k = 0; k < 5; k++) begin
                bit [31:0] row;
                row = 32'(rand_range(1, 6));
                void'(stimulus::send_chunk(lane, RES_PITCH_FIRST + k, row * 32'(pitches[k]) + 32'(pitches[k]) - 32, 4));
            end
        end
        wait_quiet("pitch sweep");
    endtask

    // Conflict on the last beat of a chunk while the queues of its slice are full
    task automatic test_last_beat_conflict();
        desc_t desc;
        bit [39:0] pa;
        bit [31:0] lines [$];
        int owner;
        int id;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_CONFLICT, desc);
        for (int round = 0; round < 6; round++) begin
            bit [31:0] x_offset;
            bit [31:0] y_offset;
            int slice;
            x_offset = 32'(round) * 32'h2_0000 + 32'h1000 + 32'(round) * 64;
            y_offset = x_offset ^ 32'h8140;
            pa = stimulus::pa_of(desc, x_offset);
            slice = int'(dts_pkg::slice_of(pa[39:6]));
            find_lines(desc, x_offset + 32'h10_0000, slice, 24, 128'(1) << dts_pkg::slot_of(pa[39:6]), lines);

            // Leave line X of lane 1 open in the slot
            owner = stimulus::start_chunk(1, RES_CONFLICT, x_offset, 17'd64);
            stimulus::push_beats(owner, 1, 0, 50);
            wait_cycles(40);

            // Fill every lane's queue of the slice, lane 0 ending on line Y of the same slot
            for (int lane = 0; lane < 4; lane++) begin
                lane_pause[lane] = 1;
            end
            for (int k = 0; k < 6; k++) begin
                void'(stimulus::send_chunk(0, RES_CONFLICT, lines[k], 4, 20));
                void'(stimulus::send_chunk(2, RES_CONFLICT, lines[6 + k], 4));
                void'(stimulus::send_chunk(3, RES_CONFLICT, lines[12 + k], 4, 20));
            end
            id = stimulus::start_chunk(0, RES_CONFLICT, y_offset - 48, 17'd64);
            stimulus::push_beats(id, 4, 1, round < 3 ? 0 : 60);
            stimulus::push_beats(owner, 2, 1);
            if (round % 2 == 1) begin
                aw_hold[slice] = 1;
            end
            release_lane(0);
            lane_pause[1] = 0;
            lane_pause[2] = 0;
            lane_pause[3] = 0;
            wait_cycles(80);
            aw_hold[slice] = 0;
            wait_quiet($sformatf("conflict on a last beat, round %0d", round));
        end
    endtask

    // Stream a line into a slot while the eviction of the slot's previous line clears
    task automatic test_clear_collision();
        desc_t desc;
        bit [39:0] pa;
        bit [31:0] lines [$];
        int owner;
        int id;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_CONFLICT, desc);
        for (int round = 0; round < 6; round++) begin
            bit [31:0] x_offset;
            bit [31:0] y_offset;
            int slice;
            int granules;
            x_offset = 32'(round) * 32'h2_0000 + 32'h3000 + 32'(round) * 128;
            y_offset = x_offset ^ 32'h8140;
            pa = stimulus::pa_of(desc, x_offset);
            slice = int'(dts_pkg::slice_of(pa[39:6]));
            find_lines(desc, x_offset + 32'h10_0000, slice, 16, 128'(1) << dts_pkg::slot_of(pa[39:6]), lines);

            // Write part of line X from lane 0 and keep its chunk open
            granules = 1 + round % 3;
            owner = stimulus::start_chunk(0, RES_CONFLICT, x_offset, 17'd64);
            stimulus::push_beats(owner, granules, 0, 50);
            wait_cycles(40);

            // Keep S3 busy from two lanes while lane 1 streams line Y, which evicts X
            for (int lane = 1; lane < 4; lane++) begin
                lane_pause[lane] = 1;
            end
            for (int k = 0; k < 8; k++) begin
                void'(stimulus::send_chunk(2, RES_CONFLICT, lines[k], 4, 30));
                void'(stimulus::send_chunk(3, RES_CONFLICT, lines[8 + k], 4));
            end
            id = stimulus::start_chunk(1, RES_CONFLICT, y_offset, 17'd128);
            stimulus::push_beats(id, 8, 1, round < 3 ? 0 : 40);
            lane_pause[2] = 0;
            lane_pause[3] = 0;
            release_lane(1, 4 + round);
            wait_cycles(30);
            stimulus::push_beats(owner, 4 - granules, 1);
            wait_quiet($sformatf("line streamed over a clearing eviction, round %0d", round));
        end
    endtask

    // Counterexamples of the protocol models as directed cases
    task automatic test_model_cases();
        desc_t desc;
        desc_t alias_desc;
        bit [47:0] base;
        bit [39:0] pa;
        bit [31:0] vpn;
        bit [23:0] ppn;
        bit fault;
        bit [33:0] y_line;
        int master;
        int id;
        int other;
        int third;
        int earlier;

        base = stimulus::fresh_region();
        desc = reference::make_desc(base, 24'd4096, 12, 0, 1);
        commit(RES_CONFLICT, desc);
        pa = stimulus::pa_of(desc, 32'h1000);
        master = int'(dts_pkg::slice_of(pa[39:6]));

        // Fence behind a full-line drain that waits for awready (completion-no-ticket)
        b_latency_min = 30;
        b_latency_max = 30;
        for (int variant = 0; variant < 5; variant++) begin
            bit [31:0] x_offset;
            x_offset = 32'h1000 + 32'(variant) * 32'h1_0000;
            lane_pause[0] = 1;
            lane_pause[1] = 1;
            if (variant == 0) begin
                id = stimulus::start_chunk(0, RES_CONFLICT, x_offset, 17'd64);
                stimulus::push_beats(id, 4, 1);
                aw_hold[master] = 1;
                release_lane(0);
            end else begin
                id = stimulus::start_chunk(0, RES_CONFLICT, x_offset, 17'd16);
                other = stimulus::start_chunk(1, RES_CONFLICT, x_offset + 16, 17'd48);
                release_lane(0);
                lane_pause[1] = 0;
                park_lanes(4'b0011);
                void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'hffff, 1));
                stimulus::push_beats(other, 3, 1);
                aw_hold[master] = 1;
                release_lane(1);
                release_lane(0, variant);
            end
            while (chunks[id].last_accept < 0) begin
                @(posedge clk);
            end
            wait_cycles(50);
            aw_hold[master] = 0;
            wait_quiet($sformatf("fence behind a held full-line drain, case %0d", variant));
        end
        b_latency_min = 2;
        b_latency_max = 4;

        // Three beats into one granule on consecutive cycles after the slot held Y (combine-no-last-write)
        for (int spacing = 0; spacing < 3; spacing++) begin
            bit [31:0] x_offset;
            bit [31:0] y_offset;
            x_offset = 32'h2_0000 + 32'(spacing) * 32'h1_0000 + 32'h1000;
            y_offset = x_offset ^ 32'h8140;
            pa = stimulus::pa_of(desc, y_offset);
            y_line = pa[39:6];
            void'(stimulus::send_chunk(1, RES_CONFLICT, y_offset + 16, 1));
            wait_quiet("line Y drained");
            earlier = aw_line_count[y_line];
            id = stimulus::start_chunk(0, RES_CONFLICT, x_offset + 16, 17'd16);
            other = stimulus::start_chunk(1, RES_CONFLICT, x_offset + 16, 17'd16);
            third = stimulus::start_chunk(2, RES_CONFLICT, x_offset + 16, 17'd16);
            park_lanes(4'b0111);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'hffff, 1));
            void'(stimulus::push_beat(other, stimulus::next_pattern(), 16'hffff, 1));
            void'(stimulus::push_beat(third, stimulus::next_pattern(), 16'h0ff0, 1));
            release_lane(0);
            release_lane(1, spacing);
            release_lane(2, spacing);
            wait_quiet($sformatf("three beats on one granule, spacing %0d", spacing));
            if (aw_line_count[y_line] != earlier) begin
                fail($sformatf("line Y written %0d more times after its drain", aw_line_count[y_line] - earlier));
            end

            // Follow with a beat to Y two cycles after a beat to X
            id = stimulus::start_chunk(0, RES_CONFLICT, x_offset + 16, 17'd16);
            other = stimulus::start_chunk(1, RES_CONFLICT, y_offset + 16, 17'd16);
            park_lanes(4'b0011);
            void'(stimulus::push_beat(id, stimulus::next_pattern(), 16'hffff, 1));
            void'(stimulus::push_beat(other, stimulus::next_pattern(), 16'hffff, 1));
            release_lane(0);
            release_lane(1, 1 + spacing);
            wait_quiet($sformatf("beats to X and Y, spacing %0d", spacing));
        end

        // Rewrite a granule of a full line while its drain reads (combine-no-busy)
        // Pages vpn and vpn + 1 map to one physical page, so beats 0 and 16 of a
        // chunk on this surface write the same granule.
        base = stimulus::fresh_region();
        alias_desc = reference::make_desc(base, 24'd4096, 4, 8, 1);
        desc = reference::make_desc(base, 24'd4096, 12, 0, 1);
        vpn = 32'(base >> 16);
        reference::lookup(vpn, ppn, fault);
        page_map[vpn + 1] = ppn;
        commit(RES_ALIAS, alias_desc);
        commit(RES_CONFLICT, desc);
        for (int delay = 0; delay < 4; delay++) begin
            bit [31:0] start;
            start = 32'(delay) * 64;
            id = stimulus::start_chunk(0, RES_ALIAS, start, 17'd272);
            stimulus::push_beats(id, 16, 0);
            other = stimulus::start_chunk(1, RES_CONFLICT, 32'(delay) * 32'h4000 + 16, 17'd48);
            park_lanes(4'b0011);
            stimulus::push_beats(other, 3, 1);
            stimulus::push_beats(id, 1, 1);
            release_lane(1);
            release_lane(0, 2 + delay);
            wait_quiet($sformatf("granule rewritten behind a full-line drain, delay %0d", delay));
        end
    endtask

    task automatic test_conflict();
        test_latency();
        test_stream_latency();
        test_pitch_sweep();
        test_slot_sweep();
        test_bypass();
        test_evict_refill();
        test_same_bytes();
        test_last_beat_conflict();
        test_clear_collision();
        test_model_cases();
        setup_mix(stimulus::fresh_region());
        $display("[%0d] conflict storm", cycle);
        run_random(400, 12, 30, 0);
        wait_quiet("conflict storm");
    endtask

    // Fabric back-pressure, write errors and fence ordering

    task automatic test_axi();
        desc_t desc;
        int id;
        int other;
        bit [39:0] pa;

        // Send one-line chunks against a slow B channel
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        b_latency_min = 150;
        b_latency_max = 300;
        for (int k = 0; k < 40; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(k) * 64, 4, k % 3 == 0 ? 40 : 0));
        end
        wait_quiet("one-line chunks, slow B");
        b_latency_min = 2;
        b_latency_max = 4;

        // Hold awready low behind an eviction while the fence of its data arrives
        desc = reference::make_desc(stimulus::fresh_region(), 24'h40_0000, 12, 0, 1);
        commit(RES_CONFLICT, desc);
        for (int delay = 0; delay < 6; delay++) begin
            bit [31:0] column;
            int master;
            column = 32'(delay) * 192;
            pa = stimulus::pa_of(desc, column);
            master = int'(dts_pkg::slice_of(pa[39:6]));
            lane_pause[0] = 1;
            lane_pause[1] = 1;
            id = stimulus::start_chunk(0, RES_CONFLICT, column, 17'd16);
            stimulus::push_beats(id, 1, 1, 50);
            other = stimulus::start_chunk(1, RES_CONFLICT, 32'h40_0000 + column + 16, 17'd16);
            stimulus::push_beats(other, 1, 1);
            aw_hold[master] = 1;
            lane_pause[0] = 0;
            wait_cycles(delay);
            lane_pause[1] = 0;
            wait_cycles(400);
            aw_hold[master] = 0;
            wait_quiet($sformatf("fence behind held eviction, delay %0d", delay));
        end

        // Refill a full line while its drain waits for awready
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        for (int round = 0; round < 4; round++) begin
            int master;
            pa = stimulus::pa_of(desc, 32'(round) * 64);
            master = int'(dts_pkg::slice_of(pa[39:6]));
            aw_hold[master] = 1;
            void'(stimulus::send_chunk(round, RES_LINEAR, 32'(round) * 64, 4));
            void'(stimulus::send_chunk(round, RES_LINEAR, 32'(round) * 64, 4, 60));
            void'(stimulus::send_chunk((round + 1) % 4, RES_LINEAR, 32'(round) * 64 + 16, 2, 60));
            wait_cycles(150);
            aw_hold[master] = 0;
            wait_quiet($sformatf("refill behind a held full-line drain, round %0d", round));
        end

        // Stall the ready signals for long stretches, then at random
        setup_mix(stimulus::fresh_region());
        for (int master = 0; master < 4; master++) begin
            aw_mode[master] = 2;
            w_mode[master] = 2;
        end
        b_latency_min = 1;
        b_latency_max = 80;
        $display("[%0d] axi: long ready stretches", cycle);
        run_random(150, 12, 20, 0);
        wait_quiet("long ready stretches");
        for (int master = 0; master < 4; master++) begin
            aw_mode[master] = 1;
            w_mode[master] = 1;
        end
        ready_percent = 35;
        $display("[%0d] axi: random ready", cycle);
        run_random(150, 12, 20, 0);
        wait_quiet("random ready");
        for (int master = 0; master < 4; master++) begin
            aw_mode[master] = 3;
            w_mode[master] = 3;
        end
        $display("[%0d] axi: ready only after valid", cycle);
        run_random(100, 12, 20, 0);
        wait_quiet("ready after valid");
        for (int master = 0; master < 4; master++) begin
            aw_mode[master] = 0;
            w_mode[master] = 0;
        end
        b_latency_min = 2;
        b_latency_max = 6;

        // Answer some lines with SLVERR (even) or DECERR (odd)
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        for (int k = 0; k < 4; k++) begin
            pa = stimulus::pa_of(desc, 32'(k) * 320);
            error_lines[pa[39:6]] = 1;
        end
        for (int k = 0; k < 4; k++) begin
            void'(stimulus::send_chunk(k, RES_LINEAR, 32'(k) * 320, 4, 30));
            void'(stimulus::send_chunk(k, RES_LINEAR, 32'(k) * 320 + 64, 4));
            void'(stimulus::send_chunk((k + 1) % 4, RES_LINEAR, 32'(k) * 320 + 32, 4));
        end
        wait_quiet("write errors");

        // Keep each lane's error to its own chunk, alone and with a partner lane's fence in between
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, desc);
        for (int k = 0; k < 4; k++) begin
            pa = stimulus::pa_of(desc, 32'h1000 + 32'(k) * 64);
            error_lines[pa[39:6]] = 1;
        end
        for (int lane = 0; lane < 4; lane++) begin
            void'(stimulus::send_chunk(lane, RES_LINEAR, 32'h1000, 16, 20));
            void'(stimulus::send_chunk(lane, RES_LINEAR, 32'h2000 + 32'(lane) * 256, 16, 20));
            wait_quiet($sformatf("write error on lane %0d alone", lane));
        end
        for (int lane = 0; lane < 4; lane++) begin
            int id;
            lane_pause[lane] = 1;
            id = stimulus::start_chunk(lane, RES_LINEAR, 32'h1000, 17'd512);
            stimulus::push_beats(id, 4, 0);
            void'(stimulus::send_chunk(lane ^ 1, RES_LINEAR, 32'h3000 + 32'(lane) * 256, 2));
            lane_pause[lane] = 0;
            wait_cycles(200);
            stimulus::push_beats(id, 28, 1);
            void'(stimulus::send_chunk(lane, RES_LINEAR, 32'h4000 + 32'(lane) * 256, 4));
            wait_quiet($sformatf("write error on lane %0d behind a fence of lane %0d", lane, lane ^ 1));
        end

        // Mix clean and failing responses in every slice, four lines a chunk
        desc = reference::make_desc(stimulus::fresh_region(), 24'd512, 4, 8, 1);
        commit(RES_LINEAR, desc);
        for (int column = 0; column < 32; column++) begin
            for (int line = 0; line < 64; line++) begin
                if (chance(15)) begin
                    pa = stimulus::pa_of(desc, 32'(4 * line) * 512 + 32'(column) * 16);
                    error_lines[pa[39:6]] = 1;
                end
            end
        end
        b_latency_min = 1;
        b_latency_max = 30;
        for (int k = 0; k < 256; k++) begin
            while (lane_queue[k % 4].size() > 24) begin
                @(posedge clk);
            end
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(rand_range(0, 255)) * 512 + 32'(rand_range(0, 28)) * 16, 4));
        end
        wait_quiet("mixed write responses");
        b_latency_min = 2;
        b_latency_max = 4;
    endtask

    // Translation faults, flushes and descriptor rewrites

    task automatic test_tlb();
        desc_t desc;
        desc_t second;
        int id;
        int earlier;
        bit [47:0] base;
        bit [31:0] vpn;
        bit [23:0] old_ppn;
        bit fault;
        int first_writes [$];

        // Fault the middle page of a chunk and count one refill for it per chunk
        base = stimulus::fresh_region();
        desc = reference::make_desc(base, 24'd12288, 12, 4, 1);
        commit(RES_PAGES, desc);
        vpn = 32'((base + 48'h1_0000) >> 16);
        page_fault[vpn] = 1;
        for (int pass = 0; pass < 2; pass++) begin
            earlier = tlb_vpn_requests.exists(vpn) ? tlb_vpn_requests[vpn] : 0;
            id = stimulus::send_chunk(0, RES_PAGES, 32'd4064, 260, 20);
            wait_quiet("faulted page");
            if (tlb_vpn_requests[vpn] - earlier != 1) begin
                fail($sformatf("faulted page: %0d refills in one chunk, expected 1", tlb_vpn_requests[vpn] - earlier));
            end
            if (!chunks[id].tfault) begin
                fail("faulted page: chunk not marked tfault");
            end
        end
        earlier = tlb_vpn_requests[vpn];
        lane_pause[1] = 1;
        lane_pause[2] = 1;
        void'(stimulus::send_chunk(1, RES_PAGES, 32'd4096, 40));
        void'(stimulus::send_chunk(2, RES_PAGES, 32'd8192 - 640, 40));
        lane_pause[1] = 0;
        lane_pause[2] = 0;
        wait_quiet("faulted page, two lanes");
        if (tlb_vpn_requests[vpn] - earlier < 1 || tlb_vpn_requests[vpn] - earlier > 2) begin
            fail($sformatf("faulted page: %0d refills for two chunks on two lanes", tlb_vpn_requests[vpn] - earlier));
        end
        $display("[%0d] faulted page: %0d refills in all", cycle, tlb_vpn_requests[vpn]);

        // Use an invalid descriptor, which writes nothing and asks for no refill
        commit(RES_INVALID, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 0));
        earlier = tlb_requests;
        void'(stimulus::send_chunk(3, RES_INVALID, 0, 10));
        wait_quiet("invalid descriptor");
        if (tlb_requests != earlier) begin
            fail("invalid descriptor: refill requested");
        end

        // Follow a faulted chunk on each lane with an invalid one on the same page, which must not inherit tfault
        desc.valid = 0;
        commit(RES_INVALID, desc);
        for (int lane = 0; lane < 4; lane++) begin
            void'(stimulus::send_chunk(lane, RES_PAGES, 32'd4096, 3));
            void'(stimulus::send_chunk(lane, RES_INVALID, 32'd4096, 3));
        end
        wait_quiet("tfault then dfault");

        // Flush while a refill is outstanding, whose stale answer must not be used
        base = stimulus::fresh_region();
        desc = reference::make_desc(base, 24'd4096, 12, 0, 1);
        commit(RES_REFILL, desc);
        vpn = 32'(base >> 16);
        old_ppn = reference::default_ppn(vpn);
        page_map[vpn] = old_ppn ^ 24'h00_0100;
        stale_once = 1;
        stale_ppn = old_ppn;
        iommu_latency_min = 300;
        iommu_latency_max = 300;
        earlier = tlb_vpn_requests.exists(vpn) ? tlb_vpn_requests[vpn] : 0;
        forbidden_ppn = old_ppn;
        forbidden_on = 1;
        void'(stimulus::send_chunk(0, RES_REFILL, 0, 8));
        while (!tlb_vpn_requests.exists(vpn) || tlb_vpn_requests[vpn] == earlier) begin
            @(posedge clk);
        end
        iommu_latency_min = 2;
        iommu_latency_max = 6;
        flush_tlb();
        if (tlb_response_cycle < tlb_request_cycle) begin
            fail("flush: done before the outstanding refill was answered");
        end
        wait_quiet("flush during refill");
        if (tlb_vpn_requests[vpn] - earlier != 2) begin
            fail($sformatf("flush during refill: %0d refills, expected 2", tlb_vpn_requests[vpn] - earlier));
        end
        forbidden_on = 0;

        // Flush with translated beats in a partly filled line, then remap the page
        base = stimulus::fresh_region();
        desc = reference::make_desc(base, 24'd4096, 12, 0, 1);
        commit(RES_FLUSH, desc);
        vpn = 32'(base >> 16);
        id = stimulus::start_chunk(0, RES_FLUSH, 0, 17'd256);
        for (int k = 0; k < 3; k++) begin
            first_writes.push_back(stimulus::push_beat(id, stimulus::next_pattern(), 16'hffff, 0));
        end
        wait_cycles(100);
        flush_tlb();
        reference::check_write_list(first_writes, "flush done with beats of the old page pending");
        reference::lookup(vpn, old_ppn, fault);
        page_map[vpn] = old_ppn ^ 24'h00_0200;
        forbidden_ppn = old_ppn;
        forbidden_on = 1;
        stimulus::push_beats(id, 9, 1);
        wait_quiet("flush then remap");
        forbidden_on = 0;

        // Rewrite a descriptor between two chunks of one lane
        desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        second = reference::make_desc(stimulus::fresh_region(), 24'd2048, 8, 1, 1);
        commit(RES_REWRITE, desc);
        void'(stimulus::send_chunk(0, RES_REWRITE, 0, 8));
        wait_quiet("descriptor before rewrite");
        commit(RES_REWRITE, second);
        void'(stimulus::send_chunk(0, RES_REWRITE, 0, 8));
        void'(stimulus::send_chunk(1, RES_REWRITE, 256, 8));
        wait_quiet("descriptor after rewrite");
        test_commit_race();
        test_commit_behind_stall();
        test_commit_behind_queued_header();

        // Slow the IOMMU and touch more pages than the TLB holds, some of them faulted
        setup_mix(stimulus::fresh_region());
        base = stimulus::fresh_region();
        commit(RES_THRASH, reference::make_desc(base, 24'h1_0000, 12, 0, 1));
        page_fault[32'((base >> 16) + 5)] = 1;
        page_fault[32'((base >> 16) + 17)] = 1;
        iommu_latency_min = 5;
        iommu_latency_max = 60;
        iommu_ready_percent = 40;
        $display("[%0d] tlb: slow IOMMU, thrashing", cycle);
        for (int k = 0; k < 160; k++) begin
            int lane;
            lane = k % 4;
            while (lane_queue[lane].size() > 40) begin
                @(posedge clk);
            end
            if (k % 2 == 0) begin
                void'(stimulus::send_chunk(lane, RES_THRASH,
                                           32'(rand_range(0, 23)) * 32'h1_0000 + 32'(rand_range(0, 200)) * 16,
                                           rand_range(1, 16), 10));
            end else begin
                void'(stimulus::random_chunk(lane, 10, 10, 0));
            end
            if (k == 60 || k == 120) begin
                flush_tlb();
            end
        end
        wait_quiet("slow IOMMU");
    endtask

    // Commit the entry of a header that each lane took while the chunk ahead of it waits for a refill
    // The headers are accepted before the COMMIT starts, so their chunks must keep the old descriptor.
    task automatic test_commit_behind_stall();
        desc_t ahead;
        desc_t old_desc;
        desc_t new_desc;
        bit [31:0] vpn;
        longint request_cycle;
        ahead = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        old_desc = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
        new_desc = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
        commit(RES_LINEAR, ahead);
        commit(RES_PROBE, old_desc);
        stimulus::stage_desc(new_desc);
        wait_apb_idle();

        // Stall every lane on one fresh page behind a slow refill
        iommu_latency_min = 600;
        iommu_latency_max = 600;
        for (int lane = 0; lane < 4; lane++) begin
            void'(stimulus::send_chunk(lane, RES_LINEAR, 32'(lane) * 256, 4));
        end
        vpn = 32'(ahead.base >> 16);
        while (!tlb_vpn_requests.exists(vpn)) begin
            @(posedge clk);
        end
        request_cycle = tlb_request_cycle;
        wait_cycles(30);

        // Send the next headers once the stalled chunks have started their divides
        for (int lane = 0; lane < 4; lane++) begin
            void'(stimulus::send_chunk(lane, RES_PROBE, 32'h1000 + 32'(lane) * 64, 4));
        end
        wait_cycles(20);
        apb_write(REG_COMMAND, {18'd0, 6'(RES_PROBE), 8'h01});
        wait_not_busy("COMMIT behind a stalled chunk");
        if (tlb_request_cycle != request_cycle || tlb_response_cycle >= request_cycle) begin
            fail("commit behind a stall: the refill was answered before BUSY fell");
        end
        $display("[%0d] COMMIT done %0d cycles after the stalling refill was requested", cycle, cycle - request_cycle);
        iommu_latency_min = 2;
        iommu_latency_max = 6;
        desc_table[RES_PROBE] = new_desc;
        wait_quiet("headers taken before a COMMIT of their entry");
    endtask

    // Read a descriptor on lane 3 at each point of a COMMIT to the same entry, behind reads of lanes 1 and 2
    // that delay the write, then use the entry on lane 3 after BUSY falls
    task automatic test_commit_race();
        desc_t old_desc;
        desc_t new_desc;
        desc_t other;
        int id;
        other = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_LINEAR, other);
        commit(RES_REWRITE, other);
        for (int trial = 0; trial < 36; trial++) begin
            int delay;
            int gap;
            int kept;
            delay = 18 + trial / 3;
            gap = 1 + trial % 3;
            kept = trial % 2 == 0 ? RES_LINEAR : RES_REWRITE;
            old_desc = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
            new_desc = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
            commit(RES_RACE, old_desc);

            // Leave lanes 1 to 3 on other entries, with lane 0 as the last reader
            for (int lane = 1; lane < 4; lane++) begin
                void'(stimulus::send_chunk(lane, kept, 32'(trial) * 256 + 32'(lane) * 16, 1));
            end
            wait_quiet("lanes on other entries");
            void'(stimulus::send_chunk(0, trial % 4 < 2 ? RES_LINEAR : RES_REWRITE, 32'(trial) * 256 + 64, 1));
            wait_quiet("lane 0 read");

            stimulus::stage_desc(new_desc);
            for (int lane = 1; lane < 4; lane++) begin
                lane_pause[lane] = 1;
            end
            void'(stimulus::send_chunk(1, RES_LINEAR + RES_REWRITE - kept, 32'(trial) * 256 + 128, 1));
            void'(stimulus::send_chunk(2, RES_LINEAR + RES_REWRITE - kept, 32'(trial) * 256 + 144, 1));
            id = stimulus::start_either_chunk(3, RES_RACE, 32'd2048 + 32'd192, 17'd64, old_desc, new_desc);
            stimulus::push_beats(id, 4, 1);
            void'(stimulus::apb_post(1, REG_COMMAND, {18'd0, 6'(RES_RACE), 8'h01}, 0));
            while (!(apb_psel && apb_paddr == REG_COMMAND)) begin
                @(posedge clk);
            end
            repeat (delay) @(negedge clk);
            lane_pause[1] = 0;
            lane_pause[2] = 0;
            release_lane(3, gap - 1);
            wait_not_busy("COMMIT against descriptor reads");
            desc_table[RES_RACE] = new_desc;
            void'(stimulus::send_chunk(3, RES_RACE, 32'd4096, 4));
            wait_quiet($sformatf("lane 3 header %0d cycles into a COMMIT of its entry", delay + gap));
        end
    endtask

    // Commit the entry of a header that waits in lane 0's queue behind a header whose descriptor is being read
    // The chunk ahead is held at the depth limit, so its data beat and the queued header stay in the
    // lane FIFO until completions are released. The queued header may take either descriptor, but one
    // for all its beats, and headers sent after BUSY falls must take the new one.
    task automatic test_commit_behind_queued_header();
        desc_t old_desc;
        desc_t new_desc;
        bit [31:0] status;
        int ahead;
        int queued;
        int later [2];
        int credits_before;
        int credits_returned;
        int old_beats;
        int new_beats;
        longint busy_fell;
        old_desc = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
        new_desc = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
        commit(RES_LINEAR, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1));
        commit(RES_AHEAD, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1));
        commit(RES_QUEUED, old_desc);

        // Leave lane 1 holding the old descriptor
        void'(stimulus::send_chunk(1, RES_QUEUED, 32'h2000, 4));
        wait_quiet("old descriptor kept on lane 1");

        // Fill the scoreboard window from lanes 2 and 3 with completions held
        cpl_mode = 2;
        for (int k = 0; k < dts_pkg::SB_DEPTH; k++) begin
            void'(stimulus::send_chunk(2 + k % 2, RES_LINEAR, 32'(k) * 16, 1));
        end

        // Send a header on another entry, its one data beat and the header on the committed entry back to back
        lane_pause[0] = 1;
        ahead = stimulus::send_chunk(0, RES_AHEAD, 32'h1000, 1);
        queued = stimulus::start_either_chunk(0, RES_QUEUED, 32'h3000, 17'd192, old_desc, new_desc);
        stimulus::push_beats(queued, 12, 1);
        stimulus::stage_desc(new_desc);
        wait_apb_idle();
        credits_before = credit_returns[0];
        release_lane(0);
        while (chunks[queued].header_accept < 0) begin
            @(posedge clk);
        end
        if (chunks[queued].header_accept - chunks[ahead].header_accept != 2) begin
            fail($sformatf("queued header: accepted %0d cycles after the header ahead, expected 2",
                           chunks[queued].header_accept - chunks[ahead].header_accept));
        end
        wait_cycles(60);

        // Commit the entry and expect BUSY high, then low with the header still queued
        apb_write(REG_COMMAND, {18'd0, 6'(RES_QUEUED), 8'h01});
        apb_read(REG_STATUS, status);
        if (!status[0]) begin
            fail("queued header: BUSY low in the first STATUS read after the COMMIT");
        end
        wait_not_busy("COMMIT behind a queued header");
        busy_fell = cycle;
        credits_returned = credit_returns[0] - credits_before;
        if (credits_returned >= 3) begin
            fail($sformatf("queued header: left the lane FIFO before BUSY fell (%0d credits returned)",
                           credits_returned));
        end
        $display("[%0d] COMMIT of entry %0d done with its header queued on lane 0, %0d credits returned", cycle,
                 RES_QUEUED, credits_returned);

        // Use the entry on both lanes after BUSY fell, then release the completions
        desc_table[RES_QUEUED] = new_desc;
        later[0] = stimulus::send_chunk(0, RES_QUEUED, 32'h4000, 4);
        later[1] = stimulus::send_chunk(1, RES_QUEUED, 32'h4100, 4);
        cpl_mode = 0;
        wait_quiet("header queued through a COMMIT of its entry");
        for (int k = 0; k < 2; k++) begin
            if (chunks[later[k]].header_accept <= busy_fell || chunks[later[k]].complete < 0) begin
                fail($sformatf("header on lane %0d after BUSY fell: accepted at %0d, complete at %0d", k,
                               chunks[later[k]].header_accept, chunks[later[k]].complete));
            end
        end

        // Report which descriptor the queued chunk used for its beats
        old_beats = 0;
        new_beats = 0;
        foreach (chunk_writes[queued][k]) begin
            int w;
            w = chunk_writes[queued][k];
            if (!writes[w].discarded) begin
                if (writes[w].group == 2'd1) begin
                    old_beats++;
                end else begin
                    new_beats++;
                end
            end
        end
        if (chunks[queued].complete < 0 || (old_beats > 0) == (new_beats > 0)) begin
            fail($sformatf("queued header: seq %0d settled on no single descriptor (%0d old, %0d new beats)",
                           chunks[queued].seq, old_beats, new_beats));
        end else begin
            $display("[%0d] queued header seq %0d used the %s descriptor for all %0d beats", cycle, chunks[queued].seq,
                     old_beats > 0 ? "old" : "new", old_beats + new_beats);
        end
    endtask

    // Retirement against cpl_ready and the depth stall

    task automatic test_retire();
        desc_t desc;
        int total;
        int earlier;
        longint start;
        desc = reference::make_desc(stimulus::fresh_region(), 24'd65536, 12, 0, 1);
        commit(RES_LINEAR, desc);

        // Hold completions until the lanes stall on depth
        total = dts_pkg::SB_DEPTH + 44;
        cpl_mode = 2;
        for (int k = 0; k < total; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(k) * 16, 1));
        end
        wait_cycles(200);
        wait_still(3000);
        $display("[%0d] depth: stalled with cpl_valid %b, %0d data beats accepted", cycle, cpl_valid, data_beats);
        if (cpl_valid != 4'b1111) begin
            fail($sformatf("depth: cpl_valid %b with more than four chunks complete", cpl_valid));
        end
        for (int k = 0; k < total; k++) begin
            if (k < dts_pkg::SB_DEPTH) begin
                reference::check_writes(retire_order[k], 2'd0, $sformatf("depth: seq %0d within the window", k));
            end else begin
                reference::check_absent(retire_order[k], "depth: beyond the window");
            end
        end

        // Release slowly and expect four records in the first hand-over
        cpl_mode = 1;
        cpl_ready_percent = 25;
        earlier = retired;
        while (retired == earlier) begin
            @(posedge clk);
        end
        if (retired - earlier != 4) begin
            fail($sformatf("retire: first hand-over after the stall took %0d records", retired - earlier));
        end
        wait_quiet("depth stall");

        // Drain a backlog with cpl_ready high while the lanes register the chunks held behind it
        // Prefetch reads go ahead of those registrations, so the records come at one a cycle.
        cpl_mode = 2;
        for (int k = 0; k < 200; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'h1_0000 + 32'(k) * 16, 1));
        end
        wait_cycles(200);
        wait_still(2000);
        start = cycle;
        drain_backlog("retire burst", 0);
        wait_quiet("retire burst");
        $display("[%0d] retire: 200 records in %0d cycles, up to %0d a cycle, hand-overs of 1..4: %0d %0d %0d %0d", cycle,
                 cycle - start, max_handover, handover_counts[1], handover_counts[2], handover_counts[3], handover_counts[4]);
        if (max_handover != 4) begin
            fail("retire: never handed over four records in one cycle");
        end

        // Drain a backlog with nothing behind it and cpl_ready low one cycle in three
        // The records that land in a low cycle go with the next hand-over, so the pauses cost no time.
        cpl_mode = 2;
        for (int k = 0; k < dts_pkg::SB_DEPTH; k++) begin
            void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'h1_8000 + 32'(k) * 16, 1));
        end
        wait_cycles(200);
        wait_still(2000);
        drain_backlog("paused drain", 4);
        wait_quiet("paused drain");

        // Release a backlog of chunks that alternate resource and length on every lane
        // Prefetch reads hold registrations back while the lanes already take their next headers.
        commit(RES_REWRITE, reference::make_desc(stimulus::fresh_region(), 24'd65536, 12, 0, 1));
        cpl_mode = 2;
        for (int k = 0; k < 200; k++) begin
            int id;
            id = stimulus::start_chunk(k % 4, (k / 4) % 2 == 0 ? RES_LINEAR : RES_REWRITE, 32'h2_0000 + 32'(k) * 16,
                                       17'(16 * (1 + k % 5)));
            stimulus::push_beats(id, 1, 1);
        end
        wait_cycles(200);
        wait_still(2000);
        cpl_mode = 0;
        wait_quiet("registrations behind prefetch reads");

        // Give every scoreboard entry each status flag from every lane and slice, with late write errors
        test_status_sweep();

        // Hand over groups of four at every alignment, so that each entry retires from every position
        desc = reference::make_desc(stimulus::fresh_region(), 24'd65536, 12, 0, 1);
        commit(RES_LINEAR, desc);
        b_latency_min = 40;
        b_latency_max = 80;
        for (int align = 0; align < 4; align++) begin
            cpl_mode = 0;
            void'(stimulus::send_chunk(align, RES_LINEAR, 32'h1_0000 + 32'(align) * 16, 1));
            wait_quiet("align retirement");

            // Fill the scoreboard first, so that every hand-over takes four records
            cpl_mode = 2;
            for (int k = 0; k < 2 * dts_pkg::SB_DEPTH; k++) begin
                void'(stimulus::send_chunk(k % 4, RES_LINEAR, 32'(align) * 32'h4000 + 32'(k) * 16, 1, 30));
            end
            wait_cycles(100);
            wait_still(300);
            cpl_mode = 3;
            wait_quiet($sformatf("groups of four at alignment %0d", align));
        end
        b_latency_min = 2;
        b_latency_max = 4;
        test_groups_of_three();
        test_pair_then_four();

        // Apply random back-pressure under mixed traffic
        setup_mix(stimulus::fresh_region());
        cpl_mode = 1;
        cpl_ready_percent = 30;
        run_random(300, 6, 20, 5);
        wait_quiet("random cpl_ready");
        cpl_mode = 0;
    endtask

    // Release a depth-stalled backlog in a cpl_ready mode and time its SB_DEPTH records
    // The slots may run empty once, while the queue refills behind the records that it held at the stall.
    task automatic drain_backlog(string what, int mode);
        int earlier;
        int empties;
        longint first;
        longint drain;
        if (cpl_valid != 4'b1111) begin
            fail($sformatf("%s: cpl_valid %b before the release", what, cpl_valid));
        end
        earlier = retired;
        empty_starts.delete();
        watch_empty = 1;
        cpl_mode = mode;
        while (retired == earlier) begin
            @(posedge clk);
        end
        first = last_handover;
        while (retired - earlier < dts_pkg::SB_DEPTH) begin
            @(posedge clk);
        end
        watch_empty = 0;
        drain = last_handover - first;

        // Count the empty stretches up to the last record of the backlog
        empties = 0;
        foreach (empty_starts[k]) begin
            if (empty_starts[k] <= last_handover) begin
                empties++;
            end
        end
        $display("[%0d] %s: %0d records handed over %0d cycles after the first, slots empty %0d times", cycle, what,
                 retired - earlier, drain, empties);
        if (drain > BACKLOG_DRAIN_LIMIT) begin
            fail($sformatf("%s: %0d cycles from the first hand-over to the last of %0d records, limit %0d", what, drain,
                           dts_pkg::SB_DEPTH, BACKLOG_DRAIN_LIMIT));
        end
        if (empties > 1) begin
            fail($sformatf("%s: cpl_valid fell to 0000 %0d times before the last of %0d records, limit 1", what, empties,
                           dts_pkg::SB_DEPTH));
        end
        cpl_mode = 0;
    endtask

    // Hand over groups of three at every alignment, with the fourth chunk registered and held
    // Every entry then retires as the third record of a hand-over and waits as the fourth
    // behind one. The third chunk of a group has an invalid descriptor, so a missed clear
    // leaves its dfault flag on the entry for the chunk of the next lap.
    task automatic test_groups_of_three();
        int held;
        int earlier;
        longint start;
        commit(RES_INVALID, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 0));
        for (int align = 0; align < 4; align++) begin
            cpl_mode = 0;
            void'(stimulus::send_chunk(2, RES_LINEAR, 32'h3_0000 + 32'(align) * 16, 1));
            wait_quiet("align groups of three");
            for (int group = 0; group < dts_pkg::SB_DEPTH / 4; group++) begin
                cpl_mode = 2;
                void'(stimulus::send_chunk(0, RES_LINEAR, 32'h3_1000 + 32'(group) * 32, 1));
                void'(stimulus::send_chunk(2, RES_LINEAR, 32'h3_1000 + 32'(group) * 32 + 16, 1));
                void'(stimulus::send_chunk(3, RES_INVALID, 32'h3_1000 + 32'(group) * 32, 1));
                held = stimulus::start_chunk(1, RES_LINEAR, 32'h3_8000 + 32'(group) * 16, 17'd16);
                start = cycle;
                while (cpl_valid != 4'b0111 && cycle - start < 2000) begin
                    @(posedge clk);
                end
                if (cpl_valid != 4'b0111) begin
                    fail($sformatf("groups of three: cpl_valid %b with three chunks complete and one held", cpl_valid));
                end

                // Hand over the three and then let the held chunk finish
                earlier = retired;
                cpl_mode = 0;
                while (retired == earlier && cycle - start < 4000) begin
                    @(posedge clk);
                end
                if (retired - earlier != 3) begin
                    fail($sformatf("groups of three: %0d records handed over, expected 3", retired - earlier));
                end
                stimulus::push_beats(held, 1, 1);
                while (retire_order.size() > 0 && cycle - start < 6000) begin
                    @(posedge clk);
                end
                if (retire_order.size() > 0) begin
                    fail($sformatf("groups of three: held chunk of group %0d at alignment %0d never retired", group,
                                   align));
                end
            end
            $display("[%0d] retire: groups of three at alignment %0d, %0d retired", cycle, align, retired);
        end
    endtask

    // Hand over two records in the cycle that the held chunk behind them completes
    // Four chunks then stand complete from the held one, and all four must fill the slots
    // together. The cycle of completion is not seen at the ports, so cpl_ready rises at
    // every delay after the held chunk's last beat, one group for each.
    task automatic test_pair_then_four();
        int held;
        int handovers;
        longint start;
        for (int delay = 0; delay < 48; delay++) begin
            cpl_mode = 2;
            start = cycle;
            void'(stimulus::send_chunk(0, RES_LINEAR, 32'h5_0000 + 32'(delay) * 64, 1));
            void'(stimulus::send_chunk(2, RES_LINEAR, 32'h5_0000 + 32'(delay) * 64 + 16, 1));
            held = stimulus::start_chunk(1, RES_LINEAR, 32'h5_8000 + 32'(delay) * 16, 17'd16);
            void'(stimulus::send_chunk(3, RES_LINEAR, 32'h5_0000 + 32'(delay) * 64 + 32, 1));
            void'(stimulus::send_chunk(0, RES_LINEAR, 32'h5_0000 + 32'(delay) * 64 + 48, 1));
            void'(stimulus::send_chunk(2, RES_LINEAR, 32'h6_0000 + 32'(delay) * 16, 1));
            while (cpl_valid != 4'b0011 && cycle - start < 2000) begin
                @(posedge clk);
            end
            wait_still(200);
            if (cpl_valid != 4'b0011) begin
                fail($sformatf("pair then four: cpl_valid %b with two chunks complete ahead of a held one", cpl_valid));
            end

            // Finish the held chunk and release the port after the delay
            handovers = handover_counts[1] + handover_counts[2] + handover_counts[3] + handover_counts[4];
            stimulus::push_beats(held, 1, 1);
            wait_cycles(delay);
            cpl_mode = 0;
            while (retire_order.size() > 0 && cycle - start < 6000) begin
                @(posedge clk);
            end
            handovers = handover_counts[1] + handover_counts[2] + handover_counts[3] + handover_counts[4] - handovers;
            if (handovers > 2) begin
                fail($sformatf("pair then four: six records took %0d hand-overs with cpl_ready up %0d cycles after the last beat",
                               handovers, delay));
            end
        end
        $display("[%0d] retire: two records ahead of a held chunk, released at 48 delays, %0d retired", cycle, retired);
    endtask

    // Cycle tfault, dfault, werror and clean chunks over 1024 sequence numbers
    task automatic test_status_sweep();
        desc_t desc;
        bit [47:0] base;
        bit [39:0] pa;
        int lines [4][$];
        base = stimulus::fresh_region();

        // Step 4 KiB per beat, so that beat 0 ends the faulted page and beat 1 starts the next one
        desc = reference::make_desc(base, 24'd512, 4, 8, 1);
        commit(RES_LINEAR, desc);
        commit(RES_INVALID, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 0));
        page_fault[32'(base >> 16)] = 1;
        for (int line = 0; line < 64; line++) begin
            pa = stimulus::pa_of(desc, 32'(4 * line) * 512 + 256);
            error_lines[pa[39:6]] = 1;
            lines[dts_pkg::slice_of(pa[39:6])].push_back(line);
        end
        b_latency_min = 20;
        b_latency_max = 120;
        cpl_mode = 1;
        cpl_ready_percent = 25;
        for (int k = 0; k < 2048; k++) begin
            int lane;
            int slice;
            int row;
            lane = (int'(next_seq) + int'(next_seq >> 8)) % 4;
            slice = int'(next_seq >> 8) % 4;
            row = 4 * lines[slice][k % lines[slice].size()] + k % 4;
            while (lane_queue[lane].size() > 16) begin
                @(posedge clk);
            end
            if (k < 1024) begin
                void'(stimulus::send_chunk(lane, RES_LINEAR, 32'(row) * 512 + 240, 2));
            end else begin
                void'(stimulus::send_chunk(lane, RES_INVALID, 32'(k) * 16, 1));
            end
        end
        wait_quiet("status sweep");

        // Mix dfault and clean chunks by the parity of the entry's group bits, both ways round
        // Entries whose group numbers differ in one bit then always differ in dfault, so a
        // report that also lands on another group shows in that entry's record. Each group
        // of eight entries takes every lane twice in a lap.
        cpl_mode = 0;
        for (int k = 0; k < 2 * dts_pkg::SB_DEPTH; k++) begin
            int lane;
            lane = int'(next_seq) % 4;
            while (lane_queue[lane].size() > 16) begin
                @(posedge clk);
            end
            if ((^(next_seq & 16'(dts_pkg::SB_DEPTH - 8))) != (k >= dts_pkg::SB_DEPTH)) begin
                void'(stimulus::send_chunk(lane, RES_INVALID, 32'(k) * 16, 1));
            end else begin
                void'(stimulus::send_chunk(lane, RES_REWRITE, 32'h4_0000 + 32'(k) * 16, 1));
            end
        end
        wait_quiet("dfault by group parity");
        b_latency_min = 2;
        b_latency_max = 4;
    endtask

    // Sequence wrap with minimal chunks

    task automatic test_wrap();
        desc_t desc;
        int made;
        int total;
        bit held;
        for (int lane = 0; lane < 4; lane++) begin
            desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
            commit(lane, desc);
        end
        total = 65536 + 400;
        made = 0;
        held = 0;
        while (made < total) begin
            if (lane_queue[made % 4].size() < 16) begin
                void'(stimulus::send_chunk(made % 4, made % 4, 32'(made / 4) * 16, 1));
                made++;
                if (made % 8192 == 0) begin
                    $display("[%0d] wrap: %0d chunks queued, %0d retired", cycle, made, retired);
                end
            end else begin
                @(posedge clk);
            end

            // Hold retirement across the wrap and check the window there
            if (!held && retired >= 65536 - 100) begin
                int oldest;
                held = 1;
                cpl_mode = 2;
                wait_cycles(4);
                oldest = retired;
                while (made < oldest + dts_pkg::SB_DEPTH + 8 + 16) begin
                    if (lane_queue[made % 4].size() < 16) begin
                        void'(stimulus::send_chunk(made % 4, made % 4, 32'(made / 4) * 16, 1));
                        made++;
                    end else begin
                        @(posedge clk);
                    end
                end
                wait_cycles(200);
                wait_still(3000);
                $display("[%0d] wrap: held at seq %0d, checking the window across 65535", cycle, oldest % 65536);
                for (int k = 0; k < retire_order.size(); k++) begin
                    if (k < dts_pkg::SB_DEPTH) begin
                        reference::check_writes(retire_order[k], 2'd0, "wrap window");
                    end else begin
                        reference::check_absent(retire_order[k], "wrap: beyond the window");
                    end
                end
                cpl_mode = 0;
            end
        end
        wait_quiet("wrap", 400000);
        if (retired < total) begin
            fail($sformatf("wrap: only %0d chunks retired", retired));
        end
    endtask

    // Core reset alone

    task automatic check_first_credits();
        for (int lane = 0; lane < 4; lane++) begin
            if (first_credit[lane] < 1 || first_credit[lane] > FIRST_CREDIT_LIMIT) begin
                fail($sformatf("lane %0d: first credit %0d cycles after rst_n rose, limit 8 after the synchronizer",
                               lane, first_credit[lane]));
            end
        end
    endtask

    // Start a COMMIT, reset the core shortly after its access and probe the entry with a chunk
    task automatic commit_under_reset(real delay, int hold, bit must_abort, bit first_read);
        bit [31:0] status;
        desc_t old_desc;
        desc_t new_desc;
        int ticket;
        int id;
        old_desc = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
        new_desc = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
        commit(RES_PROBE, old_desc);
        stimulus::stage_desc(new_desc);
        ticket = stimulus::apb_post(1, REG_COMMAND, {18'd0, 6'(RES_PROBE), 8'h01}, 0);
        while (!(apb_psel && apb_penable && apb_paddr == REG_COMMAND)) begin
            @(posedge pclk);
        end
        #(delay);
        reset_core(hold, 1);
        release_core();
        if (first_read) begin
            apb_read(REG_STATUS, status);
            if (status[1:0] != 2'b00) begin
                fail($sformatf("STATUS %h first after a %0d-cycle rst_n in COMMIT, expected BUSY and CORE_READY low",
                               status, hold));
            end
        end
        wait_core_ready();
        apb_read(REG_STATUS, status);
        $display("[%0d] rst_n of %0d cycles %0.1f ns after the COMMIT access: STATUS %h", cycle, hold, delay, status);

        // The core cannot have acknowledged a request this young, so the command must be cancelled
        if (status[0] || (must_abort && !status[2])) begin
            fail($sformatf("STATUS %h after rst_n during COMMIT, expected BUSY low%s", status,
                           must_abort ? " and ABORTED" : ""));
        end
        id = stimulus::start_either_chunk(hold % 4, RES_PROBE, 32'd2048 + 32'd192, 17'd64, old_desc, new_desc);
        stimulus::push_beats(id, 4, 1);
        wait_quiet("probe after rst_n in COMMIT");
        desc_table[RES_PROBE] = writes[chunk_writes[id][0]].discarded ? new_desc : old_desc;
    endtask

    // Read STATUS in the first pclk cycle after the shortest rst_n, and after one during a COMMIT
    task automatic test_short_reset();
        bit [31:0] status;
        setup_mix(stimulus::fresh_region());
        run_random(40, 8, 0, 0);
        wait_quiet("before a short reset");
        for (int phase = 0; phase < 5; phase++) begin
            @(posedge pclk);
            #(1.0 + 2.0 * phase);
            reset_core(RESET_MIN_CYCLES, 1);
            release_core();
            apb_read(REG_STATUS, status);
            if (status[1:0] != 2'b00) begin
                fail($sformatf("STATUS %h first after a %0d-cycle rst_n %0d ns past pclk, expected BUSY and CORE_READY low",
                               status, RESET_MIN_CYCLES, 1 + 2 * phase));
            end
            wait_core_ready();
            check_first_credits();
        end
        commit_under_reset(0.5, RESET_MIN_CYCLES + 4, 1, 1);
        commit_under_reset(0.5, RESET_MIN_CYCLES, 1, 1);
        setup_mix(stimulus::fresh_region());
        run_random(40, 8, 0, 0);
        wait_quiet("after a short reset");
    endtask

    task automatic test_core_reset();
        bit [31:0] status;
        desc_t old_desc;
        desc_t new_desc;

        setup_mix(stimulus::fresh_region());
        commit(RES_LINEAR, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1));
        b_latency_min = 20;
        b_latency_max = 100;
        iommu_latency_min = 10;
        iommu_latency_max = 40;
        fork
            run_random(1000, 12, 20, 0);
        join_none
        wait_cycles(1500);
        generate_on = 0;
        wait_cycles(1);
        $display("[%0d] core reset in mid-traffic, %0d chunks in flight", cycle, retire_order.size());
        reset_core(16);

        // Expect COMMAND to be refused while the core is in reset
        apb_write(REG_COMMAND, 32'h0000_0101, 1);

        // Queue a chunk for the first credit and read STATUS in the first pclk cycle
        for (int lane = 0; lane < 4; lane++) begin
            void'(stimulus::send_chunk(lane, RES_LINEAR, 32'(lane) * 1024, 8));
        end
        release_core();
        apb_read(REG_STATUS, status);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("STATUS %h in the first pclk cycle after rst_n, expected BUSY and CORE_READY low", status));
        end
        repeat (2) @(posedge pclk);
        apb_read(REG_STATUS, status);
        if (!status[1]) begin
            fail("CORE_READY still low four pclk cycles after rst_n");
        end
        check_first_credits();
        setup_mix(stimulus::fresh_region());
        b_latency_min = 2;
        b_latency_max = 6;
        iommu_latency_min = 2;
        iommu_latency_max = 6;
        run_random(200, 12, 20, 0);
        wait_quiet("after core reset");

        // Reset the core during a COMMIT and check that the entry is whole
        for (int offset = 0; offset < 4; offset++) begin
            commit_under_reset(offset == 0 ? 0.5 : 6.0 * offset, RESET_MIN_CYCLES + 4, offset == 0, 0);
        end
        commit_under_reset(0.5, RESET_MIN_CYCLES, 1, 0);

        // Write COMMAND in the first pclk cycle after rst_n, which must be refused
        old_desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        new_desc = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
        commit(RES_PROBE, old_desc);
        stimulus::stage_desc(new_desc);
        wait_apb_idle();
        reset_core(RESET_MIN_CYCLES);
        release_core();
        apb_write(REG_COMMAND, {18'd0, 6'(RES_PROBE), 8'h01}, 1);
        wait_core_ready();
        void'(stimulus::send_chunk(1, RES_PROBE, 0, 8));
        wait_quiet("refused COMMIT has no effect");
    endtask

    // APB reset alone

    task automatic pulse_presetn(real delay_ns);
        #(delay_ns);
        presetn = 0;
        repeat (3) @(posedge pclk);
    endtask

    // Release presetn between edges with a read queued for the first cycle after it
    task automatic release_presetn_and_read(input bit [11:0] address, output bit [31:0] rdata);
        int ticket;
        ticket = stimulus::apb_post(0, address, 32'h0, 0);
        @(negedge pclk);
        presetn = 1;
        apb_wait(ticket, rdata);
    endtask

    task automatic test_apb_reset();
        bit [31:0] status;
        bit [31:0] rdata;
        bit [31:0] pattern [8];
        desc_t old_desc;
        desc_t new_desc;
        int id;

        setup_mix(stimulus::fresh_region());
        b_latency_min = 4;
        b_latency_max = 40;
        fork
            run_random(100000, 12, 20, 0);
        join_none

        // Read DESC3 in the first cycle after presetn
        for (int k = 0; k < 8; k++) begin
            pattern[k] = rand32();
            apb_write(REG_DESC + 12'(4 * k), pattern[k]);
        end
        pulse_presetn(3.3);
        release_presetn_and_read(REG_DESC + 12'd12, rdata);
        if (rdata != pattern[3]) begin
            fail($sformatf("DESC3 %h after presetn, expected %h", rdata, pattern[3]));
        end
        for (int k = 0; k < 8; k++) begin
            apb_read(REG_DESC + 12'(4 * k), rdata);
            if (rdata != pattern[k]) begin
                fail($sformatf("DESC%0d %h after presetn, expected %h", k, rdata, pattern[k]));
            end
        end
        $display("[%0d] presetn: staging kept", cycle);

        // Read STATUS in the first cycle after presetn
        pulse_presetn(6.1);
        release_presetn_and_read(REG_STATUS, status);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("STATUS %h in the first cycle after presetn, expected BUSY and CORE_READY low", status));
        end
        apb_read(REG_STATUS, status);
        if (!status[1]) begin
            fail("CORE_READY low four pclk cycles after presetn");
        end
        apb_read(REG_ID, rdata);
        if (rdata != ID_VALUE) begin
            fail($sformatf("ID %h", rdata));
        end

        // Check the register map edges
        apb_write(REG_ID, 32'hffff_ffff);
        apb_write(REG_STATUS, 32'hffff_ffff);
        apb_read(REG_ID, rdata);
        if (rdata != ID_VALUE) begin
            fail($sformatf("ID %h after a write to it", rdata));
        end
        apb_read(REG_COMMAND, rdata);
        if (rdata != 32'h0) begin
            fail($sformatf("COMMAND reads %h, expected zero", rdata));
        end
        apb_read_error(12'h100);
        apb_read_error(REG_DESC + 12'h2);
        apb_write(12'h040, 32'h1, 1);
        apb_write(REG_COMMAND, 32'h3, 1);
        apb_write(REG_COMMAND, 32'h0, 1);
        stimulus::stage_desc(desc_table[RES_MIX_FIRST]);
        void'(stimulus::apb_post(1, REG_COMMAND, {18'd0, 6'(RES_MIX_FIRST), 8'h01}, 0));
        apb_write(REG_DESC, 32'h0, 1);
        apb_write(REG_COMMAND, 32'h2, 1);
        wait_not_busy("COMMIT");

        // Pulse presetn at many points of a COMMIT
        for (int offset = 0; offset < 10; offset++) begin
            old_desc = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
            new_desc = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
            commit(RES_PROBE, old_desc);
            stimulus::stage_desc(new_desc);
            apb_write(REG_COMMAND, {18'd0, 6'(RES_PROBE), 8'h01});
            pulse_presetn(1.3 + 6.7 * offset);
            release_presetn_and_read(REG_STATUS, status);
            if (status[0]) begin
                fail($sformatf("STATUS %h after presetn during COMMIT, expected BUSY low", status));
            end
            wait_core_ready();
            wait_cycles(50);
            id = stimulus::start_either_chunk(offset % 4, RES_PROBE, 32'd2048 + 32'd192, 17'd64, old_desc, new_desc);
            stimulus::push_beats(id, 4, 1);
            while (chunks[id].complete < 0) begin
                @(posedge clk);
            end
            desc_table[RES_PROBE] = writes[chunk_writes[id][0]].discarded ? new_desc : old_desc;
            $display("[%0d] presetn %0d ns into COMMIT: entry whole", cycle, 1 + 7 * offset);
        end

        // Pulse presetn while a FLUSH waits for slow write responses
        b_latency_min = 150;
        b_latency_max = 300;
        for (int offset = 0; offset < 4; offset++) begin
            wait_cycles(400);
            apb_write(REG_COMMAND, 32'h2);
            pulse_presetn(5.3 + 20.0 * offset);
            release_presetn_and_read(REG_STATUS, status);
            if (status[0]) begin
                fail($sformatf("STATUS %h after presetn during FLUSH, expected BUSY low", status));
            end
            wait_core_ready();
            $display("[%0d] presetn %0d ns into FLUSH: STATUS %h", cycle, 5 + 20 * offset, status);
        end
        b_latency_min = 4;
        b_latency_max = 40;
        flush_tlb();
        generate_on = 0;
        wait_quiet("traffic through presetn");
    endtask

    // Short presetn with an access in the first cycle after it

    localparam int IDLE_AT_RESET = 0;
    localparam int FLUSH_AT_RESET = 1;
    localparam int COMMIT_AT_RESET = 2;
    localparam int FIRST_STATUS = 0;
    localparam int FIRST_FLUSH = 1;
    localparam int FIRST_COMMIT = 2;

    task automatic wait_complete(int id);
        while (chunks[id].complete < 0) begin
            @(posedge clk);
        end
    endtask

    // Drop presetn lead ns before the next pclk edge and hold it for exactly two cycles
    // Call it on a rising pclk edge. The access is driven in the same step as the
    // release, so the first edge after the release is its setup edge.
    task automatic short_presetn_access(input real lead, input bit write, input bit [11:0] address,
                                        input bit [31:0] wdata, input bit expect_error, output bit [31:0] rdata);
        int ticket;
        #(10.0 - lead);
        presetn = 0;
        #20.0;
        ticket = stimulus::apb_post(write, address, wdata, expect_error);
        presetn = 1;
        u_apb.start_now();
        apb_wait(ticket, rdata);
    endtask

    // Run one sweep point and report whether it passed
    task automatic short_presetn_point(input real lead, input int at_reset, input int first, input int lane,
                                       output bit passed);
        string at_reset_names [3] = '{"no command", "FLUSH", "COMMIT"};
        string first_names [3] = '{"STATUS read", "FLUSH write", "COMMIT write"};
        string what;
        bit [31:0] status;
        bit [31:0] rdata;
        bit [31:0] vpn;
        int earlier_errors;
        int earlier_requests;
        int id;
        desc_t probe_old;
        desc_t probe_new;
        desc_t rewrite_old;
        desc_t rewrite_new;

        what = $sformatf("presetn %0.2f ns before pclk, %s in progress, first %s", lead, at_reset_names[at_reset],
                         first_names[first]);
        earlier_errors = errors;
        vpn = 32'(desc_table[RES_FLUSH].base >> 16);

        // Warm the flush page, or set the entry that the refused COMMIT names
        if (first == FIRST_FLUSH) begin
            id = stimulus::send_chunk(lane, RES_FLUSH, 0, 4);
            wait_complete(id);
        end
        if (first == FIRST_COMMIT) begin
            rewrite_old = reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1);
            commit(RES_REWRITE, rewrite_old);
        end
        earlier_requests = tlb_vpn_requests[vpn];

        // Start the command that presetn cuts short
        // A refused COMMIT must find a descriptor in staging that its entry does not hold,
        // or a COMMIT carried out by mistake would go unseen.
        if (first == FIRST_COMMIT && at_reset != COMMIT_AT_RESET) begin
            stimulus::stage_desc(reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1));
        end
        case (at_reset)
            IDLE_AT_RESET: begin
                wait_apb_idle();
                @(posedge pclk);
            end
            FLUSH_AT_RESET: begin
                apb_write(REG_COMMAND, 32'h2);
            end
            COMMIT_AT_RESET: begin
                probe_old = reference::make_desc(stimulus::fresh_region(), 24'd1024, 6, 1, 1);
                probe_new = reference::make_desc(stimulus::fresh_region(), 24'd2048, 7, 2, 1);
                commit(RES_PROBE, probe_old);
                stimulus::stage_desc(probe_new);
                apb_write(REG_COMMAND, {18'd0, 6'(RES_PROBE), 8'h01});
            end
        endcase

        // Reset the APB side and make the first access
        case (first)
            FIRST_STATUS: begin
                short_presetn_access(lead, 0, REG_STATUS, 32'h0, 0, status);
                if (status[1:0] != 2'b00) begin
                    fail($sformatf("%s: STATUS %h, expected BUSY and CORE_READY low", what, status));
                end
            end
            FIRST_FLUSH: begin
                short_presetn_access(lead, 1, REG_COMMAND, 32'h2, 1, rdata);
            end
            FIRST_COMMIT: begin
                short_presetn_access(lead, 1, REG_COMMAND, {18'd0, 6'(RES_REWRITE), 8'h01}, 1, rdata);
            end
        endcase

        // Expect CORE_READY high and BUSY low in the second read, set up four or more cycles after the release
        apb_read(REG_STATUS, status);
        apb_read(REG_STATUS, status);
        if (status[1:0] != 2'b10) begin
            fail($sformatf("%s: STATUS %h four pclk cycles after the release, expected CORE_READY alone", what,
                           status));
        end

        // Expect the page still mapped after a refused FLUSH
        // An interrupted FLUSH may have invalidated it, so that case is not judged.
        if (first == FIRST_FLUSH) begin
            id = stimulus::send_chunk(lane, RES_FLUSH, 64, 4);
            wait_complete(id);
            if (at_reset != FLUSH_AT_RESET && tlb_vpn_requests[vpn] != earlier_requests) begin
                fail($sformatf("%s: page %h requested again after the refused FLUSH", what, vpn));
            end
        end

        // Expect the entry unchanged after a refused COMMIT
        if (first == FIRST_COMMIT) begin
            id = stimulus::send_chunk(lane, RES_REWRITE, 0, 4);
            wait_complete(id);
        end

        // Probe the interrupted COMMIT, which wrote the whole descriptor or nothing
        if (at_reset == COMMIT_AT_RESET) begin
            id = stimulus::start_either_chunk(lane, RES_PROBE, 32'd2048 + 32'd192, 17'd64, probe_old, probe_new);
            stimulus::push_beats(id, 4, 1);
            wait_complete(id);
            desc_table[RES_PROBE] = writes[chunk_writes[id][0]].discarded ? probe_new : probe_old;
        end

        // Write a command after CORE_READY and check its effect at the ports
        // The flush page is touched first, because refills of other pages may have evicted it.
        if (first == FIRST_COMMIT) begin
            rewrite_new = reference::make_desc(stimulus::fresh_region(), 24'd2048, 8, 1, 1);
            commit(RES_REWRITE, rewrite_new);
            id = stimulus::send_chunk(lane, RES_REWRITE, 0, 4);
            wait_complete(id);
        end else begin
            id = stimulus::send_chunk(lane, RES_FLUSH, 128, 4);
            wait_complete(id);
            earlier_requests = tlb_vpn_requests[vpn];
            flush_tlb();
            id = stimulus::send_chunk(lane, RES_FLUSH, 192, 4);
            wait_complete(id);
            if (tlb_vpn_requests[vpn] != earlier_requests + 1) begin
                fail($sformatf("%s: %0d refills of page %h after a FLUSH, expected 1", what,
                               tlb_vpn_requests[vpn] - earlier_requests, vpn));
            end
        end

        passed = errors == earlier_errors;
        if (passed) begin
            $display("[%0d] %s: ok", cycle, what);
        end else begin
            $display("[%0d] %s: FAILED", cycle, what);
        end
    endtask

    // Sweep the fall of a two-cycle presetn over the pclk period
    task automatic test_short_presetn();
        int points;
        int failed;
        bit passed;

        // Raise the error limit so that every failing point reports, not only the first few
        error_limit = 200;
        commit(RES_FLUSH, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 1));
        points = 0;
        failed = 0;
        for (int step = 0; step < 20; step++) begin
            for (int at_reset = 0; at_reset < 3; at_reset++) begin
                for (int first = 0; first < 3; first++) begin
                    short_presetn_point(0.25 + 0.5 * step, at_reset, first, points % 4, passed);
                    points++;
                    if (!passed) begin
                        failed++;
                    end
                end
            end
        end
        $display("[%0d] short presetn: %0d of %0d points failed", cycle, failed, points);
    endtask

    // Everything at random

    // Give the mixed surfaces random shapes, keeping the conflict rows and the two-slot surface
    task automatic randomize_mix(bit [47:0] base);
        commit(8, reference::make_desc(base, 24'h40_0000, 12, 0, 1));
        commit(10, reference::make_desc(base + 48'h1fc0, 24'd32, 4, 2, 1));
        for (int resource = 9; resource <= RES_MIX_LAST; resource++) begin
            if (resource != 10) begin
                int tile_w;
                int tile_h;
                tile_w = rand_range(4, 12);
                tile_h = rand_range(0, 8);
                commit(resource, reference::make_desc(base + 48'(rand_range(0, 255)) * 64, 24'(rand_range(1, 24) << tile_w),
                                                      tile_w, tile_h, 1));
            end
        end
    endtask

    task automatic test_random();
        int seed;
        bit [47:0] base;
        bit [39:0] pa;
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = {32'(seed), 32'h51ed_270b} ^ 64'h9e37_79b9_7f4a_7c15;
        end
        commit(RES_INVALID, reference::make_desc(stimulus::fresh_region(), 24'd4096, 12, 0, 0));
        for (int round = 0; round < 4; round++) begin
            base = stimulus::fresh_region();
            randomize_mix(base);
            for (int k = 0; k < 6; k++) begin
                pa = stimulus::pa_of(desc_table[12], 32'(rand_range(0, 127)) * 64);
                error_lines[pa[39:6]] = 1;
            end
            if (chance(50)) begin
                page_fault[32'((base + 48'h140_0000) >> 16)] = 1;
            end
            for (int master = 0; master < 4; master++) begin
                aw_mode[master] = rand_range(0, 3);
                w_mode[master] = rand_range(0, 3);
            end
            ready_percent = rand_range(30, 90);
            b_latency_min = rand_range(1, 10);
            b_latency_max = b_latency_min + rand_range(0, 60);
            iommu_latency_min = rand_range(1, 20);
            iommu_latency_max = iommu_latency_min + rand_range(0, 40);
            iommu_ready_percent = rand_range(30, 100);
            cpl_mode = rand_range(0, 1);
            cpl_ready_percent = rand_range(20, 80);
            lane_send_percent = rand_range(50, 100);
            $display("[%0d] random round %0d", cycle, round);
            fork
                run_random(150, 16, 25, 4);
            join_none
            wait_cycles(rand_range(200, 2000));
            flush_tlb();
            while (generate_on) begin
                @(posedge clk);
            end
            wait_quiet($sformatf("random round %0d", round));
        end
        lane_send_percent = 100;
    endtask

    // Main sequence

    initial begin
        bit [31:0] rdata;
        case (test_name)
            "wrap": max_cycles = 800000;
            default: max_cycles = 400000;
        endcase
        $display("[0] test %s, clk %0.4f ns", test_name, period_ns);
        wait (!rst_n && !presetn);
        repeat (3) @(posedge pclk);
        @(negedge pclk);
        presetn = 1;
        wait_cycles(20);
        release_core();
        wait_core_ready();
        apb_read(REG_ID, rdata);
        if (rdata != ID_VALUE) begin
            fail($sformatf("ID reads %h", rdata));
        end

        case (test_name)
            "workload": test_workload();
            "conflict": test_conflict();
            "axi": test_axi();
            "tlb": test_tlb();
            "retire": test_retire();
            "wrap": test_wrap();
            "core_reset": test_core_reset();
            "short_presetn": test_short_presetn();
            "short_reset": test_short_reset();
            "apb_reset": test_apb_reset();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_quiet("end of test");
        reference::check_final_memory();
        $display("[%0d] %0d chunks retired, %0d data beats, %0d refills, %0d bytes checked at completion",
                 cycle, retired, data_beats, tlb_requests, checked_bytes);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
