// ASAP7 clock gate model

// Liberty describes ICGx1 by a state table, which read_liberty leaves out. The
// latch is open while CLK is low and holds ENA or SE for the high phase.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule
