// Shared sizes and field layouts

package dts_pkg;

    // Scoreboard depth, 128 or 256 only
    localparam int SB_DEPTH = 128;
    localparam int SB_INDEX_BITS = $clog2(SB_DEPTH);

    localparam int LANES = 4;
    localparam int SLICES = 4;
    localparam int SEQ_BITS = 16;

    // Lane FIFO at the top and input queue in each slice
    localparam int LANE_FIFO_DEPTH = 8;
    localparam int SLICE_QUEUE_DEPTH = 8;

    // Addresses
    localparam int VA_BITS = 48;
    localparam int PA_BITS = 40;
    localparam int VPN_BITS = 32;
    localparam int PPN_BITS = 24;
    localparam int LINE_ADDR_BITS = 34;
    localparam int SLOTS = 128;
    localparam int SLOT_BITS = 7;

    // Header beat fields
    localparam int HDR_OFFSET_LSB = 0;
    localparam int HDR_OFFSET_BITS = 32;
    localparam int HDR_LENGTH_LSB = 32;
    localparam int HDR_LENGTH_BITS = 17;
    localparam int HDR_RESOURCE_LSB = 56;
    localparam int HDR_RESOURCE_BITS = 6;

    // Descriptor fields
    localparam int DESC_BASE_LSB = 0;
    localparam int DESC_PITCH_LSB = 48;
    localparam int DESC_PITCH_BITS = 24;
    localparam int DESC_TILE_W_LSB = 72;
    localparam int DESC_TILE_H_LSB = 76;
    localparam int DESC_VALID_BIT = 80;

    // Completion record fields
    localparam int REC_SEQ_LSB = 0;
    localparam int REC_RESOURCE_LSB = 16;
    localparam int REC_LANE_LSB = 22;
    localparam int REC_TFAULT_BIT = 24;
    localparam int REC_DFAULT_BIT = 25;
    localparam int REC_WERROR_BIT = 26;
    localparam int REC_LENGTH_LSB = 32;

    // Fence payload on the lane bus data field
    localparam int FENCE_FLUSH_BIT = 16;

    // Slice select from a physical line address (PA[39:6])
    function automatic logic [1:0] slice_of(input logic [LINE_ADDR_BITS-1:0] line_addr);
        return line_addr[1:0] ^ line_addr[3:2] ^ line_addr[5:4] ^ line_addr[7:6];
    endfunction

    // Slot index within a slice, PA[14:8] ^ PA[21:15]
    function automatic logic [SLOT_BITS-1:0] slot_of(input logic [LINE_ADDR_BITS-1:0] line_addr);
        return line_addr[8:2] ^ line_addr[15:9];
    endfunction

endpackage
