// Slice fence tickets and write responses

module dts_slice_fence
    import dts_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,

    // Fence leaving S2 with its ticket
    input  logic                 push,
    input  logic [SEQ_BITS-1:0]  push_seq,
    input  logic                 push_flush,
    input  logic [1:0]           push_lane,
    input  logic [7:0]           push_ticket,
    output logic                 space,

    // Lane marks of each issued write
    input  logic                 log_write,
    input  logic [5:0]           log_index,
    input  logic [LANES-1:0]     log_marks,
    output logic [7:0]           response_count,

    input  logic                 m_axi_bvalid,
    output logic                 m_axi_bready,
    input  logic [1:0]           m_axi_bresp,

    output logic                 fd_valid,
    output logic [SEQ_BITS-1:0]  fd_seq,
    output logic                 fd_error,
    output logic [LANES-1:0]     fl_done
);

    localparam int FIFO_DEPTH = 8;
    localparam int FIFO_BITS = 3;

    logic                 response_seen;
    logic                 response_bad;
    logic [7:0]           arrival_count;
    logic [LANES-1:0]     log_lanes [64];
    logic [63:0]          log_error;

    logic [FIFO_BITS:0]   fifo_write_ptr;
    logic [FIFO_BITS:0]   fifo_read_ptr;
    logic [SEQ_BITS-1:0]  fifo_seq [FIFO_DEPTH];
    logic                 fifo_flush [FIFO_DEPTH];
    logic [1:0]           fifo_lane [FIFO_DEPTH];
    logic [7:0]           fifo_ticket [FIFO_DEPTH];
    logic [FIFO_BITS:0]   fifo_used;
    logic [7:0]           ticket_margin;
    logic                 head_done;
    logic                 response_take;
    logic [1:0]           head_lane;
    logic [LANES-1:0]     error_sticky;
    logic [LANES-1:0]     error_set;

    // Capture the response channel
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
            response_seen <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
            response_seen <= m_axi_bvalid && m_axi_bready;
        end
    end

    // Bit 1 alone separates SLVERR and DECERR from OKAY and EXOKAY
    /* verilator lint_off UNUSEDSIGNAL */
    logic response_unused;
    assign response_unused = m_axi_bresp[0];
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
        response_bad <= m_axi_bresp[1];
    end

    // Log marks at issue and errors on arrival
    always_ff @(posedge clk) begin
        if (log_write) begin
            log_lanes[log_index] <= log_marks;
        end
        if (response_seen) begin
            log_error[arrival_count[5:0]] <= response_bad;
        end
    end

    // Store fences in ticket order
    always_ff @(posedge clk) begin
        if (push) begin
            fifo_seq[fifo_write_ptr[FIFO_BITS-1:0]] <= push_seq;
            fifo_flush[fifo_write_ptr[FIFO_BITS-1:0]] <= push_flush;
            fifo_lane[fifo_write_ptr[FIFO_BITS-1:0]] <= push_lane;
            fifo_ticket[fifo_write_ptr[FIFO_BITS-1:0]] <= push_ticket;
        end
    end

    assign fifo_used = fifo_write_ptr - fifo_read_ptr;
    assign space = fifo_used != 4'(FIFO_DEPTH);

    // Complete the oldest fence, or count one response
    // A response is counted only while the oldest fence still waits, so an
    // error of a later drain never reaches an earlier fence.
    assign ticket_margin = response_count - fifo_ticket[fifo_read_ptr[FIFO_BITS-1:0]];
    assign head_done = (fifo_used != '0) && (ticket_margin < 8'd128);
    assign response_take = !head_done && (arrival_count != response_count);
    assign head_lane = fifo_lane[fifo_read_ptr[FIFO_BITS-1:0]];
    assign error_set = (response_take && log_error[response_count[5:0]]) ? log_lanes[response_count[5:0]] : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_count <= '0;
            response_count <= '0;
            fifo_write_ptr <= '0;
            fifo_read_ptr <= '0;
            error_sticky <= '0;
            fd_valid <= 1'b0;
            fd_seq <= '0;
            fd_error <= 1'b0;
            fl_done <= '0;
        end else begin
            if (response_seen) begin
                arrival_count <= arrival_count + 1'b1;
            end
            if (response_take) begin
                response_count <= response_count + 1'b1;
            end
            if (push) begin
                fifo_write_ptr <= fifo_write_ptr + 1'b1;
            end
            if (head_done) begin
                fifo_read_ptr <= fifo_read_ptr + 1'b1;
            end

            // Report a chunk fence with its lane error, or a flush fence alone
            fd_valid <= head_done && !fifo_flush[fifo_read_ptr[FIFO_BITS-1:0]];
            if (head_done) begin
                fd_seq <= fifo_seq[fifo_read_ptr[FIFO_BITS-1:0]];
                fd_error <= error_sticky[head_lane];
            end
            for (int lane = 0; lane < LANES; lane++) begin
                fl_done[lane] <= head_done && fifo_flush[fifo_read_ptr[FIFO_BITS-1:0]] && (head_lane == 2'(lane));
                if (head_done && !fifo_flush[fifo_read_ptr[FIFO_BITS-1:0]] && (head_lane == 2'(lane))) begin
                    error_sticky[lane] <= 1'b0;
                end else if (error_set[lane]) begin
                    error_sticky[lane] <= 1'b1;
                end
            end
        end
    end

endmodule
