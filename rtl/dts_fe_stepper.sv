// Tiled address stepper

module dts_fe_stepper (
    input  logic        clk,
    input  logic        setup,
    input  logic [43:0] base,
    input  logic [19:0] pitch,
    input  logic [3:0]  tile_w,
    input  logic [3:0]  tile_h,
    input  logic [7:0]  tile_rows_mask,
    input  logic [27:0] start,
    input  logic        load,
    input  logic [7:0]  quotient,
    input  logic [19:0] remainder,
    input  logic [19:0] tap_remainder,
    input  logic        advance,
    output logic [43:0] addr
);

    // All offsets and addresses here count 16-byte beats, and tile_w is the
    // log2 of the tile width in beats.

    // Chunk constants
    logic [43:0] base_start;
    logic [3:0]  width_shift;
    logic [3:0]  height_shift;
    logic [7:0]  width_mask;
    logic [7:0]  height_mask;
    logic [19:0] column_last;
    logic [27:0] tile_row_step;

    // Coordinates of the next beat
    logic [19:0] column;
    logic [7:0]  row_in_tile;
    logic [43:0] row_base;
    logic [27:0] tile_offset;

    logic [27:0] start_rows;
    logic [27:0] tap_rows;
    logic        column_wrap;
    logic        row_wrap;
    logic [19:0] step_column;
    logic [7:0]  step_row;
    logic [19:0] offset_column;
    logic [7:0]  offset_row;
    logic [19:0] column_tiles;
    logic [27:0] tile_column;
    logic [27:0] tile_row;

    // Capture the descriptor at divide start
    // The tap remainder is the start >> tile_h modulo the pitch, so the rows
    // above the first beat's tile row span the start with its low tile_h
    // bits cleared, less that remainder shifted back. Base and start are
    // added here, and the remainder is taken off at load.
    assign start_rows = start & ~28'(tile_rows_mask);

    always_ff @(posedge clk) begin
        if (setup) begin
            base_start <= base + 44'(start_rows);
            width_shift <= tile_w;
            height_shift <= tile_h;
            width_mask <= 8'((9'd1 << tile_w) - 1'b1);
            height_mask <= tile_rows_mask;
            column_last <= pitch - 1'b1;
            tile_row_step <= 28'(pitch) << tile_h;
        end
    end

    assign tap_rows = 28'(tap_remainder) << height_shift;

    // Step by one beat
    assign column_wrap = column == column_last;
    assign row_wrap = row_in_tile == height_mask;
    assign step_column = column_wrap ? '0 : column + 1'b1;
    assign step_row = !column_wrap ? row_in_tile : row_wrap ? '0 : row_in_tile + 1'b1;

    // Place a beat in its tile
    // The three fields occupy disjoint bits, so they are merged with OR. The
    // offset is registered with the coordinates, which leaves one adder on
    // the address path.
    assign offset_column = load ? remainder : step_column;
    assign offset_row = load ? quotient & height_mask : step_row;
    assign column_tiles = offset_column & ~20'(width_mask);
    assign tile_column = 28'(column_tiles) << height_shift;
    assign tile_row = 28'(offset_row) << width_shift;

    always_ff @(posedge clk) begin
        if (load) begin
            row_base <= base_start - 44'(tap_rows);
        end else if (advance && column_wrap && row_wrap) begin
            row_base <= row_base + 44'(tile_row_step);
        end
        if (load || advance) begin
            column <= offset_column;
            row_in_tile <= offset_row;
            tile_offset <= tile_column | tile_row | 28'(offset_column & 20'(width_mask));
        end
    end

    assign addr = row_base + 44'(tile_offset);

endmodule
