// Lane translation stage (L2)

module dts_lane_xlate (
    input  logic         clk,
    input  logic         rst_n,

    // virtual beats from the front-end
    input  logic         va_valid,
    output logic         va_ready,
    input  logic         va_fence,
    input  logic [15:0]  va_seq,
    input  logic [47:4]  va_addr,
    input  logic [15:0]  va_strb,
    input  logic [127:0] va_data,
    input  logic         va_dfault,

    // TLB lookup port
    output logic [31:0]  lookup_vpn,
    input  logic         lookup_hit,
    input  logic [23:0]  lookup_ppn,

    // refill wait
    output logic         miss_valid,
    output logic [31:0]  miss_vpn,
    input  logic         miss_resolve,
    input  logic         fill_fault,
    input  logic [23:0]  fill_ppn,

    // flush fence request
    input  logic         flush_start,

    // physical beats to the lane bus
    output logic         pa_valid,
    input  logic         pa_ready,
    output logic         pa_fence,
    output logic [39:4]  pa_addr,
    output logic [1:0]   pa_slice,
    output logic [15:0]  pa_strb,
    output logic [127:0] pa_data,

    // chunk status to the scoreboard
    output logic         st_valid,
    output logic [15:0]  st_seq,
    output logic [1:0]   st_flags
);

    // L2 register
    logic         stage_valid;
    logic         stage_fence;
    logic         stage_miss;
    logic [31:0]  stage_vpn;
    logic [11:0]  stage_offset;
    logic [1:0]   stage_slice;
    logic [23:0]  stage_ppn;
    logic [15:0]  stage_strb;
    logic [127:0] stage_data;

    logic         flush_pending;
    logic         flush_send;
    logic         stage_leave;
    logic         take;
    logic         fence_leave;

    logic         fault_page_valid;
    logic [31:0]  fault_page;
    logic         fault_page_hit;
    logic         tfault;
    logic         dfault;

    logic         drop_dfault;
    logic         drop_tfault;
    logic         keep;
    logic         resolve_fault;

    assign lookup_vpn = va_addr[47:16];
    assign miss_valid = stage_valid && stage_miss;
    assign miss_vpn = stage_vpn;

    // Choose what goes to the lane bus
    // A flush fence waits for a translated beat or chunk fence in the stage, but
    // overtakes a beat still waiting for its refill, which is then translated
    // with mappings from after the flush.
    assign flush_send = flush_pending && (!stage_valid || stage_miss);
    assign pa_valid = flush_send || (stage_valid && !stage_miss);
    assign pa_fence = flush_send || stage_fence;
    assign pa_addr = {stage_ppn, stage_offset};
    assign pa_slice = stage_slice;
    assign pa_strb = stage_strb;
    assign pa_data[127:17] = stage_data[127:17];
    assign pa_data[16] = flush_send || stage_data[16];
    assign pa_data[15:0] = flush_send ? 16'd0 : stage_data[15:0];

    assign stage_leave = stage_valid && !stage_miss && !flush_send && pa_ready;
    assign fence_leave = stage_leave && stage_fence;
    assign va_ready = !flush_pending && (!stage_valid || stage_leave);
    assign take = va_valid && va_ready;

    // Classify the incoming beat
    assign fault_page_hit = fault_page_valid && (va_addr[47:16] == fault_page);
    assign drop_dfault = !va_fence && va_dfault;
    assign drop_tfault = !va_fence && !va_dfault && fault_page_hit;
    assign keep = take && !drop_dfault && !drop_tfault;
    assign resolve_fault = miss_valid && miss_resolve && fill_fault;

    // Load and release the stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_miss <= 1'b0;
        end else if (take) begin
            stage_valid <= keep;
            stage_miss <= keep && !va_fence && !lookup_hit;
        end else if (stage_leave) begin
            stage_valid <= 1'b0;
        end else if (miss_valid && miss_resolve) begin
            stage_valid <= !fill_fault;
            stage_miss <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            stage_fence <= va_fence;
            stage_vpn <= va_addr[47:16];
            stage_offset <= va_addr[15:4];
            stage_slice <= dts_pkg::slice_of({26'd0, va_addr[13:6]});
            stage_ppn <= lookup_ppn;
            stage_strb <= va_strb;
            stage_data[127:17] <= va_data[127:17];
            stage_data[16] <= !va_fence && va_data[16];
            stage_data[15:0] <= va_fence ? va_seq : va_data[15:0];
        end else if (miss_valid && miss_resolve) begin
            stage_ppn <= fill_ppn;
        end
    end

    // Track the flush fence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else if (flush_start) begin
            flush_pending <= 1'b1;
        end else if (flush_send && pa_ready) begin
            flush_pending <= 1'b0;
        end
    end

    // Hold the faulted page for the rest of the chunk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fault_page_valid <= 1'b0;
        end else if (take && va_fence) begin
            fault_page_valid <= 1'b0;
        end else if (resolve_fault) begin
            fault_page_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (resolve_fault) begin
            fault_page <= stage_vpn;
        end
    end

    // Collect chunk flags
    // A beat taken in the cycle that the fence leaves belongs to the next
    // chunk, so its flag survives the clear.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tfault <= 1'b0;
            dfault <= 1'b0;
        end else begin
            tfault <= (tfault && !fence_leave) || (take && drop_tfault) || resolve_fault;
            dfault <= (dfault && !fence_leave) || (take && drop_dfault);
        end
    end

    // Report flags as the fence leaves
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_valid <= 1'b0;
        end else begin
            st_valid <= fence_leave && (tfault || dfault);
        end
    end

    always_ff @(posedge clk) begin
        if (fence_leave) begin
            st_seq <= stage_data[15:0];
            st_flags <= {dfault, tfault};
        end
    end

endmodule
