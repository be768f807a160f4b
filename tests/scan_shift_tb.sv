// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int WIDTH = `SCAN_WIDTH;
    localparam int EXTRA = 128;
    localparam int MAX_LENGTH = 8192;

    logic             clk = 1'b0;
    logic             scan_en = 1'b1;
    logic [WIDTH-1:0] scan_in = 'x;
    wire  [WIDTH-1:0] scan_out;

    // Run every clock at the 10 ns shift period
    always #5 clk = ~clk;

    `DUT dut (
        .clk      (clk),
`ifdef APB_CLOCK
        .pclk     (clk),
`endif
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    int  chain_count;
    int  chain_bit [WIDTH];
    int  chain_length [WIDTH];
    int  chain_parity [WIDTH];
    int  first_known [WIDTH];
    int  checked [WIDTH];
    int  mismatch [WIDTH];
    bit  pattern [WIDTH][MAX_LENGTH + EXTRA];

    // Read the traced chains
    initial begin
        string path;
        int    file;
        int    bit_index;
        int    length;
        int    parity;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift_tb: +chains=FILE is required");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift_tb: cannot open %s", path);
        end
        chain_count = 0;
        while ($fscanf(file, "%d %d %d", bit_index, length, parity) == 3) begin
            if (length > MAX_LENGTH || bit_index >= WIDTH) begin
                $fatal(1, "scan_shift_tb: chain %0d of length %0d is out of range", bit_index, length);
            end
            chain_bit[chain_count] = bit_index;
            chain_length[chain_count] = length;
            chain_parity[chain_count] = parity;
            chain_count++;
        end
        $fclose(file);
        if (chain_count == 0) begin
            $fatal(1, "scan_shift_tb: no chains in %s", path);
        end
    end

    // Shift a pseudo-random stream into every chain and watch each scan_out
    initial begin
        int          longest;
        int          failures;
        logic [31:0] state;
        logic        observed;
        logic        expected;

        #1;
        longest = 0;
        for (int c = 0; c < chain_count; c++) begin
            state = 32'h9E37_79B9 ^ (chain_bit[c] * 32'h0101_0101 + 1);
            for (int t = 0; t < MAX_LENGTH + EXTRA; t++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[c][t] = state[0];
            end
            first_known[c] = -1;
            checked[c] = 0;
            mismatch[c] = -1;
            if (chain_length[c] > longest) longest = chain_length[c];
        end
        $display("scan_shift_tb: %0d chains, longest %0d flops, shifting %0d cycles", chain_count, longest, longest + EXTRA);

        // Sample at each falling edge, then present the next bit
        for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
            @(negedge clk);
            for (int c = 0; c < chain_count; c++) begin
                observed = scan_out[chain_bit[c]];
                if (first_known[c] < 0 && !$isunknown(observed)) first_known[c] = cycle;
                if (cycle >= chain_length[c] && cycle < chain_length[c] + EXTRA) begin
                    expected = pattern[c][cycle - chain_length[c]] ^ (chain_parity[c] != 0);
                    checked[c]++;
                    if (observed !== expected && mismatch[c] < 0) mismatch[c] = cycle;
                end
                if (cycle < longest + EXTRA) scan_in[chain_bit[c]] = pattern[c][cycle];
            end
            if (cycle % 1000 == 0) $display("scan_shift_tb: cycle %0d", cycle);
        end

        // Report each chain
        failures = 0;
        for (int c = 0; c < chain_count; c++) begin
            if (first_known[c] == chain_length[c] && mismatch[c] < 0) begin
                $display("chain %0d: length %0d, parity %0d, first bit out after %0d clocks, %0d bits match, PASS",
                         chain_bit[c], chain_length[c], chain_parity[c], first_known[c], checked[c]);
            end else if (first_known[c] < 0) begin
                failures++;
                $display("chain %0d: length %0d, parity %0d, scan_out unknown for all %0d clocks, FAIL",
                         chain_bit[c], chain_length[c], chain_parity[c], longest + EXTRA);
            end else begin
                failures++;
                $display("chain %0d: length %0d, parity %0d, first bit out after %0d clocks, first mismatch at clock %0d, FAIL",
                         chain_bit[c], chain_length[c], chain_parity[c], first_known[c], mismatch[c]);
            end
        end
        if (failures > 0) begin
            $fatal(1, "scan_shift_tb: %0d of %0d chains FAIL", failures, chain_count);
        end
        $display("scan_shift_tb: all %0d chains PASS", chain_count);
        $finish;
    end

endmodule
