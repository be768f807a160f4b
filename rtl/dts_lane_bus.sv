// Lane bus stage (L3)

module dts_lane_bus (
    input  logic         clk,
    input  logic         rst_n,

    // physical beats from the translation stage
    input  logic         pa_valid,
    output logic         pa_ready,
    input  logic         pa_fence,
    input  logic [39:4]  pa_addr,
    input  logic [1:0]   pa_slice,
    input  logic [15:0]  pa_strb,
    input  logic [127:0] pa_data,

    // queue credits of this lane, one bit per slice
    input  logic [3:0]   credit_return,

    // lane bus to all four slices
    output logic [3:0]   lb_valid,
    output logic         lb_fence,
    output logic [33:0]  lb_addr,
    output logic [1:0]   lb_gran,
    output logic [15:0]  lb_strb,
    output logic [127:0] lb_data
);

    logic [3:0][3:0] credit;
    logic [3:0]      credit_nonzero;
    logic [1:0]      slice;
    logic [3:0]      target;
    logic            send;

    // Select the slice and check its credit
    // The slice hash uses PA[13:6], which lies inside the page offset, so L2
    // registers it from the virtual address and the credit check starts at a
    // flop.
    assign slice = pa_slice;

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            credit_nonzero[index] = (credit[index] != 4'd0);
        end
    end

    assign pa_ready = pa_fence ? (&credit_nonzero) : credit_nonzero[slice];
    assign send = pa_valid && pa_ready;
    assign target = pa_fence ? 4'b1111 : (4'b0001 << slice);

    // Count queue credits per slice
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int index = 0; index < 4; index++) begin
                credit[index] <= 4'(dts_pkg::SLICE_QUEUE_DEPTH);
            end
        end else begin
            for (int index = 0; index < 4; index++) begin
                credit[index] <= credit[index] + {3'd0, credit_return[index]} - {3'd0, send && target[index]};
            end
        end
    end

    // Drive the lane bus register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lb_valid <= '0;
            lb_fence <= 1'b0;
        end else begin
            lb_valid <= send ? target : 4'b0000;
            if (send) begin
                lb_fence <= pa_fence;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            lb_addr <= pa_addr[39:6];
            lb_gran <= pa_addr[5:4];
            lb_strb <= pa_strb;
            lb_data <= pa_data;
        end
    end

endmodule
