// Completion queue and retire pointer

module dts_sb_retire
    import dts_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,

    output logic [SB_DEPTH/16-1:0]            window_group,
    output logic [3:0]                        window_offset,
    input  logic [11:0]                       window_done,
    input  logic [11:0][2:0]                  window_status,
    output logic [SB_INDEX_BITS-1:0]          clear_base,
    output logic [2:0]                        clear_count,

    output logic [SB_INDEX_BITS-1:0]          prefetch_index,
    input  logic                              probe_registered,
    input  logic                              probe_following,
    input  logic                              register_valid,
    input  logic [SB_INDEX_BITS-1:0]          register_index,
    input  logic                              register_set,
    input  logic [SB_INDEX_BITS-1:0]          register_set_index,
    output logic                              prefetch_request,
    output logic                              prefetch_urgent,
    input  logic                              prefetch_issue,

    // Status and spare bits of the stored word are zero, the status comes from the entries
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]                       meta_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [SEQ_BITS-1:0]               retire_seq,
    output logic [3:0]                        cpl_valid,
    output logic [255:0]                      cpl_record,
    input  logic                              cpl_ready
);

    typedef struct packed {
        logic [HDR_LENGTH_BITS-1:0]   length;
        logic [1:0]                   lane;
        logic [HDR_RESOURCE_BITS-1:0] resource;
        logic [SEQ_BITS-1:0]          seq;
    } meta_t;

    logic [SEQ_BITS-1:0]      retire_pointer;
    logic [7:0]               retire_slot;
    logic [SB_DEPTH/16-1:0]   retire_group;
    logic [3:0]               queued;
    logic [3:0]               landed;
    logic [SB_INDEX_BITS-1:0] prefetch_pointer;
    logic                     prefetch_registered;
    logic                     read_pending;
    logic [2:0]               read_slot;
    meta_t [7:0]              queue;

    logic [7:0]               sampled_done;
    logic [7:0][2:0]          sampled_status;
    logic [3:0]               slot_valid;
    meta_t [3:0]              slot_meta;
    logic [3:0][2:0]          slot_status;

    assign window_offset = retire_pointer[3:0];
    assign prefetch_index = prefetch_pointer;
    assign retire_seq = retire_pointer;

    // Decode the count that cpl_ready would hand over
    logic [4:0] handed_onehot;
    logic [2:0] handed;

    assign handed_onehot[0] = ~slot_valid[0];
    assign handed_onehot[1] = slot_valid[0] & ~slot_valid[1];
    assign handed_onehot[2] = slot_valid[1] & ~slot_valid[2];
    assign handed_onehot[3] = slot_valid[2] & ~slot_valid[3];
    assign handed_onehot[4] = slot_valid[3];
    assign handed = {slot_valid[3], slot_valid[1] & ~slot_valid[3], (slot_valid[0] & ~slot_valid[1]) | (slot_valid[2] & ~slot_valid[3])};

    // Sample the entry window a cycle ahead
    // The window is read at both possible next pointers and registered, which takes the
    // entry select out of the retire loop. A sample is at most a cycle old, and that is
    // safe because done and status bits only rise until their chunk retires.
    (* keep *) logic [7:0]      window_hold_done;
    (* keep *) logic [7:0][2:0] window_hold_status;
    (* keep *) logic [7:0]      window_advance_done;
    (* keep *) logic [7:0][2:0] window_advance_status;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            window_hold_done[j] = window_done[j];
            window_hold_status[j] = window_status[j];
            window_advance_done[j] = 1'b0;
            window_advance_status[j] = '0;
            for (int n = 0; n < 5; n++) begin
                if (handed_onehot[n]) begin
                    window_advance_done[j] = window_advance_done[j] | window_done[n + j];
                    window_advance_status[j] = window_advance_status[j] | window_status[n + j];
                end
            end
        end
    end

    // Find entries that are done and have their metadata
    logic [7:0] present;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            present[j] = sampled_done[j] & (4'(j) < landed);
        end
    end

    // Build both outcomes ahead of cpl_ready
    // Hold keeps the pointer, advance moves it past the handed records. The pointer's
    // queue slot and entry group are also kept one-hot, so that no decoder or adder sits
    // in front of the selects.
    (* keep *) logic [7:0] advance_slot;
    logic [3:0]          advance_present;
    (* keep *) logic [3:0][2:0]     advance_status;
    (* keep *) logic [3:0]          hold_valid;
    (* keep *) logic [3:0]          advance_valid;
    (* keep *) meta_t [3:0]         hold_meta;
    (* keep *) meta_t [3:0]         advance_meta;
    (* keep *) logic [SEQ_BITS-1:0] advance_pointer;

    assign advance_pointer = retire_pointer + SEQ_BITS'(handed);
    assign window_group = retire_group;

    // Step the one-hot group when the pointer crosses sixteen entries
    (* keep *) logic [SB_DEPTH/16-1:0] advance_group;

    always_comb begin
        if (advance_pointer[4] != retire_pointer[4]) begin
            advance_group = {retire_group[SB_DEPTH/16-2:0], retire_group[SB_DEPTH/16-1]};
        end else begin
            advance_group = retire_group;
        end
    end

    always_comb begin
        advance_slot = '0;
        for (int n = 0; n < 5; n++) begin
            if (handed_onehot[n]) begin
                advance_slot = advance_slot | ((retire_slot << n) | (retire_slot >> (8 - n)));
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            advance_present[k] = 1'b0;
            advance_status[k] = '0;
            for (int n = 0; n < 5; n++) begin
                if (handed_onehot[n]) begin
                    advance_present[k] = advance_present[k] | present[n + k];
                    advance_status[k] = advance_status[k] | sampled_status[n + k];
                end
            end
        end
    end

    // Select records for both outcomes
    // Queue entries are first put in pointer order by the one-hot slot flops, and the
    // handed count picks among them last, because it settles later.
    meta_t [7:0] ordered_meta;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            ordered_meta[j] = '0;
            for (int q = 0; q < 8; q++) begin
                if (retire_slot[(q - j + 8) % 8]) begin
                    ordered_meta[j] = ordered_meta[j] | queue[q];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            hold_meta[k] = ordered_meta[k];
            advance_meta[k] = '0;
            for (int n = 0; n < 5; n++) begin
                if (handed_onehot[n]) begin
                    advance_meta[k] = advance_meta[k] | ordered_meta[n + k];
                end
            end
        end
    end

    always_comb begin
        logic hold_run;
        logic advance_run;
        hold_run = 1'b1;
        advance_run = 1'b1;
        for (int k = 0; k < 4; k++) begin
            hold_run = hold_run & present[k];
            advance_run = advance_run & advance_present[k];
            hold_valid[k] = hold_run;
            advance_valid[k] = advance_run;
        end
    end

    // Count queued and landed records for both outcomes
    (* keep *) logic [3:0] queued_hold;
    (* keep *) logic [3:0] queued_advance;
    (* keep *) logic [3:0] landed_hold;
    (* keep *) logic [3:0] landed_advance;

    assign queued_hold = queued + 4'(prefetch_issue);
    assign queued_advance = queued_hold - 4'(handed);
    assign landed_hold = landed + 4'(read_pending);
    assign landed_advance = landed_hold - 4'(handed);

    // Select the outcome with cpl_ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_pointer <= '0;
            retire_slot <= 8'd1;
            retire_group <= (SB_DEPTH/16)'(1);
            sampled_done <= '0;
            slot_valid <= '0;
            queued <= '0;
            landed <= '0;
            clear_count <= '0;
        end else if (cpl_ready) begin
            retire_pointer <= advance_pointer;
            retire_slot <= advance_slot;
            retire_group <= advance_group;
            sampled_done <= window_advance_done;
            slot_valid <= advance_valid;
            queued <= queued_advance;
            landed <= landed_advance;
            clear_count <= handed;
        end else begin
            sampled_done <= window_hold_done;
            slot_valid <= hold_valid;
            queued <= queued_hold;
            landed <= landed_hold;
            clear_count <= '0;
        end
    end

    always_ff @(posedge clk) begin
        clear_base <= retire_pointer[SB_INDEX_BITS-1:0];
        if (cpl_ready) begin
            sampled_status <= window_advance_status;
        end else begin
            sampled_status <= window_hold_status;
        end
    end

    // Load slot records
    // The hold outcome reloads a valid slot from its queue entry, which stays put until
    // the record is handed over. Status is held explicitly so that a late report cannot
    // change a presented record.
    (* keep *) logic [3:0][2:0] keep_status;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            keep_status[k] = slot_valid[k] ? slot_status[k] : sampled_status[k];
        end
    end

    always_ff @(posedge clk) begin
        if (cpl_ready) begin
            slot_meta <= advance_meta;
            slot_status <= advance_status;
        end else begin
            slot_meta <= hold_meta;
            slot_status <= keep_status;
        end
    end

    // Prefetch registered entries in sequence order
    // The registered flag of the next candidate is looked up a cycle early. Registrations
    // whose flag is not yet set are bypassed onto it: the one written this cycle, and the
    // one written last cycle whose flag is set at this edge. A write never shares a cycle
    // with a prefetch read, so only the older one can land on the following entry.
    logic [SB_INDEX_BITS-1:0] prefetch_following;

    assign prefetch_request = prefetch_registered & ~queued[3];
    assign prefetch_urgent = queued < 4'd4;
    assign prefetch_following = prefetch_pointer + 1'b1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefetch_pointer <= '0;
            prefetch_registered <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            if (prefetch_issue) begin
                prefetch_pointer <= prefetch_following;
                prefetch_registered <= probe_following
                                     | (register_set && register_set_index == prefetch_following);
            end else begin
                prefetch_registered <= probe_registered
                                     | (register_set && register_set_index == prefetch_pointer)
                                     | (register_valid && register_index == prefetch_pointer);
            end
            read_pending <= prefetch_issue;
        end
    end

    // Land prefetched metadata
    always_ff @(posedge clk) begin
        read_slot <= prefetch_pointer[2:0];
        if (read_pending) begin
            queue[read_slot] <= {meta_rdata[REC_LENGTH_LSB +: HDR_LENGTH_BITS], meta_rdata[REC_LANE_LSB +: 2], meta_rdata[REC_RESOURCE_LSB +: HDR_RESOURCE_BITS], meta_rdata[REC_SEQ_LSB +: SEQ_BITS]};
        end
    end

    // Drive the completion port
    logic [11:0]              record_status;

    assign cpl_valid = slot_valid;
    assign record_status = slot_status;

    always_comb begin
        cpl_record = '0;
        for (int k = 0; k < 4; k++) begin
            cpl_record[64*k + REC_SEQ_LSB +: SEQ_BITS] = slot_meta[k].seq;
            cpl_record[64*k + REC_RESOURCE_LSB +: HDR_RESOURCE_BITS] = slot_meta[k].resource;
            cpl_record[64*k + REC_LANE_LSB +: 2] = slot_meta[k].lane;
            cpl_record[64*k + REC_TFAULT_BIT] = record_status[3*k];
            cpl_record[64*k + REC_DFAULT_BIT] = record_status[3*k+1];
            cpl_record[64*k + REC_WERROR_BIT] = record_status[3*k+2];
            cpl_record[64*k + REC_LENGTH_LSB +: HDR_LENGTH_BITS] = slot_meta[k].length;
        end
    end

endmodule
