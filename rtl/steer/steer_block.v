// ----------------------------------------------------------------------------
// steer_block.v  One 2,048 x 9 block RAM with zeroed read
// ----------------------------------------------------------------------------

module steer_block (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [10:0] write_address,
    input  wire [8:0]  write_data,
    input  wire [10:0] read_address,
    input  wire        read_blank,
    output reg  [8:0]  read_data
);

    // A read of the word written in the same cycle is undefined in the block
    // RAM. Every user forwards that case itself, so no bypass is inferred.
    // The blank input maps to the read port's synchronous reset.
    (* no_rw_check *)
    reg [8:0] memory [0:2047];

    always @(posedge clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always @(posedge clk)
        if (read_blank)
            read_data <= 9'd0;
        else
            read_data <= memory[read_address];

endmodule
