// IOMMU refill model

module dts_tb_iommu (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [31:0] req_vpn,
    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic [23:0] rsp_ppn,
    output logic        rsp_fault
);

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    bit outstanding;
    longint due;
    bit [23:0] ppn;
    bit fault;
    int reset_cycles;
    longint run_cycles;
    bit last_valid;
    bit last_ready;
    bit [31:0] last_vpn;

    initial begin
        req_ready = 0;
        rsp_valid = 0;
        rsp_ppn = '0;
        rsp_fault = 0;
        outstanding = 0;
        due = 0;
        ppn = '0;
        fault = 0;
        reset_cycles = 0;
        run_cycles = 0;
        last_valid = 0;
        last_ready = 0;
        last_vpn = '0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            // Drop a walk in progress with the core
            reset_cycles++;
            run_cycles = 0;
            outstanding = 0;
            req_ready <= 0;
            rsp_valid <= 0;
            last_valid = 0;
            if (reset_cycles > RESET_SETTLE && (req_valid || rsp_ready)) begin
                fail("tlb port not idle while the core is in reset");
            end
        end else begin
            reset_cycles = 0;
            run_cycles++;

            if (run_cycles > 2 && rsp_ready != outstanding) begin
                fail($sformatf("tlb_rsp_ready %0d with %0d refills outstanding", rsp_ready, outstanding));
            end
            if (last_valid && !last_ready && req_valid && req_vpn != last_vpn) begin
                fail("tlb_req_vpn changed while the request waited");
            end
            last_valid = req_valid;
            last_ready = req_ready;
            last_vpn = req_vpn;

            // Deliver the walk result
            if (rsp_valid && rsp_ready) begin
                outstanding = 0;
                tlb_response_cycle = cycle;
            end

            // Start a walk
            if (req_valid && req_ready) begin
                if (outstanding) begin
                    fail("second tlb request while a refill is outstanding");
                end
                outstanding = 1;
                reference::lookup(req_vpn, ppn, fault);
                if (stale_once) begin
                    ppn = stale_ppn;
                    stale_once = 0;
                end
                due = cycle + longint'(rand_range(iommu_latency_min, iommu_latency_max));
                tlb_requests++;
                tlb_request_cycle = cycle;
                if (tlb_vpn_requests.exists(req_vpn)) begin
                    tlb_vpn_requests[req_vpn]++;
                end else begin
                    tlb_vpn_requests[req_vpn] = 1;
                end
            end

            req_ready <= chance(iommu_ready_percent);
            if (outstanding && cycle >= due && !(rsp_valid && rsp_ready)) begin
                rsp_valid <= 1;
                rsp_ppn <= fault ? 24'(rand32()) : ppn;
                rsp_fault <= fault;
            end else begin
                rsp_valid <= 0;
                rsp_ppn <= 24'($urandom);
                rsp_fault <= 1'($urandom);
            end
        end
    end

endmodule
