// APB master

module dts_tb_apb (
    input  logic        pclk,
    input  logic        presetn,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    int phase;
    bit expect_error;

    initial begin
        psel = 0;
        penable = 0;
        pwrite = 0;
        paddr = '0;
        pwdata = '0;
        phase = 0;
        expect_error = 0;
    end

    // Serve queued requests, two pclk cycles each
    always @(posedge pclk) begin
        if (phase == 2) begin
            if (!pready) begin
                fail($sformatf("apb_pready low on access to %h", paddr));
            end
            if (pslverr != expect_error) begin
                fail($sformatf("APB %s %h: pslverr %0d, expected %0d", pwrite ? "write" : "read", paddr, pslverr,
                               expect_error));
            end
            apb_results[apb_completed] = prdata;
            apb_completed++;
            phase = 0;
            psel <= 0;
            penable <= 0;
        end else if (phase == 1) begin
            penable <= 1;
            phase = 2;
        end
        if (phase == 0 && presetn && apb_requests.size() > 0) begin
            apb_request_t request;
            request = apb_requests.pop_front();
            psel <= 1;
            penable <= 0;
            pwrite <= request.write;
            paddr <= request.address;
            pwdata <= request.wdata;
            expect_error = request.expect_error;
            phase = 1;
        end
    end

    // Drive the setup phase of the next queued request at once
    // Call it between pclk edges. It serves a request in the same cycle as presetn
    // rises, which the edge-driven start above leaves for the cycle after.
    task automatic start_now();
        apb_request_t request;
        if (phase != 0 || apb_requests.size() == 0) begin
            fail("APB master: nothing to start at once, or a transfer in progress");
            return;
        end
        request = apb_requests.pop_front();
        psel <= 1;
        penable <= 0;
        pwrite <= request.write;
        paddr <= request.address;
        pwdata <= request.wdata;
        expect_error = request.expect_error;
        phase = 1;
    endtask

endmodule
