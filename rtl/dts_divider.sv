// Non-restoring divider

module dts_divider #(
    parameter int DIVIDEND_BITS = 28,
    parameter int DIVISOR_BITS = 20,
    parameter int TAP_BITS = 4,
    parameter int STEPS = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     start,
    input  logic [DIVIDEND_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]  divisor,
    input  logic [TAP_BITS-1:0]      tap,
    output logic                     done,
    output logic [DIVIDEND_BITS-1:0] quotient,
    output logic [DIVISOR_BITS-1:0]  remainder,
    output logic [DIVISOR_BITS-1:0]  tap_remainder
);

    localparam int CYCLES = DIVIDEND_BITS / STEPS;
    localparam int COUNT_BITS = $clog2(CYCLES + 1);
    localparam int PARTIAL_BITS = DIVISOR_BITS + 1;
    localparam int INDEX_BITS = $clog2(DIVIDEND_BITS);
    localparam int MULTIPLES = 1 << (STEPS - 1);
    localparam int STEP_BITS = $clog2(STEPS + 1);
    localparam int LENGTH_BITS = $clog2(DIVIDEND_BITS + 1);

    logic                     running;
    logic [COUNT_BITS-1:0]    cycle_count;
    logic                     restoring;
    logic [PARTIAL_BITS-1:0]  multiple [MULTIPLES];
    logic [PARTIAL_BITS-1:0]  partial;
    logic [DIVIDEND_BITS-1:0] shift;
    logic [PARTIAL_BITS-1:0]  tap_partial;
    logic [DIVISOR_BITS-1:0]  remainder_restored;
    logic [COUNT_BITS-1:0]    tap_cycle;
    logic [STEP_BITS-1:0]     tap_step;
    logic [INDEX_BITS-1:0]    tap_index;
    logic [LENGTH_BITS-1:0]   dividend_length;
    logic [LENGTH_BITS-1:0]   divisor_length;
    logic [LENGTH_BITS:0]     skip_limit;
    logic [LENGTH_BITS:0]     skip_wanted;
    logic [LENGTH_BITS-1:0]   skip;

    logic [PARTIAL_BITS-1:0]  step_partial [STEPS+1];
    logic [STEPS-1:0]         quotient_bits;
    logic [DIVISOR_BITS-1:0]  restored;
    logic [PARTIAL_BITS-1:0]  tap_restored;

    // Several iterations a cycle
    // The recurrence is Algorithm 1 of A Suite of Division Algorithms for
    // Posit Arithmetic. Over t iterations its add or subtract choices sum to
    // an odd multiple m of D, so every outcome 2^t P + next bits -/+ m D is
    // formed from the registered P and the signs pick the path. That leaves
    // one adder and a short mux chain in the cycle. P stays within one
    // divisor of zero, so the low PARTIAL_BITS of each sum are exact.
    assign step_partial[0] = partial;

    for (genvar t = 1; t <= STEPS; t++) begin : g_step
        localparam int HALF = 1 << (t - 1);

        logic [PARTIAL_BITS-1:0] shifted;
        logic [PARTIAL_BITS-1:0] outcome [2 * HALF];
        logic [t-1:0]            choice;

        assign shifted = {partial[PARTIAL_BITS-1-t:0], shift[DIVIDEND_BITS-1 -: t]};

        // Form each outcome
        // Choice bits are the signs of P and of the iterations before t, P
        // in the top bit. A choice c gives m = 2^t - 1 - 2c.
        for (genvar k = 0; k < HALF; k++) begin : g_outcome
            assign outcome[k] = shifted - multiple[HALF - 1 - k];
            assign outcome[HALF + k] = shifted + multiple[k];
        end

        // Follow the signs
        for (genvar j = 0; j < t; j++) begin : g_choice
            assign choice[t-1-j] = step_partial[j][PARTIAL_BITS-1];
        end
        assign step_partial[t] = outcome[choice];
        assign quotient_bits[STEPS-t] = ~step_partial[t][PARTIAL_BITS-1];
    end

    // Restore negative remainders
    assign restoring = cycle_count == COUNT_BITS'(CYCLES);
    assign restored = partial[PARTIAL_BITS-1] ? DIVISOR_BITS'(partial + multiple[0]) : partial[DIVISOR_BITS-1:0];
    assign tap_restored = tap_partial[PARTIAL_BITS-1] ? tap_partial + multiple[0] : tap_partial;

    // Locate the tap iteration
    // The tap keeps the partial remainder that precedes the last `tap`
    // iterations, which is the remainder of dividend >> tap.
    assign tap_index = INDEX_BITS'(DIVIDEND_BITS - 1) - INDEX_BITS'(tap);

    // Skip the leading iterations
    // Dividend bits above the divisor's length, less one, are below the
    // divisor, so they are loaded as the partial remainder with zero
    // quotient bits and the count starts past them. Whole cycles only, and
    // never past the tap.
    function automatic logic [LENGTH_BITS-1:0] length_of(input logic [DIVIDEND_BITS-1:0] value);
        logic [LENGTH_BITS-1:0] length;
        length = '0;
        for (int i = 0; i < DIVIDEND_BITS; i++) begin
            if (value[i]) begin
                length = LENGTH_BITS'(i + 1);
            end
        end
        return length;
    endfunction

    assign dividend_length = length_of(dividend);
    assign divisor_length = length_of(DIVIDEND_BITS'(divisor));
    assign skip_wanted = (LENGTH_BITS + 1)'(DIVIDEND_BITS) - dividend_length + divisor_length - 1'b1;
    assign skip_limit = (LENGTH_BITS + 1)'(tap_index / INDEX_BITS'(STEPS)) * (LENGTH_BITS + 1)'(STEPS);

    always_comb begin
        if (dividend_length == '0 || divisor_length == '0 || skip_wanted >= skip_limit) begin
            skip = LENGTH_BITS'(skip_limit);
        end else begin
            skip = LENGTH_BITS'(skip_wanted / (LENGTH_BITS + 1)'(STEPS) * (LENGTH_BITS + 1)'(STEPS));
        end
    end

    // Sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            cycle_count <= '0;
            done <= 1'b0;
        end else begin
            done <= running && restoring;
            if (start) begin
                running <= 1'b1;
                cycle_count <= COUNT_BITS'(skip / LENGTH_BITS'(STEPS));
            end else if (running) begin
                running <= !restoring;
                cycle_count <= cycle_count + 1'b1;
            end
        end
    end

    // Datapath
    always_ff @(posedge clk) begin
        if (start) begin
            for (int j = 0; j < MULTIPLES; j++) begin
                multiple[j] <= PARTIAL_BITS'(divisor) * PARTIAL_BITS'(2 * j + 1);
            end
            partial <= PARTIAL_BITS'(dividend >> (LENGTH_BITS'(DIVIDEND_BITS) - skip));
            shift <= dividend << skip;
            tap_cycle <= COUNT_BITS'(tap_index / INDEX_BITS'(STEPS));
            tap_step <= STEP_BITS'(tap_index % INDEX_BITS'(STEPS));
        end else if (running && restoring) begin
            remainder_restored <= restored;
            tap_partial <= tap_restored;
        end else if (running) begin
            partial <= step_partial[STEPS];
            shift <= {shift[DIVIDEND_BITS-1-STEPS:0], quotient_bits};
            if (cycle_count == tap_cycle) begin
                tap_partial <= step_partial[tap_step + 1'b1];
            end
        end
    end

    assign quotient = shift;
    assign remainder = remainder_restored;
    assign tap_remainder = tap_partial[DIVISOR_BITS-1:0];

endmodule
