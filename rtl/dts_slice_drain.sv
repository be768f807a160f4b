// Slice drain engine and AXI write master

module dts_slice_drain
    import dts_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    // Selected drains, in drain number order
    input  logic                      push,
    input  logic [SLOT_BITS-1:0]      push_slot,
    input  logic [LINE_ADDR_BITS-1:0] push_tag,
    input  logic [63:0]               push_bytes,
    input  logic [LANES-1:0]          push_marks,
    input  logic                      push_cleared,
    input  logic                      push_reserved,
    output logic                      space,

    // Bank reads
    output logic [1:0]                read_request,
    output logic [7:0]                read_row0,
    output logic [7:0]                read_row1,
    input  logic [1:0]                read_grant,
    input  logic [255:0]              bank_rdata,

    // Slot release, with a regfile clear unless S3 has already cleared it
    output logic                      clear_valid,
    output logic                      clear_write,
    output logic                      clear_urgent,
    output logic [SLOT_BITS-1:0]      clear_slot,
    output logic [63:0]               clear_bytes,
    input  logic                      clear_done,

    // Write log for the responses
    output logic                      log_write,
    output logic [5:0]                log_index,
    output logic [LANES-1:0]          log_marks,
    input  logic [7:0]                response_count,

    // AXI write address and data
    output logic                      m_axi_awvalid,
    input  logic                      m_axi_awready,
    output logic [39:0]               m_axi_awaddr,
    output logic                      m_axi_wvalid,
    input  logic                      m_axi_wready,
    output logic [255:0]              m_axi_wdata,
    output logic [31:0]               m_axi_wstrb,
    output logic                      m_axi_wlast
);

    localparam int QUEUE_DEPTH = 4;
    localparam int QUEUE_BITS = 2;
    localparam int CLEAR_WAIT = 2;

    // Drain queue
    logic [QUEUE_BITS:0]        write_ptr;
    logic [QUEUE_BITS:0]        address_ptr;
    logic [QUEUE_BITS:0]        read_ptr;
    logic [SLOT_BITS-1:0]       queue_slot [QUEUE_DEPTH];
    logic [LINE_ADDR_BITS-1:0]  queue_tag [QUEUE_DEPTH];
    logic [63:0]                queue_bytes [QUEUE_DEPTH];
    logic [LANES-1:0]           queue_marks [QUEUE_DEPTH];
    logic                       queue_cleared [QUEUE_DEPTH];
    logic [QUEUE_BITS:0]        address_used;
    logic [QUEUE_BITS:0]        read_used;
    logic [QUEUE_BITS:0]        queue_used;

    // Address channel
    logic [7:0]                 issue_count;
    logic [7:0]                 in_flight;
    logic [6:0]                 address_ahead;
    logic                       address_take;
    logic                       address_done;
    logic                       address_open;
    logic                       skid_valid;
    logic [39:0]                skid_addr;
    logic [39:0]                take_addr;

    // Read engine
    logic                       engine_active;
    logic [SLOT_BITS-1:0]       engine_slot;
    logic [63:0]                engine_bytes;
    logic                       engine_cleared;
    logic [3:0]                 engine_pending;
    logic [1:0]                 row0_open;
    logic [1:0]                 row1_open;
    logic [1:0]                 read_half;
    logic [3:0]                 granted;
    logic                       engine_finish;
    logic                       engine_take;
    logic [1:0]                 capture_valid;
    logic [1:0]                 capture_half;
    logic [1:0]                 clear_age;

    // Line buffer, one entry for each granule
    logic [127:0]               buffer_data [4];
    logic [15:0]                buffer_strb [4];
    logic [3:0]                 buffer_used;
    logic [3:0]                 buffer_ready;

    // Data channel
    logic                       write_half;
    logic                       half_ready;
    logic                       data_load;

    // Store selected drains
    // The free entry is written every cycle and only push moves the pointer,
    // so the late selection result stays off the entry enables.
    always_ff @(posedge clk) begin
        if (queue_used != 3'(QUEUE_DEPTH)) begin
            queue_slot[write_ptr[QUEUE_BITS-1:0]] <= push_slot;
            queue_tag[write_ptr[QUEUE_BITS-1:0]] <= push_tag;
            queue_bytes[write_ptr[QUEUE_BITS-1:0]] <= push_bytes;
            queue_marks[write_ptr[QUEUE_BITS-1:0]] <= push_marks;
            queue_cleared[write_ptr[QUEUE_BITS-1:0]] <= push_cleared;
        end
    end

    // Count the queue from its older reader
    // A drain scan reserves its entry one cycle ahead of the push.
    assign address_used = write_ptr - address_ptr;
    assign read_used = write_ptr - read_ptr;
    assign queue_used = (address_used > read_used) ? address_used : read_used;
    assign space = ({1'b0, queue_used} + {3'b0, push_reserved}) < 4'(QUEUE_DEPTH);

    // Issue addresses in drain order
    // At most 64 writes are issued and not yet answered. An address is taken
    // whenever the skid register is empty, so m_axi_awready reaches only the
    // output and skid registers and never the write log or the counters.
    assign in_flight = issue_count - response_count;
    assign address_take = (address_ptr != write_ptr) && !skid_valid && (in_flight < 8'd64);
    assign address_done = m_axi_awvalid && m_axi_awready;
    assign address_open = !m_axi_awvalid || m_axi_awready;

    assign log_write = address_take;
    assign log_index = issue_count[5:0];
    assign log_marks = queue_marks[address_ptr[QUEUE_BITS-1:0]];

    assign take_addr = {queue_tag[address_ptr[QUEUE_BITS-1:0]], 6'b0};

    // Load the output register, older address first
    always_ff @(posedge clk) begin
        if (address_open) begin
            m_axi_awaddr <= skid_valid ? skid_addr : take_addr;
        end
        if (address_take) begin
            skid_addr <= take_addr;
        end
    end

    // Pick one granule for each pair, row 0 first
    always_comb begin
        for (int pair = 0; pair < 2; pair++) begin
            row0_open[pair] = engine_pending[pair] && !buffer_used[pair];
            row1_open[pair] = engine_pending[pair + 2] && !buffer_used[pair + 2];
            read_request[pair] = engine_active && (row0_open[pair] || row1_open[pair]);
            read_half[pair] = !row0_open[pair];
        end
    end

    always_comb begin
        granted = '0;
        for (int pair = 0; pair < 2; pair++) begin
            if (read_grant[pair]) begin
                granted[pair + 2 * read_half[pair]] = 1'b1;
            end
        end
    end

    assign read_row0 = {engine_slot, read_half[0]};
    assign read_row1 = {engine_slot, read_half[1]};

    // Hand a finished drain to the clear and take the next one
    assign engine_finish = engine_active && ((engine_pending & ~granted) == 4'b0) && (!clear_valid || clear_done);
    assign engine_take = (!engine_active || engine_finish) && (read_ptr != write_ptr);

    // A clear waits a few cycles for a cycle with S3 empty before it takes the
    // regfile port from a beat, because each such take stalls S1 to S3.
    assign clear_urgent = clear_age == 2'(CLEAR_WAIT);

    always_ff @(posedge clk) begin
        if (engine_take) begin
            engine_slot <= queue_slot[read_ptr[QUEUE_BITS-1:0]];
            engine_bytes <= queue_bytes[read_ptr[QUEUE_BITS-1:0]];
            engine_cleared <= queue_cleared[read_ptr[QUEUE_BITS-1:0]];
        end
        if (engine_finish) begin
            clear_slot <= engine_slot;
            clear_bytes <= engine_bytes;
            clear_write <= !engine_cleared;
        end
    end

    // Fill the line buffer
    // Strobes go in when the read is granted and data one cycle later, straight
    // from the macro outputs.
    always_ff @(posedge clk) begin
        for (int granule = 0; granule < 4; granule++) begin
            if (granted[granule]) begin
                buffer_strb[granule] <= engine_bytes[16*granule +: 16];
            end
        end
        for (int pair = 0; pair < 2; pair++) begin
            if (capture_valid[pair]) begin
                buffer_data[pair + 2 * capture_half[pair]] <= bank_rdata[128*pair +: 128];
            end
        end
    end

    // Load one W beat from a full buffer half
    // The first beat of a burst waits until its address has been accepted.
    assign half_ready = write_half ? (buffer_ready[2] && buffer_ready[3]) : (buffer_ready[0] && buffer_ready[1]);
    assign data_load = (!m_axi_wvalid || m_axi_wready) && half_ready && (write_half || address_ahead != 7'd0);

    always_ff @(posedge clk) begin
        if (data_load) begin
            m_axi_wdata <= write_half ? {buffer_data[3], buffer_data[2]} : {buffer_data[1], buffer_data[0]};
            m_axi_wstrb <= write_half ? {buffer_strb[3], buffer_strb[2]} : {buffer_strb[1], buffer_strb[0]};
        end
    end

    // Control state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= '0;
            address_ptr <= '0;
            read_ptr <= '0;
            issue_count <= '0;
            address_ahead <= '0;
            m_axi_awvalid <= 1'b0;
            skid_valid <= 1'b0;
            engine_active <= 1'b0;
            engine_pending <= '0;
            capture_valid <= '0;
            capture_half <= '0;
            clear_valid <= 1'b0;
            clear_age <= '0;
            buffer_used <= '0;
            buffer_ready <= '0;
            write_half <= 1'b0;
            m_axi_wvalid <= 1'b0;
            m_axi_wlast <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end

            // Address channel
            if (address_take) begin
                address_ptr <= address_ptr + 1'b1;
                issue_count <= issue_count + 1'b1;
            end
            if (address_open) begin
                m_axi_awvalid <= skid_valid || address_take;
            end
            skid_valid <= (skid_valid || address_take) && !address_open;
            address_ahead <= address_ahead + 7'(address_done) - 7'(data_load && !write_half);

            // Read engine
            if (engine_take) begin
                read_ptr <= read_ptr + 1'b1;
                engine_active <= 1'b1;
                engine_pending <= 4'b1111;
            end else begin
                if (engine_finish) begin
                    engine_active <= 1'b0;
                end
                engine_pending <= engine_pending & ~granted;
            end
            capture_valid <= read_grant;
            capture_half <= read_half;

            // Clear register
            if (engine_finish) begin
                clear_valid <= 1'b1;
                clear_age <= '0;
            end else if (clear_done) begin
                clear_valid <= 1'b0;
            end else if (clear_valid && !clear_urgent) begin
                clear_age <= clear_age + 1'b1;
            end

            // Line buffer flags
            for (int granule = 0; granule < 4; granule++) begin
                if (granted[granule]) begin
                    buffer_used[granule] <= 1'b1;
                end else if (data_load && (granule / 2 == int'(write_half))) begin
                    buffer_used[granule] <= 1'b0;
                end
            end
            for (int granule = 0; granule < 4; granule++) begin
                if (capture_valid[granule % 2] && (granule / 2 == int'(capture_half[granule % 2]))) begin
                    buffer_ready[granule] <= 1'b1;
                end else if (data_load && (granule / 2 == int'(write_half))) begin
                    buffer_ready[granule] <= 1'b0;
                end
            end

            // Data channel
            if (data_load) begin
                m_axi_wvalid <= 1'b1;
                m_axi_wlast <= write_half;
                write_half <= !write_half;
            end else if (m_axi_wready) begin
                m_axi_wvalid <= 1'b0;
            end
        end
    end

endmodule
