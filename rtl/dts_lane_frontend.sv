// Lane front-end

// verilator lint_off UNUSEDPARAM
// LANE only tells the four copies apart in the hierarchy.
module dts_lane_frontend #(parameter int LANE = 0) (
// verilator lint_on UNUSEDPARAM
    input  logic         clk,
    input  logic         rst_n,
    input  logic         lane_valid,
    input  logic [127:0] lane_data,
    input  logic [15:0]  lane_strb,
    input  logic [15:0]  lane_seq,
    input  logic         lane_sop,
    input  logic         lane_eop,
    output logic         lane_credit,
    input  logic [15:0]  retire_seq,
    output logic         rg_valid,
    output logic [15:0]  rg_seq,
    output logic [5:0]   rg_resource,
    output logic [16:0]  rg_length,
    input  logic         rg_done,
    output logic         dr_valid,
    output logic [5:0]   dr_index,
    input  logic         dr_rsp_valid,
    // verilator lint_off UNUSEDSIGNAL
    // Descriptor bits above the valid bit are stored and ignored.
    input  logic [255:0] dr_rsp_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         inv_valid,
    input  logic [5:0]   inv_index,
    output logic         va_valid,
    input  logic         va_ready,
    output logic         va_fence,
    output logic [15:0]  va_seq,
    output logic [15:4]  va_offset,
    output logic [31:0]  va_vpn_next,
    output logic [15:0]  va_strb,
    output logic [127:0] va_data,
    output logic         va_dfault
);

    localparam int FIFO_WIDTH = 146;
    localparam int START_LSB = dts_pkg::HDR_OFFSET_LSB + 4;
    localparam int START_BITS = dts_pkg::HDR_OFFSET_BITS - 4;
    localparam int RESOURCE_LSB = dts_pkg::HDR_RESOURCE_LSB;
    localparam int RESOURCE_BITS = dts_pkg::HDR_RESOURCE_BITS;
    localparam int PITCH_LSB = dts_pkg::DESC_PITCH_LSB + 4;

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        DIVIDE,
        READY,
        STREAM
    } chunk_state_t;

    // Lane FIFO
    logic                  fifo_valid;
    logic [FIFO_WIDTH-1:0] fifo_head;
    logic                  head_sop;
    logic                  head_eop;
    logic [15:0]           head_strb;
    logic [127:0]          head_data;
    logic [5:0]            head_resource;
    logic                  pop;
    logic                  pop_header;
    logic                  pop_beat;
    logic                  beat_ready;

    // Chunk in set-up or streaming
    chunk_state_t          state;
    logic [15:0]           header_seq;
    logic [5:0]            header_resource;
    logic [16:0]           header_length;
    logic [START_BITS-1:0] header_start;
    logic                  chunk_dfault;
    logic                  stream_ok;
    logic                  streaming;
    logic                  fence_pending;
    logic [15:0]           fence_seq;
    logic                  out_load;
    logic                  send_fence;

    // Kept descriptor and lookups
    logic                  kept_ok;
    logic [5:0]            kept_resource;
    logic [43:0]           kept_base;
    logic [19:0]           kept_pitch;
    logic [3:0]            kept_tile_w;
    logic [3:0]            kept_tile_h;
    logic [7:0]            kept_tile_rows_mask;
    logic                  kept_valid;
    logic [3:0]            waiting_headers;
    logic                  lookup_started;
    logic                  desc_ready;
    logic                  read_pending;
    logic                  read_invalidated;
    logic                  port_header;
    logic                  port_lookup;
    logic                  port_hit;
    logic                  head_lookup;
    logic                  head_hit;
    logic                  read_issue;
    logic                  read_accept;
    logic                  inv_match;
    logic                  divide_start;

    // Registration and credits
    logic                  rg_pending;
    logic                  rg_outstanding;
    logic                  depth_ok;
    logic                  register_now;
    logic [3:0]            credits_owed;

    // Divider and stepper
    logic                  divide_done;
    // verilator lint_off UNUSEDSIGNAL
    // Rows above the tile row come from the tap remainder instead.
    logic [START_BITS-1:0] quotient;
    // verilator lint_on UNUSEDSIGNAL
    logic [19:0]           remainder;
    logic [19:0]           tap_remainder;
    logic [43:0]           beat_addr;
    logic [31:0]           va_vpn;

    // Capture the port into the FIFO
    // A header has no byte enables, so its sequence number is stored in
    // their place.
    dts_fe_fifo #(
        .WIDTH (FIFO_WIDTH),
        .DEPTH (dts_pkg::LANE_FIFO_DEPTH)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (lane_valid),
        .push_data  ({lane_eop, lane_sop, lane_sop ? lane_seq : lane_strb, lane_data}),
        .pop        (pop),
        .head_valid (fifo_valid),
        .head_data  (fifo_head)
    );

    assign head_eop = fifo_head[145];
    assign head_sop = fifo_head[144];
    assign head_strb = fifo_head[143:128];
    assign head_data = fifo_head[127:0];
    assign head_resource = head_data[RESOURCE_LSB +: RESOURCE_BITS];

    // Decide what leaves the FIFO
    assign out_load = !va_valid || va_ready;
    assign send_fence = fence_pending && out_load;
    assign stream_ok = !rg_pending && !fence_pending;
    assign streaming = state == STREAM || (state == READY && stream_ok);
    assign beat_ready = streaming && fifo_valid && !head_sop;
    assign pop_beat = beat_ready && out_load;
    assign pop_header = state == IDLE && fifo_valid && head_sop;
    assign pop = pop_header || (beat_ready && (!va_valid || va_ready));

    // Look up the descriptor
    // The oldest header that has not started its divide owns the kept copy.
    // It is looked up as it arrives at the port when no older header waits,
    // else when it leaves the FIFO.
    assign port_header = lane_valid && lane_sop;
    assign port_lookup = port_header && (waiting_headers == 4'd0 || (waiting_headers == 4'd1 && divide_start));
    assign port_hit = kept_ok && kept_resource == lane_data[RESOURCE_LSB +: RESOURCE_BITS];
    assign head_lookup = pop_header && !lookup_started;
    assign head_hit = kept_ok && kept_resource == head_resource;
    assign read_issue = (port_lookup && !port_hit) || (head_lookup && !head_hit);
    assign read_accept = read_pending && dr_rsp_valid;
    assign inv_match = inv_valid && inv_index == kept_resource;
    assign divide_start = state == HEADER && desc_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_headers <= '0;
            lookup_started <= 1'b0;
            desc_ready <= 1'b0;
            read_pending <= 1'b0;
            read_invalidated <= 1'b0;
            kept_ok <= 1'b0;
            kept_resource <= '0;
            dr_valid <= 1'b0;
        end else begin
            waiting_headers <= waiting_headers + 4'(port_header) - 4'(divide_start);
            lookup_started <= port_lookup || ((lookup_started || head_lookup) && !divide_start);
            desc_ready <= (port_lookup && port_hit) || (head_lookup && head_hit) || read_accept || (desc_ready && !divide_start);
            read_pending <= read_issue || (read_pending && !dr_rsp_valid);
            dr_valid <= read_issue;

            // Keep a response only if no commit to its entry was seen while
            // it was in flight. The chunk that asked uses it either way.
            if (read_issue) begin
                read_invalidated <= 1'b0;
            end else if (read_pending && inv_match) begin
                read_invalidated <= 1'b1;
            end

            if (read_issue) begin
                kept_ok <= 1'b0;
                kept_resource <= port_lookup ? lane_data[RESOURCE_LSB +: RESOURCE_BITS] : head_resource;
            end else if (read_accept) begin
                kept_ok <= !read_invalidated && !inv_match;
            end else if (inv_match) begin
                kept_ok <= 1'b0;
            end
        end
    end

    // Store the descriptor
    // Base and pitch are kept in beats and the tile width as log2 of beats.
    // The row-in-tile mask is decoded here, off the set-up path.
    always_ff @(posedge clk) begin
        if (read_accept) begin
            kept_base <= dr_rsp_data[dts_pkg::DESC_BASE_LSB + 4 +: 44];
            kept_pitch <= dr_rsp_data[PITCH_LSB +: 20];
            kept_tile_w <= dr_rsp_data[dts_pkg::DESC_TILE_W_LSB +: 4] - 4'd4;
            kept_tile_h <= dr_rsp_data[dts_pkg::DESC_TILE_H_LSB +: 4];
            kept_tile_rows_mask <= 8'((9'd1 << dr_rsp_data[dts_pkg::DESC_TILE_H_LSB +: 4]) - 1'b1);
            kept_valid <= dr_rsp_data[dts_pkg::DESC_VALID_BIT];
        end
    end

    assign dr_index = kept_resource;

    // Hold the header
    always_ff @(posedge clk) begin
        if (pop_header) begin
            header_seq <= head_strb;
            header_resource <= head_resource;
            header_length <= head_data[dts_pkg::HDR_LENGTH_LSB +: dts_pkg::HDR_LENGTH_BITS];
            header_start <= head_data[START_LSB +: START_BITS];
        end
        if (divide_start) begin
            chunk_dfault <= !kept_valid;
        end
        if (pop_beat && head_eop) begin
            fence_seq <= header_seq;
        end
    end

    // Step through the chunk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            fence_pending <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (pop_header) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (divide_start) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (divide_done) begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (stream_ok) begin
                        state <= STREAM;
                    end
                end
                default: begin
                end
            endcase

            // End the chunk on its last beat, which may be the first
            if (pop_beat && head_eop) begin
                state <= IDLE;
            end

            if (pop_beat && head_eop) begin
                fence_pending <= 1'b1;
            end else if (send_fence) begin
                fence_pending <= 1'b0;
            end
        end
    end

    // Register the chunk
    // A registration waits for the chunk to be within SB_DEPTH of the oldest
    // unretired chunk and for the previous one to be written.
    assign depth_ok = header_seq - retire_seq < 16'(dts_pkg::SB_DEPTH);
    assign register_now = rg_pending && !rg_outstanding && depth_ok;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rg_pending <= 1'b0;
            rg_outstanding <= 1'b0;
            rg_valid <= 1'b0;
        end else begin
            rg_valid <= register_now;
            if (pop_header) begin
                rg_pending <= 1'b1;
            end else if (register_now) begin
                rg_pending <= 1'b0;
            end
            if (register_now) begin
                rg_outstanding <= 1'b1;
            end else if (rg_done) begin
                rg_outstanding <= 1'b0;
            end
        end
    end

    assign rg_seq = header_seq;
    assign rg_resource = header_resource;
    assign rg_length = header_length;

    // Divide the start offset by the pitch
    // Start and pitch are multiples of 16, so the divide runs in beats, 28
    // bits by 20 bits.
    dts_divider #(
        .DIVIDEND_BITS (START_BITS),
        .DIVISOR_BITS  (20),
        .TAP_BITS      (4)
    ) u_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (divide_start),
        .dividend      (header_start),
        .divisor       (kept_pitch),
        .tap           (kept_tile_h),
        .done          (divide_done),
        .quotient      (quotient),
        .remainder     (remainder),
        .tap_remainder (tap_remainder)
    );

    // Step the tiled address
    dts_fe_stepper u_stepper (
        .clk            (clk),
        .setup          (divide_start),
        .base           (kept_base),
        .pitch          (kept_pitch),
        .tile_w         (kept_tile_w),
        .tile_h         (kept_tile_h),
        .tile_rows_mask (kept_tile_rows_mask),
        .start          (header_start),
        .load           (divide_done),
        .quotient       (quotient[7:0]),
        .remainder      (remainder),
        .tap_remainder  (tap_remainder),
        .advance        (pop_beat),
        .addr           (beat_addr)
    );

    // Drive the translation stage
    // A fence never carries dfault, because translation drops dfault beats.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            va_valid <= 1'b0;
            va_fence <= 1'b0;
            va_dfault <= 1'b0;
        end else if (out_load) begin
            va_valid <= send_fence || pop_beat;
            va_fence <= send_fence;
            va_dfault <= pop_beat && chunk_dfault;
        end
    end

    // Show the next page number, for the copy that L2 keeps for its lookup
    assign va_vpn_next = (send_fence || pop_beat) ? beat_addr[43:12] : va_vpn;

    always_ff @(posedge clk) begin
        if (send_fence || pop_beat) begin
            va_seq <= send_fence ? fence_seq : header_seq;
            va_vpn <= beat_addr[43:12];
            va_offset <= beat_addr[11:0];
            va_strb <= head_strb;
            va_data <= head_data;
        end
    end

    // Return credits
    // The eight initial credits are owed from reset and go out one a cycle,
    // merged with the credits of entries that leave the FIFO.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 4'(dts_pkg::LANE_FIFO_DEPTH);
            lane_credit <= 1'b0;
        end else begin
            lane_credit <= pop || credits_owed != '0;
            if (!pop && credits_owed != '0) begin
                credits_owed <= credits_owed - 1'b1;
            end
        end
    end

endmodule
