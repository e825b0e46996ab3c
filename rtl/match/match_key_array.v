// ----------------------------------------------------------------------------
// match_key_array.v  Posted-receive key banks and row compare
// ----------------------------------------------------------------------------

// Position p of a context sits in bank p[7:0], row {context, p[8]}. The row
// address, write address, write data and header key are each split over
// register copies so that no copy drives more than a few hundred loads.
// A compactor move writes the new position and clears the valid flag of the
// old one at the same edge, so the flag RAM of the old position's bank takes
// its own row half. The two positions are never in one bank.

module match_key_array #(
    parameter BANKS = 256
) (
    input  wire             clk,

    // Row read for the next cycle: in an odd cycle row 0 of the request or
    // probe issued next, in an even cycle row 1 of the one just issued. Each
    // register copy selects for itself, so only the select signals cross
    // the array.
    input  wire             read_odd,
    input  wire             read_request,
    input  wire [2:0]       read_request_context,
    input  wire [2:0]       read_probe_context,
    input  wire [2:0]       read_issue_context,

    // Header key, loaded at the edge after header_load_early and held for
    // both rows of one scan. Each copy registers its own load enable.
    input  wire             header_load_early,
    input  wire [15:0]      header_source,
    input  wire [15:0]      header_tag,
    input  wire             header_force,
    input  wire             header_hole,

    // In-flight pick in the row read this cycle
    input  wire [15:0]      hit_high,
    input  wire [15:0]      hit_low,

    // Match bits of this row and the previous row
    output reg  [BANKS-1:0] match_all,
    output reg  [BANKS-1:0] match_all_previous,

    // Row write, values for the next cycle. The bank indexes are decoded
    // after their registers, so the write path into them stays short.
    input  wire [3:0]       write_row,
    input  wire [31:0]      write_key,
    input  wire [2:0]       write_flags,
    input  wire [7:0]       write_bank,
    input  wire             write_key_enable,
    input  wire             write_flag_enable,
    input  wire [7:0]       write_old_bank,
    input  wire             write_old_enable,
    input  wire             write_old_half,
    input  wire             write_all_flags
);

    localparam ROW_COPIES    = 32;
    localparam HEADER_COPIES = 16;
    localparam DATA_COPIES   = 8;

    // ========================================================================
    // Register copies
    // ========================================================================

    wire [3:0]  read_row_copy    [0:ROW_COPIES-1];
    wire [3:0]  write_row_copy   [0:ROW_COPIES-1];
    wire [15:0] source_copy      [0:HEADER_COPIES-1];
    wire [15:0] tag_copy         [0:HEADER_COPIES-1];
    wire        force_copy       [0:HEADER_COPIES-1];
    wire        hole_copy        [0:HEADER_COPIES-1];
    wire        load_copy        [0:HEADER_COPIES-1];
    wire [35:0] write_data_copy  [0:DATA_COPIES-1];

    genvar c;
    generate
        for (c = 0; c < ROW_COPIES; c = c + 1) begin : row_copies
            match_copy_reg #(.WIDTH(4)) read_copy (
                .clk    (clk),
                .enable (1'b1),
                .d      (read_odd ? {read_request ? read_request_context : read_probe_context, 1'b0}
                                  : {read_issue_context, 1'b1}),
                .q      (read_row_copy[c]));
            match_copy_reg #(.WIDTH(4)) write_copy (
                .clk(clk), .enable(1'b1), .d(write_row), .q(write_row_copy[c]));
        end

        for (c = 0; c < HEADER_COPIES; c = c + 1) begin : header_copies
            match_copy_reg #(.WIDTH(1)) load (
                .clk(clk), .enable(1'b1), .d(header_load_early), .q(load_copy[c]));
            match_copy_reg #(.WIDTH(34)) key_copy (
                .clk    (clk),
                .enable (load_copy[c]),
                .d      ({header_source, header_tag, header_force, header_hole}),
                .q      ({source_copy[c], tag_copy[c], force_copy[c], hole_copy[c]}));
        end

        for (c = 0; c < DATA_COPIES; c = c + 1) begin : data_copies
            match_copy_reg #(.WIDTH(36)) data_copy (
                .clk    (clk),
                .enable (1'b1),
                .d      ({write_old_half, write_flags, write_key}),
                .q      (write_data_copy[c]));
        end
    endgenerate

    // Write enables, decoded from registered bank indexes. The key, flag
    // and initialization enables reach every bank, so each data copy group
    // has its own.
    reg [7:0]  bank_index, old_index;
    reg        old_write;
    reg [15:0] new_high, new_low, old_high, old_low;
    wire       key_write  [0:DATA_COPIES-1];
    wire       flag_write [0:DATA_COPIES-1];
    wire       all_write  [0:DATA_COPIES-1];

    always @(posedge clk) begin
        bank_index <= write_bank;
        old_index  <= write_old_bank;
        old_write  <= write_old_enable;
    end

    generate
        for (c = 0; c < DATA_COPIES; c = c + 1) begin : enable_copies
            match_copy_reg #(.WIDTH(3)) enables (
                .clk    (clk),
                .enable (1'b1),
                .d      ({write_key_enable, write_flag_enable, write_all_flags}),
                .q      ({key_write[c], flag_write[c], all_write[c]}));
        end
    endgenerate

    integer w;
    always @* begin
        for (w = 0; w < 16; w = w + 1) begin
            new_high[w] = (bank_index[7:4] == w);
            new_low[w]  = (bank_index[3:0] == w);
            old_high[w] = old_write & (old_index[7:4] == w);
            old_low[w]  = (old_index[3:0] == w);
        end
    end

    always @(posedge clk) begin
        match_all_previous <= match_all;
    end

    // ========================================================================
    // Banks
    // ========================================================================

    genvar k, e;
    generate
        for (k = 0; k < BANKS; k = k + 1) begin : banks
            localparam ROW_COPY    = k / (BANKS / ROW_COPIES);
            localparam HEADER_COPY = k / (BANKS / HEADER_COPIES);
            localparam DATA_COPY   = k / (BANKS / DATA_COPIES);

            // Keys {source, tag} and flags {valid, source wildcard, tag wildcard}
            reg [31:0] key_ram  [0:15];
            reg [2:0]  flag_ram [0:15];

            wire       new_here       = new_high[k / 16] & new_low[k % 16];
            wire       old_here       = old_high[k / 16] & old_low[k % 16];
            wire       key_enable     = key_write[DATA_COPY] & new_here;
            wire       flag_enable    = (flag_write[DATA_COPY] & new_here) | old_here
                                      | all_write[DATA_COPY];
            wire [3:0] write_row_here = write_row_copy[ROW_COPY];
            wire [3:0] flag_row       = {write_row_here[3:1], old_here
                                         ? write_data_copy[DATA_COPY][35] : write_row_here[0]};
            wire [2:0] flag_data      = {write_data_copy[DATA_COPY][34] & ~old_here,
                                         write_data_copy[DATA_COPY][33:32]};

            always @(posedge clk) begin
                if (key_enable)
                    key_ram[write_row_here] <= write_data_copy[DATA_COPY][31:0];
                if (flag_enable)
                    flag_ram[flag_row] <= flag_data;
            end

            // Compare in four LUT levels: bit pairs, quarters, fields, match
            wire [3:0]  row    = read_row_copy[ROW_COPY];
            wire [31:0] key    = key_ram[row];
            wire [2:0]  flags  = flag_ram[row];
            wire [31:0] header = {source_copy[HEADER_COPY], tag_copy[HEADER_COPY]};
            wire        probe  = force_copy[HEADER_COPY];

            wire [15:0] pair_equal;
            wire [3:0]  quarter_equal;
            wire        source_ok, tag_ok, state_ok, matched;

            for (e = 0; e < 16; e = e + 1) begin : pairs
                match_lut4 #(.INIT(16'h9009)) pair (
                    .a(key[2 * e]),     .b(header[2 * e]),
                    .c(key[2 * e + 1]), .d(header[2 * e + 1]),
                    .z(pair_equal[e]));
            end

            for (e = 0; e < 4; e = e + 1) begin : quarters
                match_lut4 #(.INIT(16'h8000)) quarter (
                    .a(pair_equal[4 * e]),     .b(pair_equal[4 * e + 1]),
                    .c(pair_equal[4 * e + 2]), .d(pair_equal[4 * e + 3]),
                    .z(quarter_equal[e]));
            end

            // Field equal, wildcard or probe
            match_lut4 #(.INIT(16'hFFF8)) source_field (
                .a(quarter_equal[2]), .b(quarter_equal[3]), .c(flags[1]), .d(probe),
                .z(source_ok));
            match_lut4 #(.INIT(16'hFFF8)) tag_field (
                .a(quarter_equal[0]), .b(quarter_equal[1]), .c(flags[0]), .d(probe),
                .z(tag_ok));

            // Valid, or not valid for a hole probe, and not the pick in flight
            match_lut4 #(.INIT(16'h0666)) state (
                .a(flags[2]), .b(hole_copy[HEADER_COPY]),
                .c(hit_high[k / 16]), .d(hit_low[k % 16]),
                .z(state_ok));

            match_lut4 #(.INIT(16'h0080)) result (
                .a(state_ok), .b(source_ok), .c(tag_ok), .d(1'b0), .z(matched));

            always @(posedge clk)
                match_all[k] <= matched;
        end
    endgenerate

endmodule
