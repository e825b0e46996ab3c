// ----------------------------------------------------------------------------
// steer_skid.v  Two-entry input buffer with a registered ready
// ----------------------------------------------------------------------------

module steer_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             port_reset,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              in_ready,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_pop
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire push = in_valid && in_ready;
    wire pop  = out_pop && out_valid;

    // Ready is the room left after this cycle's push and pop
    wire [1:0] count      = {1'b0, out_valid} + {1'b0, spare_valid};
    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else begin
            in_ready <= !port_reset && count_next != 2'd2;
            if (!out_valid || pop) begin
                out_valid   <= spare_valid || push;
                spare_valid <= spare_valid && push;
            end else if (push)
                spare_valid <= 1'b1;
        end
        if (!out_valid || pop)
            out_data <= spare_valid ? spare_data : in_data;
        if (push && !((!out_valid || pop) && !spare_valid))
            spare_data <= in_data;
    end

endmodule
