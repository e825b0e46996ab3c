// ----------------------------------------------------------------------------
// crossing_top.v  Two-clock test design for the crossing and timing checks
// ----------------------------------------------------------------------------

// UNSYNCHRONIZED samples the toggle without its synchronizer, GLITCH and
// PARK_GLITCH put a gate in front of a synchronizer, and RAM_UNORDERED reads a
// LUT RAM of the other clock outside any FIFO. Each must make the crossing
// check fail.

module crossing_top (
    input  wire       ref_clk,
    input  wire       board_reset_n,
    output reg  [7:0] data_out,
    output reg        flag_out
);

    // Clocks, 75 MHz and 120 MHz from one PLL
    wire clock_a;
    wire clock_b;
    wire lock;

    EHXPLLL #(
        .CLKI_DIV      (4),
        .CLKFB_DIV     (3),
        .CLKOP_DIV     (8),
        .CLKOS_DIV     (5),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOS_ENABLE  ("ENABLED"),
        .CLKOP_CPHASE  (7),
        .CLKOS_CPHASE  (4),
        .FEEDBK_PATH   ("INT_OP")
    ) pll (
        .CLKI         (ref_clk),
        .CLKFB        (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clock_a),
        .CLKOS        (clock_b),
        .LOCK         (lock)
    );

    // Resets
    wire reset_a;
    wire reset_b;

    sync_reset reset_a_sync (.clk(clock_a), .reset_in(!board_reset_n || !lock), .reset_out(reset_a));
    sync_reset reset_b_sync (.clk(clock_b), .reset_in(!board_reset_n || !lock), .reset_out(reset_b));

    // Source counter
    reg [7:0] count;
    reg       toggle_a;

    always @(posedge clock_a or posedge reset_a)
        if (reset_a) begin
            count    <= 8'd0;
            toggle_a <= 1'b0;
        end else begin
            count    <= count + 1'b1;
            toggle_a <= toggle_a ^ (count == 8'd255);
        end

    // Word crossing
    wire       read_valid;
    wire [7:0] read_data;

    async_fifo #(
        .WIDTH      (8),
        .ADDR_WIDTH (4),
        .RAM_STYLE  ("distributed")
    ) fifo (
        .write_clk           (clock_a),
        .write_reset         (reset_a),
        .write_valid         (count[0]),
        .write_data          (count),
        .write_ready         (),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (),
        .write_read_pointer  (),
        .write_pointers_zero (),
        .read_clk            (clock_b),
        .read_reset          (reset_b),
        .read_hold           (1'b0),
        .read_restart        (1'b0),
        .read_release        (5'd0),
        .read_valid          (read_valid),
        .read_data           (read_data),
        .read_ready          (1'b1),
        .read_pointers_zero  ()
    );

    // Wide word crossing, a block RAM written 36 bits at a time
    wire        wide_valid;
    wire [35:0] wide_data;

    async_fifo #(
        .WIDTH      (36),
        .ADDR_WIDTH (9),
        .RAM_STYLE  ("block")
    ) wide_fifo (
        .write_clk           (clock_a),
        .write_reset         (reset_a),
        .write_valid         (count[1]),
        .write_data          ({count ^ 8'h5A, count + 8'd3, count, count - 8'd1, count[3:0]}),
        .write_ready         (),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (),
        .write_read_pointer  (),
        .write_pointers_zero (),
        .read_clk            (clock_b),
        .read_reset          (reset_b),
        .read_hold           (1'b0),
        .read_restart        (1'b0),
        .read_release        (10'd0),
        .read_valid          (wide_valid),
        .read_data           (wide_data),
        .read_ready          (1'b1),
        .read_level          (),
        .read_pointers_zero  ()
    );

    // Park FIFO crossing, read data taken unregistered
    reg        clear_a;
    reg        clear_b;
    wire       park_valid;
    wire [7:0] park_data;

    always @(posedge clock_a or posedge reset_a)
        if (reset_a)
            clear_a <= 1'b1;
        else
            clear_a <= 1'b0;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b)
            clear_b <= 1'b1;
        else
            clear_b <= 1'b0;

    park_async_fifo #(
        .WIDTH         (8),
        .ADDRESS_WIDTH (3)
    ) park_fifo (
        .write_clock (clock_a),
        .write_reset (reset_a),
        .write_clear (clear_a),
        .write_valid (count[2]),
        .write_data  (count),
        .write_ready (),
        .read_clock  (clock_b),
        .read_reset  (reset_b),
        .read_clear  (clear_b),
        .read_valid  (park_valid),
        .read_data   (park_data),
        .read_ready  (1'b1)
    );

    reg [7:0] wide_out;
    reg [7:0] park_out;

    always @(posedge clock_b)
        if (park_valid)
            park_out <= park_data + 8'd1;

    // Level crossings
    wire toggle_b;
    wire count_b;

`ifdef GLITCH
    sync_bit toggle_sync (.clk(clock_b), .reset(reset_b), .d(toggle_a ^ count[7]), .q(toggle_b));
`else
    sync_bit toggle_sync (.clk(clock_b), .reset(reset_b), .d(toggle_a), .q(toggle_b));
`endif

`ifdef PARK_GLITCH
    park_sync count_sync (.clock(clock_b), .reset(reset_b), .clear(clear_b), .data_in(count[6] ^ count[7]),
                          .data_out(count_b));
`else
    park_sync count_sync (.clock(clock_b), .reset(reset_b), .clear(clear_b), .data_in(count[7]),
                          .data_out(count_b));
`endif

    // LUT RAM read on the other clock
    reg  [7:0] table_memory [0:15];
    reg  [3:0] table_read;

    always @(posedge clock_a)
        table_memory[count[3:0]] <= count;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b)
            table_read <= 4'd0;
        else
            table_read <= table_read + 1'b1;

    always @(posedge clock_b) begin
        if (read_valid)
            data_out <= read_data;
        if (wide_valid)
            wide_out <= wide_data[35:28] ^ wide_data[7:0];
`ifdef UNSYNCHRONIZED
        flag_out <= toggle_a;
`else
        flag_out <= toggle_b ^ count_b ^ (^wide_out) ^ (^park_out);
`endif
`ifdef RAM_UNORDERED
        wide_out <= table_memory[table_read];
`endif
    end

endmodule
