// Micro-TLB with refill and flush

module dts_tlb (
    input  logic             clk,
    input  logic             rst_n,

    // lookup, one port per lane
    input  logic [3:0][31:0] lookup_vpn,
    output logic [3:0]       lookup_hit,
    output logic [3:0][23:0] lookup_ppn,

    // lanes held at L2 on a miss
    input  logic [3:0]       miss_valid,
    input  logic [3:0][31:0] miss_vpn,
    output logic [3:0]       miss_resolve,
    output logic             fill_fault,
    output logic [23:0]      fill_ppn,

    // IOMMU refill port
    output logic             tlb_req_valid,
    input  logic             tlb_req_ready,
    output logic [31:0]      tlb_req_vpn,
    input  logic             tlb_rsp_valid,
    output logic             tlb_rsp_ready,
    input  logic [23:0]      tlb_rsp_ppn,
    input  logic             tlb_rsp_fault,

    // flush
    input  logic             flush_start,
    input  logic [15:0]      fl_done,
    output logic             flush_done
);

    localparam int ENTRIES = 16;

    logic [ENTRIES-1:0]             entry_valid;
    logic [ENTRIES-1:0][31:0]       entry_vpn;
    logic [ENTRIES-1:0][23:0]       entry_ppn;
    logic [3:0]                     replace_pointer;

    logic                           install;
    logic                           settle;
    logic                           stale;
    logic                           fill_valid;
    logic [23:0]                    fill_ppn_q;
    logic                           fill_fault_q;

    logic [1:0]                     last_lane;
    logic [1:0]                     grant_lane;
    logic                           grant_any;

    logic                           flush_active;
    logic [15:0]                    flush_seen;

    // Refill state is one-hot in tlb_req_valid, tlb_rsp_ready, install and
    // settle, so both port outputs come straight from flops.
    logic                           refill_idle;

    assign refill_idle = !tlb_req_valid && !tlb_rsp_ready && !install && !settle;
    assign fill_valid = (install || settle) && !stale;
    assign fill_ppn = fill_ppn_q;
    assign fill_fault = fill_fault_q;

    // Look up all four ports
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic [ENTRIES-1:0] match;
            logic [23:0]        ppn;

            for (int entry = 0; entry < ENTRIES; entry++) begin
                match[entry] = entry_valid[entry] && (entry_vpn[entry] == lookup_vpn[lane]);
            end

            ppn = '0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                ppn = ppn | ({24{match[entry]}} & entry_ppn[entry]);
            end

            lookup_ppn[lane] = ppn;
            lookup_hit[lane] = |match;
        end
    end

    // Release every lane waiting on the filled page
    // The fill stays on offer for one more cycle after it is installed,
    // because a lane that looked up in the install cycle missed the new entry.
    // Releasing it here keeps any page out of two entries.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            miss_resolve[lane] = fill_valid && miss_valid[lane] && (miss_vpn[lane] == tlb_req_vpn);
        end
    end

    // Pick the next missing lane round-robin
    always_comb begin
        grant_any = 1'b0;
        grant_lane = last_lane;
        for (int step = 1; step <= 4; step++) begin
            logic [1:0] candidate;
            candidate = last_lane + 2'(step);
            if (!grant_any && miss_valid[candidate]) begin
                grant_any = 1'b1;
                grant_lane = candidate;
            end
        end
    end

    // Refill sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tlb_req_valid <= 1'b0;
            tlb_rsp_ready <= 1'b0;
            install <= 1'b0;
            settle <= 1'b0;
            last_lane <= 2'd3;
        end else begin
            install <= 1'b0;
            settle <= install;
            if (refill_idle && grant_any) begin
                tlb_req_valid <= 1'b1;
                last_lane <= grant_lane;
            end
            if (tlb_req_valid && tlb_req_ready) begin
                tlb_req_valid <= 1'b0;
                tlb_rsp_ready <= 1'b1;
            end
            if (tlb_rsp_ready && tlb_rsp_valid) begin
                tlb_rsp_ready <= 1'b0;
                install <= 1'b1;
            end
        end
    end

    // Hold the request page and capture the response
    always_ff @(posedge clk) begin
        if (refill_idle && grant_any) begin
            tlb_req_vpn <= miss_vpn[grant_lane];
        end
        if (tlb_rsp_ready && tlb_rsp_valid) begin
            fill_ppn_q <= tlb_rsp_ppn;
            fill_fault_q <= tlb_rsp_fault;
        end
    end

    // Mark a refill that a flush overtakes
    // A request still waiting for tlb_req_ready cannot be withdrawn, so it is
    // marked stale as well and its response is dropped. A flush in the install
    // cycle leaves that cycle's releases alone, which count as translated
    // before the flush, but withdraws the fill from the settle cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale <= 1'b0;
        end else if (flush_start && (tlb_req_valid || tlb_rsp_ready || install)) begin
            stale <= 1'b1;
        end else if (settle) begin
            stale <= 1'b0;
        end
    end

    // Install fills and invalidate on flush
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            replace_pointer <= '0;
        end else if (flush_start) begin
            entry_valid <= '0;
        end else if (install && !stale && !fill_fault_q) begin
            entry_valid[replace_pointer] <= 1'b1;
            replace_pointer <= replace_pointer + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (install && !stale && !fill_fault_q) begin
            entry_vpn[replace_pointer] <= tlb_req_vpn;
            entry_ppn[replace_pointer] <= fill_ppn_q;
        end
    end

    // Count flush fences back from every slice and lane
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_active <= 1'b0;
            flush_seen <= '0;
            flush_done <= 1'b0;
        end else begin
            flush_done <= 1'b0;
            if (flush_start) begin
                flush_active <= 1'b1;
                flush_seen <= '0;
            end else if (flush_active) begin
                flush_seen <= flush_seen | fl_done;
                if ((&flush_seen) && !stale) begin
                    flush_active <= 1'b0;
                    flush_done <= 1'b1;
                end
            end
        end
    end

endmodule
