// ----------------------------------------------------------------------------
// steer_slice.v  Register slice on a valid and ready stream
// ----------------------------------------------------------------------------

module steer_slice #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_take,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    wire load = !out_valid || out_ready;

    assign in_take = in_valid && load;

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= in_valid;
        if (load)
            out_data <= in_data;
    end

endmodule
