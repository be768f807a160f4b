// Completion record sink

module dts_tb_cpl (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   cpl_valid,
    input  logic [255:0] cpl_record,
    output logic         cpl_ready
);

    import dts_ref_pkg::*;
    import dts_tb_pkg::*;

    int seen;
    int reset_cycles;
    longint run_cycles;
    bit [3:0] last_valid;
    bit [255:0] last_record;
    bit last_ready;

    initial begin
        cpl_ready = 0;
        seen = 0;
        reset_cycles = 0;
        run_cycles = 0;
        last_valid = '0;
        last_record = '0;
        last_ready = 0;
    end

    function automatic int valid_count(bit [3:0] valid);
        case (valid)
            4'b0000: return 0;
            4'b0001: return 1;
            4'b0011: return 2;
            4'b0111: return 3;
            4'b1111: return 4;
            default: return -1;
        endcase
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_cycles++;
            run_cycles = 0;
            seen = 0;
            cpl_ready <= 0;
            last_valid = '0;
            last_ready = 0;
            if (reset_cycles > RESET_SETTLE && cpl_valid != 0) begin
                fail("cpl_valid set while the core is in reset");
            end
        end else begin
            int count;
            reset_cycles = 0;
            run_cycles++;
            count = valid_count(cpl_valid);
            if (count < 0) begin
                fail($sformatf("cpl_valid %b is not filled from bit 0", cpl_valid));
                count = 0;
            end

            // Check that held records stay put
            if (!last_ready) begin
                for (int i = 0; i < 4; i++) begin
                    if (last_valid[i] && (!cpl_valid[i] || cpl_record[64*i +: 64] != last_record[64*i +: 64])) begin
                        fail($sformatf("record slot %0d changed while cpl_ready was low", i));
                    end
                end
            end

            // Note each cycle in which the slots run empty
            if (watch_empty && cpl_valid == 0 && last_valid != 0) begin
                empty_starts.push_back(cycle);
            end

            last_valid = cpl_valid;
            last_record = cpl_record;
            last_ready = cpl_ready;

            // Check each record when it first appears
            if (count > retire_order.size()) begin
                fail($sformatf("%0d records presented, %0d chunks outstanding", count, retire_order.size()));
                count = retire_order.size();
            end
            for (int i = seen; i < count; i++) begin
                reference::check_record(retire_order[i], cpl_record[64*i +: 64]);
            end
            if (count > seen) begin
                seen = count;
            end

            // Retire what is handed over
            if (cpl_ready && count > 0) begin
                for (int i = 0; i < count; i++) begin
                    void'(retire_order.pop_front());
                end
                retired += count;
                seen -= count;
                last_handover = cycle;
                handover_counts[count]++;
                if (count > max_handover) begin
                    max_handover = count;
                end
                last_activity = cycle;
            end

            case (cpl_mode)
                1: cpl_ready <= chance(cpl_ready_percent);
                2: cpl_ready <= 0;
                3: cpl_ready <= cycle % 12 == 0;
                4: cpl_ready <= cycle % 3 != 0;
                default: cpl_ready <= 1;
            endcase
        end
    end

endmodule
