// Scoreboard entry flags

module dts_sb_entries
    import dts_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,

    input  logic                                  register_valid,
    input  logic [SB_INDEX_BITS-1:0]              register_index,

    input  logic [SLICES-1:0]                     fence_valid,
    input  logic [SLICES-1:0][SB_INDEX_BITS-1:0]  fence_index,
    input  logic [SLICES-1:0]                     fence_error,

    input  logic [LANES-1:0]                      status_valid,
    input  logic [LANES-1:0][SB_INDEX_BITS-1:0]   status_index,
    input  logic [LANES-1:0][1:0]                 status_flags,

    input  logic [SB_INDEX_BITS-1:0]              clear_base,
    input  logic [2:0]                            clear_count,

    input  logic [SB_DEPTH/16-1:0]                window_group,
    input  logic [3:0]                            window_offset,
    output logic [11:0]                           window_done,
    output logic [11:0][2:0]                      window_status,

    input  logic [SB_INDEX_BITS-1:0]              probe_index,
    output logic                                  probe_registered,
    output logic                                  probe_following
);

    localparam int GROUPS = SB_DEPTH / 16;

    logic [SB_DEPTH-1:0]             registered;
    logic [SB_DEPTH-1:0][SLICES-1:0] fence_done;
    logic [SB_DEPTH-1:0]             tfault;
    logic [SB_DEPTH-1:0]             dfault;
    logic [SB_DEPTH-1:0]             werror;

    logic [SB_DEPTH-1:0]             register_hit;
    logic [SLICES-1:0][SB_DEPTH-1:0] fence_hit;
    logic [LANES-1:0][SB_DEPTH-1:0]  tfault_hit;
    logic [LANES-1:0][SB_DEPTH-1:0]  dfault_hit;
    logic [SB_DEPTH-1:0]             clear_first;
    logic [SB_DEPTH-1:0]             clear;

    // Decode the writers of each cycle
    dts_sb_decoder #(.WIDTH(SB_INDEX_BITS)) u_register_decoder (
        .enable (register_valid),
        .index  (register_index),
        .onehot (register_hit)
    );

    for (genvar s = 0; s < SLICES; s++) begin : g_fence
        dts_sb_decoder #(.WIDTH(SB_INDEX_BITS)) u_fence_decoder (
            .enable (fence_valid[s]),
            .index  (fence_index[s]),
            .onehot (fence_hit[s])
        );
    end

    for (genvar l = 0; l < LANES; l++) begin : g_status
        dts_sb_decoder #(.WIDTH(SB_INDEX_BITS)) u_tfault_decoder (
            .enable (status_valid[l] & status_flags[l][0]),
            .index  (status_index[l]),
            .onehot (tfault_hit[l])
        );

        dts_sb_decoder #(.WIDTH(SB_INDEX_BITS)) u_dfault_decoder (
            .enable (status_valid[l] & status_flags[l][1]),
            .index  (status_index[l]),
            .onehot (dfault_hit[l])
        );
    end

    dts_sb_decoder #(.WIDTH(SB_INDEX_BITS)) u_clear_decoder (
        .enable (1'b1),
        .index  (clear_base),
        .onehot (clear_first)
    );

    // Spread the clear over the retired run
    always_comb begin
        for (int i = 0; i < SB_DEPTH; i++) begin
            clear[i] = 1'b0;
            for (int c = 0; c < 4; c++) begin
                if (clear_count > 3'(c)) begin
                    clear[i] = clear[i] | clear_first[(i - c + SB_DEPTH) % SB_DEPTH];
                end
            end
        end
    end

    // Update the entries
    // A set wins over a clear in the same cycle, because it can only belong to the next lap.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            registered <= '0;
            fence_done <= '0;
            tfault <= '0;
            dfault <= '0;
            werror <= '0;
        end else begin
            for (int i = 0; i < SB_DEPTH; i++) begin
                registered[i] <= register_hit[i] | (registered[i] & ~clear[i]);
                fence_done[i] <= {fence_hit[3][i], fence_hit[2][i], fence_hit[1][i], fence_hit[0][i]} | (fence_done[i] & ~{SLICES{clear[i]}});
                tfault[i] <= tfault_hit[0][i] | tfault_hit[1][i] | tfault_hit[2][i] | tfault_hit[3][i] | (tfault[i] & ~clear[i]);
                dfault[i] <= dfault_hit[0][i] | dfault_hit[1][i] | dfault_hit[2][i] | dfault_hit[3][i] | (dfault[i] & ~clear[i]);
                werror[i] <= (fence_hit[0][i] & fence_error[0])
                           | (fence_hit[1][i] & fence_error[1])
                           | (fence_hit[2][i] & fence_error[2])
                           | (fence_hit[3][i] & fence_error[3])
                           | (werror[i] & ~clear[i]);
            end
        end
    end

    // Pack done and status bits in groups of sixteen entries
    logic [GROUPS-1:0][63:0] group_word;
    logic [GROUPS-1:0][63:0] next_group_word;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        for (genvar k = 0; k < 16; k++) begin : g_entry
            assign group_word[g][4*k] = registered[16*g+k] & (&fence_done[16*g+k]);
            assign group_word[g][4*k+1] = tfault[16*g+k];
            assign group_word[g][4*k+2] = dfault[16*g+k];
            assign group_word[g][4*k+3] = werror[16*g+k];
        end
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            next_group_word[g] = group_word[(g + 1) % GROUPS];
        end
    end

    // Select twelve entries from the retire pointer
    // The group select is one-hot, and the second group comes from a rotated copy of the
    // array, so neither a decoder nor an increment sits ahead of the select.
    logic [63:0]  window_lower;
    logic [63:0]  window_upper;
    logic [127:0] window_shifted;

    always_comb begin
        window_lower = '0;
        window_upper = '0;
        for (int g = 0; g < GROUPS; g++) begin
            if (window_group[g]) begin
                window_lower = window_lower | group_word[g];
                window_upper = window_upper | next_group_word[g];
            end
        end
    end

    assign window_shifted = {window_upper, window_lower} >> {window_offset, 2'b00};

    always_comb begin
        for (int j = 0; j < 12; j++) begin
            window_done[j] = window_shifted[4*j];
            window_status[j] = window_shifted[4*j+1 +: 3];
        end
    end

    // Look up the prefetch candidate and the entry after it
    logic [SB_DEPTH-1:0] registered_rotated;

    assign registered_rotated = {registered[0], registered[SB_DEPTH-1:1]};
    assign probe_registered = registered[probe_index];
    assign probe_following = registered_rotated[probe_index];

endmodule
