// ----------------------------------------------------------------------------
// copy_register.v  Register copy that synthesis keeps apart
// ----------------------------------------------------------------------------

// Yosys merges flip-flops with the same input even when the register carries
// a keep attribute, so each copy of a replicated register is its own module.
(* keep_hierarchy *)
module copy_register #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
