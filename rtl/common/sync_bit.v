// ----------------------------------------------------------------------------
// sync_bit.v  Two-flop level synchronizer
// ----------------------------------------------------------------------------

module sync_bit #(
    parameter       STAGES        = 2,
    parameter [0:0] RESET_VALUE   = 1'b0,
    parameter [0:0] INITIAL_VALUE = 1'bx
) (
    input  wire clk,
    input  wire reset,
    input  wire d,
    output wire q
);

    // The initial value serves a synchronizer whose clock may start only
    // after its input has settled, and is x otherwise
    (* async_reg = "true" *) reg [STAGES-1:0] chain = {STAGES{INITIAL_VALUE}};

    always @(posedge clk or posedge reset)
        if (reset)
            chain <= {STAGES{RESET_VALUE}};
        else
            chain <= {chain[STAGES-2:0], d};

    assign q = chain[STAGES-1];

endmodule
