// ----------------------------------------------------------------------------
// reset_copy.v  Local copy of a synchronized reset
// ----------------------------------------------------------------------------

// Asserts with reset_in and releases one cycle after it. A module of its own,
// so that synthesis keeps every copy.
(* keep_hierarchy *)
module reset_copy (
    input  wire clk,
    input  wire reset_in,
    output reg  reset_out
);

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            reset_out <= 1'b1;
        else
            reset_out <= 1'b0;

endmodule
