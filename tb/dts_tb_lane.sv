// Decoder lane driver

module dts_tb_lane #(
    parameter int LANE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         valid,
    output logic [127:0] data,
    output logic [15:0]  strb,
    output logic [15:0]  seq,
    output logic         sop,
    output logic         eop,
    input  logic         credit
);

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    int credits;
    int reset_cycles;
    longint run_cycles;
    dts_tb_pkg::lane_beat_t current;

    initial begin
        valid = 0;
        data = '0;
        strb = '0;
        seq = '0;
        sop = 0;
        eop = 0;
        credits = 0;
        reset_cycles = 0;
        run_cycles = 0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            // Idle the port and drop all credits with the core
            reset_cycles++;
            run_cycles = 0;
            credits = 0;
            valid <= 0;
            sop <= 0;
            eop <= 0;
            if (reset_cycles > RESET_SETTLE && credit) begin
                fail($sformatf("lane%0d_credit high while the core is in reset", LANE));
            end
        end else begin
            reset_cycles = 0;
            run_cycles++;

            // Account for the beat sent in the last cycle
            if (valid) begin
                stimulus::note_accept(current);
            end

            // Take a returned credit
            if (credit) begin
                credits++;
                credit_returns[LANE]++;
                if (first_credit[LANE] < 0) begin
                    first_credit[LANE] = run_cycles;
                end
            end
            if (credits > dts_pkg::LANE_FIFO_DEPTH) begin
                fail($sformatf("lane%0d holds %0d credits, more than the FIFO depth", LANE, credits));
            end

            // Expect all eight initial credits soon after the release
            if (run_cycles == CREDIT_DEADLINE && credit_returns[LANE] < dts_pkg::LANE_FIFO_DEPTH) begin
                fail($sformatf("lane%0d: %0d credits returned %0d cycles after rst_n rose", LANE,
                               credit_returns[LANE], CREDIT_DEADLINE));
            end

            // Send the next beat when a credit allows
            if (!lane_pause[LANE] && lane_queue[LANE].size() > 0 && credits > 0 && chance(lane_send_percent)) begin
                current = lane_queue[LANE].pop_front();
                credits--;
                valid <= 1;
                sop <= current.sop;
                eop <= current.eop;
                data <= current.data;
                strb <= current.sop ? 16'(rand32()) : current.strb;
                seq <= current.sop ? current.seq : 16'(rand32());
            end else begin
                valid <= 0;
                sop <= 0;
                eop <= 0;
            end
        end
    end

endmodule
