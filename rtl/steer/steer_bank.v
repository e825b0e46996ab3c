// ----------------------------------------------------------------------------
// steer_bank.v  8,192-word block RAM array in register groups
// ----------------------------------------------------------------------------

// Each 9-bit slice is four 2,048-word blocks, one per address quarter. A
// group of slices has its own copy of the address, write data and enable
// registers, so no register drives more than one group. The blocks of the
// quarter not addressed read zero, so the read word is the OR of the four
// output registers.

module steer_bank #(
    parameter SLICES = 16,
    parameter GROUP  = 2
) (
    input  wire                  clk,

    // Read address in, word two cycles later
    input  wire [12:0]           read_address,
    output wire [9*SLICES-1:0]   read_data,

    // Write in, stored a cycle later. Clear writes zero data.
    input  wire                  write_clear,
    input  wire                  write_enable,
    input  wire [12:0]           write_address,
    input  wire [9*SLICES-1:0]   write_data
);

    localparam GROUPS = SLICES / GROUP;

    genvar g, s, b;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            reg [10:0]        read_address_copy;
            reg [3:0]         read_blank_copy;
            reg [10:0]        write_address_copy;
            reg [3:0]         write_enable_copy;
            reg [9*GROUP-1:0] write_data_copy;

            // Kept per group, because merged copies would drive every group
            (* keep *)
            always @(posedge clk) begin
                read_address_copy  <= read_address[10:0];
                read_blank_copy    <= ~(4'd1 << read_address[12:11]);
                write_address_copy <= write_address[10:0];
                write_enable_copy  <= write_enable ? 4'd1 << write_address[12:11] : 4'd0;
                write_data_copy    <= write_clear ? {9*GROUP{1'b0}} : write_data[9*GROUP*g +: 9*GROUP];
            end

            for (s = 0; s < GROUP; s = s + 1) begin : slice
                wire [35:0] block_data;
                reg  [35:0] block_word;

                for (b = 0; b < 4; b = b + 1) begin : quarter
                    steer_block ram (
                        .clk           (clk),
                        .write_enable  (write_enable_copy[b]),
                        .write_address (write_address_copy),
                        .write_data    (write_data_copy[9*s +: 9]),
                        .read_address  (read_address_copy),
                        .read_blank    (read_blank_copy[b]),
                        .read_data     (block_data[9*b +: 9])
                    );
                end

                // Output registers fed only by the blocks
                always @(posedge clk)
                    block_word <= block_data;

                assign read_data[9*(GROUP*g+s) +: 9] = block_word[8:0] | block_word[17:9] | block_word[26:18] |
                                                      block_word[35:27];
            end
        end
    endgenerate

endmodule
