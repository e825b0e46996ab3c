// ----------------------------------------------------------------------------
// io_ring.v  I/O cells, PLLs and edge clocks of the image
// ----------------------------------------------------------------------------

module io_ring (

    // ========================================================================
    // Pins
    // ========================================================================

    input  wire         ref_clk,
    input  wire         board_reset_n,

    input  wire         fab0_rx_clk,
    input  wire [5:0]   fab0_rx_data,
    output wire         fab0_tx_clk,
    output wire [1:0]   fab0_tx_data,

    input  wire         fab1_rx_clk,
    input  wire [5:0]   fab1_rx_data,
    output wire         fab1_tx_clk,
    output wire [1:0]   fab1_tx_data,

    output wire         host_tx_clk,
    output wire [11:0]  host_tx_data,
    input  wire         host_rx_clk,
    input  wire [2:0]   host_rx_data,

    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    output wire         sram_we_n,
    inout  wire [71:0]  sram_dq,

    // ========================================================================
    // Reference PLL, core and SRAM clocks
    // ========================================================================

    output wire         board_reset,
    input  wire         ref_pll_reset,
    output wire         ref_pll_lock,
    output wire         core_clk,
    input  wire         power_reset,
    input  wire         core_reset,
    output wire         sram_bus_clk,

    // ========================================================================
    // Fabric ports
    // ========================================================================

    input  wire         fab0_restart,
    output wire         fab0_ready,
    output wire         fab0_pll_lock,
    output wire         fab0_rx_clk_toggle,
    output wire         fab0_clk,
    output wire [41:0]  fab0_rx_word,
    input  wire [5:0]   fab0_rx_align,
    input  wire [13:0]  fab0_tx_word,

    input  wire         fab1_restart,
    output wire         fab1_ready,
    output wire         fab1_pll_lock,
    output wire         fab1_rx_clk_toggle,
    output wire         fab1_clk,
    output wire [41:0]  fab1_rx_word,
    input  wire [5:0]   fab1_rx_align,
    input  wire [13:0]  fab1_tx_word,

    // ========================================================================
    // Host link
    // ========================================================================

    output wire         host_tx_ready,
    output wire         host_tx_gear_reset,
    output wire         host_tx_link_clk,
    input  wire [83:0]  host_tx_word,

    input  wire         host_rx_restart,
    output wire         host_rx_ready,
    output wire         host_rx_pll_lock,
    output wire         host_rx_clk_toggle,
    output wire         host_rx_link_clk,
    output wire [20:0]  host_rx_word,
    input  wire [2:0]   host_rx_align,

    // ========================================================================
    // SRAM controller
    // ========================================================================

    input  wire [19:0]  sram_bus_addr,
    input  wire         sram_bus_we_n,
    input  wire [71:0]  sram_bus_dq_out,
    input  wire [8:0]   sram_bus_dq_oe,
    output wire [71:0]  sram_bus_dq_in
);

    // ========================================================================
    // Reference PLL
    // ========================================================================

    wire host_tx_pll_out, capture_clk;

    assign board_reset = ~board_reset_n;

    // 100 MHz x 3 = 300 MHz, VCO 600 MHz: CLKOS 75, CLKOS2 120 and CLKOS3
    // 120 MHz at 270 degrees (CPHASE 4 + 3, FPHASE 6), so the capture clock
    // leads sram_bus_clk by 2.08 ns.
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (3),
        .CLKOP_DIV     (2),
        .CLKOS_DIV     (8),
        .CLKOS2_DIV    (5),
        .CLKOS3_DIV    (5),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOS2_ENABLE ("ENABLED"),
        .CLKOS3_ENABLE ("ENABLED"),
        .CLKOP_CPHASE  (1),
        .CLKOS_CPHASE  (7),
        .CLKOS2_CPHASE (4),
        .CLKOS3_CPHASE (7),
        .CLKOS3_FPHASE (6),
        .FEEDBK_PATH   ("INT_OP")
    ) ref_pll (
        .CLKI         (ref_clk),
        .CLKFB        (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (ref_pll_reset),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (host_tx_pll_out),
        .CLKOS        (core_clk),
        .CLKOS2       (sram_bus_clk),
        .CLKOS3       (capture_clk),
        .LOCK         (ref_pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // ========================================================================
    // Fabric ports
    // ========================================================================

    // Forwarded clock pattern, bit 6 first
    localparam [6:0] CLOCK_WORD = 7'b1100011;

    wire fab0_eclk, fab0_gear_reset;

    io_rx_link #(.RX_LANES(6)) fab0_rx (
        .pin_clk        (fab0_rx_clk),
        .pin_rx         (fab0_rx_data),
        .board_reset    (board_reset),
        .control_clk    (core_clk),
        .control_reset  (core_reset),
        .restart        (fab0_restart),
        .ready          (fab0_ready),
        .pll_lock       (fab0_pll_lock),
        .pin_clk_toggle (fab0_rx_clk_toggle),
        .eclk           (fab0_eclk),
        .link_clk       (fab0_clk),
        .gear_reset     (fab0_gear_reset),
        .rx_word        (fab0_rx_word),
        .rx_align       (fab0_rx_align)
    );

    io_tx_lanes #(.LANES(3)) fab0_tx (
        .eclk       (fab0_eclk),
        .link_clk   (fab0_clk),
        .gear_reset (fab0_gear_reset),
        .word       ({fab0_tx_word, CLOCK_WORD}),
        .pin        ({fab0_tx_data, fab0_tx_clk})
    );

    wire fab1_eclk, fab1_gear_reset;

    io_rx_link #(.RX_LANES(6), .BRIDGE(1)) fab1_rx (
        .pin_clk        (fab1_rx_clk),
        .pin_rx         (fab1_rx_data),
        .board_reset    (board_reset),
        .control_clk    (core_clk),
        .control_reset  (core_reset),
        .restart        (fab1_restart),
        .ready          (fab1_ready),
        .pll_lock       (fab1_pll_lock),
        .pin_clk_toggle (fab1_rx_clk_toggle),
        .eclk           (fab1_eclk),
        .link_clk       (fab1_clk),
        .gear_reset     (fab1_gear_reset),
        .rx_word        (fab1_rx_word),
        .rx_align       (fab1_rx_align)
    );

    io_tx_lanes #(.LANES(3)) fab1_tx (
        .eclk       (fab1_eclk),
        .link_clk   (fab1_clk),
        .gear_reset (fab1_gear_reset),
        .word       ({fab1_tx_word, CLOCK_WORD}),
        .pin        ({fab1_tx_data, fab1_tx_clk})
    );

    // ========================================================================
    // Host transmit
    // ========================================================================

    // One ECLKSYNCB per bank from the same PLL output: the clock and lanes
    // 0 to 5 are in bank 2, lanes 6 to 11 in bank 3. The divider takes the
    // bank 3 edge clock, because bank 3 also holds the host receive edge
    // clock, so the two right-side dividers always get different indices.
    wire host_tx_stop;
    wire host_tx_eclk_upper, host_tx_eclk_lower;

    ECLKSYNCB host_tx_sync_upper (
        .ECLKI (host_tx_pll_out),
        .STOP  (host_tx_stop),
        .ECLKO (host_tx_eclk_upper)
    );

    ECLKSYNCB host_tx_sync_lower (
        .ECLKI (host_tx_pll_out),
        .STOP  (host_tx_stop),
        .ECLKO (host_tx_eclk_lower)
    );

    CLKDIVF #(.DIV("3.5")) host_tx_divider (
        .CLKI    (host_tx_eclk_lower),
        .RST     (host_tx_gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (host_tx_link_clk)
    );

    // The host transmit gearing starts again only at power-up and after a URC
    // lock loss. Restarting it sends two words with the clock lane low ahead
    // of the training words, so host_tx and core resets leave it running.
    io_gear_start host_tx_start (
        .clk        (core_clk),
        .reset      (power_reset),
        .restart    (1'b0),
        .pll_lock   (ref_pll_lock),
        .pll_reset  (),
        .eclk_stop  (host_tx_stop),
        .gear_reset (host_tx_gear_reset),
        .ready      (host_tx_ready)
    );

    io_tx_lanes #(.LANES(7)) host_tx_upper (
        .eclk       (host_tx_eclk_upper),
        .link_clk   (host_tx_link_clk),
        .gear_reset (host_tx_gear_reset),
        .word       ({host_tx_word[41:0], CLOCK_WORD}),
        .pin        ({host_tx_data[5:0], host_tx_clk})
    );

    io_tx_lanes #(.LANES(6)) host_tx_lower (
        .eclk       (host_tx_eclk_lower),
        .link_clk   (host_tx_link_clk),
        .gear_reset (host_tx_gear_reset),
        .word       (host_tx_word[83:42]),
        .pin        (host_tx_data[11:6])
    );

    // ========================================================================
    // Host receive
    // ========================================================================

    io_rx_link #(.RX_LANES(3)) host_rx (
        .pin_clk        (host_rx_clk),
        .pin_rx         (host_rx_data),
        .board_reset    (board_reset),
        .control_clk    (core_clk),
        .control_reset  (core_reset),
        .restart        (host_rx_restart),
        .ready          (host_rx_ready),
        .pll_lock       (host_rx_pll_lock),
        .pin_clk_toggle (host_rx_clk_toggle),
        .eclk           (),
        .link_clk       (host_rx_link_clk),
        .gear_reset     (),
        .rx_word        (host_rx_word),
        .rx_align       (host_rx_align)
    );

    // ========================================================================
    // SRAM
    // ========================================================================

    io_sram sram (
        .bus_clk     (sram_bus_clk),
        .capture_clk (capture_clk),
        .pin_clk     (sram_clk),
        .pin_addr    (sram_addr),
        .pin_we_n    (sram_we_n),
        .pin_dq      (sram_dq),
        .addr        (sram_bus_addr),
        .we_n        (sram_bus_we_n),
        .dq_out      (sram_bus_dq_out),
        .dq_oe       (sram_bus_dq_oe),
        .dq_in       (sram_bus_dq_in)
    );

endmodule
