// ----------------------------------------------------------------------------
// steer_scenarios.vh  Directed and random cases of the steer testbench
// ----------------------------------------------------------------------------

    // Operation kinds and outcome codes of the specification, section 8.2
    localparam [2:0] K_HEADER = 0, K_DATA = 1, K_REPLAY = 2, K_RESULT = 3, K_PARK = 4, K_TIMER = 5;

    integer global_count [0:10];
    integer ev;
    always @(posedge clk)
        for (ev = 0; ev < 11; ev = ev + 1)
            if (global_events[ev])
                global_count[ev] = global_count[ev] + 1;

    function integer outcomes_of(input [12:0] id, input [4:0] outcome);
        integer e, total;
        begin
            total = 0;
            for (e = 0; e < seen_count[id]; e = e + 1)
                if (seen[id][e][4:0] == outcome)
                    total = total + 1;
            outcomes_of = total;
        end
    endfunction

    // Park full and protocol errors per source, from the per-source event bits
    integer park_full_count [0:2];
    integer protocol_count [0:2];
    always @(posedge clk)
        for (ev = 0; ev < 3; ev = ev + 1) begin
            if (source_events[10 * ev + 5])
                park_full_count[ev] = park_full_count[ev] + 1;
            if (source_events[10 * ev + 6])
                protocol_count[ev] = protocol_count[ev] + 1;
        end

    // Packet acknowledgments per ID and index, for retransmission
    reg acked [0:8191][0:63];
    always @(posedge clk)
        if (ack_valid != 2'b00 && ack_msg[25:24] == 2'b01)
            acked[ack_msg[23:11]][ack_msg[5:0]] = 1'b1;

    // ------------------------------------------------------------------------
    // Single-packet message: open and match, matched
    // ------------------------------------------------------------------------
    task case_single;
        begin
            packet(0, 1, 0, 0, 100);
            quiet(200);
            expect_outcomes(1, 2, {op(K_HEADER, 0), op(K_RESULT, 12)});
            expect_completion(1, 5'b10000, 100, 1);
            expect_count("acks of ID 1", acks[1], 1);
            expect_count("message done of ID 1", dones[1], 1);
            expect_count("writes of ID 1", written[1][0], 1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Early packets parked, header matched after the park dones, replay
    // ------------------------------------------------------------------------
    task case_park_replay;
        begin
            match_delay = 100;
            packet(1, 2, 0, 2, 600);
            quiet(60);
            packet(0, 2, 0, 1, 600);
            quiet(60);
            packet(0, 2, 0, 0, 600);
            quiet(400);
            expect_outcomes(2, 8, {op(K_DATA, 3), op(K_PARK, 16), op(K_DATA, 4), op(K_PARK, 16),
                                   op(K_HEADER, 1), op(K_RESULT, 12), op(K_REPLAY, 6), op(K_REPLAY, 6)});
            expect_completion(2, 5'b10000, 600, 3);
            expect_count("acks of ID 2", acks[2], 3);
            expect_count("message done of ID 2", dones[2], 1);
            expect_count("writes of ID 2", written[2][0] + written[2][1] + written[2][2], 3);

            // Result while a park is in flight: the last park done starts the replay
            park_delay = 150;
            match_delay = 20;
            packet(1, 14, 0, 1, 300);
            quiet(10);
            packet(0, 14, 0, 0, 300);
            quiet(400);
            expect_outcomes(14, 5, {op(K_DATA, 3), op(K_HEADER, 1), op(K_RESULT, 12), op(K_PARK, 16),
                                    op(K_REPLAY, 6)});
            expect_completion(14, 5'b10000, 300, 2);
            park_delay = 10;
        end
    endtask

    // ------------------------------------------------------------------------
    // Data behind its header waits in the hold queue
    // ------------------------------------------------------------------------
    task case_hold;
        begin
            match_delay = 40;
            packet(0, 3, 0, 0, 300);
            packet(1, 3, 0, 1, 300);
            quiet(300);
            expect_outcomes(3, 4, {op(K_HEADER, 0), op(K_DATA, 2), op(K_RESULT, 12), op(K_DATA, 6)});
            expect_completion(3, 5'b10000, 300, 2);
            expect_count("parks of ID 3", outcomes_of(3, 3) + outcomes_of(3, 4), 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Duplicates and stragglers
    // ------------------------------------------------------------------------
    task case_duplicates;
        begin
            match_delay = 20;
            packet(0, 4, 0, 0, 600);
            quiet(100);
            packet(1, 4, 0, 1, 600);
            quiet(50);
            packet(0, 4, 0, 1, 600);
            quiet(50);
            packet(1, 4, 0, 2, 600);
            quiet(50);
            packet(0, 4, 0, 2, 600);
            quiet(50);
            send(1, 4, 31, 1, 3, 4, 256, 600, 16'h7A04);
            quiet(100);
            expect_outcomes(4, 7, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_DATA, 6), op(K_DATA, 7),
                                   op(K_DATA, 6), op(K_DATA, 9), op(K_DATA, 8)});
            expect_count("message done of ID 4", dones[4], 2);
            expect_count("acks of ID 4", acks[4], 6);

            // Two copies of a header: the second waits, then finds DONE
            packet(0, 5, 0, 0, 100);
            packet(1, 5, 0, 0, 100);
            quiet(200);
            expect_outcomes(5, 4, {op(K_HEADER, 0), op(K_HEADER, 2), op(K_RESULT, 12), op(K_HEADER, 9)});
            expect_count("match requests of ID 5", outcomes_of(5, 0) + outcomes_of(5, 1), 1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Protocol errors
    // ------------------------------------------------------------------------
    task case_errors;
        integer errors_before, requests_before;
        begin
            packet(0, 6, 0, 0, 600);
            quiet(100);
            packet(1, 6, 1, 1, 600);
            quiet(30);
            send(0, 6, 0, 1, 3, 3'd7, 256, 600, 16'h7A06);
            quiet(30);
            send(1, 6, 0, 5, 3, 3'd6, 256, 600, 16'h7A06);
            quiet(100);
            expect_outcomes(6, 5, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_DATA, 10), op(K_DATA, 10),
                                   op(K_DATA, 10)});

            // A single-packet header whose payload is not the message length
            // is dropped unacknowledged and counted, and its sender's
            // retransmission with the right length is matched
            errors_before = protocol_count[1];
            requests_before = requests_seen;
            send(1, 15, 0, 0, 1, 3'd7, 100, 120, 16'h7A0F);
            quiet(60);
            expect_outcomes(15, 1, {op(K_HEADER, 10)});
            expect_count("protocol errors of port 1", protocol_count[1] - errors_before, 1);
            expect_count("match requests of ID 15", requests_seen - requests_before, 0);
            expect_count("acks of ID 15", acks[15], 0);
            expect_count("completions of ID 15", completions[15], 0);
            send(1, 15, 0, 0, 1, 3'd7, 100, 100, 16'h7A0F);
            quiet(100);
            expect_outcomes(15, 3, {op(K_HEADER, 10), op(K_HEADER, 0), op(K_RESULT, 12)});
            expect_completion(15, 5'b10000, 100, 1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Overflow ring empty, then a retransmitted header; unexpected message
    // ------------------------------------------------------------------------
    task case_overflow;
        integer previous_total;
        begin
            previous_total = overflow_empty;
            match_mode[7] = 2'd2;
            packet(0, 7, 0, 0, 50);
            quiet(100);
            match_mode[7] = 2'd0;
            packet(1, 7, 0, 0, 50);
            quiet(100);
            expect_outcomes(7, 4, {op(K_HEADER, 0), op(K_RESULT, 14), op(K_HEADER, 1), op(K_RESULT, 12)});
            expect_count("overflow-empty transactions", overflow_empty - previous_total, 1);
            expect_count("acks of ID 7", acks[7], 1);
            expect_completion(7, 5'b10000, 50, 1);

            match_mode[8] = 2'd1;
            packet(0, 8, 0, 0, 100);
            quiet(100);
            expect_outcomes(8, 2, {op(K_HEADER, 0), op(K_RESULT, 13)});
            expect_completion(8, 5'b10010, 100, 1);
            if (completion_seen[8][119:104] != 16'd5)
                fail("unexpected completion cookie");
        end
    endtask

    // ------------------------------------------------------------------------
    // Truncation at the buffer limit
    // ------------------------------------------------------------------------
    task case_truncate;
        begin
            buffer_length[9] = 300;
            packet(0, 9, 0, 0, 600);
            quiet(100);
            packet(0, 9, 0, 1, 600);
            quiet(30);
            packet(1, 9, 0, 2, 600);
            quiet(100);
            expect_outcomes(9, 4, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_DATA, 6), op(K_DATA, 6)});
            expect_completion(9, 5'b10001, 300, 3);
            expect_count("writes of ID 9", written[9][0] + written[9][1] + written[9][2], 2);
        end
    endtask

    // ------------------------------------------------------------------------
    // Park full and park lost
    // ------------------------------------------------------------------------
    task case_park_faults;
        integer c;
        begin
            // The sixteen slots steer holds ahead go to other messages first
            slot_offer_enable = 0;
            quiet(5);
            for (c = 0; c < 16; c = c + 1)
                packet(c % 2, 180 + c, 0, 1, 600);
            quiet(400);
            packet(0, 10, 0, 1, 600);
            quiet(60);
            slot_offer_enable = 1;
            packet(0, 10, 0, 1, 600);
            quiet(60);
            packet(1, 10, 0, 0, 600);
            quiet(150);
            packet(1, 10, 0, 2, 600);
            quiet(100);
            expect_outcomes(10, 7, {op(K_DATA, 5), op(K_DATA, 3), op(K_PARK, 16), op(K_HEADER, 1),
                                    op(K_RESULT, 12), op(K_REPLAY, 6), op(K_DATA, 6)});
            expect_completion(10, 5'b10000, 600, 3);

            park_lose = 1;
            packet(0, 11, 0, 1, 300);
            quiet(60);
            park_lose = 0;
            packet(0, 11, 0, 0, 300);
            quiet(150);
            packet(1, 11, 0, 1, 300);
            quiet(60);
            expect_outcomes(11, 5, {op(K_DATA, 3), op(K_PARK, 17), op(K_HEADER, 1), op(K_RESULT, 12),
                                    op(K_DATA, 7)});
            expect_count("completions of ID 11", completions[11], 0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Early packets back to back while park offers a slot only every few
    // cycles. Each is the 1-byte last packet of a 257-byte message, two
    // flits long, so the ingress grants one every two cycles from the two
    // ports. While a slot is free none may be dropped as park full, however
    // far steer's own queue runs down.
    // ------------------------------------------------------------------------
    task park_burst(input integer first, input integer total, input integer period);
        integer c, id, drops, drops_port0, drops_port1, parks, flag_low;
        begin
            match_delay       = 20;
            slot_offer_period = period;
            quiet(100);
            drops       = outcome_total[5];
            drops_port0 = park_full_count[0];
            drops_port1 = park_full_count[1];
            parks       = parked_count;
            flag_low    = 0;
            for (c = 0; c < total; c = c + 1)
                packet(c % 2, first + c, 0, 1, 257);
            for (c = 0; c < 30 * total; c = c + 1) begin
                @(posedge clk);
                if (!park_slots_free)
                    flag_low = flag_low + 1;
            end
            expect_count("cycles without a free slot in the burst", flag_low, 0);
            expect_count("early packets dropped as park full", outcome_total[5] - drops, 0);
            expect_count("PARK_FULL events of port 0", park_full_count[0] - drops_port0, 0);
            expect_count("PARK_FULL events of port 1", park_full_count[1] - drops_port1, 0);
            expect_count("packets parked in the burst", parked_count - parks, total);

            // Headers, replays and completions of every message
            slot_offer_period = 1;
            for (c = 0; c < total; c = c + 1)
                packet(c % 2, first + c, 0, 0, 257);
            quiet(60 * total);
            for (c = 0; c < total; c = c + 1) begin
                id = first + c;
                expect_outcomes(id, 5, {op(K_DATA, 3), op(K_PARK, 16), op(K_HEADER, 1), op(K_RESULT, 12),
                                        op(K_REPLAY, 6)});
                expect_count("acks of a burst message", acks[id], 2);
                expect_count("writes of a parked packet", written[id][1], 1);
                expect_completion(id, 5'b10000, 257, 2);
            end
        end
    endtask

    task case_park_burst;
        begin
            park_burst(200, 32, 5);
            park_burst(232, 24, 16);
        end
    endtask

    // ------------------------------------------------------------------------
    // Back-to-back operations on one ID from both ports and the hold queue
    // ------------------------------------------------------------------------
    task case_forwarding;
        integer c;
        begin
            match_delay = 200;
            packet(0, 12, 0, 0, 600);
            for (c = 0; c < 4; c = c + 1) begin
                packet(c % 2, 12, 0, 2, 600);
                if (c < 3)
                    packet((c + 1) % 2, 12, 0, 1, 600);
            end
            quiet(600);
            expect_count("ID 12 held", outcomes_of(12, 2), 7);
            expect_count("ID 12 written", outcomes_of(12, 6), 2);
            expect_count("ID 12 duplicates and stragglers", outcomes_of(12, 7) + outcomes_of(12, 9), 5);
            expect_completion(12, 5'b10000, 600, 3);

            // Copies of a 1-byte last packet two cycles apart from both ports
            match_delay = 20;
            packet(0, 13, 0, 0, 257);
            quiet(100);
            for (c = 0; c < 6; c = c + 1)
                packet(c % 2, 13, 0, 1, 257);
            quiet(200);
            expect_outcomes(13, 8, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_DATA, 6), op(K_DATA, 9),
                                    op(K_DATA, 9), op(K_DATA, 9), op(K_DATA, 9), op(K_DATA, 9)});
            expect_count("message done of ID 13", dones[13], 6);
            expect_completion(13, 5'b10000, 257, 2);
        end
    endtask

    // ------------------------------------------------------------------------
    // Timer: expiry in every open state, during a match and with a park out
    // ------------------------------------------------------------------------
    task case_timer;
        begin
            register_write(16'h1000, 32'd1);

            // With TIMEOUT 1 a message expires at its first visit after an
            // epoch boundary. The messages open early in an epoch, so their
            // results come about 7,000 cycles before that visit.
            while (dut.timer.epoch_cycle != 13'd1000)
                @(posedge clk);

            // The match model answers in order, so ID 20 asks before the
            // held IDs 22 and 23 whatever the ingress port turn
            packet(0, 20, 0, 0, 600);
            quiet(20);
            packet(1, 21, 0, 1, 600);
            match_hold[22] = 1'b1;
            packet(0, 22, 0, 0, 100);
            match_mode[23] = 2'd2;
            match_hold[23] = 1'b1;
            packet(1, 23, 0, 0, 100);
            quiet(200);
            park_delay = 25000;
            packet(0, 24, 0, 1, 600);
            quiet(50);
            park_delay = 10;

            quiet(20000);
            match_hold[22] = 1'b0;
            match_hold[23] = 1'b0;
            quiet(10000);
            packet(1, 20, 0, 1, 600);
            quiet(200);
            register_write(16'h1000, 32'd0);

            expect_outcomes(20, 4, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_TIMER, 18), op(K_DATA, 9)});
            expect_completion(20, 5'b01000, 600, 1);
            expect_count("message done of ID 20", dones[20], 2);

            expect_outcomes(21, 3, {op(K_DATA, 3), op(K_PARK, 16), op(K_TIMER, 18)});
            expect_completion(21, 5'b01100, 0, 0);

            expect_outcomes(22, 3, {op(K_HEADER, 0), op(K_TIMER, 19), op(K_RESULT, 15)});
            expect_completion(22, 5'b01000, 100, 0);
            expect_count("acks of ID 22", acks[22], 1);

            expect_outcomes(23, 3, {op(K_HEADER, 0), op(K_TIMER, 19), op(K_RESULT, 15)});
            expect_completion(23, 5'b01100, 0, 0);
            expect_count("acks of ID 23", acks[23], 0);

            expect_outcomes(24, 3, {op(K_DATA, 3), op(K_TIMER, 18), op(K_PARK, 16)});
            expect_completion(24, 5'b01100, 0, 0);
            expect_count("message done of ID 24", dones[24], 1);

            expect_completion(11, 5'b01000, 300, 1);
        end
    endtask

    // Two bits of ID 53's timer word flipped while TIMEOUT is 0, the active
    // bit in the bank and a check bit in the separate block. The sweep finds
    // the error at its next visit and the open entry times out.
    task case_timer_double;
        integer word_errors;
        begin
            word_errors = global_count[9];
            packet(0, 53, 0, 1, 600);
            quiet(100);
            dut.timer.timer_ram.group[0].slice[1].quarter[0].ram.memory[53] =
                dut.timer.timer_ram.group[0].slice[1].quarter[0].ram.memory[53] ^ 9'b000100000;
            dut.timer.check_memory[53] = dut.timer.check_memory[53] ^ 2'b01;
            quiet(9000);
            expect_outcomes(53, 3, {op(K_DATA, 3), op(K_PARK, 16), op(K_TIMER, 18)});
            expect_completion(53, 5'b01100, 0, 0);
            expect_count("timer word errors", global_count[9] - word_errors, 1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Inspection and SECDED
    // ------------------------------------------------------------------------
    task case_inspect_ecc;
        reg [31:0] value;
        integer corrected, uncorrectable;
        begin
            register_write(16'h1020, 32'd1);
            quiet(20);
            register_read(16'h1024, value);
            if (value[31] != 1'b1 || value[2:0] != 3'd4 || value[20:14] != 7'd1 || value[27:21] != 7'd1)
                fail("inspect of ID 1");
            register_read(16'h1030, value);
            if (value != buffer_address(1) % 48'h1_0000_0000)
                fail("inspect address of ID 1");

            corrected     = global_count[5];
            uncorrectable = global_count[6];
            flip_table(13'd1, 144'd1 << 40);
            packet(1, 1, 0, 0, 100);
            quiet(60);
            expect_count("table corrections", global_count[5] - corrected, 1);
            flip_table(13'd1, 144'd3 << 70);
            packet(1, 1, 0, 0, 100);
            quiet(60);
            expect_count("table uncorrectable errors", global_count[6] - uncorrectable, 1);
            expect_outcomes(1, 5, {op(K_HEADER, 0), op(K_RESULT, 12), op(6, 20), op(K_HEADER, 9),
                                   op(K_HEADER, 21)});
        end
    endtask

    // ------------------------------------------------------------------------
    // Source and tag parity
    // ------------------------------------------------------------------------

    // One source bit of ID 52 flipped in its block RAM while the message is
    // open. The next packet reads the error and sets the entry's flag, and
    // the completion carries the flag and the source as read.
    task case_source_tag;
        reg [31:0] value;
        integer parity_before;
        begin
            parity_before = global_count[10];
            packet(0, 52, 0, 0, 600);
            quiet(200);
            dut.pipe.source_tag_ram.group[1].slice[0].quarter[0].ram.memory[52] =
                dut.pipe.source_tag_ram.group[1].slice[0].quarter[0].ram.memory[52] ^ 9'd1;
            packet(1, 52, 0, 1, 600);
            quiet(60);
            expect_count("source and tag parity errors", global_count[10] - parity_before, 1);
            register_write(16'h1020, 32'd52);
            quiet(20);
            register_read(16'h1024, value);
            if (value[29] != 1'b1)
                fail("source and tag error flag missing from the entry of ID 52");
            packet(0, 52, 0, 2, 600);
            quiet(200);
            expect_outcomes(52, 5, {op(K_HEADER, 0), op(K_RESULT, 12), op(K_DATA, 6), op(6, 20),
                                    op(K_DATA, 6)});
            expect_completion(52, 5'b10000, 600, 3);
            expect_count("source and tag parity errors", global_count[10] - parity_before, 1);
            if (completion_seen[52][146] != 1'b1 || completion_seen[52][79:64] != ((16'hC000 + 52) ^ 16'h0004))
                fail("completion of ID 52 without the error flag or the source as read");
        end
    endtask

    // ------------------------------------------------------------------------
    // Random messages from both ports, duplicates, retransmission of
    // unacknowledged packets until every message completes
    // ------------------------------------------------------------------------
    localparam RANDOM_FIRST = 100, RANDOM_MESSAGES = 48;

    reg host_stalls = 1'b0;

    task case_random;
        integer m, p, round, total, length, id, order, sent;
        integer count [0:RANDOM_MESSAGES-1];
        integer lengths [0:RANDOM_MESSAGES-1];
        begin
            match_delay = 15;
            host_stalls = 1'b1;
            for (m = 0; m < RANDOM_MESSAGES; m = m + 1) begin
                lengths[m] = 1 + $urandom(seed) % 1200;
                count[m]   = (lengths[m] + 255) / 256;
                for (p = 0; p < 64; p = p + 1)
                    acked[RANDOM_FIRST + m][p] = 1'b0;
            end

            // Packets in random order, a tenth sent twice
            for (order = 0; order < RANDOM_MESSAGES * 6; order = order + 1) begin
                m = $urandom(seed) % RANDOM_MESSAGES;
                p = $urandom(seed) % count[m];
                packet($urandom(seed) % 2, RANDOM_FIRST + m, 0, p, lengths[m]);
                if ($urandom(seed) % 10 == 0)
                    packet($urandom(seed) % 2, RANDOM_FIRST + m, 0, p, lengths[m]);
                if ($urandom(seed) % 4 == 0)
                    quiet($urandom(seed) % 30);
            end

            // Retransmit what was not acknowledged
            for (round = 0; round < 8; round = round + 1) begin
                quiet(1500);
                sent = 0;
                for (m = 0; m < RANDOM_MESSAGES; m = m + 1)
                    if (completions[RANDOM_FIRST + m] == 0)
                        for (p = 0; p < count[m]; p = p + 1)
                            if (!acked[RANDOM_FIRST + m][p]) begin
                                packet($urandom(seed) % 2, RANDOM_FIRST + m, 0, p, lengths[m]);
                                sent = sent + 1;
                            end
            end
            quiet(2000);

            total = 0;
            for (m = 0; m < RANDOM_MESSAGES; m = m + 1) begin
                id = RANDOM_FIRST + m;
                expect_completion(id, 5'b10000, lengths[m], count[m]);
                for (p = 0; p < count[m]; p = p + 1)
                    total = total + written[id][p];
            end
            $display("steer_tb: random case wrote %0d packets of %0d messages", total, RANDOM_MESSAGES);
            host_stalls = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Replayed packets of a timed-out message and of a free entry
    // ------------------------------------------------------------------------
    task inject_replay(input [12:0] id, input [5:0] index);
        begin
            replay_flit[replay_write % 4096] = {1'b1, 13'd60, id, 5'd0, index, 7'd3, id[2:0], 9'd0,
                                                16'hC000 + id, 69'd0};
            replay_write = replay_write + 1;
        end
    endtask

    task case_replay_faults;
        begin
            inject_replay(21, 2);
            quiet(30);
            inject_replay(50, 2);
            quiet(30);
            expect_outcomes(21, 4, {op(K_DATA, 3), op(K_PARK, 16), op(K_TIMER, 18), op(K_REPLAY, 11)});
            expect_outcomes(50, 1, {op(K_REPLAY, 22)});
        end
    endtask

    // ------------------------------------------------------------------------
    // Six replay requests while park takes none: each is walked once
    // ------------------------------------------------------------------------
    task case_replay_queue;
        integer m;
        begin
            match_delay   = 20;
            replay_accept = 1'b0;
            for (m = 30; m < 36; m = m + 1)
                packet(1, m, 0, 1, 300);
            quiet(200);
            for (m = 30; m < 36; m = m + 1)
                packet(0, m, 0, 0, 300);
            quiet(400);
            replay_accept = 1'b1;
            quiet(600);
            for (m = 30; m < 36; m = m + 1) begin
                expect_completion(m, 5'b10000, 300, 2);
                expect_count("writes of the parked packet", written[m][1], 1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Replays while data packets wait for the park queue or for a slot
    // ------------------------------------------------------------------------

    // Each early packet is the 1-byte last packet of a 257-byte message and
    // is sent alone, so that no waiting data packet is ahead of the replays
    // in grant order. A replay's write waits for its header's 16-beat write,
    // about 18 cycles with the host queue ready 7 cycles in 8, and the walk,
    // the ingress and the pipeline add under 20 more. The bound leaves twice
    // that for runs of host queue stalls.
    localparam REPLAY_BOUND = 80;

    integer replay_longest = 0;

    // An early packet issued within 40 cycles, as seen at the write stage
    task early_packet(input [12:0] id, output integer issued);
        begin
            packet(id % 2, id, 0, 1, 257);
            quiet(40);
            issued = seen_count[id] != 0;
        end
    endtask

    // Headers of IDs first to first + total - 1, whose packet 1 is parked,
    // sent 100 cycles apart while data packets cannot be issued. Every
    // replay must be written within REPLAY_BOUND cycles of its message's
    // match result.
    task replays_held(input integer first, input integer total, input [8*24-1:0] held);
        integer c, t, id, elapsed;
        integer result_cycle [0:31];
        integer write_cycle  [0:31];
        begin
            for (c = 0; c < total; c = c + 1) begin
                result_cycle[c] = -1;
                write_cycle[c]  = -1;
            end
            for (t = 0; t < 100 * total + 2 * REPLAY_BOUND; t = t + 1) begin
                if (t % 100 == 0 && t / 100 < total)
                    packet(t / 100 % 2, first + t / 100, 0, 0, 257);
                @(posedge clk);
                for (c = 0; c < total; c = c + 1) begin
                    id = first + c;
                    if (result_cycle[c] < 0 && outcomes_of(id, 12) != 0)
                        result_cycle[c] = cycle;
                    if (write_cycle[c] < 0 && written[id][1] != 0)
                        write_cycle[c] = cycle;
                end
            end
            for (c = 0; c < total; c = c + 1) begin
                elapsed = write_cycle[c] - result_cycle[c];
                if (result_cycle[c] < 0 || write_cycle[c] < 0) begin
                    $display("ERROR %0d: ID %0d replay not written with %0s (result %0s)", cycle, first + c,
                             held, result_cycle[c] < 0 ? "missing" : "seen");
                    errors = errors + 1;
                end else if (elapsed > REPLAY_BOUND) begin
                    $display("ERROR %0d: ID %0d replay written %0d cycles after its result with %0s, bound %0d",
                             cycle, first + c, elapsed, held, REPLAY_BOUND);
                    errors = errors + 1;
                end else if (elapsed > replay_longest)
                    replay_longest = elapsed;
            end
        end
    endtask

    task case_replay_past_data;
        integer c, room, issued, fill;
        begin
            match_delay       = 20;
            slot_offer_period = 1;
            quiet(200);

            // Parks taken with the park stream held, counted until one waits
            park_blocked = 1'b1;
            room   = 0;
            issued = 1;
            while (issued && room < 16) begin
                early_packet(60 + room, issued);
                if (issued)
                    room = room + 1;
            end
            $display("steer_tb: %0d early packets issued with the park stream held", room);
            if (room == 0 || room == 16)
                fail("early packets never waited, or none went, with the park stream held");
            park_blocked = 1'b0;
            quiet(200);
            for (c = 0; c <= room; c = c + 1)
                expect_outcomes(60 + c, 2, {op(K_DATA, 3), op(K_PARK, 16)});

            // The park queue filled as before, replays of the first messages
            // written, and a data packet still waits
            park_blocked = 1'b1;
            for (c = 0; c < room; c = c + 1) begin
                early_packet(150 + c, issued);
                if (!issued)
                    fail("early packet waited before the park queue was as full as counted");
            end
            replays_held(60, room + 1, "the park stream held");
            early_packet(150 + room, issued);
            if (issued)
                fail("data packet issued with the park queue full");
            if (park_valid !== 1'b1)
                fail("no park waiting on the held park stream");
            park_blocked = 1'b0;
            quiet(200);
            for (c = 0; c <= room; c = c + 1) begin
                expect_outcomes(60 + c, 5, {op(K_DATA, 3), op(K_PARK, 16), op(K_HEADER, 1), op(K_RESULT, 12),
                                            op(K_REPLAY, 6)});
                expect_completion(60 + c, 5'b10000, 257, 2);
                expect_outcomes(150 + c, 2, {op(K_DATA, 3), op(K_PARK, 16)});
            end

            // With offers held and the free-slot flag high, 15 parks take
            // 15 of the 16 slots steer holds ahead, and the next data packet
            // waits for a second slot
            slot_offer_hold = 1'b1;
            quiet(20);
            fill = 0;
            for (c = 0; c < 15; c = c + 1) begin
                early_packet(80 + c, issued);
                fill = fill + issued;
            end
            expect_count("parks issued with the slot offers held", fill, 15);
            replays_held(150, room + 1, "the slot offers held");
            early_packet(95, issued);
            if (issued)
                fail("data packet issued with one slot left");
            slot_offer_hold = 1'b0;
            quiet(100);
            for (c = 0; c <= room; c = c + 1) begin
                expect_outcomes(150 + c, 5, {op(K_DATA, 3), op(K_PARK, 16), op(K_HEADER, 1), op(K_RESULT, 12),
                                             op(K_REPLAY, 6)});
                expect_completion(150 + c, 5'b10000, 257, 2);
            end

            // Headers of the last messages with nothing held
            for (c = 80; c < 96; c = c + 1)
                packet(c % 2, c, 0, 0, 257);
            quiet(1000);
            for (c = 80; c < 96; c = c + 1) begin
                expect_outcomes(c, 5, {op(K_DATA, 3), op(K_PARK, 16), op(K_HEADER, 1), op(K_RESULT, 12),
                                       op(K_REPLAY, 6)});
                expect_completion(c, 5'b10000, 257, 2);
            end
            $display("steer_tb: replays past held data packets, longest %0d cycles from result to write",
                     replay_longest);
        end
    endtask

    // ------------------------------------------------------------------------
    // All cases
    // ------------------------------------------------------------------------
    task run_scenarios;
        integer e;
        begin
            for (e = 0; e < 11; e = e + 1)
                global_count[e] = 0;
            for (e = 0; e < 3; e = e + 1) begin
                park_full_count[e] = 0;
                protocol_count[e]  = 0;
            end
            case_single;
            case_park_replay;
            case_hold;
            case_duplicates;
            case_errors;
            case_overflow;
            case_truncate;
            case_park_faults;
            case_park_burst;
            case_forwarding;
            case_inspect_ecc;
            case_source_tag;
            case_random;
            case_timer;
            case_timer_double;
            case_replay_faults;
            case_replay_queue;
            case_replay_past_data;
            $display("steer_tb: outcomes 0..22:");
            for (e = 0; e < 23; e = e + 1)
                $write(" %0d", outcome_total[e]);
            $write("\n");
            for (e = 0; e < 23; e = e + 1)
                if (outcome_total[e] == 0) begin
                    $display("ERROR: outcome %0d never occurred", e);
                    errors = errors + 1;
                end
        end
    endtask
