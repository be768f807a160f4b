// Lane translation stage (L2)

module dts_lane_xlate (
    input  logic         clk,
    input  logic         rst_n,

    // virtual beats from the front-end
    input  logic         va_valid,
    output logic         va_ready,
    input  logic         va_fence,
    input  logic [15:0]  va_seq,
    input  logic [15:4]  va_offset,
    input  logic [31:0]  va_vpn_next,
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

    // Skid entry in front of the stage
    logic         skid_valid;
    logic         skid_fence;
    logic [15:4]  skid_offset;
    logic [15:0]  skid_strb;
    logic [127:0] skid_data;
    logic         skid_dfault;

    // Beat offered to the stage
    logic         in_valid;
    logic         in_fence;
    logic [15:4]  in_offset;
    logic [15:0]  in_strb;
    logic [127:0] in_data;
    logic         in_dfault;
    logic [127:0] va_payload;
    logic [31:0]  offer_vpn;

    logic         flush_pending;
    logic         flush_send;
    logic         stage_leave;
    logic         stage_open;
    logic         load;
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

    assign lookup_vpn = offer_vpn;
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
    assign stage_open = !flush_pending && (!stage_valid || stage_leave);

    // Accept while the skid entry is free
    // The ready comes from a flop, so the L3 credit check ends at L2 instead of
    // running on into the front-end's FIFO pop.
    assign va_ready = !skid_valid;

    // Fold the fence sequence number into the data
    assign va_payload[127:17] = va_data[127:17];
    assign va_payload[16] = !va_fence && va_data[16];
    assign va_payload[15:0] = va_fence ? va_seq : va_data[15:0];

    // Offer the held beat first
    assign in_valid = skid_valid || va_valid;
    assign in_fence = skid_valid ? skid_fence : va_fence;
    assign in_offset = skid_valid ? skid_offset : va_offset;
    assign in_strb = skid_valid ? skid_strb : va_strb;
    assign in_data = skid_valid ? skid_data : va_payload;
    assign in_dfault = skid_valid ? skid_dfault : va_dfault;
    assign load = in_valid && stage_open;

    // Hold a beat that the stage cannot take
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= in_valid && !stage_open;
        end
    end

    // Keep the page number of the beat offered next cycle
    // This copy equals the offered beat's page whenever in_valid is high. It
    // keeps the skid select out of the TLB lookup, which the select lengthened
    // by about 250 ps at placement.
    always_ff @(posedge clk) begin
        if (!(in_valid && !stage_open)) begin
            offer_vpn <= va_vpn_next;
        end
    end

    // Capture every beat offered while the entry is free, so that the wide
    // enable does not wait for the late stage_open.
    always_ff @(posedge clk) begin
        if (va_valid && !skid_valid) begin
            skid_fence <= va_fence;
            skid_offset <= va_offset;
            skid_strb <= va_strb;
            skid_data <= va_payload;
            skid_dfault <= va_dfault;
        end
    end

    // Classify the beat entering the stage
    // The page check is made on entry to the stage, not to the skid entry,
    // because a fault resolved for the beat ahead must also drop this one.
    assign fault_page_hit = fault_page_valid && (offer_vpn == fault_page);
    assign drop_dfault = !in_fence && in_dfault;
    assign drop_tfault = !in_fence && !in_dfault && fault_page_hit;
    assign keep = load && !drop_dfault && !drop_tfault;
    assign resolve_fault = miss_valid && miss_resolve && fill_fault;

    // Load and release the stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_miss <= 1'b0;
        end else if (load) begin
            stage_valid <= keep;
            stage_miss <= keep && !in_fence && !lookup_hit;
        end else if (stage_leave) begin
            stage_valid <= 1'b0;
        end else if (miss_valid && miss_resolve) begin
            stage_valid <= !fill_fault;
            stage_miss <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            stage_fence <= in_fence;
            stage_vpn <= offer_vpn;
            stage_offset <= in_offset;
            stage_slice <= dts_pkg::slice_of({26'd0, in_offset[13:6]});
            stage_ppn <= lookup_ppn;
            stage_strb <= in_strb;
            stage_data <= in_data;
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
        end else if (load && in_fence) begin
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
    // A beat loaded in the cycle that the fence leaves belongs to the next
    // chunk, so its flag survives the clear.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tfault <= 1'b0;
            dfault <= 1'b0;
        end else begin
            tfault <= (tfault && !fence_leave) || (load && drop_tfault) || resolve_fault;
            dfault <= (dfault && !fence_leave) || (load && drop_dfault);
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
