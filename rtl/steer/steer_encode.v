// ----------------------------------------------------------------------------
// steer_encode.v  SECDED check bits with a flat overall parity
// ----------------------------------------------------------------------------

// The check bits equal those of secded_encode. The overall parity is taken
// straight from the data bits whose codeword position has an even number of
// ones, instead of from the Hamming bits, so it is one XOR tree deep.

module steer_encode #(
    parameter DATA_WIDTH  = 64,
    parameter CHECK_WIDTH = 8
) (
    input  wire [DATA_WIDTH-1:0]  data,
    output wire [CHECK_WIDTH-1:0] check
);

    localparam HAMMING_WIDTH = CHECK_WIDTH - 1;

    function automatic integer position(input integer index);
        integer candidate, count;
        begin
            candidate = 2;
            count     = -1;
            while (count < index) begin
                candidate = candidate + 1;
                if ((candidate & (candidate - 1)) != 0)
                    count = count + 1;
            end
            position = candidate;
        end
    endfunction

    function automatic integer ones(input integer value);
        integer bit_index;
        begin
            ones = 0;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                ones = ones + ((value >> bit_index) & 1);
        end
    endfunction

    genvar j, i;
    generate
        for (j = 0; j < HAMMING_WIDTH; j = j + 1) begin : hamming
            wire [DATA_WIDTH-1:0] covered;
            for (i = 0; i < DATA_WIDTH; i = i + 1) begin : select
                assign covered[i] = ((position(i) >> j) & 1) ? data[i] : 1'b0;
            end
            assign check[j] = ^covered;
        end

        // Bit i counts once in the data and once per Hamming bit covering it
        wire [DATA_WIDTH-1:0] even;
        for (i = 0; i < DATA_WIDTH; i = i + 1) begin : overall
            assign even[i] = ones(position(i)) % 2 == 0 ? data[i] : 1'b0;
        end
        assign check[HAMMING_WIDTH] = ^even;
    endgenerate

endmodule
