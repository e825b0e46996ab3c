// ----------------------------------------------------------------------------
// match_descriptor_ram.v  Receive records in grouped block RAM
// ----------------------------------------------------------------------------

// 4096 records as 2048 x 9 columns in two banks, two columns to a group.
// Each group registers its own copy of the addresses, write data and bank
// enables beside its four block RAMs, so no logic and no long route reaches
// a RAM pin. Writes land one edge after their inputs and reads latch one edge
// after theirs, so a read and a write keep their order. Read data shows three
// edges after the read address, from the RAM output registers through the
// bank select.

module match_descriptor_ram #(
    parameter WIDTH = 113
) (
    input  wire             clk,
    input  wire             write_enable,
    input  wire [11:0]      write_address,
    input  wire [WIDTH-1:0] write_data,
    input  wire [11:0]      read_address,
    output wire [WIDTH-1:0] read_data
);

    localparam COLUMNS = (WIDTH + 8) / 9;
    localparam GROUPS  = (COLUMNS + 1) / 2;
    localparam PADDED  = GROUPS * 18;

    wire [PADDED-1:0] word_in = {{(PADDED - WIDTH){1'b0}}, write_data};
    wire [PADDED-1:0] word_out;

    genvar g, k;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : groups

            // Register copies beside the group
            wire [10:0] write_row, read_row;
            wire [1:0]  write_bank;
            wire [17:0] write_word;
            wire        read_bank;
            reg         read_bank_latched, read_bank_shown;

            match_copy_reg #(.WIDTH(11)) write_row_copy (
                .clk(clk), .enable(1'b1), .d(write_address[10:0]), .q(write_row));
            match_copy_reg #(.WIDTH(2)) write_bank_copy (
                .clk    (clk),
                .enable (1'b1),
                .d      ({write_enable & write_address[11], write_enable & ~write_address[11]}),
                .q      (write_bank));
            match_copy_reg #(.WIDTH(18)) write_word_copy (
                .clk(clk), .enable(1'b1), .d(word_in[18 * g +: 18]), .q(write_word));
            match_copy_reg #(.WIDTH(12)) read_row_copy (
                .clk(clk), .enable(1'b1), .d(read_address), .q({read_bank, read_row}));

            always @(posedge clk) begin
                read_bank_latched <= read_bank;
                read_bank_shown   <= read_bank_latched;
            end

            // Two banks per column
            for (k = 0; k < 2; k = k + 1) begin : columns
                if (2 * g + k < COLUMNS) begin : used
                    wire [8:0] low_data, high_data;

                    match_ebr low (
                        .clk           (clk),
                        .write_enable  (write_bank[0]),
                        .write_address (write_row),
                        .write_data    (write_word[9 * k +: 9]),
                        .read_address  (read_row),
                        .read_data     (low_data));

                    match_ebr high (
                        .clk           (clk),
                        .write_enable  (write_bank[1]),
                        .write_address (write_row),
                        .write_data    (write_word[9 * k +: 9]),
                        .read_address  (read_row),
                        .read_data     (high_data));

                    assign word_out[18 * g + 9 * k +: 9] = read_bank_shown ? high_data : low_data;
                end else begin : unused
                    assign word_out[18 * g + 9 * k +: 9] = 9'd0;
                end
            end
        end
    endgenerate

    assign read_data = word_out[WIDTH-1:0];

endmodule
