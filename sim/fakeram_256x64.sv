// fakeram_256x64 simulation model

// Single-port 256x64 SRAM with a registered read. A write replaces the word
// (the kit's model ORs it into the old contents). Read data is undefined after
// a cycle without ce_in, as on the macro.
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
