// ----------------------------------------------------------------------------
// tb_fabric_port.v  Fabric receive, transmit and port-down testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_fabric_port;

    `include "link_packets.vh"

    // ========================================================================
    // Clocks, PLL and clock monitor
    // ========================================================================

    localparam CORE_HALF = 6667;
    localparam FAB_HALF  = 5833;
    localparam SLOW_HALF = 6416;

    reg core_clk = 0;
    reg fab_clk  = 0;
    reg pin_clk  = 0;
    reg pin_running = 1;
    reg core_reset  = 1;
    reg fab_reset   = 1;

    always #CORE_HALF core_clk = !core_clk;

    always begin
        #FAB_HALF;
        if (pin_running)
            pin_clk = !pin_clk;
    end

    // The PLL keeps running about 10% slow without its input or in reset
    wire pll_reset;
    reg  pll_lock = 0;
    integer lock_count = 0;

    always begin
        #((pin_running && !pll_reset && pll_lock) ? FAB_HALF : SLOW_HALF);
        fab_clk = !fab_clk;
    end

    always @(posedge fab_clk)
        if (!pin_running || pll_reset) begin
            pll_lock   <= 1'b0;
            lock_count <= 0;
        end else if (lock_count == 100) begin
            pll_lock <= 1'b1;
        end else begin
            lock_count <= lock_count + 1;
        end

    reg [2:0] pin_counter = 0;

    always @(posedge pin_clk)
        pin_counter <= pin_counter + 1'b1;

    // ========================================================================
    // Device under test
    // ========================================================================

    wire [41:0] rx_word;
    wire [5:0]  rx_align;
    wire [13:0] tx_word;
    wire        link_aligned, retransmit_valid, retransmit_ready;
    wire        credit_valid, credit_ready;
    wire        credits_granted, clock_alive, pll_locked, port_ready;
    wire [10:0] events;
    wire [25:0] retransmit_msg, credit_msg;
    wire        port_link_reset, port_core_hold, port_freeze, port_up;
    wire        core_idle, rx_zero, tx_zero;
    wire        header_valid, header_last, data_valid, data_last;
    reg         header_ready = 0, data_ready = 0;
    wire [127:0] header_data, data_data;
    reg         ack_valid = 0;
    reg  [25:0] ack_msg = 0;
    reg         port_enable = 1;

    reg         reg_valid = 0;
    reg  [15:0] reg_address = 0;
    wire [31:0] rx_rdata, tx_rdata, control_rdata;
    wire        rx_rvalid, tx_rvalid, control_rvalid;

    fabric_rx #(
        .REGISTER_BASE (16'h4000)
    ) receiver (
        .fab_clk          (fab_clk),
        .fab_reset        (fab_reset),
        .rx_word          (rx_word),
        .rx_align         (rx_align),
        .link_aligned     (link_aligned),
        .retransmit_valid (retransmit_valid),
        .retransmit_msg   (retransmit_msg),
        .retransmit_ready (retransmit_ready),
        .credit_valid     (credit_valid),
        .credit_msg       (credit_msg),
        .credit_ready     (credit_ready),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .port_link_reset  (port_link_reset),
        .port_core_hold   (port_core_hold),
        .port_freeze      (port_freeze),
        .port_up          (port_up),
        .core_idle        (core_idle),
        .pointers_zero    (rx_zero),
        .credits_granted  (credits_granted),
        .event_committed          (events[0]),
        .event_crc_error          (events[1]),
        .event_framing_error      (events[2]),
        .event_sequence_discard   (events[3]),
        .event_control_error      (events[4]),
        .event_retransmit_request (events[5]),
        .event_credit_overrun     (events[6]),
        .event_unread_dropped     (events[7]),
        .header_valid     (header_valid),
        .header_data      (header_data),
        .header_last      (header_last),
        .header_ready     (header_ready),
        .data_valid       (data_valid),
        .data_data        (data_data),
        .data_last        (data_last),
        .data_ready       (data_ready),
        .reg_valid        (reg_valid),
        .reg_write        (1'b0),
        .reg_address      (reg_address),
        .reg_wdata        (32'd0),
        .reg_rdata        (rx_rdata),
        .reg_rvalid       (rx_rvalid)
    );

    fabric_tx #(
        .REGISTER_BASE (16'h4000)
    ) transmitter (
        .fab_clk          (fab_clk),
        .fab_reset        (fab_reset),
        .tx_word          (tx_word),
        .link_aligned     (link_aligned),
        .retransmit_valid (retransmit_valid),
        .retransmit_msg   (retransmit_msg),
        .retransmit_ready (retransmit_ready),
        .credit_valid     (credit_valid),
        .credit_msg       (credit_msg),
        .credit_ready     (credit_ready),
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .port_link_reset  (port_link_reset),
        .port_core_hold   (port_core_hold),
        .port_up          (port_up),
        .pointers_zero    (tx_zero),
        .ack_valid        (ack_valid),
        .ack_msg          (ack_msg),
        .kept_valid       (1'b0),
        .kept_message     (19'd0),
        .kept_sent        (),
        .kept_sending     (),
        .event_ack_sent      (events[8]),
        .event_ack_discarded (events[9]),
        .event_done_sent     (),
        .reg_valid        (reg_valid),
        .reg_write        (1'b0),
        .reg_address      (reg_address),
        .reg_wdata        (32'd0),
        .reg_rdata        (tx_rdata),
        .reg_rvalid       (tx_rvalid)
    );

    port_control #(
        .REGISTER_BASE (16'h4000)
    ) control (
        .core_clk         (core_clk),
        .core_reset       (core_reset),
        .monitor_toggle   (pin_counter[2]),
        .pll_lock         (pll_lock),
        .pll_reset        (pll_reset),
        .port_enable      (port_enable),
        .soft_reset       (1'b0),
        .core_ready       (1'b1),
        .rx_pointers_zero (rx_zero),
        .tx_pointers_zero (tx_zero),
        .rx_idle          (core_idle),
        .credits_granted  (credits_granted),
        .clock_alive      (clock_alive),
        .pll_locked       (pll_locked),
        .port_ready       (port_ready),
        .event_port_down  (events[10]),
        .link_reset       (port_link_reset),
        .core_hold        (port_core_hold),
        .freeze           (port_freeze),
        .port_up          (port_up),
        .reg_valid        (reg_valid),
        .reg_write        (1'b0),
        .reg_address      (reg_address),
        .reg_wdata        (32'd0),
        .reg_rdata        (control_rdata),
        .reg_rvalid       (control_rvalid)
    );

    // ========================================================================
    // Lane deserializer model
    // ========================================================================

    // Each lane's word boundary starts at a random bit offset; an ALIGNWD
    // pulse moves it by one bit.
    reg  [41:0] peer_word = 0;
    reg  [41:0] previous_word = 0;
    reg  [41:0] lane_output = 0;
    reg  [2:0]  offset [0:5];
    integer     lane;

    initial
        for (lane = 0; lane < 6; lane = lane + 1)
            offset[lane] = 1 + lane % 6;

    always @(posedge fab_clk) begin
        previous_word <= peer_word;
        for (lane = 0; lane < 6; lane = lane + 1) begin
            lane_output[7 * lane +: 7] <= {previous_word[7 * lane +: 7], peer_word[7 * lane +: 7]} >> (7 - offset[lane]);
            if (rx_align[lane])
                offset[lane] <= offset[lane] == 6 ? 0 : offset[lane] + 1;
        end
    end

    assign rx_word = pin_running ? lane_output : 42'd0;

    // ========================================================================
    // Peer sender
    // ========================================================================

    // Go-back-N sender. It charges credits per packet, refunds the packets
    // dropped behind a retransmit request, and keeps fewer than 128 packets
    // beyond the last committed sequence it has been told of.
    localparam [41:0] TRAIN_WORD    = {6{7'b0001111}};
    localparam [13:0] TX_TRAIN_WORD = {2{7'b0001111}};
    localparam        MAX_PACKETS   = 4096;

    integer next_packet    = 0;
    integer epoch_base     = 0;
    integer committed_upto = -1;
    integer last_packet    = -1;
    integer header_credits = 0;
    integer data_credits   = 0;
    integer word_index     = 0;
    integer current        = -1;
    integer goback_seq     = -1;
    integer target;
    integer committed_target;
    reg     peer_linked    = 0;
    reg     sending        = 0;
    reg [31:0] peer_crc;
    reg [39:0] data_word;
    reg     sent_once [0:MAX_PACKETS-1];
    reg     charged   [0:MAX_PACKETS-1];
    integer k;
    integer crc_errors_planted = 0;
    integer gaps_planted = 0;
    integer credit_violations = 0;

    function automatic bad_crc_first(input integer n);
        bad_crc_first = n < 1000 && (n % 17) == 5;
    endfunction

    function automatic skipped_first(input integer n);
        skipped_first = n < 1000 && (n % 29) == 11;
    endfunction

    function automatic [7:0] seq_of(input integer n);
        seq_of = n - epoch_base;
    endfunction

    initial
        for (k = 0; k < MAX_PACKETS; k = k + 1) begin
            sent_once[k] = 0;
            charged[k]   = 0;
        end

    task automatic charge(input integer n, input integer sign);
        begin
            if (is_header_packet(n))
                header_credits = header_credits - sign * flit_count(n);
            else
                data_credits = data_credits - sign * flit_count(n);
            if (header_credits < 0 || data_credits < 0)
                credit_violations = credit_violations + 1;
        end
    endtask

    function automatic has_credit(input integer n);
        has_credit = is_header_packet(n) ? header_credits >= flit_count(n)
                                         : data_credits >= flit_count(n);
    endfunction

    // Decode our transmit link
    reg         tx_first_seen = 0;
    reg  [12:0] tx_first_half;
    reg  [25:0] tx_message;
    integer     retransmits_seen = 0;
    integer     credit_messages  = 0;

    always @(posedge fab_clk) begin
        if (!pin_running) begin
            // Peer is silent without its clock
        end else if (tx_word == TX_TRAIN_WORD) begin
            if (peer_linked) begin
                // Our side went back to training: start a new link epoch
                peer_linked    = 0;
                sending        = 0;
                header_credits = 0;
                data_credits   = 0;
                epoch_base     = next_packet;
                committed_upto = epoch_base - 1;
                goback_seq     = -1;
            end
            tx_first_seen = 0;
        end else begin
            peer_linked = 1;
            if (tx_word[13]) begin
                tx_first_half = tx_word[12:0];
                tx_first_seen = 1;
            end else if (tx_first_seen) begin
                tx_first_seen = 0;
                tx_message = {tx_first_half, tx_word[12:0]};
                if (tx_message[25:24] == 2'b11) begin
                    if (tx_message[23] == 1'b0) begin
                        if (tx_message[22])
                            header_credits = header_credits + tx_message[21:13];
                        else
                            data_credits = data_credits + tx_message[21:13];
                        credit_messages = credit_messages + 1;
                        committed_target = next_packet - 1 - ((seq_of(next_packet - 1) - tx_message[7:0]) & 255);
                        if (committed_target > committed_upto)
                            committed_upto = committed_target;
                    end else if (tx_message[22] == 1'b0) begin
                        goback_seq = tx_message[7:0];
                        retransmits_seen = retransmits_seen + 1;
                    end
                end
            end
        end
    end

    // Send words
    always @(posedge fab_clk) begin
        if (!pin_running) begin
            peer_word <= 42'd0;
        end else if (!peer_linked) begin
            peer_word <= TRAIN_WORD;
        end else if (!sending) begin
            // Go back to the requested sequence, refunding what was dropped
            if (goback_seq >= 0) begin
                target = committed_upto + 1 + ((goback_seq - seq_of(committed_upto + 1)) & 255);
                if (target <= next_packet) begin
                    for (k = target; k < next_packet; k = k + 1)
                        if (charged[k]) begin
                            charge(k, -1);
                            charged[k] = 0;
                        end
                    next_packet = target;
                end
                goback_seq = -1;
            end
            if (next_packet <= last_packet && next_packet - committed_upto < 127
                    && skipped_first(next_packet) && !sent_once[next_packet]) begin
                // The sequence number is used up without a packet
                gaps_planted = gaps_planted + 1;
                sent_once[next_packet] = 1;
                next_packet = next_packet + 1;
                peer_word <= 42'd0;
            end else if (next_packet <= last_packet && next_packet - committed_upto < 127
                    && has_credit(next_packet)) begin
                current = next_packet;
                charge(current, 1);
                charged[current] = 1;
                sending     = 1;
                word_index  = 0;
                peer_crc    = 32'hFFFFFFFF;
                peer_word  <= {2'b01, 40'd0};
                next_packet = next_packet + 1;
            end else begin
                peer_word <= 42'd0;
            end
        end else begin
            word_index = word_index + 1;
            if (5 * (word_index - 1) < body_length(current)) begin
                for (k = 0; k < 5; k = k + 1) begin
                    data_word[39 - 8 * k -: 8] = body_byte(current, 5 * (word_index - 1) + k);
                    peer_crc = crc_byte(peer_crc, data_word[39 - 8 * k -: 8]);
                end
                peer_word <= {2'b10, data_word};
            end else begin
                if (bad_crc_first(current) && !sent_once[current]) begin
                    peer_crc = peer_crc ^ 32'h00010000;
                    crc_errors_planted = crc_errors_planted + 1;
                end
                peer_word <= {2'b11, seq_of(current), ~peer_crc};
                sent_once[current] = 1;
                sending = 0;
            end
        end
    end

    // ========================================================================
    // Core-side consumer and checker
    // ========================================================================

    integer ready_percent = 70;
    integer expected_header = 0;
    integer expected_data   = 0;
    integer header_flit = 0, data_flit = 0;
    integer header_packet = -1, data_packet = -1;
    integer packets_checked = 0;
    integer errors = 0;
    reg     resync_header = 0, resync_data = 0;
    reg     hold_data = 0, take_data = 0;
    reg     header_random = 0, data_random = 0;

    function automatic integer next_of_pool(input integer n, input integer header_pool);
        integer m;
        begin
            m = n;
            while (is_header_packet(m) != header_pool)
                m = m + 1;
            next_of_pool = m;
        end
    endfunction

    always @(posedge core_clk) begin
        header_random <= ($random & 127) < ready_percent;
        data_random   <= ($random & 127) < ready_percent;
    end

    always @* begin
        header_ready = header_random;
        data_ready   = (data_random && !hold_data) || take_data;
    end

    // After a port-down the first packet of each pool must be the first one
    // of the new link epoch: anything older is a stale packet.
    task automatic check_flit(input integer header_pool, input [127:0] value, input last,
                              inout integer packet, inout integer flit, inout integer expected,
                              inout reg resync);
        integer n;
        begin
            if (flit == 0) begin
                n = value[127:115];
                if (!port_up) begin
                    $display("ERROR %0t: packet %0d started while the port is down", $time, n);
                    errors = errors + 1;
                end
                if (resync) begin
                    expected = epoch_base;
                    resync   = 0;
                end
                if (n != next_of_pool(expected, header_pool)) begin
                    $display("ERROR %0t: pool %0d got packet %0d, expected %0d", $time, header_pool, n,
                             next_of_pool(expected, header_pool));
                    errors = errors + 1;
                end
                packet = n;
            end
            if (value !== expected_flit(packet, flit) || last !== (flit == flit_count(packet) - 1)) begin
                $display("ERROR %0t: packet %0d flit %0d mismatch %h", $time, packet, flit, value);
                errors = errors + 1;
            end
            if (last) begin
                flit = 0;
                expected = next_of_pool(packet + 1, header_pool);
                packets_checked = packets_checked + 1;
            end else begin
                flit = flit + 1;
            end
        end
    endtask

    always @(posedge core_clk) begin
        if (header_valid && header_ready)
            check_flit(1, header_data, header_last, header_packet, header_flit, expected_header, resync_header);
        if (data_valid && data_ready)
            check_flit(0, data_data, data_last, data_packet, data_flit, expected_data, resync_data);
    end

    // ========================================================================
    // Event counts
    // ========================================================================

    integer event_count [0:10];
    integer e;

    initial
        for (e = 0; e < 11; e = e + 1)
            event_count[e] = 0;

    always @(posedge core_clk)
        for (e = 0; e < 11; e = e + 1)
            if (events[e] === 1'b1)
                event_count[e] = event_count[e] + 1;

    // ========================================================================
    // Register reads
    // ========================================================================

    reg [31:0] read_value;

    task automatic read_register(input [15:0] address);
        begin
            @(posedge core_clk);
            reg_valid   <= 1'b1;
            reg_address <= address;
            @(posedge core_clk);
            reg_valid <= 1'b0;
            @(posedge core_clk);
            read_value = rx_rdata | tx_rdata | control_rdata;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_delivered(input integer n, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (next_of_pool(expected_header, 1) <= n || next_of_pool(expected_data, 0) <= n) begin
                wait_core(1);
                waited = waited + 1;
                if (waited > limit) begin
                    $display("ERROR: timeout waiting for packet %0d (header next %0d, data next %0d)",
                             n, expected_header, expected_data);
                    errors = errors + 1;
                    waited = -1000000000;
                end
            end
        end
    endtask

    initial begin
        wait_core(10);
        core_reset = 0;
        fab_reset  = 0;

        // Alignment after bit slips and credit initialization
        wait (port_up);
        wait (link_aligned);
        wait_core(400);
        if (header_credits != 64 || data_credits != 512) begin
            $display("ERROR: initial credits %0d header, %0d data", header_credits, data_credits);
            errors = errors + 1;
        end

        // Traffic with CRC errors, sequence gaps and core stalls
        last_packet = 299;
        wait_delivered(299, 200000);
        $display("phase 1: %0d packets checked, %0d CRC errors and %0d gaps planted, %0d requests",
                 packets_checked, crc_errors_planted, gaps_planted, retransmits_seen);

        // Stall the core inside a data packet and let the FIFOs fill
        ready_percent = 0;
        hold_data     = 1;
        last_packet   = 700;
        wait_core(4);
        while (data_flit == 0) begin
            @(negedge core_clk);
            take_data = data_valid;
            @(negedge core_clk);
            take_data = 0;
        end
        wait_core(3000);

        // Clock stops with the FIFO non-empty
        pin_running = 0;
        wait (!port_up);
        $display("port down with the core at packet %0d flit %0d", data_packet, data_flit);
        resync_header = 1;
        resync_data   = data_flit == 0;
        wait_core(200);
        hold_data     = 0;
        ready_percent = 128;
        wait_core(300);
        if (data_flit != 0) begin
            $display("ERROR: packet %0d in progress was not finished", data_packet);
            errors = errors + 1;
        end
        resync_data = 1;
        if (header_valid || data_valid) begin
            $display("ERROR: stream valid while the port is down");
            errors = errors + 1;
        end

        // Rejoin with new lane offsets; older packets must never reappear
        for (lane = 0; lane < 6; lane = lane + 1)
            offset[lane] = (lane * 5 + 3) % 7;
        wait_core(1000);
        ready_percent = 70;
        pin_running   = 1;
        wait (port_up);
        wait (link_aligned);
        wait_core(10);
        last_packet = epoch_base + 200;
        wait_delivered(epoch_base + 200, 200000);

        // Quiet link: every credit must have come back
        wait_core(3000);
        if (header_credits != 64 || data_credits != 512) begin
            $display("ERROR: credits at rest %0d header, %0d data", header_credits, data_credits);
            errors = errors + 1;
        end
        if (credit_violations != 0) begin
            $display("ERROR: peer sent %0d packets without credit", credit_violations);
            errors = errors + 1;
        end

        // Events
        if (event_count[1] < crc_errors_planted) begin
            $display("ERROR: %0d CRC errors counted, %0d planted", event_count[1], crc_errors_planted);
            errors = errors + 1;
        end
        if (event_count[3] < gaps_planted) begin
            $display("ERROR: %0d sequence discards counted, %0d gaps planted", event_count[3], gaps_planted);
            errors = errors + 1;
        end
        if (event_count[6] != 0 || event_count[10] != 1 || event_count[7] == 0) begin
            $display("ERROR: %0d overruns, %0d port-down events, %0d unread packets", event_count[6],
                     event_count[10], event_count[7]);
            errors = errors + 1;
        end
        if (event_count[0] != packets_checked + event_count[7]) begin
            $display("ERROR: %0d committed, %0d read and %0d dropped unread", event_count[0],
                     packets_checked, event_count[7]);
            errors = errors + 1;
        end
        if (event_count[5] != retransmits_seen) begin
            $display("ERROR: %0d retransmit requests counted, %0d seen", event_count[5], retransmits_seen);
            errors = errors + 1;
        end

        // Registers
        read_register(16'h4000);
        if (read_value[14:0] != 15'h0F3F) begin
            $display("ERROR: LINK_STATUS %h", read_value);
            errors = errors + 1;
        end
        read_register(16'h4008);
        if (read_value[9:0] != 0 || read_value[25:16] == 0) begin
            $display("ERROR: DATA_FIFO %h", read_value);
            errors = errors + 1;
        end
        read_register(16'h4014);
        if (read_value < 144 || read_value > 149) begin
            $display("ERROR: CLOCK_RATE %0d", read_value);
            errors = errors + 1;
        end

        $display("%0d packets checked, %0d retransmit requests, %0d credit messages, %0d dropped unread",
                 packets_checked, retransmits_seen, credit_messages, event_count[7]);
        if (errors == 0)
            $display("PASS tb_fabric_port");
        else
            $display("FAIL tb_fabric_port: %0d errors", errors);
        $finish;
    end

    initial begin
        #4000000000;
        $display("FAIL tb_fabric_port: time-out");
        $finish;
    end

endmodule
