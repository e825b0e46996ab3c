// ----------------------------------------------------------------------------
// tb_harness.v  Device with both SRAM parts at the board level
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_harness (
    input  wire        ref_clk,
    input  wire        board_reset_n,
    input  wire        fab0_rx_clk,
    input  wire [5:0]  fab0_rx_data,
    output wire        fab0_tx_clk,
    output wire [1:0]  fab0_tx_data,
    input  wire        fab1_rx_clk,
    input  wire [5:0]  fab1_rx_data,
    output wire        fab1_tx_clk,
    output wire [1:0]  fab1_tx_data,
    output wire        host_tx_clk,
    output wire [11:0] host_tx_data,
    input  wire        host_rx_clk,
    input  wire [2:0]  host_rx_data,
    output wire [31:0] sram_writes,
    output wire [31:0] sram_reads,
    output wire [31:0] sram_unwritten_reads,
    output wire [5:0]  domain_resets
);

    wire        sram_clk;
    wire [19:0] sram_addr;
    wire        sram_we_n;
    wire [71:0] sram_dq;

    lockyer_top device (
        .ref_clk       (ref_clk),
        .board_reset_n (board_reset_n),
        .fab0_rx_clk   (fab0_rx_clk),
        .fab0_rx_data  (fab0_rx_data),
        .fab0_tx_clk   (fab0_tx_clk),
        .fab0_tx_data  (fab0_tx_data),
        .fab1_rx_clk   (fab1_rx_clk),
        .fab1_rx_data  (fab1_rx_data),
        .fab1_tx_clk   (fab1_tx_clk),
        .fab1_tx_data  (fab1_tx_data),
        .host_tx_clk   (host_tx_clk),
        .host_tx_data  (host_tx_data),
        .host_rx_clk   (host_rx_clk),
        .host_rx_data  (host_rx_data),
        .sram_clk      (sram_clk),
        .sram_addr     (sram_addr),
        .sram_we_n     (sram_we_n),
        .sram_dq       (sram_dq)
    );

    // Two parts share address, write enable and clock
    wire [31:0] writes_low, writes_high, reads_low, reads_high, unwritten_low, unwritten_high;

    sram_nobl #(.SEED(32'h5EED_0001)) sram_low (
        .clk             (sram_clk),
        .address         (sram_addr),
        .we_n            (sram_we_n),
        .dq              (sram_dq[35:0]),
        .writes          (writes_low),
        .reads           (reads_low),
        .unwritten_reads (unwritten_low)
    );

    sram_nobl #(.SEED(32'h5EED_0002)) sram_high (
        .clk             (sram_clk),
        .address         (sram_addr),
        .we_n            (sram_we_n),
        .dq              (sram_dq[71:36]),
        .writes          (writes_high),
        .reads           (reads_high),
        .unwritten_reads (unwritten_high)
    );

    // Domain resets inside the device, in SOFT_RESET bit order, so the bench
    // can see that a soft reset reached its domain alone
`ifdef TB_RESET_MONITOR
    assign domain_resets = device.domain_reset;
`else
    assign domain_resets = 6'd0;
`endif

    // Forwarding paths of steer's read-modify-write, counted for the
    // coverage build only, because they name signals inside steer. Each path
    // is on its own line so that line coverage shows it taken.
`ifdef TB_BYPASS_MONITOR
    wire [5:0] bypass_match = device.steering.pipe.d_match;
    wire       bypass_near  = device.steering.pipe.o_follow_near;
    wire       bypass_far   = device.steering.pipe.o_follow_far;
    integer    bypass_hits [0:7];
    integer    path;

    initial
        for (path = 0; path < 8; path = path + 1)
            bypass_hits[path] = 0;

    always @(posedge device.core_clk) begin
        if (bypass_near)
            bypass_hits[0] = bypass_hits[0] + 1;
        if (bypass_far)
            bypass_hits[1] = bypass_hits[1] + 1;
        if (bypass_match[0])
            bypass_hits[2] = bypass_hits[2] + 1;
        if (bypass_match[1] && !bypass_match[0])
            bypass_hits[3] = bypass_hits[3] + 1;
        if (bypass_match[2] && bypass_match[1:0] == 2'd0)
            bypass_hits[4] = bypass_hits[4] + 1;
        if (bypass_match[3] && bypass_match[2:0] == 3'd0)
            bypass_hits[5] = bypass_hits[5] + 1;
        if (bypass_match[4] && bypass_match[3:0] == 4'd0)
            bypass_hits[6] = bypass_hits[6] + 1;
        if (bypass_match[5] && bypass_match[4:0] == 5'd0)
            bypass_hits[7] = bypass_hits[7] + 1;
    end

    final
        $display("bypass hits: near %0d far %0d, select 0 to 5: %0d %0d %0d %0d %0d %0d", bypass_hits[0],
                 bypass_hits[1], bypass_hits[2], bypass_hits[3], bypass_hits[4], bypass_hits[5], bypass_hits[6],
                 bypass_hits[7]);
`endif

    assign sram_writes          = writes_low;
    assign sram_reads           = reads_low;
    assign sram_unwritten_reads = unwritten_low;

endmodule
