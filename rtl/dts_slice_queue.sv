// Lane input queue

module dts_slice_queue
    import dts_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      push,
    input  logic                      push_fence,
    input  logic [LINE_ADDR_BITS-1:0] push_addr,
    input  logic [1:0]                push_gran,
    input  logic [15:0]               push_strb,
    input  logic [127:0]              push_data,

    output logic                      pending,
    output logic                      head_fence,
    output logic [LINE_ADDR_BITS-1:0] head_addr,
    output logic [1:0]                head_gran,
    output logic [15:0]               head_strb,
    output logic [127:0]              head_data,

    input  logic                      issue,
    input  logic                      rewind,
    input  logic                      retire,
    output logic                      credit
);

    localparam int DEPTH = SLICE_QUEUE_DEPTH;
    localparam int INDEX_BITS = $clog2(DEPTH);

    logic [INDEX_BITS:0] write_ptr;
    logic [INDEX_BITS:0] issue_ptr;
    logic [INDEX_BITS:0] retire_ptr;

    logic                      full;

    logic                      entry_fence [DEPTH];
    logic [LINE_ADDR_BITS-1:0] entry_addr [DEPTH];
    logic [1:0]                entry_gran [DEPTH];
    logic [15:0]               entry_strb [DEPTH];
    logic [127:0]              entry_data [DEPTH];

    // Store the lane bus into the free entry
    // The entry at the write pointer is loaded every cycle and only push moves
    // the pointer, so the lane bus pins go straight into the entry flops and
    // push stays off their enables. A full queue holds, to keep the oldest entry.
    assign full = (write_ptr[INDEX_BITS] != retire_ptr[INDEX_BITS])
        && (write_ptr[INDEX_BITS-1:0] == retire_ptr[INDEX_BITS-1:0]);

    always_ff @(posedge clk) begin
        if (!full) begin
            entry_fence[write_ptr[INDEX_BITS-1:0]] <= push_fence;
            entry_addr[write_ptr[INDEX_BITS-1:0]] <= push_addr;
            entry_gran[write_ptr[INDEX_BITS-1:0]] <= push_gran;
            entry_strb[write_ptr[INDEX_BITS-1:0]] <= push_strb;
            entry_data[write_ptr[INDEX_BITS-1:0]] <= push_data;
        end
    end

    // A squashed entry sits at the retire pointer, so a rewind restarts issue
    // there and replays every younger entry of the lane.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            issue_ptr <= '0;
            retire_ptr <= '0;
            credit <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (rewind) begin
                issue_ptr <= retire_ptr;
            end else if (issue) begin
                issue_ptr <= issue_ptr + 1'b1;
            end
            if (retire) begin
                retire_ptr <= retire_ptr + 1'b1;
            end
            credit <= retire;
        end
    end

    // Present the next entry to issue
    assign pending = issue_ptr != write_ptr;
    assign head_fence = entry_fence[issue_ptr[INDEX_BITS-1:0]];
    assign head_addr = entry_addr[issue_ptr[INDEX_BITS-1:0]];
    assign head_gran = entry_gran[issue_ptr[INDEX_BITS-1:0]];
    assign head_strb = entry_strb[issue_ptr[INDEX_BITS-1:0]];
    assign head_data = entry_data[issue_ptr[INDEX_BITS-1:0]];

endmodule
