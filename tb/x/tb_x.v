// ----------------------------------------------------------------------------
// tb_x.v  Four-state check of the outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_x;

    localparam real BIT_NS    = 1000.0 / 600.0;
    localparam real SETTLE_NS = 20000.0;
    localparam real WATCH_NS  = 130000.0;
    localparam integer WATCH_SAMPLES = 156000;

    reg        ref_clk       = 1'b0;
    reg        board_reset_n = 1'b0;
    reg        link_clock    = 1'b0;
    reg  [5:0] fab_lanes     = 6'd0;
    reg  [2:0] host_lanes    = 3'd0;

    wire        fab0_tx_clk, fab1_tx_clk, host_tx_clk;
    wire [1:0]  fab0_tx_data, fab1_tx_data;
    wire [11:0] host_tx_data;
    wire [31:0] sram_writes, sram_reads, sram_unwritten;

    tb_harness harness (
        .ref_clk              (ref_clk),
        .board_reset_n        (board_reset_n),
        .fab0_rx_clk          (link_clock),
        .fab0_rx_data         (fab_lanes),
        .fab0_tx_clk          (fab0_tx_clk),
        .fab0_tx_data         (fab0_tx_data),
        .fab1_rx_clk          (link_clock),
        .fab1_rx_data         (fab_lanes),
        .fab1_tx_clk          (fab1_tx_clk),
        .fab1_tx_data         (fab1_tx_data),
        .host_tx_clk          (host_tx_clk),
        .host_tx_data         (host_tx_data),
        .host_rx_clk          (link_clock),
        .host_rx_data         (host_lanes),
        .sram_writes          (sram_writes),
        .sram_reads           (sram_reads),
        .sram_unwritten_reads (sram_unwritten),
        .domain_resets        ()
    );

    // Reference clock and board reset
    always #5.0 ref_clk = ~ref_clk;
    initial #400 board_reset_n = 1'b1;

    // Every input link sends training words, data half a bit after the clock
    localparam [6:0] CLOCK_PATTERN = 7'b1100011;
    localparam [6:0] TRAIN         = 7'b0001111;
    integer position = 0;
    initial begin
        #(BIT_NS * 3.0);
        forever begin
            link_clock = CLOCK_PATTERN[6 - position];
            #(BIT_NS / 2.0);
            fab_lanes  = {6{TRAIN[6 - position]}};
            host_lanes = {3{TRAIN[6 - position]}};
            #(BIT_NS / 2.0);
            position = (position + 1) % 7;
        end
    end

    // Control outputs sampled on a free-running grid once reset has settled
    wire [8:0]  watched = {fab0_tx_clk, fab0_tx_data, fab1_tx_clk, fab1_tx_data, host_tx_clk,
                           harness.sram_clk, harness.sram_we_n};
    wire [31:0] watched_address = {12'd0, harness.sram_addr};
    integer samples = 0, unknown = 0, unknown_address = 0, unknown_host = 0, unknown_data = 0;
    integer bit_index;
    reg     data_unknown;

    initial begin
        #(400 + SETTLE_NS);
        repeat (WATCH_SAMPLES) begin
            #0.833;
            samples = samples + 1;
            if (^watched === 1'bx)
                unknown = unknown + 1;
            if (^watched_address === 1'bx)
                unknown_address = unknown_address + 1;
            if (^host_tx_data === 1'bx)
                unknown_host = unknown_host + 1;

            // Undriven data lines float, so only x counts on sram_dq
            data_unknown = 1'b0;
            for (bit_index = 0; bit_index < 72; bit_index = bit_index + 1)
                if (harness.sram_dq[bit_index] === 1'bx)
                    data_unknown = 1'b1;
            if (data_unknown)
                unknown_data = unknown_data + 1;
            if (unknown + unknown_address + unknown_host + unknown_data == 1)
                $display("%0t first unknown: links/clocks %b address %h host %b data %h", $time, watched,
                         harness.sram_addr, host_tx_data, harness.sram_dq);
        end
        $display("tb-x: %0d samples, %0d with an unknown clock, link or write enable, %0d unknown host words",
                 samples, unknown, unknown_host);
        $display("tb-x: %0d samples with an unknown SRAM address, %0d with an unknown SRAM data bit",
                 unknown_address, unknown_data);
        if (samples == WATCH_SAMPLES && unknown + unknown_host + unknown_address + unknown_data == 0)
            $display("PASS tb_x");
        else
            $display("FAIL tb_x");
        $finish;
    end

endmodule
