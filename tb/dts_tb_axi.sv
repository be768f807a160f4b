// AXI4 write slave and memory

module dts_tb_axi #(
    parameter int MASTER = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         awvalid,
    output logic         awready,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         wvalid,
    output logic         wready,
    input  logic [255:0] wdata,
    input  logic [31:0]  wstrb,
    input  logic         wlast,
    output logic         bvalid,
    input  logic         bready,
    output logic [1:0]   bresp
);

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    typedef struct packed {
        bit [33:0]  line;
        bit [511:0] data;
        bit [63:0]  strb;
        longint     due;
        bit [1:0]   resp;
    } response_t;

    bit [33:0] aw_lines [$];
    response_t responses [$];
    bit w_half;
    bit [511:0] w_data;
    bit [63:0] w_strb;
    int reset_cycles;
    longint run_cycles;
    int aw_stretch;
    int w_stretch;
    bit aw_level;
    bit w_level;
    bit last_awvalid;
    bit last_awready;
    bit [52:0] last_aw;
    bit last_wvalid;
    bit last_wready;
    bit [288:0] last_w;

    initial begin
        awready = 0;
        wready = 0;
        bvalid = 0;
        bresp = 0;
        w_half = 0;
        w_data = '0;
        w_strb = '0;
        reset_cycles = 0;
        run_cycles = 0;
        aw_stretch = 0;
        w_stretch = 0;
        aw_level = 1;
        w_level = 1;
        last_awvalid = 0;
        last_awready = 0;
        last_aw = '0;
        last_wvalid = 0;
        last_wready = 0;
        last_w = '0;
    end

    // Pick the next ready level of one channel
    // Mode 3 raises ready only for a valid that already waits, which AXI allows a
    // slave to do, so a master that waits for ready before valid deadlocks here.
    function automatic bit next_ready(int mode, bit waiting, inout int stretch, inout bit level);
        if (mode == 3) begin
            return waiting && chance(60);
        end
        if (mode == 1) begin
            return chance(ready_percent);
        end
        if (mode == 2) begin
            if (stretch <= 0) begin
                level = !level;
                stretch = level ? rand_range(5, 60) : rand_range(20, 200);
            end
            stretch--;
            return level;
        end
        return 1;
    endfunction

    function automatic bit [1:0] response_of(bit [33:0] line);
        if (!error_lines.exists(line)) begin
            return 2'b00;
        end
        return line[0] ? 2'b11 : 2'b10;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            // Reset with the core and lose the bursts in flight
            reset_cycles++;
            run_cycles = 0;
            aw_lines.delete();
            responses.delete();
            w_half = 0;
            awready <= 0;
            wready <= 0;
            bvalid <= 0;
            last_awvalid = 0;
            last_wvalid = 0;
            if (reset_cycles > RESET_SETTLE && (awvalid || wvalid || bready)) begin
                fail($sformatf("m%0d_axi not idle while the core is in reset", MASTER));
            end
        end else begin
            reset_cycles = 0;
            run_cycles++;

            // Check that pending requests hold
            if (last_awvalid && !last_awready && (!awvalid || {awaddr, awlen, awsize, awburst} != last_aw)) begin
                fail($sformatf("m%0d AW changed or dropped before awready", MASTER));
            end
            if (last_wvalid && !last_wready && (!wvalid || {wdata, wstrb, wlast} != last_w)) begin
                fail($sformatf("m%0d W changed or dropped before wready", MASTER));
            end
            last_awvalid = awvalid;
            last_awready = awready;
            last_aw = {awaddr, awlen, awsize, awburst};
            last_wvalid = wvalid;
            last_wready = wready;
            last_w = {wdata, wstrb, wlast};

            if (run_cycles > 8 && !bready) begin
                fail($sformatf("m%0d_axi_bready low out of reset", MASTER));
            end

            // Take an address
            if (awvalid && awready) begin
                if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awaddr[5:0] != 6'd0) begin
                    fail($sformatf("m%0d AW addr %h len %0d size %0d burst %0d", MASTER, awaddr, awlen, awsize, awburst));
                end
                if (dts_pkg::slice_of(awaddr[39:6]) != 2'(MASTER)) begin
                    fail($sformatf("m%0d AW addr %h belongs to slice %0d", MASTER, awaddr,
                                   dts_pkg::slice_of(awaddr[39:6])));
                end
                if (forbidden_on && awaddr[39:16] == forbidden_ppn) begin
                    fail($sformatf("m%0d AW addr %h is in a page given up by a flush", MASTER, awaddr));
                end
                if (probe_accept.exists(awaddr[39:6]) && !probe_aw.exists(awaddr[39:6])) begin
                    probe_aw[awaddr[39:6]] = cycle;
                end
                aw_lines.push_back(awaddr[39:6]);
                aw_count[MASTER]++;
                if (aw_line_count.exists(awaddr[39:6])) begin
                    aw_line_count[awaddr[39:6]]++;
                end else begin
                    aw_line_count[awaddr[39:6]] = 1;
                end
                if (aw_count[MASTER] - b_count[MASTER] > 64) begin
                    fail($sformatf("m%0d has more than 64 writes outstanding", MASTER));
                end
            end

            // Take a data beat
            if (wvalid && wready) begin
                if (aw_lines.size() == 0) begin
                    fail($sformatf("m%0d W beat before its AW", MASTER));
                end else begin
                    if (wlast != w_half) begin
                        fail($sformatf("m%0d wlast %0d on beat %0d", MASTER, wlast, w_half));
                    end
                    reference::check_w_beat(MASTER, aw_lines[0], w_half, wdata, wstrb);
                    w_data[256*w_half +: 256] = wdata;
                    w_strb[32*w_half +: 32] = wstrb;
                    if (w_half) begin
                        response_t response;
                        response.line = aw_lines.pop_front();
                        response.data = w_data;
                        response.strb = w_strb;
                        response.due = cycle + longint'(rand_range(b_latency_min, b_latency_max));
                        response.resp = response_of(response.line);
                        responses.push_back(response);
                    end
                    w_half = !w_half;
                end
            end

            // Complete a write at its response
            if (bvalid && bready) begin
                if (responses[0].resp == 2'b00) begin
                    reference::mem_write(responses[0].line, responses[0].data, responses[0].strb);
                end
                void'(responses.pop_front());
                b_count[MASTER]++;
                last_activity = cycle;
            end

            awready <= next_ready(aw_mode[MASTER], awvalid && !awready, aw_stretch, aw_level) && !aw_hold[MASTER];
            wready <= next_ready(w_mode[MASTER], wvalid && !wready, w_stretch, w_level);
            if (responses.size() > 0 && responses[0].due <= cycle) begin
                bvalid <= 1;
                bresp <= responses[0].resp;
            end else begin
                // Drive noise on bresp between responses, where it has no meaning
                bvalid <= 0;
                bresp <= 2'($urandom);
            end
        end
    end

endmodule
