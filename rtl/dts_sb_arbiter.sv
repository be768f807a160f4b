// Round-robin arbiter

module dts_sb_arbiter #(
    parameter int REQUESTERS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic [REQUESTERS-1:0] request,
    input  logic                  advance,
    output logic [REQUESTERS-1:0] grant
);

    logic [REQUESTERS-1:0] eligible;
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] masked_first;
    logic [REQUESTERS-1:0] request_first;

    // Pick the first request above the last winner, else the first of all
    assign masked = request & eligible;
    assign masked_first = masked & (~masked + REQUESTERS'(1));
    assign request_first = request & (~request + REQUESTERS'(1));
    assign grant = (|masked) ? masked_first : request_first;

    // Move the priority past the winner when the grant is taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eligible <= '1;
        end else if (advance && |request) begin
            eligible <= ~(grant | (grant - REQUESTERS'(1)));
        end
    end

endmodule
