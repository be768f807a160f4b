// Chunk scoreboard

module dts_scoreboard
    import dts_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    // Scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                          scan_en,
    input  logic [3:0]                    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]                    scan_out,

    input  logic [LANES-1:0]              rg_valid,
    input  logic [LANES*SEQ_BITS-1:0]     rg_seq,
    input  logic [LANES*6-1:0]            rg_resource,
    input  logic [LANES*17-1:0]           rg_length,
    output logic [LANES-1:0]              rg_done,

    // Entries are indexed by the low sequence bits only
    input  logic [LANES-1:0]              st_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [LANES*SEQ_BITS-1:0]     st_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [LANES*2-1:0]            st_flags,

    input  logic [SLICES-1:0]             fd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SLICES*SEQ_BITS-1:0]    fd_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [SLICES-1:0]             fd_error,

    input  logic [LANES-1:0]              dr_valid,
    input  logic [LANES*6-1:0]            dr_index,
    output logic [LANES-1:0]              dr_rsp_valid,
    output logic [255:0]                  dr_rsp_data,

    input  logic                          dw_valid,
    input  logic [5:0]                    dw_index,
    input  logic [255:0]                  dw_data,
    output logic                          dw_done,

    output logic [SEQ_BITS-1:0]           retire_seq,
    output logic [3:0]                    cpl_valid,
    output logic [255:0]                  cpl_record,
    input  logic                          cpl_ready
);

    assign scan_out = '0;

    // Capture fence completions and status reports
    logic [SLICES-1:0]                    fence_valid;
    logic [SLICES-1:0][SB_INDEX_BITS-1:0] fence_index;
    logic [SLICES-1:0]                    fence_error;
    logic [LANES-1:0]                     status_valid;
    logic [LANES-1:0][SB_INDEX_BITS-1:0]  status_index;
    logic [LANES-1:0][1:0]                status_flags;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fence_valid <= '0;
            status_valid <= '0;
        end else begin
            fence_valid <= fd_valid;
            status_valid <= st_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < SLICES; s++) begin
            fence_index[s] <= fd_seq[SEQ_BITS*s +: SB_INDEX_BITS];
        end
        fence_error <= fd_error;
        for (int l = 0; l < LANES; l++) begin
            status_index[l] <= st_seq[SEQ_BITS*l +: SB_INDEX_BITS];
            status_flags[l] <= st_flags[2*l +: 2];
        end
    end

    // Hold one registration per lane
    logic [LANES-1:0]                         hold_valid;
    logic [LANES-1:0][SEQ_BITS-1:0]           hold_seq;
    logic [LANES-1:0][HDR_RESOURCE_BITS-1:0]  hold_resource;
    logic [LANES-1:0][HDR_LENGTH_BITS-1:0]    hold_length;
    logic [LANES-1:0]                         register_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (rg_valid[l]) begin
                    hold_valid[l] <= 1'b1;
                end else if (register_grant[l]) begin
                    hold_valid[l] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (rg_valid[l]) begin
                hold_seq[l] <= rg_seq[SEQ_BITS*l +: SEQ_BITS];
                hold_resource[l] <= rg_resource[HDR_RESOURCE_BITS*l +: HDR_RESOURCE_BITS];
                hold_length[l] <= rg_length[HDR_LENGTH_BITS*l +: HDR_LENGTH_BITS];
            end
        end
    end

    // Share the metadata macro between prefetch and registration
    // Prefetch wins while fewer than four records are queued, registration otherwise.
    logic [SB_INDEX_BITS-1:0] prefetch_index;
    logic                     prefetch_request;
    logic                     prefetch_urgent;
    logic                     meta_read;
    logic                     meta_write;
    logic [LANES-1:0]         register_pick;

    assign meta_read = prefetch_request & (prefetch_urgent | ~(|hold_valid));
    assign meta_write = (|hold_valid) & ~meta_read;
    assign register_grant = register_pick & {LANES{meta_write}};

    dts_sb_arbiter #(.REQUESTERS(LANES)) u_register_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (hold_valid),
        .advance (meta_write),
        .grant   (register_pick)
    );

    // Form the record word of the winning lane
    logic [SEQ_BITS-1:0]          write_seq;
    logic [HDR_RESOURCE_BITS-1:0] write_resource;
    logic [HDR_LENGTH_BITS-1:0]   write_length;
    logic [1:0]                   write_lane;
    logic [63:0]                  meta_wdata;
    logic [63:0]                  meta_rdata;
    logic [7:0]                   meta_addr;

    always_comb begin
        write_seq = '0;
        write_resource = '0;
        write_length = '0;
        write_lane = '0;
        for (int l = 0; l < LANES; l++) begin
            if (register_pick[l]) begin
                write_seq = write_seq | hold_seq[l];
                write_resource = write_resource | hold_resource[l];
                write_length = write_length | hold_length[l];
                write_lane = write_lane | 2'(l);
            end
        end
    end

    always_comb begin
        meta_wdata = '0;
        meta_wdata[REC_SEQ_LSB +: SEQ_BITS] = write_seq;
        meta_wdata[REC_RESOURCE_LSB +: HDR_RESOURCE_BITS] = write_resource;
        meta_wdata[REC_LANE_LSB +: 2] = write_lane;
        meta_wdata[REC_LENGTH_LSB +: HDR_LENGTH_BITS] = write_length;
    end

    assign meta_addr = meta_read ? 8'(prefetch_index) : 8'(write_seq[SB_INDEX_BITS-1:0]);

    // Keep both macros idle in reset, because the descriptors must survive it
    dts_ram_256x64 u_meta_ram (
        .clk   (clk),
        .ce    (rst_n & (meta_read | meta_write)),
        .we    (meta_write),
        .addr  (meta_addr),
        .wdata (meta_wdata),
        .rdata (meta_rdata)
    );

    // Set the registered flag a cycle after the write
    // The arbiter, the index select and the entry decoder do not fit in one cycle together.
    // rg_done waits for the flag.
    logic                     register_set;
    logic [SB_INDEX_BITS-1:0] register_set_index;
    logic [LANES-1:0]         register_set_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            register_set <= 1'b0;
            register_set_lane <= '0;
            rg_done <= '0;
        end else begin
            register_set <= meta_write;
            register_set_lane <= register_grant;
            rg_done <= register_set_lane;
        end
    end

    always_ff @(posedge clk) begin
        register_set_index <= write_seq[SB_INDEX_BITS-1:0];
    end

    // Track the entries
    // The entry array takes its reset a cycle late from a local flop, because rst_n cannot
    // reach all of its flops in one cycle. The input capture flops hide the extra cycle.
    logic entry_rst_n;

    always_ff @(posedge clk) begin
        entry_rst_n <= rst_n;
    end

    logic [SB_DEPTH/16-1:0]   window_group;
    logic [3:0]               window_offset;
    logic [11:0]              window_done;
    logic [11:0][2:0]         window_status;
    logic [SB_INDEX_BITS-1:0] clear_base;
    logic [2:0]               clear_count;
    logic                     probe_registered;
    logic                     probe_following;

    dts_sb_entries u_entries (
        .clk              (clk),
        .rst_n            (entry_rst_n),
        .register_valid   (register_set),
        .register_index   (register_set_index),
        .fence_valid      (fence_valid),
        .fence_index      (fence_index),
        .fence_error      (fence_error),
        .status_valid     (status_valid),
        .status_index     (status_index),
        .status_flags     (status_flags),
        .clear_base       (clear_base),
        .clear_count      (clear_count),
        .window_group     (window_group),
        .window_offset    (window_offset),
        .window_done      (window_done),
        .window_status    (window_status),
        .probe_index      (prefetch_index),
        .probe_registered (probe_registered),
        .probe_following  (probe_following)
    );

    // Retire in sequence order
    dts_sb_retire u_retire (
        .clk                 (clk),
        .rst_n               (rst_n),
        .window_group        (window_group),
        .window_offset       (window_offset),
        .window_done         (window_done),
        .window_status       (window_status),
        .clear_base          (clear_base),
        .clear_count         (clear_count),
        .prefetch_index      (prefetch_index),
        .probe_registered    (probe_registered),
        .probe_following     (probe_following),
        .register_valid      (meta_write),
        .register_index      (write_seq[SB_INDEX_BITS-1:0]),
        .register_set        (register_set),
        .register_set_index  (register_set_index),
        .prefetch_request    (prefetch_request),
        .prefetch_urgent     (prefetch_urgent),
        .prefetch_issue      (meta_read),
        .meta_rdata          (meta_rdata),
        .retire_seq          (retire_seq),
        .cpl_valid           (cpl_valid),
        .cpl_record          (cpl_record),
        .cpl_ready           (cpl_ready)
    );

    // Capture descriptor requests
    logic [LANES-1:0]      desc_read_pending;
    logic [LANES-1:0][5:0] desc_read_index;
    logic                  desc_write_pending;
    logic [5:0]            desc_write_index;
    logic [255:0]          desc_write_data;
    logic [LANES:0]        desc_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_read_pending <= '0;
            desc_write_pending <= 1'b0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (dr_valid[l]) begin
                    desc_read_pending[l] <= 1'b1;
                end else if (desc_grant[l]) begin
                    desc_read_pending[l] <= 1'b0;
                end
            end
            if (dw_valid) begin
                desc_write_pending <= 1'b1;
            end else if (desc_grant[LANES]) begin
                desc_write_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (dr_valid[l]) begin
                desc_read_index[l] <= dr_index[6*l +: 6];
            end
        end
        if (dw_valid) begin
            desc_write_index <= dw_index;
            desc_write_data <= dw_data;
        end
    end

    // Arbitrate lane reads and the APB write
    logic [LANES:0] desc_request;
    logic [5:0]     desc_addr;
    logic [255:0]   desc_rdata;

    assign desc_request = {desc_write_pending, desc_read_pending};

    dts_sb_arbiter #(.REQUESTERS(LANES + 1)) u_descriptor_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (desc_request),
        .advance (1'b1),
        .grant   (desc_grant)
    );

    always_comb begin
        desc_addr = '0;
        for (int l = 0; l < LANES; l++) begin
            if (desc_grant[l]) begin
                desc_addr = desc_addr | desc_read_index[l];
            end
        end
        if (desc_grant[LANES]) begin
            desc_addr = desc_addr | desc_write_index;
        end
    end

    dts_ram_64x256 u_descriptor_ram (
        .clk   (clk),
        .ce    (rst_n & (|desc_request)),
        .we    (desc_grant[LANES]),
        .addr  (desc_addr),
        .wdata (desc_write_data),
        .rdata (desc_rdata)
    );

    // Return read data two cycles after the grant
    // dw_done follows its write by one cycle, so an earlier read answers no later than dw_done.
    logic [LANES-1:0] desc_response;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_response <= '0;
            dr_rsp_valid <= '0;
            dw_done <= 1'b0;
        end else begin
            desc_response <= desc_grant[LANES-1:0];
            dr_rsp_valid <= desc_response;
            dw_done <= desc_grant[LANES];
        end
    end

    always_ff @(posedge clk) begin
        if (|desc_response) begin
            dr_rsp_data <= desc_rdata;
        end
    end

endmodule
