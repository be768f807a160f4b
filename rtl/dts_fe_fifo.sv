// Lane FIFO

module dts_fe_fifo #(
    parameter int WIDTH = 146,
    parameter int DEPTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]        entries [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    full;
    logic                    write;
    logic [COUNT_BITS-1:0]   count_kept;
    logic [COUNT_BITS-1:0]   count_drained;

    // Prepare both counts
    // The pop arrives late from the consumer's ready, so it only selects
    // between counts formed ahead. The consumer never pops an empty FIFO.
    assign full = count == COUNT_BITS'(DEPTH);
    assign write = push && !full;
    assign count_kept = count + COUNT_BITS'(write);
    assign count_drained = count_kept - 1'b1;

    // Pointers and count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= pop ? count_drained : count_kept;
        end
    end

    // Storage
    always_ff @(posedge clk) begin
        if (write) begin
            entries[write_pointer] <= push_data;
        end
    end

    assign head_valid = count != '0;
    assign head_data = entries[read_pointer];

endmodule
