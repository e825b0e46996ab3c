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

    // Internal ports that a domain reset stops. Each check fails the run on
    // a transfer taken while the receiving side is in reset, or on a ready
    // still low at its latency after the release. The names reach inside the
    // RTL, so the netlist build leaves them out.
`ifdef TB_RESET_PORTS
    genvar port, event_index;

    generate
        for (port = 0; port < 2; port = port + 1) begin : fabric_ports

            // Receive FIFOs
            reset_port_check #(.NAME($sformatf("fab%0d header FIFO write", port)), .READY_LATENCY(1), .TAKE_LATENCY(1)) header_write (
                .clk   (device.fabric[port].receive.header_fifo.write_clk),
                .reset (device.fabric[port].receive.header_fifo.write_reset),
                .valid (device.fabric[port].receive.header_fifo.write_valid),
                .ready (device.fabric[port].receive.header_fifo.write_ready));
            reset_port_check #(.NAME($sformatf("fab%0d data FIFO write", port)), .READY_LATENCY(1), .TAKE_LATENCY(1)) data_write (
                .clk   (device.fabric[port].receive.data_fifo.write_clk),
                .reset (device.fabric[port].receive.data_fifo.write_reset),
                .valid (device.fabric[port].receive.data_fifo.write_valid),
                .ready (device.fabric[port].receive.data_fifo.write_ready));
            reset_port_check #(.NAME($sformatf("fab%0d header FIFO read", port)), .READY_LATENCY(0), .TAKE_LATENCY(1)) header_read (
                .clk   (device.fabric[port].receive.header_fifo.read_clk),
                .reset (device.fabric[port].receive.header_fifo.read_reset),
                .valid (device.fabric[port].receive.header_fifo.read_valid),
                .ready (device.fabric[port].receive.header_fifo.read_ready));
            reset_port_check #(.NAME($sformatf("fab%0d data FIFO read", port)), .READY_LATENCY(0), .TAKE_LATENCY(1)) data_read (
                .clk   (device.fabric[port].receive.data_fifo.read_clk),
                .reset (device.fabric[port].receive.data_fifo.read_reset),
                .valid (device.fabric[port].receive.data_fifo.read_valid),
                .ready (device.fabric[port].receive.data_fifo.read_ready));

            // Streams into the ingress
            reset_port_check #(.NAME($sformatf("fab%0d header stream", port)), .READY_LATENCY(0)) header_stream (
                .clk   (device.core_clk),
                .reset (device.arbiter.core_reset),
                .valid (device.header_valid[port]),
                .ready (device.header_ready[port]));
            reset_port_check #(.NAME($sformatf("fab%0d data stream", port)), .READY_LATENCY(0)) data_stream (
                .clk   (device.core_clk),
                .reset (device.arbiter.core_reset),
                .valid (device.data_valid[port]),
                .ready (device.data_ready[port]));

            // Acknowledgment queue
            reset_port_check #(.NAME($sformatf("fab%0d ack queue write", port)), .READY_LATENCY(1), .TAKE_LATENCY(1)) ack_write (
                .clk   (device.fabric[port].transmit.ack_queue.write_clk),
                .reset (device.fabric[port].transmit.ack_queue.write_reset),
                .valid (device.fabric[port].transmit.ack_queue.write_valid),
                .ready (device.fabric[port].transmit.ack_queue.write_ready));
            reset_port_check #(.NAME($sformatf("fab%0d ack queue read", port)), .READY_LATENCY(0)) ack_read (
                .clk   (device.fabric[port].transmit.ack_queue.read_clk),
                .reset (device.fabric[port].transmit.ack_queue.read_reset),
                .valid (device.fabric[port].transmit.ack_queue.read_valid),
                .ready (device.fabric[port].transmit.ack_queue.read_ready));

            // Kept message-done queue
            reset_port_check #(.NAME($sformatf("fab%0d kept queue write", port)), .READY_LATENCY(1), .TAKE_LATENCY(1)) kept_write (
                .clk   (device.fabric[port].transmit.kept_queue.write_clk),
                .reset (device.fabric[port].transmit.kept_queue.write_reset),
                .valid (device.fabric[port].transmit.kept_queue.write_valid),
                .ready (device.fabric[port].transmit.kept_queue.write_ready));
            reset_port_check #(.NAME($sformatf("fab%0d kept queue read", port)), .READY_LATENCY(0)) kept_read (
                .clk   (device.fabric[port].transmit.kept_queue.read_clk),
                .reset (device.fabric[port].transmit.kept_queue.read_reset),
                .valid (device.fabric[port].transmit.kept_queue.read_valid),
                .ready (device.fabric[port].transmit.kept_queue.read_ready));

            // Event crossings into the core
            for (event_index = 0; event_index < 7; event_index = event_index + 1) begin : link_events
                reset_port_check #(.NAME($sformatf("fab%0d link event %0d", port, event_index)),
                                   .READY_LATENCY(4), .TAKE_LATENCY(1)) crossing (
                    .clk   (device.fabric[port].receive.event_crossing[event_index].crossing.destination_clk),
                    .reset (device.fabric[port].receive.event_crossing[event_index].crossing.destination_reset),
                    .valid (device.fabric[port].receive.event_crossing[event_index].crossing.destination_pulse),
                    .ready (device.fabric[port].receive.event_crossing[event_index].crossing.primed));
            end
            reset_port_check #(.NAME($sformatf("fab%0d ack sent event", port)), .READY_LATENCY(4), .TAKE_LATENCY(1)) ack_event (
                .clk   (device.fabric[port].transmit.ack_crossing.destination_clk),
                .reset (device.fabric[port].transmit.ack_crossing.destination_reset),
                .valid (device.fabric[port].transmit.ack_crossing.destination_pulse),
                .ready (device.fabric[port].transmit.ack_crossing.primed));
            reset_port_check #(.NAME($sformatf("fab%0d done sent event", port)), .READY_LATENCY(4), .TAKE_LATENCY(1)) done_event (
                .clk   (device.fabric[port].transmit.done_crossing.destination_clk),
                .reset (device.fabric[port].transmit.done_crossing.destination_reset),
                .valid (device.fabric[port].transmit.done_crossing.destination_pulse),
                .ready (device.fabric[port].transmit.done_crossing.primed));
        end
    endgenerate

    // Host receive commands
    reset_port_check #(.NAME("host_rx command FIFO write"), .READY_LATENCY(1), .TAKE_LATENCY(1)) command_write (
        .clk   (device.receive_host.commands.write_clk),
        .reset (device.receive_host.commands.write_reset),
        .valid (device.receive_host.commands.write_valid),
        .ready (device.receive_host.commands.write_ready));
    reset_port_check #(.NAME("host_rx command FIFO read"), .READY_LATENCY(0), .TAKE_LATENCY(1)) command_read (
        .clk   (device.receive_host.commands.read_clk),
        .reset (device.receive_host.commands.read_reset),
        .valid (device.receive_host.commands.read_valid),
        .ready (device.receive_host.commands.read_ready));
    reset_port_check #(.NAME("host_rx command error event"), .READY_LATENCY(4), .TAKE_LATENCY(1)) command_error (
        .clk   (device.receive_host.error_crossing.destination_clk),
        .reset (device.receive_host.error_crossing.destination_reset),
        .valid (device.receive_host.error_crossing.destination_pulse),
        .ready (device.receive_host.error_crossing.primed));
    reset_port_check #(.NAME("post stream"), .READY_LATENCY(23), .TAKE_LATENCY(1)) post_stream (
        .clk   (device.core_clk),
        .reset (device.matcher.reset),
        .valid (device.post_valid),
        .ready (device.post_ready));
    reset_port_check #(.NAME("overflow return stream"), .READY_LATENCY(23), .TAKE_LATENCY(1)) return_stream (
        .clk   (device.core_clk),
        .reset (device.matcher.reset),
        .valid (device.ovf_ret_valid),
        .ready (device.ovf_ret_ready));
    reset_port_check #(.NAME("register read data stream"), .READY_LATENCY(2), .TAKE_LATENCY(2)) register_data (
        .clk   (device.core_clk),
        .reset (device.transmit_host.core_side_reset),
        .valid (device.register_data_valid),
        .ready (device.register_data_ready));

    // Register bus, which has no ready
    reset_port_check #(.NAME("register bus"), .READY_LATENCY(1), .TAKE_LATENCY(1)) register_bus (
        .clk   (device.core_clk),
        .reset (device.core_reset || device.receive_host.core_side_reset),
        .valid (device.reg_valid),
        .ready (1'b1));

    // Host transmit queue
    reset_port_check #(.NAME("host queue stream"), .READY_LATENCY(2), .TAKE_LATENCY(2)) host_queue_stream (
        .clk   (device.core_clk),
        .reset (device.transmit_host.core_side_reset),
        .valid (device.hq_valid),
        .ready (device.hq_ready));
    reset_port_check #(.NAME("match event stream"), .READY_LATENCY(2), .TAKE_LATENCY(2)) match_event_stream (
        .clk   (device.core_clk),
        .reset (device.transmit_host.core_side_reset),
        .valid (device.event_valid),
        .ready (device.event_ready));
    reset_port_check #(.NAME("host_tx queue write"), .READY_LATENCY(1), .TAKE_LATENCY(1)) host_queue_write (
        .clk   (device.transmit_host.queue.write_clk),
        .reset (device.transmit_host.queue.write_reset),
        .valid (device.transmit_host.queue.write_valid),
        .ready (device.transmit_host.queue.write_ready));
    reset_port_check #(.NAME("host_tx queue read"), .READY_LATENCY(0), .TAKE_LATENCY(1)) host_queue_read (
        .clk   (device.transmit_host.queue.read_clk),
        .reset (device.transmit_host.queue.read_reset),
        .valid (device.transmit_host.queue.read_valid),
        .ready (device.transmit_host.queue.read_ready));

    // Park crossings and the free-slot offer
    reset_port_check #(.NAME("park write FIFO write"), .READY_LATENCY(1), .TAKE_LATENCY(1)) park_write_in (
        .clk   (device.parking.path.write_fifo.write_clock),
        .reset (device.parking.path.write_fifo.write_reset),
        .valid (device.parking.path.write_fifo.write_valid),
        .ready (device.parking.path.write_fifo.write_ready));
    reset_port_check #(.NAME("park write FIFO read"), .READY_LATENCY(0)) park_write_out (
        .clk   (device.parking.path.write_fifo.read_clock),
        .reset (device.parking.path.write_fifo.read_reset),
        .valid (device.parking.path.write_fifo.read_valid),
        .ready (device.parking.path.write_fifo.read_ready));
    reset_port_check #(.NAME("park command FIFO write"), .READY_LATENCY(1), .TAKE_LATENCY(1)) park_command_in (
        .clk   (device.parking.path.command_fifo.write_clock),
        .reset (device.parking.path.command_fifo.write_reset),
        .valid (device.parking.path.command_fifo.write_valid),
        .ready (device.parking.path.command_fifo.write_ready));
    reset_port_check #(.NAME("park command FIFO read"), .READY_LATENCY(0), .TAKE_LATENCY(1)) park_command_out (
        .clk   (device.parking.path.command_fifo.read_clock),
        .reset (device.parking.path.command_fifo.read_reset),
        .valid (device.parking.path.command_fifo.read_valid),
        .ready (device.parking.path.command_fifo.read_ready));
    reset_port_check #(.NAME("park status FIFO write"), .READY_LATENCY(1), .TAKE_LATENCY(1)) park_status_in (
        .clk   (device.parking.path.status_fifo.write_clock),
        .reset (device.parking.path.status_fifo.write_reset),
        .valid (device.parking.path.status_fifo.write_valid),
        .ready (device.parking.path.status_fifo.write_ready));
    reset_port_check #(.NAME("park status FIFO read"), .READY_LATENCY(0), .TAKE_LATENCY(1)) park_status_out (
        .clk   (device.parking.path.status_fifo.read_clock),
        .reset (device.parking.path.status_fifo.read_reset),
        .valid (device.parking.path.status_fifo.read_valid),
        .ready (device.parking.path.status_fifo.read_ready));
    reset_port_check #(.NAME("free-slot offer"), .READY_LATENCY(0)) free_slot_offer (
        .clk   (device.core_clk),
        .reset (device.sram_in_reset),
        .valid (device.free_slot_valid),
        .ready (device.free_slot_take));
    reset_port_check #(.NAME("replay stream"), .READY_LATENCY(0)) replay_stream (
        .clk   (device.core_clk),
        .reset (device.arbiter.core_reset),
        .valid (device.replay_valid),
        .ready (device.replay_ready));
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
