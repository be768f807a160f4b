// osmanthus-dts top level

module osmanthus_dts (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // decoder lanes
    input  logic         lane0_valid,
    input  logic [127:0] lane0_data,
    input  logic [15:0]  lane0_strb,
    input  logic [15:0]  lane0_seq,
    input  logic         lane0_sop,
    input  logic         lane0_eop,
    output logic         lane0_credit,

    input  logic         lane1_valid,
    input  logic [127:0] lane1_data,
    input  logic [15:0]  lane1_strb,
    input  logic [15:0]  lane1_seq,
    input  logic         lane1_sop,
    input  logic         lane1_eop,
    output logic         lane1_credit,

    input  logic         lane2_valid,
    input  logic [127:0] lane2_data,
    input  logic [15:0]  lane2_strb,
    input  logic [15:0]  lane2_seq,
    input  logic         lane2_sop,
    input  logic         lane2_eop,
    output logic         lane2_credit,

    input  logic         lane3_valid,
    input  logic [127:0] lane3_data,
    input  logic [15:0]  lane3_strb,
    input  logic [15:0]  lane3_seq,
    input  logic         lane3_sop,
    input  logic         lane3_eop,
    output logic         lane3_credit,

    // AXI4 write masters
    output logic         m0_axi_awvalid,
    input  logic         m0_axi_awready,
    output logic [39:0]  m0_axi_awaddr,
    output logic [7:0]   m0_axi_awlen,
    output logic [2:0]   m0_axi_awsize,
    output logic [1:0]   m0_axi_awburst,
    output logic         m0_axi_wvalid,
    input  logic         m0_axi_wready,
    output logic [255:0] m0_axi_wdata,
    output logic [31:0]  m0_axi_wstrb,
    output logic         m0_axi_wlast,
    input  logic         m0_axi_bvalid,
    output logic         m0_axi_bready,
    input  logic [1:0]   m0_axi_bresp,

    output logic         m1_axi_awvalid,
    input  logic         m1_axi_awready,
    output logic [39:0]  m1_axi_awaddr,
    output logic [7:0]   m1_axi_awlen,
    output logic [2:0]   m1_axi_awsize,
    output logic [1:0]   m1_axi_awburst,
    output logic         m1_axi_wvalid,
    input  logic         m1_axi_wready,
    output logic [255:0] m1_axi_wdata,
    output logic [31:0]  m1_axi_wstrb,
    output logic         m1_axi_wlast,
    input  logic         m1_axi_bvalid,
    output logic         m1_axi_bready,
    input  logic [1:0]   m1_axi_bresp,

    output logic         m2_axi_awvalid,
    input  logic         m2_axi_awready,
    output logic [39:0]  m2_axi_awaddr,
    output logic [7:0]   m2_axi_awlen,
    output logic [2:0]   m2_axi_awsize,
    output logic [1:0]   m2_axi_awburst,
    output logic         m2_axi_wvalid,
    input  logic         m2_axi_wready,
    output logic [255:0] m2_axi_wdata,
    output logic [31:0]  m2_axi_wstrb,
    output logic         m2_axi_wlast,
    input  logic         m2_axi_bvalid,
    output logic         m2_axi_bready,
    input  logic [1:0]   m2_axi_bresp,

    output logic         m3_axi_awvalid,
    input  logic         m3_axi_awready,
    output logic [39:0]  m3_axi_awaddr,
    output logic [7:0]   m3_axi_awlen,
    output logic [2:0]   m3_axi_awsize,
    output logic [1:0]   m3_axi_awburst,
    output logic         m3_axi_wvalid,
    input  logic         m3_axi_wready,
    output logic [255:0] m3_axi_wdata,
    output logic [31:0]  m3_axi_wstrb,
    output logic         m3_axi_wlast,
    input  logic         m3_axi_bvalid,
    output logic         m3_axi_bready,
    input  logic [1:0]   m3_axi_bresp,

    // IOMMU refill
    output logic         tlb_req_valid,
    input  logic         tlb_req_ready,
    output logic [31:0]  tlb_req_vpn,
    input  logic         tlb_rsp_valid,
    output logic         tlb_rsp_ready,
    input  logic [23:0]  tlb_rsp_ppn,
    input  logic         tlb_rsp_fault,

    // completion records
    output logic [3:0]   cpl_valid,
    output logic [255:0] cpl_record,
    input  logic         cpl_ready,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // scan
    // Chains 24:20 thread the top's own flops and are stitched after
    // synthesis, so their inputs have no load in RTL.
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [24:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [24:0]  scan_out
);

    // core reset tree
    logic                 core_rst_sync_n;
    logic [1:0]           release_delay;
    logic [3:0]           slice_rst_n;
    logic                 sb_rst_n;
    logic [3:0]           lane_rst_n;
    logic                 tlb_rst_n;
    logic                 bridge_rst_n;
    logic                 capture_rst_n;

    // decoder lane pins as arrays
    logic [3:0]           lane_valid;
    logic [3:0][127:0]    lane_data;
    logic [3:0][15:0]     lane_strb;
    logic [3:0][15:0]     lane_seq;
    logic [3:0]           lane_sop;
    logic [3:0]           lane_eop;
    logic [3:0]           lane_credit;

    // front-end to translation (L1 to L2)
    logic [3:0]           va_valid;
    logic [3:0]           va_ready;
    logic [3:0]           va_fence;
    logic [3:0][15:0]     va_seq;
    logic [3:0][15:4]     va_offset;
    logic [3:0][31:0]     va_vpn_next;
    logic [3:0][15:0]     va_strb;
    logic [3:0][127:0]    va_data;
    logic [3:0]           va_dfault;

    // TLB ports
    logic [3:0][31:0]     lookup_vpn;
    logic [3:0]           lookup_hit;
    logic [3:0][23:0]     lookup_ppn;
    logic [3:0]           miss_valid;
    logic [3:0][31:0]     miss_vpn;
    logic [3:0]           miss_resolve;
    logic                 fill_fault;
    logic [23:0]          fill_ppn;
    logic                 flush_start;
    logic                 flush_done;

    // translation to lane bus (L2 to L3)
    logic [3:0]           pa_valid;
    logic [3:0]           pa_ready;
    logic [3:0]           pa_fence;
    logic [3:0][39:4]     pa_addr;
    logic [3:0][1:0]      pa_slice;
    logic [3:0][15:0]     pa_strb;
    logic [3:0][127:0]    pa_data;

    // lane bus registers, lane L
    logic [3:0][3:0]      bus_valid;
    logic [3:0]           bus_fence;
    logic [3:0][33:0]     bus_addr;
    logic [3:0][1:0]      bus_gran;
    logic [3:0][15:0]     bus_strb;
    logic [3:0][127:0]    bus_data;

    // lane bus as seen by every slice
    logic [3:0][3:0]      slice_lb_valid;
    logic [135:0]         lb_addr;
    logic [7:0]           lb_gran;
    logic [63:0]          lb_strb;
    logic [511:0]         lb_data;

    // slice outputs, slice S
    logic [3:0][3:0]      slice_lb_credit;
    logic [3:0]           slice_fd_valid;
    logic [3:0][15:0]     slice_fd_seq;
    logic [3:0]           slice_fd_error;
    logic [3:0][3:0]      slice_fl_done;

    // captured slice outputs
    logic [3:0][3:0]      credit_q;
    logic [3:0][3:0]      credit_return;
    logic [3:0]           fd_valid_q;
    logic [63:0]          fd_seq_q;
    logic [3:0]           fd_error_q;
    logic [15:0]          fl_done_q;

    // scoreboard interface
    logic [3:0]           rg_valid;
    logic [3:0][15:0]     rg_seq;
    logic [3:0][5:0]      rg_resource;
    logic [3:0][16:0]     rg_length;
    logic [3:0]           dr_valid;
    logic [3:0][5:0]      dr_index;
    logic [3:0]           st_valid;
    logic [3:0][15:0]     st_seq;
    logic [3:0][1:0]      st_flags;
    logic [3:0]           sb_rg_done;
    logic [3:0]           sb_dr_rsp_valid;
    logic [255:0]         sb_dr_rsp_data;
    logic                 sb_dw_done;
    logic [15:0]          sb_retire_seq;
    logic [3:0]           rg_done_q;
    logic [3:0]           dr_rsp_valid_q;
    logic [255:0]         dr_rsp_data_q;
    logic                 dw_done_q;
    logic [15:0]          retire_seq_q;

    // APB bridge to the core
    logic                 dw_valid;
    logic [5:0]           dw_index;
    logic [255:0]         dw_data;
    logic                 inv_valid;
    logic [5:0]           inv_index;

    // Synchronize the core reset
    dts_reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_rst_sync_n)
    );

    // Fan the reset out from flops
    // The top's own units leave reset two cycles after the partitions, which
    // register rst_n again inside, so that the first registration and the
    // first lane bus entry never meet a partition still in reset. Assertion
    // is not delayed.
    always_ff @(posedge clk) begin
        release_delay <= {release_delay[0], core_rst_sync_n};
        slice_rst_n <= {4{core_rst_sync_n}};
        sb_rst_n <= core_rst_sync_n;
        lane_rst_n <= {4{core_rst_sync_n && release_delay[1]}};
        tlb_rst_n <= core_rst_sync_n && release_delay[1];
        bridge_rst_n <= core_rst_sync_n && release_delay[1];
        capture_rst_n <= core_rst_sync_n;
    end

    // Gather the lane pins
    assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
    assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
    assign lane_strb = {lane3_strb, lane2_strb, lane1_strb, lane0_strb};
    assign lane_seq = {lane3_seq, lane2_seq, lane1_seq, lane0_seq};
    assign lane_sop = {lane3_sop, lane2_sop, lane1_sop, lane0_sop};
    assign lane_eop = {lane3_eop, lane2_eop, lane1_eop, lane0_eop};
    assign lane0_credit = lane_credit[0];
    assign lane1_credit = lane_credit[1];
    assign lane2_credit = lane_credit[2];
    assign lane3_credit = lane_credit[3];

    // Build the four lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        dts_lane_frontend #(
            .LANE (lane)
        ) u_frontend (
            .clk          (clk),
            .rst_n        (lane_rst_n[lane]),
            .lane_valid   (lane_valid[lane]),
            .lane_data    (lane_data[lane]),
            .lane_strb    (lane_strb[lane]),
            .lane_seq     (lane_seq[lane]),
            .lane_sop     (lane_sop[lane]),
            .lane_eop     (lane_eop[lane]),
            .lane_credit  (lane_credit[lane]),
            .retire_seq   (retire_seq_q),
            .rg_valid     (rg_valid[lane]),
            .rg_seq       (rg_seq[lane]),
            .rg_resource  (rg_resource[lane]),
            .rg_length    (rg_length[lane]),
            .rg_done      (rg_done_q[lane]),
            .dr_valid     (dr_valid[lane]),
            .dr_index     (dr_index[lane]),
            .dr_rsp_valid (dr_rsp_valid_q[lane]),
            .dr_rsp_data  (dr_rsp_data_q),
            .inv_valid    (inv_valid),
            .inv_index    (inv_index),
            .va_valid     (va_valid[lane]),
            .va_ready     (va_ready[lane]),
            .va_fence     (va_fence[lane]),
            .va_seq       (va_seq[lane]),
            .va_offset    (va_offset[lane]),
            .va_vpn_next  (va_vpn_next[lane]),
            .va_strb      (va_strb[lane]),
            .va_data      (va_data[lane]),
            .va_dfault    (va_dfault[lane])
        );

        dts_lane_xlate u_xlate (
            .clk          (clk),
            .rst_n        (lane_rst_n[lane]),
            .va_valid     (va_valid[lane]),
            .va_ready     (va_ready[lane]),
            .va_fence     (va_fence[lane]),
            .va_seq       (va_seq[lane]),
            .va_offset    (va_offset[lane]),
            .va_vpn_next  (va_vpn_next[lane]),
            .va_strb      (va_strb[lane]),
            .va_data      (va_data[lane]),
            .va_dfault    (va_dfault[lane]),
            .lookup_vpn   (lookup_vpn[lane]),
            .lookup_hit   (lookup_hit[lane]),
            .lookup_ppn   (lookup_ppn[lane]),
            .miss_valid   (miss_valid[lane]),
            .miss_vpn     (miss_vpn[lane]),
            .miss_resolve (miss_resolve[lane]),
            .fill_fault   (fill_fault),
            .fill_ppn     (fill_ppn),
            .flush_start  (flush_start),
            .pa_valid     (pa_valid[lane]),
            .pa_ready     (pa_ready[lane]),
            .pa_fence     (pa_fence[lane]),
            .pa_addr      (pa_addr[lane]),
            .pa_slice     (pa_slice[lane]),
            .pa_strb      (pa_strb[lane]),
            .pa_data      (pa_data[lane]),
            .st_valid     (st_valid[lane]),
            .st_seq       (st_seq[lane]),
            .st_flags     (st_flags[lane])
        );

        // Collect this lane's credits from the four slices
        for (genvar slice = 0; slice < 4; slice++) begin : g_credit
            assign credit_return[lane][slice] = credit_q[slice][lane];
        end

        dts_lane_bus u_lane_bus (
            .clk           (clk),
            .rst_n         (lane_rst_n[lane]),
            .pa_valid      (pa_valid[lane]),
            .pa_ready      (pa_ready[lane]),
            .pa_fence      (pa_fence[lane]),
            .pa_addr       (pa_addr[lane]),
            .pa_slice      (pa_slice[lane]),
            .pa_strb       (pa_strb[lane]),
            .pa_data       (pa_data[lane]),
            .credit_return (credit_return[lane]),
            .lb_valid      (bus_valid[lane]),
            .lb_fence      (bus_fence[lane]),
            .lb_addr       (bus_addr[lane]),
            .lb_gran       (bus_gran[lane]),
            .lb_strb       (bus_strb[lane]),
            .lb_data       (bus_data[lane])
        );

        assign lb_addr[34*lane +: 34] = bus_addr[lane];
        assign lb_gran[2*lane +: 2] = bus_gran[lane];
        assign lb_strb[16*lane +: 16] = bus_strb[lane];
        assign lb_data[128*lane +: 128] = bus_data[lane];
    end

    // Turn lane-major valids into slice-major
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice_valid
        for (genvar lane = 0; lane < 4; lane++) begin : g_lane_valid
            assign slice_lb_valid[slice][lane] = bus_valid[lane][slice];
        end
    end

    // Share the TLB between the lanes
    dts_tlb u_tlb (
        .clk           (clk),
        .rst_n         (tlb_rst_n),
        .lookup_vpn    (lookup_vpn),
        .lookup_hit    (lookup_hit),
        .lookup_ppn    (lookup_ppn),
        .miss_valid    (miss_valid),
        .miss_vpn      (miss_vpn),
        .miss_resolve  (miss_resolve),
        .fill_fault    (fill_fault),
        .fill_ppn      (fill_ppn),
        .tlb_req_valid (tlb_req_valid),
        .tlb_req_ready (tlb_req_ready),
        .tlb_req_vpn   (tlb_req_vpn),
        .tlb_rsp_valid (tlb_rsp_valid),
        .tlb_rsp_ready (tlb_rsp_ready),
        .tlb_rsp_ppn   (tlb_rsp_ppn),
        .tlb_rsp_fault (tlb_rsp_fault),
        .flush_start   (flush_start),
        .fl_done       (fl_done_q),
        .flush_done    (flush_done)
    );

    // Bridge APB into the core
    dts_apb_bridge u_apb_bridge (
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .clk         (clk),
        .rst_n       (bridge_rst_n),
        .dw_valid    (dw_valid),
        .dw_index    (dw_index),
        .dw_data     (dw_data),
        .dw_done     (dw_done_q),
        .inv_valid   (inv_valid),
        .inv_index   (inv_index),
        .flush_start (flush_start),
        .flush_done  (flush_done)
    );

    // Capture slice outputs
    always_ff @(posedge clk) begin
        if (!capture_rst_n) begin
            credit_q <= '0;
            fd_valid_q <= '0;
            fl_done_q <= '0;
        end else begin
            credit_q <= slice_lb_credit;
            fd_valid_q <= slice_fd_valid;
            fl_done_q <= slice_fl_done;
        end
    end

    always_ff @(posedge clk) begin
        fd_seq_q <= slice_fd_seq;
        fd_error_q <= slice_fd_error;
    end

    // Capture scoreboard outputs
    always_ff @(posedge clk) begin
        if (!capture_rst_n) begin
            rg_done_q <= '0;
            dr_rsp_valid_q <= '0;
            dw_done_q <= 1'b0;
            retire_seq_q <= '0;
        end else begin
            rg_done_q <= sb_rg_done;
            dr_rsp_valid_q <= sb_dr_rsp_valid;
            dw_done_q <= sb_dw_done;
            retire_seq_q <= sb_retire_seq;
        end
    end

    always_ff @(posedge clk) begin
        if (|sb_dr_rsp_valid) begin
            dr_rsp_data_q <= sb_dr_rsp_data;
        end
    end

    // Staging slices
    dts_slice u_slice0 (
        .clk            (clk),
        .rst_n          (slice_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .lb_valid       (slice_lb_valid[0]),
        .lb_fence       (bus_fence),
        .lb_addr        (lb_addr),
        .lb_gran        (lb_gran),
        .lb_strb        (lb_strb),
        .lb_data        (lb_data),
        .lb_credit      (slice_lb_credit[0]),
        .fd_valid       (slice_fd_valid[0]),
        .fd_seq         (slice_fd_seq[0]),
        .fd_error       (slice_fd_error[0]),
        .fl_done        (slice_fl_done[0]),
        .m_axi_awvalid  (m0_axi_awvalid),
        .m_axi_awready  (m0_axi_awready),
        .m_axi_awaddr   (m0_axi_awaddr),
        .m_axi_awlen    (m0_axi_awlen),
        .m_axi_awsize   (m0_axi_awsize),
        .m_axi_awburst  (m0_axi_awburst),
        .m_axi_wvalid   (m0_axi_wvalid),
        .m_axi_wready   (m0_axi_wready),
        .m_axi_wdata    (m0_axi_wdata),
        .m_axi_wstrb    (m0_axi_wstrb),
        .m_axi_wlast    (m0_axi_wlast),
        .m_axi_bvalid   (m0_axi_bvalid),
        .m_axi_bready   (m0_axi_bready),
        .m_axi_bresp    (m0_axi_bresp)
    );

    dts_slice u_slice1 (
        .clk            (clk),
        .rst_n          (slice_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .lb_valid       (slice_lb_valid[1]),
        .lb_fence       (bus_fence),
        .lb_addr        (lb_addr),
        .lb_gran        (lb_gran),
        .lb_strb        (lb_strb),
        .lb_data        (lb_data),
        .lb_credit      (slice_lb_credit[1]),
        .fd_valid       (slice_fd_valid[1]),
        .fd_seq         (slice_fd_seq[1]),
        .fd_error       (slice_fd_error[1]),
        .fl_done        (slice_fl_done[1]),
        .m_axi_awvalid  (m1_axi_awvalid),
        .m_axi_awready  (m1_axi_awready),
        .m_axi_awaddr   (m1_axi_awaddr),
        .m_axi_awlen    (m1_axi_awlen),
        .m_axi_awsize   (m1_axi_awsize),
        .m_axi_awburst  (m1_axi_awburst),
        .m_axi_wvalid   (m1_axi_wvalid),
        .m_axi_wready   (m1_axi_wready),
        .m_axi_wdata    (m1_axi_wdata),
        .m_axi_wstrb    (m1_axi_wstrb),
        .m_axi_wlast    (m1_axi_wlast),
        .m_axi_bvalid   (m1_axi_bvalid),
        .m_axi_bready   (m1_axi_bready),
        .m_axi_bresp    (m1_axi_bresp)
    );

    dts_slice u_slice2 (
        .clk            (clk),
        .rst_n          (slice_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .lb_valid       (slice_lb_valid[2]),
        .lb_fence       (bus_fence),
        .lb_addr        (lb_addr),
        .lb_gran        (lb_gran),
        .lb_strb        (lb_strb),
        .lb_data        (lb_data),
        .lb_credit      (slice_lb_credit[2]),
        .fd_valid       (slice_fd_valid[2]),
        .fd_seq         (slice_fd_seq[2]),
        .fd_error       (slice_fd_error[2]),
        .fl_done        (slice_fl_done[2]),
        .m_axi_awvalid  (m2_axi_awvalid),
        .m_axi_awready  (m2_axi_awready),
        .m_axi_awaddr   (m2_axi_awaddr),
        .m_axi_awlen    (m2_axi_awlen),
        .m_axi_awsize   (m2_axi_awsize),
        .m_axi_awburst  (m2_axi_awburst),
        .m_axi_wvalid   (m2_axi_wvalid),
        .m_axi_wready   (m2_axi_wready),
        .m_axi_wdata    (m2_axi_wdata),
        .m_axi_wstrb    (m2_axi_wstrb),
        .m_axi_wlast    (m2_axi_wlast),
        .m_axi_bvalid   (m2_axi_bvalid),
        .m_axi_bready   (m2_axi_bready),
        .m_axi_bresp    (m2_axi_bresp)
    );

    dts_slice u_slice3 (
        .clk            (clk),
        .rst_n          (slice_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .lb_valid       (slice_lb_valid[3]),
        .lb_fence       (bus_fence),
        .lb_addr        (lb_addr),
        .lb_gran        (lb_gran),
        .lb_strb        (lb_strb),
        .lb_data        (lb_data),
        .lb_credit      (slice_lb_credit[3]),
        .fd_valid       (slice_fd_valid[3]),
        .fd_seq         (slice_fd_seq[3]),
        .fd_error       (slice_fd_error[3]),
        .fl_done        (slice_fl_done[3]),
        .m_axi_awvalid  (m3_axi_awvalid),
        .m_axi_awready  (m3_axi_awready),
        .m_axi_awaddr   (m3_axi_awaddr),
        .m_axi_awlen    (m3_axi_awlen),
        .m_axi_awsize   (m3_axi_awsize),
        .m_axi_awburst  (m3_axi_awburst),
        .m_axi_wvalid   (m3_axi_wvalid),
        .m_axi_wready   (m3_axi_wready),
        .m_axi_wdata    (m3_axi_wdata),
        .m_axi_wstrb    (m3_axi_wstrb),
        .m_axi_wlast    (m3_axi_wlast),
        .m_axi_bvalid   (m3_axi_bvalid),
        .m_axi_bready   (m3_axi_bready),
        .m_axi_bresp    (m3_axi_bresp)
    );

    // Scoreboard
    dts_scoreboard u_scoreboard (
        .clk          (clk),
        .rst_n        (sb_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:16]),
        .scan_out     (scan_out[19:16]),
        .rg_valid     (rg_valid),
        .rg_seq       (rg_seq),
        .rg_resource  (rg_resource),
        .rg_length    (rg_length),
        .rg_done      (sb_rg_done),
        .st_valid     (st_valid),
        .st_seq       (st_seq),
        .st_flags     (st_flags),
        .fd_valid     (fd_valid_q),
        .fd_seq       (fd_seq_q),
        .fd_error     (fd_error_q),
        .dr_valid     (dr_valid),
        .dr_index     (dr_index),
        .dr_rsp_valid (sb_dr_rsp_valid),
        .dr_rsp_data  (sb_dr_rsp_data),
        .dw_valid     (dw_valid),
        .dw_index     (dw_index),
        .dw_data      (dw_data),
        .dw_done      (sb_dw_done),
        .retire_seq   (sb_retire_seq),
        .cpl_valid    (cpl_valid),
        .cpl_record   (cpl_record),
        .cpl_ready    (cpl_ready)
    );

    // The top's own chains are stitched after synthesis
    assign scan_out[24:20] = '0;

endmodule
