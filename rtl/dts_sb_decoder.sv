// Scoreboard index decoder

module dts_sb_decoder #(
    parameter int WIDTH = 8
) (
    input  logic                  enable,
    input  logic [WIDTH-1:0]      index,
    output logic [2**WIDTH-1:0]   onehot
);

    localparam int LOW_BITS = WIDTH / 2;
    localparam int HIGH_BITS = WIDTH - LOW_BITS;

    logic [2**LOW_BITS-1:0]  low;
    logic [2**HIGH_BITS-1:0] high;

    // Predecode each half of the index
    always_comb begin
        for (int i = 0; i < 2**LOW_BITS; i++) begin
            low[i] = index[LOW_BITS-1:0] == LOW_BITS'(i);
        end
        for (int i = 0; i < 2**HIGH_BITS; i++) begin
            high[i] = enable && index[WIDTH-1:LOW_BITS] == HIGH_BITS'(i);
        end
    end

    // Combine the halves
    always_comb begin
        for (int h = 0; h < 2**HIGH_BITS; h++) begin
            for (int l = 0; l < 2**LOW_BITS; l++) begin
                onehot[h * 2**LOW_BITS + l] = high[h] & low[l];
            end
        end
    end

endmodule
