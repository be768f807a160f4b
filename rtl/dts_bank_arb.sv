// Bank-pair arbiter

module dts_bank_arb (
    // Beat in S3
    input  logic        write_valid,
    input  logic        write_pair,
    input  logic [1:0]  write_words,
    input  logic [7:0]  write_row,

    // Drain reads, one half row for each pair
    input  logic [1:0]  read_request,
    input  logic [7:0]  read_row0,
    input  logic [7:0]  read_row1,
    output logic [1:0]  read_grant,

    // Drain clear on the regfile write port
    input  logic        clear_valid,
    input  logic        clear_urgent,
    output logic        clear_grant,

    output logic        write_hold,

    // Bank pins, bank k at [8k+7:8k] of the address
    output logic [3:0]  bank_ce,
    output logic [3:0]  bank_we,
    output logic [31:0] bank_addr
);

    logic       write_go;
    logic [1:0] pair_write;
    logic [7:0] read_row [2];

    // Share the regfile write port
    // A clear takes the port when S3 is empty, or after it has waited, and
    // then S3 holds its beat for that cycle.
    assign clear_grant = clear_valid && (!write_valid || clear_urgent);
    assign write_hold = write_valid && clear_grant;
    assign write_go = write_valid && !write_hold;

    // Grant each pair, the S3 write first
    assign pair_write[0] = write_go && !write_pair;
    assign pair_write[1] = write_go && write_pair;
    assign read_grant = read_request & ~pair_write;

    // Drive the bank pins
    assign read_row[0] = read_row0;
    assign read_row[1] = read_row1;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_we[bank] = pair_write[bank / 2] && write_words[bank % 2];
            bank_ce[bank] = bank_we[bank] || read_grant[bank / 2];
            bank_addr[8*bank +: 8] = pair_write[bank / 2] ? write_row : read_row[bank / 2];
        end
    end

endmodule
