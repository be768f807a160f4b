// fakeregfile_128x64 simulation model

// Two-port 128x64 register file, one read and one bit-masked write port, each
// with its own clock pin. A read of the row that is written on the same edge
// returns the old data. The kit's model has the ports of a single-port RAM.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
