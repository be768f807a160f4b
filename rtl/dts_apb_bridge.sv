// APB registers and command crossing

module dts_apb_bridge (
    // APB side
    input  logic         pclk,
    input  logic         presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // core side
    input  logic         clk,
    input  logic         rst_n,
    output logic         dw_valid,
    output logic [5:0]   dw_index,
    output logic [255:0] dw_data,
    input  logic         dw_done,
    output logic         inv_valid,
    output logic [5:0]   inv_index,
    output logic         flush_start,
    input  logic         flush_done
);

    localparam logic [31:0] ID_VALUE = 32'h4F44_5453;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_COMMAND = 12'h008;

    typedef enum logic [2:0] {
        CORE_IDLE,
        CORE_WRITE,
        CORE_FLUSH,
        CORE_FINISH,
        CORE_ACK
    } core_state_t;

    // APB domain
    logic              apb_rst_n;
    logic              ack_sync;
    logic              core_ready;
    logic              core_ready_seen;

    logic              setup;
    logic              access;
    logic              access_valid;
    logic              access_write;
    logic              select_id;
    logic              select_status;
    logic              select_command;
    logic              select_desc;
    logic              select_unmapped;
    logic [2:0]        desc_select;
    logic              command_commit;
    logic              command_flush;
    logic [5:0]        command_entry;
    logic              ready_at_setup;
    logic [31:0]       read_value;
    logic              error_command;
    logic              error_desc;
    logic              write_desc;
    logic              start;

    logic [7:0][31:0]  staging;
    logic              busy;
    logic              request;
    logic              aborted;
    logic              held_flush;
    logic [5:0]        held_entry;

    // core domain
    logic              request_sync;
    logic              apb_up;
    logic              core_ready_echo;
    core_state_t       state;
    logic              ack;
    logic              armed;
    logic              orphan;
    logic              down_pending;
    logic              core_side_ready;

    // Synchronize the APB reset
    dts_reset_sync u_apb_reset_sync (
        .clk    (pclk),
        .arst_n (presetn),
        .rst_n  (apb_rst_n)
    );

    // Bring core state into pclk
    dts_sync u_core_ready_sync (
        .clk (pclk),
        .d   (core_side_ready),
        .q   (core_ready)
    );

    dts_sync u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    // Bring APB state into clk
    dts_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    dts_sync u_apb_up_sync (
        .clk (clk),
        .d   (apb_rst_n),
        .q   (apb_up)
    );

    dts_sync u_echo_sync (
        .clk (clk),
        .d   (core_ready),
        .q   (core_ready_echo)
    );

    // Hide core readiness while the APB side is in reset
    // The synchronizers from the core have no reset, so for a few pclk edges
    // after presetn falls they still carry the core's state from before it. A
    // COMMAND write in the first cycle after release would then be accepted
    // and dropped by the request side's reset. The acknowledge is read only out
    // of reset, and it falls within three clk cycles of presetn, two pclk
    // edges before apb_rst_n can rise.
    assign core_ready_seen = core_ready && apb_rst_n;

    assign apb_pready = 1'b1;

    // Decode the address in the setup phase
    // Every response is taken from flops so that no path runs from an APB
    // input straight to an APB output.
    assign setup = apb_psel && !apb_penable;
    assign access = access_valid && apb_psel && apb_penable;

    always_comb begin
        read_value = '0;
        if (apb_paddr == ADDR_ID) begin
            read_value = ID_VALUE;
        end else if (apb_paddr == ADDR_STATUS) begin
            read_value = {29'd0, aborted, core_ready_seen, busy};
        end else if (apb_paddr[11:5] == 7'd1 && apb_paddr[1:0] == 2'd0) begin
            read_value = staging[apb_paddr[4:2]];
        end
    end

    always_ff @(posedge pclk) begin
        access_valid <= setup;
        apb_prdata <= (setup && !apb_pwrite) ? read_value : 32'd0;
        if (setup) begin
            access_write <= apb_pwrite;
            select_id <= (apb_paddr == ADDR_ID);
            select_status <= (apb_paddr == ADDR_STATUS);
            select_command <= (apb_paddr == ADDR_COMMAND);
            select_desc <= (apb_paddr[11:5] == 7'd1) && (apb_paddr[1:0] == 2'd0);
            desc_select <= apb_paddr[4:2];
            command_commit <= apb_pwdata[0] && !apb_pwdata[1];
            command_flush <= apb_pwdata[1] && !apb_pwdata[0];
            command_entry <= apb_pwdata[13:8];
            ready_at_setup <= core_ready_seen;
        end
    end

    assign select_unmapped = !select_id && !select_status && !select_command && !select_desc;

    // Check the access against BUSY and CORE_READY
    // CORE_READY is taken at the setup edge, where a STATUS read takes it, so
    // that a command and a read in the same cycle see the same state.
    assign error_command = access_write && select_command && (!(command_commit || command_flush) || busy || !ready_at_setup);
    assign error_desc = access_write && select_desc && busy;
    assign apb_pslverr = access_valid && (select_unmapped || error_command || error_desc);

    assign write_desc = access && access_write && select_desc && !busy;
    assign start = access && access_write && select_command && (command_commit || command_flush) && !busy && ready_at_setup;

    // Write the staging register
    // It has no reset on purpose, so that an APB reset alone never changes a
    // descriptor that the core may be sampling.
    always_ff @(posedge pclk) begin
        if (write_desc) begin
            staging[desc_select] <= apb_pwdata;
        end
    end

    // Run the request side of the handshake
    // A core reset seen while the request is still up cancels the command.
    always_ff @(posedge pclk) begin
        if (!apb_rst_n) begin
            busy <= 1'b0;
            request <= 1'b0;
            aborted <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                request <= 1'b1;
                aborted <= 1'b0;
            end else if (busy && request && ack_sync) begin
                request <= 1'b0;
            end else if (busy && request && !core_ready) begin
                request <= 1'b0;
                busy <= 1'b0;
                aborted <= 1'b1;
            end else if (busy && !request && !ack_sync) begin
                busy <= 1'b0;
            end
        end
    end

    // Hold the command for the core
    // These flops have no reset either, because the core may still take the
    // request for a few clk cycles after an APB reset begins.
    always_ff @(posedge pclk) begin
        if (start) begin
            held_flush <= command_flush;
            held_entry <= command_entry;
        end
    end

    // Report core readiness to the APB side
    // After a core reset the ready flag stays low until the APB side has seen
    // it low, because a reset of a few clk cycles can fall between two pclk
    // edges and the APB side would then never cancel its command.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            down_pending <= 1'b1;
            core_side_ready <= 1'b0;
        end else begin
            if (!core_ready_echo) begin
                down_pending <= 1'b0;
            end
            core_side_ready <= !down_pending && apb_up;
        end
    end

    // Carry out commands in the core
    // A command is taken only on a request that rose while the acknowledge was
    // low (armed), never on one left high across a core reset. A command whose
    // APB side is reset meanwhile finishes its core work without acknowledge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CORE_IDLE;
            ack <= 1'b0;
            armed <= 1'b0;
            orphan <= 1'b0;
            dw_valid <= 1'b0;
            inv_valid <= 1'b0;
            flush_start <= 1'b0;
        end else begin
            dw_valid <= 1'b0;
            inv_valid <= 1'b0;
            flush_start <= 1'b0;

            if (!request_sync) begin
                armed <= 1'b1;
            end

            if (!apb_up && (state == CORE_WRITE || state == CORE_FLUSH || state == CORE_FINISH)) begin
                orphan <= 1'b1;
            end

            case (state)
                CORE_IDLE: begin
                    if (armed && request_sync && apb_up) begin
                        armed <= 1'b0;
                        orphan <= 1'b0;
                        if (held_flush) begin
                            flush_start <= 1'b1;
                            state <= CORE_FLUSH;
                        end else begin
                            dw_valid <= 1'b1;
                            state <= CORE_WRITE;
                        end
                    end
                end
                CORE_WRITE: begin
                    if (dw_done) begin
                        inv_valid <= 1'b1;
                        state <= CORE_FINISH;
                    end
                end
                CORE_FLUSH: begin
                    if (flush_done) begin
                        state <= CORE_FINISH;
                    end
                end
                CORE_FINISH: begin
                    if (orphan || !apb_up) begin
                        state <= CORE_IDLE;
                    end else begin
                        ack <= 1'b1;
                        state <= CORE_ACK;
                    end
                end
                CORE_ACK: begin
                    if (!request_sync || !apb_up) begin
                        ack <= 1'b0;
                        state <= CORE_IDLE;
                    end
                end
                default: begin
                    state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Sample the command once, on acceptance
    always_ff @(posedge clk) begin
        if (state == CORE_IDLE && armed && request_sync && apb_up && !held_flush) begin
            dw_index <= held_entry;
            dw_data <= staging;
        end
    end

    assign inv_index = dw_index;

endmodule
