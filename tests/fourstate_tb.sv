// Four-state reset testbench

`timescale 1ps/1ps

module fourstate_tb;

    localparam int CLK_HALF = 444;
    localparam int PCLK_HALF = 5000;
    localparam int CHUNKS_PER_LANE = 2;
    localparam int BEATS_PER_CHUNK = 16;
    localparam int RUN_CYCLES = 3000;
    localparam int CONTROLS = 26;

    // Clocks and resets
    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b1;
    logic presetn = 1'b1;

    always #(CLK_HALF) clk = ~clk;

    // Start pclk off the clk grid, since the two clocks are asynchronous
    initial begin
        #(1234);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // Ports
    logic [3:0]          lane_valid = '0;
    logic [3:0][127:0]   lane_data = '0;
    logic [3:0][15:0]    lane_strb = '0;
    logic [3:0][15:0]    lane_seq = '0;
    logic [3:0]          lane_sop = '0;
    logic [3:0]          lane_eop = '0;
    wire  [3:0]          lane_credit;

    wire  [3:0]          awvalid;
    logic [3:0]          awready = '1;
    wire  [39:0]         awaddr [4];
    wire  [7:0]          awlen [4];
    wire  [2:0]          awsize [4];
    wire  [1:0]          awburst [4];
    wire  [3:0]          wvalid;
    logic [3:0]          wready = '1;
    wire  [255:0]        wdata [4];
    wire  [31:0]         wstrb [4];
    wire  [3:0]          wlast;
    logic [3:0]          bvalid = '0;
    wire  [3:0]          bready;
    logic [3:0][1:0]     bresp = '0;

    wire                 tlb_req_valid;
    logic                tlb_req_ready = 1'b1;
    wire  [31:0]         tlb_req_vpn;
    logic                tlb_rsp_valid = 1'b0;
    wire                 tlb_rsp_ready;
    logic [23:0]         tlb_rsp_ppn = '0;
    logic                tlb_rsp_fault = 1'b0;

    wire  [3:0]          cpl_valid;
    wire  [255:0]        cpl_record;
    logic                cpl_ready = 1'b1;

    logic                apb_psel = 1'b0;
    logic                apb_penable = 1'b0;
    logic                apb_pwrite = 1'b0;
    logic [11:0]         apb_paddr = '0;
    logic [31:0]         apb_pwdata = '0;
    wire  [31:0]         apb_prdata;
    wire                 apb_pready;
    wire                 apb_pslverr;

    logic                scan_en = 1'b0;
    logic [24:0]         scan_in = '0;
    wire  [24:0]         scan_out;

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
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Control outputs on clk, one bit each
    wire [CONTROLS-1:0] controls = {cpl_valid, tlb_rsp_ready, tlb_req_valid, bready, wlast, wvalid, awvalid, lane_credit};

    function automatic string control_name(int index);
        string lane_names [4] = '{"lane0_credit", "lane1_credit", "lane2_credit", "lane3_credit"};
        if (index < 4) return lane_names[index];
        if (index < 8) return $sformatf("m%0d_axi_awvalid", index - 4);
        if (index < 12) return $sformatf("m%0d_axi_wvalid", index - 8);
        if (index < 16) return $sformatf("m%0d_axi_wlast", index - 12);
        if (index < 20) return $sformatf("m%0d_axi_bready", index - 16);
        if (index == 20) return "tlb_req_valid";
        if (index == 21) return "tlb_rsp_ready";
        return $sformatf("cpl_valid[%0d]", index - 22);
    endfunction

    // Settings
    int reset_clk_cycles = 24;
    int reset_pclk_cycles = 2;
    bit force_unknown = 0;

    initial begin
        void'($value$plusargs("reset_clk_cycles=%d", reset_clk_cycles));
        void'($value$plusargs("reset_pclk_cycles=%d", reset_pclk_cycles));
        force_unknown = $test$plusargs("force_unknown");
    end

    // Count unknown samples from the fourth clk edge after rst_n falls
    bit          checking = 0;
    bit          apb_checking = 0;
    int          unknown_count [CONTROLS];
    longint      first_unknown [CONTROLS];
    int          apb_unknown_count [2];
    longint      apb_first_unknown [2];
    int          payload_unknown = 0;
    longint      cycle = 0;
    int          samples = 0;

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            unknown_count[i] = 0;
            first_unknown[i] = -1;
        end
        for (int i = 0; i < 2; i++) begin
            apb_unknown_count[i] = 0;
            apb_first_unknown[i] = -1;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Report the first few payloads that are unknown while their valid is high
    task automatic note_payload(string name);
        if (payload_unknown < 8) $display("fourstate_tb: cycle %0d %s unknown while valid", cycle, name);
        payload_unknown++;
    endtask

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            for (int i = 0; i < CONTROLS; i++) begin
                if ($isunknown(controls[i])) begin
                    if (unknown_count[i] == 0) first_unknown[i] = cycle;
                    unknown_count[i]++;
                end
            end
            for (int m = 0; m < 4; m++) begin
                if (awvalid[m] === 1'b1 && $isunknown(awaddr[m])) note_payload($sformatf("m%0d_axi_awaddr", m));
                if (awvalid[m] === 1'b1 && $isunknown(awlen[m])) note_payload($sformatf("m%0d_axi_awlen", m));
                if (awvalid[m] === 1'b1 && $isunknown(awsize[m])) note_payload($sformatf("m%0d_axi_awsize", m));
                if (awvalid[m] === 1'b1 && $isunknown(awburst[m])) note_payload($sformatf("m%0d_axi_awburst", m));
                if (wvalid[m] === 1'b1 && $isunknown(wstrb[m])) note_payload($sformatf("m%0d_axi_wstrb", m));
            end
            if (tlb_req_valid === 1'b1 && $isunknown(tlb_req_vpn)) note_payload("tlb_req_vpn");
            for (int k = 0; k < 4; k++) begin
                if (cpl_valid[k] === 1'b1 && $isunknown(cpl_record[64*k +: 64])) note_payload($sformatf("cpl_record slot %0d", k));
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_checking) begin
            if ($isunknown(apb_pready)) begin
                if (apb_unknown_count[0] == 0) apb_first_unknown[0] = cycle;
                apb_unknown_count[0]++;
            end
            if ($isunknown(apb_pslverr)) begin
                if (apb_unknown_count[1] == 0) apb_first_unknown[1] = cycle;
                apb_unknown_count[1]++;
            end
        end
    end

    // Assert both resets together, each for its own count of cycles
    initial begin
        #(100);
        $display("fourstate_tb: rst_n low for %0d clk cycles, presetn low for %0d pclk cycles", reset_clk_cycles, reset_pclk_cycles);
        // A count of zero leaves that reset high from power-up
        if (reset_clk_cycles > 0) rst_n = 1'b0;
        if (reset_pclk_cycles > 0) presetn = 1'b0;
        fork
            begin
                repeat (reset_clk_cycles) @(posedge clk);
                rst_n <= 1'b1;
                $display("fourstate_tb: cycle %0d rst_n released", cycle);
            end
            begin
                repeat (4) @(posedge clk);
                #1;
                checking = 1;
            end
            begin
                repeat (reset_pclk_cycles) @(posedge pclk);
                presetn <= 1'b1;
                $display("fourstate_tb: cycle %0d presetn released", cycle);
            end
            begin
                repeat (2) @(posedge pclk);
                #1;
                apb_checking = 1;
            end
        join
    end

    // Force the completion slots unknown once after reset
    initial begin
        if (force_unknown) begin
            wait (checking);
            wait (rst_n === 1'b1);
            repeat (20) @(posedge clk);
            #1;
            $display("fourstate_tb: cycle %0d forcing the scoreboard's completion slots unknown", cycle);
            force dut.u_scoreboard.u_retire.slot_valid = 'x;
            @(posedge clk);
            #1;
            release dut.u_scoreboard.u_retire.slot_valid;
        end
    end

    // APB master
    task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value, output bit [31:0] rdata, output bit error);
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= value;
        @(posedge pclk);
        apb_penable <= 1'b1;
        @(posedge pclk);
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    // Commit descriptor 0: base 0x10_0000_0000, pitch 4096, 64-byte by 8-row tiles, valid
    bit descriptor_ready = 0;

    initial begin
        bit [255:0] descriptor;
        bit [31:0]  rdata;
        bit         error;
        int         polls;

        descriptor = '0;
        descriptor[47:0] = 48'h0010_0000_0000;
        descriptor[71:48] = 24'd4096;
        descriptor[75:72] = 4'd6;
        descriptor[79:76] = 4'd3;
        descriptor[80] = 1'b1;

        wait (rst_n === 1'b1 && presetn === 1'b1);
        polls = 0;
        do begin
            apb_access(1'b0, 12'h004, 32'h0, rdata, error);
            polls++;
        end while (rdata[1] !== 1'b1 && polls < 100);
        $display("fourstate_tb: cycle %0d CORE_READY after %0d STATUS reads", cycle, polls);
        for (int k = 0; k < 8; k++) begin
            apb_access(1'b1, 12'h020 + 4 * k, descriptor[32*k +: 32], rdata, error);
        end
        apb_access(1'b1, 12'h008, 32'h0000_0001, rdata, error);
        if (error) $display("fourstate_tb: COMMIT completed with PSLVERR");
        polls = 0;
        do begin
            apb_access(1'b0, 12'h004, 32'h0, rdata, error);
            polls++;
        end while (rdata[0] !== 1'b0 && polls < 100);
        $display("fourstate_tb: cycle %0d descriptor 0 committed, STATUS 0x%08h", cycle, rdata);
        descriptor_ready = 1;
    end

    // Decoder lanes: two chunks each, sequence numbers interleaved across lanes
    int credits [4];
    int beats_sent = 0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        initial begin
            credits[lane] = 0;
            wait (descriptor_ready);
            for (int chunk = 0; chunk < CHUNKS_PER_LANE; chunk++) begin
                for (int beat = -1; beat < BEATS_PER_CHUNK; beat++) begin
                    while (credits[lane] == 0) @(posedge clk);
                    @(posedge clk);
                    lane_valid[lane] <= 1'b1;
                    lane_sop[lane] <= (beat < 0);
                    lane_eop[lane] <= (beat == BEATS_PER_CHUNK - 1);
                    lane_seq[lane] <= 16'(4 * chunk + lane);
                    lane_strb[lane] <= 16'hFFFF;
                    if (beat < 0) begin
                        lane_data[lane] <= {64'h0, 2'b00, 6'd0, 7'd0, 17'(16 * BEATS_PER_CHUNK), 32'((lane * CHUNKS_PER_LANE + chunk) * 16 * BEATS_PER_CHUNK)};
                    end else begin
                        lane_data[lane] <= {4{32'(lane * 65536 + chunk * 256 + beat)}};
                    end
                    credits[lane]--;
                    beats_sent++;
                    @(posedge clk);
                    lane_valid[lane] <= 1'b0;
                    lane_sop[lane] <= 1'b0;
                    lane_eop[lane] <= 1'b0;
                end
            end
        end

        always @(posedge clk) begin
            if (lane_credit[lane] === 1'b1) credits[lane]++;
        end
    end

    // IOMMU: answer each refill three cycles later with a fixed page offset
    initial begin
        bit [31:0] vpn;
        forever begin
            @(posedge clk);
            if (tlb_req_valid === 1'b1 && tlb_req_ready === 1'b1) begin
                vpn = tlb_req_vpn;
                repeat (3) @(posedge clk);
                tlb_rsp_valid <= 1'b1;
                tlb_rsp_ppn <= vpn[23:0] + 24'h00_0100;
                tlb_rsp_fault <= 1'b0;
                do @(posedge clk); while (tlb_rsp_ready !== 1'b1);
                tlb_rsp_valid <= 1'b0;
            end
        end
    end

    // Write responses in order, two cycles after each last W beat
    int outstanding [4];
    int writes_done = 0;

    for (genvar m = 0; m < 4; m++) begin : g_master
        initial outstanding[m] = 0;

        always @(posedge clk) begin
            if (rst_n === 1'b0) begin
                outstanding[m] = 0;
                bvalid[m] <= 1'b0;
            end else begin
                if (wvalid[m] === 1'b1 && wready[m] && wlast[m] === 1'b1) outstanding[m]++;
                if (bvalid[m] && bready[m] === 1'b1) begin
                    outstanding[m]--;
                    writes_done++;
                    bvalid[m] <= 1'b0;
                end else if (outstanding[m] > 0) begin
                    bvalid[m] <= 1'b1;
                end
            end
        end
    end

    // Count completion records, with cpl_ready held low one cycle in four
    int records = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if (cpl_ready) begin
                for (int k = 0; k < 4; k++) begin
                    if (cpl_valid[k] === 1'b1) records++;
                end
            end
            cpl_ready <= (cycle % 4 != 0);
        end
    end

    // Run, then report each output
    initial begin
        int failures;

        wait (checking);
        repeat (RUN_CYCLES) begin
            @(posedge clk);
            if (cycle % 250 == 0) begin
                $display("fourstate_tb: cycle %0d, %0d beats sent, %0d writes acknowledged, %0d records", cycle, beats_sent, writes_done, records);
            end
        end

        failures = 0;
        $display("fourstate_tb: %0d clk samples of %0d control outputs after reset acted", samples, CONTROLS);
        for (int i = 0; i < CONTROLS; i++) begin
            if (unknown_count[i] > 0) begin
                failures++;
                $display("  %-16s unknown in %0d samples, first at cycle %0d, FAIL", control_name(i), unknown_count[i], first_unknown[i]);
            end
        end
        if (apb_unknown_count[0] > 0) begin
            failures++;
            $display("  %-16s unknown in %0d samples, first at cycle %0d, FAIL", "apb_pready", apb_unknown_count[0], apb_first_unknown[0]);
        end
        if (apb_unknown_count[1] > 0) begin
            failures++;
            $display("  %-16s unknown in %0d samples, first at cycle %0d, FAIL", "apb_pslverr", apb_unknown_count[1], apb_first_unknown[1]);
        end
        if (payload_unknown > 0) begin
            failures++;
            $display("  payload of a valid transfer unknown in %0d samples, FAIL", payload_unknown);
        end
        $display("fourstate_tb: traffic %0d beats sent, %0d writes acknowledged, %0d completion records", beats_sent, writes_done, records);
        if (records == 0 || writes_done == 0) begin
            failures++;
            $display("fourstate_tb: no traffic reached the AXI and completion ports, FAIL");
        end
        if (failures > 0) begin
            $fatal(1, "fourstate_tb: FAIL, %0d outputs unknown after reset", failures);
        end
        $display("fourstate_tb: PASS, %0d control outputs and both APB outputs known in every sample", CONTROLS);
        $finish;
    end

endmodule
