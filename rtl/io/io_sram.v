// ----------------------------------------------------------------------------
// io_sram.v  SRAM bus pins registered in IOLOGIC
// ----------------------------------------------------------------------------

// DQ registers run on the capture clock, which leads bus_clk by 90 degrees
// (2.08 ns). Write data and enables cross to it with 6.25 ns, and read data
// crosses back through a falling-edge register with 6.25 ns. nextpnr does
// not time these crossings, so the I/O ring run bounds them from the routed
// delays.

module io_sram (
    input  wire         bus_clk,
    input  wire         capture_clk,

    output wire         pin_clk,
    output wire [19:0]  pin_addr,
    output wire         pin_we_n,
    inout  wire [71:0]  pin_dq,

    input  wire [19:0]  addr,
    input  wire         we_n,
    input  wire [71:0]  dq_out,
    input  wire [8:0]   dq_oe,
    output reg  [71:0]  dq_in
);

    // ========================================================================
    // Forwarded clock, inverted so the parts sample mid-cycle
    // ========================================================================

    ODDRX1F clock_out (
        .SCLK (bus_clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (pin_clk)
    );

    // ========================================================================
    // Address and write enable
    // ========================================================================

    // Wake up low after configuration, the value the controller's power-up
    // reset gives addr
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin : address
            OFS1P3DX register (
                .D    (addr[bit_index]),
                .SP   (1'b1),
                .SCLK (bus_clk),
                .CD   (1'b0),
                .Q    (pin_addr[bit_index])
            );
        end
    endgenerate

    // Wakes up high after configuration
    OFS1P3BX write_enable (
        .D    (we_n),
        .SP   (1'b1),
        .SCLK (bus_clk),
        .PD   (1'b0),
        .Q    (pin_we_n)
    );

    // ========================================================================
    // Data
    // ========================================================================

    wire [71:0] dq_pin_out, dq_tristate, dq_pin_in, dq_captured;
    reg  [71:0] dq_half;

    generate
        for (bit_index = 0; bit_index < 72; bit_index = bit_index + 1) begin : data
            OFS1P3DX out_register (
                .D    (dq_out[bit_index]),
                .SP   (1'b1),
                .SCLK (capture_clk),
                .CD   (1'b0),
                .Q    (dq_pin_out[bit_index])
            );

            // Tristate register wakes up high, driver off
            OFS1P3BX tristate_register (
                .D    (~dq_oe[bit_index / 8]),
                .SP   (1'b1),
                .SCLK (capture_clk),
                .PD   (1'b0),
                .Q    (dq_tristate[bit_index])
            );

            BB buffer (
                .I (dq_pin_out[bit_index]),
                .T (dq_tristate[bit_index]),
                .O (dq_pin_in[bit_index]),
                .B (pin_dq[bit_index])
            );

            IFS1P3DX in_register (
                .D    (dq_pin_in[bit_index]),
                .SP   (1'b1),
                .SCLK (capture_clk),
                .CD   (1'b0),
                .Q    (dq_captured[bit_index])
            );
        end
    endgenerate

    // Read data back to the bus clock
    always @(negedge capture_clk)
        dq_half <= dq_captured;

    always @(posedge bus_clk)
        dq_in <= dq_half;

endmodule
