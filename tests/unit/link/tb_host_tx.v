// ----------------------------------------------------------------------------
// tb_host_tx.v  Host transmit byte packing and back-pressure testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_host_tx #(
    parameter QUEUE_BYTES = 420,
    parameter HOST_DELAY  = 0
);

    reg core_clk = 0;
    reg host_clk = 0;
    reg core_reset = 1;
    reg host_reset = 1;

    // The host clock starts HOST_DELAY ps late to set the phase of the two
    // clocks
    always #6667 core_clk = !core_clk;

    initial begin
        #HOST_DELAY;
        forever #5833 host_clk = !host_clk;
    end

    // ========================================================================
    // Device under test
    // ========================================================================

    reg          hq_valid = 0;
    wire         hq_ready;
    reg  [127:0] hq_data = 0;
    reg          hq_last = 0;
    reg  [2:0]   hq_kind = 0;
    reg  [8:0]   hq_length = 0;
    reg  [47:0]  hq_address = 0;
    reg  [2:0]   hq_context = 0;
    reg  [12:0]  hq_id = 0;
    reg  [159:0] hq_completion = 0;
    reg          register_valid = 0;
    wire         register_ready;
    reg  [15:0]  register_address = 0;
    reg  [31:0]  register_value = 0;
    reg          host_xoff = 0;
    reg          host_up = 0;
    reg          event_valid = 0;
    wire         event_ready;
    reg  [2:0]   event_kind = 0;
    reg  [2:0]   event_context = 0;
    reg  [15:0]  event_cookie = 0;
    reg  [7:0]   event_count = 0;
    reg  [12:0]  event_id = 0;
    wire [83:0]  tx_word;
    reg          reg_valid = 0;
    reg  [15:0]  reg_address = 0;
    wire [31:0]  reg_rdata;
    wire         reg_rvalid;

    // host_rx's synchronizer of the link state into the core domain
    reg  [1:0]   up_chain = 2'b00;

    always @(posedge core_clk)
        up_chain <= {up_chain[0], host_up};

    host_tx #(
        .REGISTER_BASE (16'h4200),
        .QUEUE_BYTES   (QUEUE_BYTES)
    ) dut (
        .host_tx_clk           (host_clk),
        .host_tx_reset         (host_reset),
        .tx_word               (tx_word),
        .gear_reset            (1'b0),
        .host_stop             (host_xoff),
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .host_link_up          (up_chain[1]),
        .hq_valid              (hq_valid),
        .hq_ready              (hq_ready),
        .hq_data               (hq_data),
        .hq_last               (hq_last),
        .hq_kind               (hq_kind),
        .hq_length             (hq_length),
        .hq_address            (hq_address),
        .hq_context            (hq_context),
        .hq_id                 (hq_id),
        .hq_completion         (hq_completion),
        .event_valid           (event_valid),
        .event_ready           (event_ready),
        .event_kind            (event_kind),
        .event_context         (event_context),
        .event_cookie          (event_cookie),
        .event_count           (event_count),
        .event_id              (event_id),
        .register_data_valid   (register_valid),
        .register_data_ready   (register_ready),
        .register_data_address (register_address),
        .register_data_value   (register_value),
        .reg_valid             (reg_valid),
        .reg_write             (1'b0),
        .reg_address           (reg_address),
        .reg_wdata             (32'd0),
        .reg_rdata             (reg_rdata),
        .reg_rvalid            (reg_rvalid)
    );

    // ========================================================================
    // Expected byte streams
    // ========================================================================

    localparam MAX_BYTES = 1 << 20;

    reg  [7:0] expected [0:MAX_BYTES-1];
    integer    expected_tail = 0;
    integer    expected_head = 0;
    reg  [7:0] register_expected [0:1023];
    integer    register_tail = 0;
    integer    register_head = 0;
    integer    errors = 0;
    integer    transactions_sent = 0;

    // Time from a transaction's entry into an empty queue to its first
    // byte in tx_word, at most 11 host words, the forward latency of the
    // specification's latency budget. The time from its admission, a core
    // cycle or more earlier, is reported beside it.
    integer start_queue [0:4095];
    integer start_head = 0, start_tail = 0;
    reg  [63:0] empty_time  [0:65535];
    reg  [63:0] admit_time  [0:65535];
    reg         empty_timed [0:65535];
    integer     worst_forward = 0;
    integer     worst_admitted = 0;
    integer     offset;

    initial
        for (offset = 0; offset < 65536; offset = offset + 1)
            empty_timed[offset] = 1'b0;

    // Match engine events travel on their own input and may pass host
    // queue transactions, so they are checked as a stream of their own. They
    // carry context 7, which the host queue's short transactions never use.
    reg  [7:0] event_expected [0:65535];
    integer    event_tail = 0;
    integer    event_head = 0;
    reg        via_event  = 0;

    task automatic expect_byte(input [7:0] value);
        begin
            if (via_event) begin
                event_expected[event_tail] = value;
                event_tail = event_tail + 1;
            end else begin
                expected[expected_tail] = value;
                expected_tail = expected_tail + 1;
            end
        end
    endtask

    // ========================================================================
    // Host queue driver
    // ========================================================================

    integer stall_percent = 20;
    integer transaction_start = 0;
    integer bytes_accepted = 0;
    integer bytes_emitted  = 0;
    integer worst_ahead    = 0;
    reg     measure_ahead  = 0;
    integer new_bytes      = 0;

    task automatic beat(input [2:0] kind, input last, input [127:0] data);
        begin
            // Idle cycles come only ahead of a transaction. A write's later
            // beats follow one a cycle, as the producer promises.
            @(negedge core_clk);
            while (measure_ahead && ($random & 127) < stall_percent * 128 / 100) begin
                hq_valid = 0;
                @(negedge core_clk);
            end
            hq_valid = 1;
            hq_kind  = kind;
            hq_last  = last;
            hq_data  = data;
            @(posedge core_clk);
            while (!hq_ready) @(posedge core_clk);

            // The start of each host queue transaction, in order
            if (measure_ahead) begin
                start_queue[start_tail % 4096] = transaction_start;
                start_tail = start_tail + 1;
            end

            measure_ahead = 0;
            #1 hq_valid = 0;
        end
    endtask

    // A match engine event on its own input
    task automatic send_event(input [2:0] kind);
        begin
            @(negedge core_clk);
            event_valid   = 1;
            event_kind    = kind;
            event_context = hq_context;
            event_cookie  = hq_data[15:0];
            event_count   = hq_length[7:0];
            event_id      = hq_id;
            @(posedge core_clk);
            while (!event_ready) @(posedge core_clk);
            #1 event_valid = 0;
        end
    endtask

    // Kinds are the transaction opcodes
    task automatic send_transaction(input integer kind, input integer length);
        integer k, beats;
        reg [127:0] data;
        reg [7:0]   value;
        begin
            transaction_start = expected_tail;
            via_event     = kind >= 4 && ($random & 1);
            hq_context    = via_event ? 7 : ($random & 32'h7fffffff) % 7;
            hq_id         = $random;
            hq_address    = {$random, $random};
            hq_length     = length;
            hq_completion = {$random, $random, $random, $random, $random};
            hq_completion[159:152] = {4'h2, hq_context, 1'b0};
            data          = {$random, $random, $random, $random};
            measure_ahead = 1;

            case (kind)
                1: begin
                    expect_byte({4'h1, hq_context, hq_length[8]});
                    expect_byte(hq_length[7:0]);
                    for (k = 0; k < 6; k = k + 1)
                        expect_byte(hq_address[47 - 8 * k -: 8]);
                    expect_byte(hq_id[12:5]);
                    expect_byte({hq_id[4:0], 3'b000});
                    new_bytes = 10 + length;
                    beats = (length + 15) / 16;
                    for (k = 0; k < beats; k = k + 1) begin
                        data = {$random, $random, $random, $random};
                        for (value = 0; value < 16; value = value + 1)
                            if (16 * k + value < length)
                                expect_byte(data[127 - 8 * value -: 8]);
                        beat(1, k == beats - 1, data);
                        if (k == 0)
                            bytes_accepted = bytes_accepted + 10 + length;
                    end
                end
                2: begin
                    for (k = 0; k < 20; k = k + 1)
                        expect_byte(hq_completion[159 - 8 * k -: 8]);
                    new_bytes = 20;
                    beat(2, 1, data);
                    bytes_accepted = bytes_accepted + 20;
                end
                default: begin
                    case (kind)
                        3: begin
                            hq_address[15:8] = 8'h12;
                            expect_byte(8'h30);
                            expect_byte(hq_address[15:8]);
                            expect_byte(hq_address[7:0]);
                            for (k = 0; k < 4; k = k + 1)
                                expect_byte(data[31 - 8 * k -: 8]);
                            for (k = 0; k < 3; k = k + 1)
                                expect_byte(8'h00);
                        end
                        4: begin
                            expect_byte({4'h4, hq_context, 1'b0});
                            expect_byte(data[15:8]);
                            expect_byte(data[7:0]);
                            for (k = 0; k < 7; k = k + 1)
                                expect_byte(8'h00);
                        end
                        5: begin
                            expect_byte({4'h5, hq_context, 1'b0});
                            expect_byte(hq_length[7:0]);
                            for (k = 0; k < 8; k = k + 1)
                                expect_byte(8'h00);
                        end
                        default: begin
                            expect_byte({4'h6, hq_context, 1'b0});
                            expect_byte(hq_id[12:5]);
                            expect_byte({hq_id[4:0], 3'b000});
                            for (k = 0; k < 7; k = k + 1)
                                expect_byte(8'h00);
                        end
                    endcase
                    new_bytes = 10;
                    hq_data = data;
                    if (via_event)
                        send_event(kind);
                    else
                        beat(kind, 1, data);
                    bytes_accepted = bytes_accepted + 10;
                end
            endcase
            via_event = 0;
            transactions_sent = transactions_sent + 1;
        end
    endtask

    // Bytes held with each transaction admitted fit in QUEUE_BYTES. A host
    // queue transaction is admitted as its first beat is taken and enters
    // the queue from the front register later. The bytes are the
    // testbench's own count of what was admitted and what has left.
    integer bytes_admitted = 0;
    integer admit_bytes;
    reg     busy_phase = 0;
    integer open_errors = 0;
    integer least_left = 1 << 30;
    integer most_left  = 0;
    integer admitted_start;
    reg  [63:0] admission_time  [0:4095];
    reg         admission_empty [0:4095];
    integer     admission_head = 0, admission_tail = 0;

    function integer bytes_of(input [2:0] kind, input [8:0] length);
        bytes_of = kind == 1 ? 10 + length : kind == 2 ? 20 : kind >= 3 && kind <= 6 ? 10 : 0;
    endfunction

    always @(posedge core_clk) begin
        // Entry into the queue. A transaction admitted while nothing was
        // held is timed to the wire from its admission and from its entry.
        if (dut.front_dropped || (dut.accept && dut.starting && dut.front_known)) begin
            if (!dut.front_dropped) begin
                admitted_start = start_queue[start_head % 4096];
                start_head = start_head + 1;
                if (admission_empty[admission_head % 4096]) begin
                    admit_time[admitted_start % 65536]  = admission_time[admission_head % 4096];
                    empty_time[admitted_start % 65536]  = $time;
                    empty_timed[admitted_start % 65536] = 1'b1;
                end
            end
            admission_head = admission_head + 1;
        end

        // Admissions, less a dropped post credit
        admit_bytes = dut.take_event ? 10 : 0;
        if (dut.start_counted) begin
            admission_time[admission_tail % 4096]  = $time;
            admission_empty[admission_tail % 4096] = bytes_admitted == bytes_emitted;
            admission_tail = admission_tail + 1;
            if (busy_phase) begin
                if (bytes_admitted - bytes_emitted < least_left)
                    least_left = bytes_admitted - bytes_emitted;
                if (bytes_admitted - bytes_emitted > most_left)
                    most_left = bytes_admitted - bytes_emitted;
            end
            admit_bytes = admit_bytes + bytes_of(hq_kind, hq_length);
        end
        // The input opens at a start only while the largest transaction
        // fits, so the front register never holds one waiting for room
        if (dut.start_open && bytes_admitted - bytes_emitted + 266 > QUEUE_BYTES) begin
            if (open_errors == 0)
                $display("ERROR: host queue input open with %0d bytes held",
                         bytes_admitted - bytes_emitted);
            open_errors = open_errors + 1;
        end
        if (admit_bytes != 0 && bytes_admitted - bytes_emitted + admit_bytes > worst_ahead)
            worst_ahead = bytes_admitted - bytes_emitted + admit_bytes;
        bytes_admitted = bytes_admitted + admit_bytes;
        if (dut.front_dropped)
            bytes_admitted = bytes_admitted - 10;
    end

    // Room flags against the room register they are loaded beside, and the
    // register read data flag against its three terms
    integer room_flag_errors = 0;

    always @(negedge core_clk)
        if (!dut.core_side_reset
            && (dut.room_for_both !== ($signed(dut.room_less_largest) >= 10)
                || dut.room_for_short !== ($signed(dut.room_less_largest) >= -256)
                || dut.register_waiting !== (dut.readback_valid && dut.register_spaced
                                             && dut.room_for_both))) begin
            if (room_flag_errors == 0)
                $display("ERROR: room flags %b %b %b with room %0d", dut.room_for_both,
                         dut.room_for_short, dut.register_waiting, $signed(dut.room_less_largest));
            room_flag_errors = room_flag_errors + 1;
        end

    // ========================================================================
    // Register read data driver
    // ========================================================================

    integer register_sent = 0;
    integer register_target = 0;
    integer k2;
    reg     register_ready_seen = 0;

    always @(negedge core_clk) begin
        if (register_valid && register_ready_seen) begin
            register_valid = 0;
        end
        if (!register_valid && register_sent < register_target && ($random & 255) == 0) begin
            register_address = {8'hEE, 8'd0} | ($random & 255);
            register_value   = $random;
            register_valid   = 1;
            register_expected[register_tail] = 8'h30;
            register_expected[register_tail + 1] = register_address[15:8];
            register_expected[register_tail + 2] = register_address[7:0];
            for (k2 = 0; k2 < 4; k2 = k2 + 1)
                register_expected[register_tail + 3 + k2] = register_value[31 - 8 * k2 -: 8];
            for (k2 = 0; k2 < 3; k2 = k2 + 1)
                register_expected[register_tail + 7 + k2] = 8'h00;
            register_tail = register_tail + 10;
            register_sent = register_sent + 1;
        end
    end

    integer register_cycle = 0;
    integer last_register_cycle = -100000;

    always @(posedge core_clk) begin
        register_cycle = register_cycle + 1;
        register_ready_seen <= register_valid && register_ready;
        if (dut.take_register) begin
            if (register_cycle - last_register_cycle < 448) begin
                $display("ERROR: register data admitted %0d core cycles after the last",
                         register_cycle - last_register_cycle);
                errors = errors + 1;
            end
            last_register_cycle = register_cycle;
        end
    end

    // ========================================================================
    // Host word checker
    // ========================================================================

    localparam [83:0] TRAIN_WORD = {12{7'b0001111}};

    integer words = 0;
    integer idle_words = 0;
    integer remaining = 0;
    integer length_known = 0;
    integer position = 0;
    reg     register_transaction = 0;
    reg [7:0] first_byte;
    reg [7:0] value;
    integer xoff_words = 0;
    integer last_register_word = -100000;
    integer register_seen = 0;
    integer transactions_seen = 0;
    integer i;
    reg     checking = 0;

    // A register transaction from the mailbox is told from one of the host
    // queue by its address, whose top byte is EE only for the mailbox.
    reg     deferred = 0;
    integer start_word = 0;

    reg event_transaction = 0;

    task automatic check_byte(input [7:0] value);
        begin
            if (event_transaction) begin
                if (event_head >= event_tail || value !== event_expected[event_head]) begin
                    $display("ERROR word %0d: event byte %0d is %h, expected %h", words, event_head,
                             value, event_expected[event_head]);
                    errors = errors + 1;
                end
                event_head = event_head + 1;
                bytes_emitted = bytes_emitted + 1;
            end else if (register_transaction) begin
                if (value !== register_expected[register_head]) begin
                    $display("ERROR word %0d: register byte %h, expected %h", words, value,
                             register_expected[register_head]);
                    errors = errors + 1;
                end
                register_head = register_head + 1;
            end else begin
                if (expected_head >= expected_tail || value !== expected[expected_head]) begin
                    $display("ERROR word %0d: byte %0d is %h, expected %h", words, expected_head,
                             value, expected[expected_head]);
                    errors = errors + 1;
                end
                if (empty_timed[expected_head % 65536]) begin
                    empty_timed[expected_head % 65536] = 1'b0;
                    if ($time - empty_time[expected_head % 65536] > worst_forward)
                        worst_forward = $time - empty_time[expected_head % 65536];
                    if ($time - admit_time[expected_head % 65536] > worst_admitted)
                        worst_admitted = $time - admit_time[expected_head % 65536];
                end
                expected_head = expected_head + 1;
                bytes_emitted = bytes_emitted + 1;
            end
        end
    endtask

    task automatic take_byte(input [7:0] value);
        begin
            position = position + 1;
            if (position == 1) begin
                first_byte = value;
                start_word = words;
                case (value[7:4])
                    4'h1:    remaining = 1000;
                    4'h2:    remaining = 19;
                    default: remaining = 9;
                endcase
                register_transaction = 0;
                event_transaction = value[7:4] >= 4 && value[7:4] <= 6 && value[3:1] == 3'd7;
                deferred = value == 8'h30;
                if (!deferred)
                    check_byte(value);
            end else begin
                if (position == 2 && deferred) begin
                    deferred = 0;
                    register_transaction = value == 8'hEE;
                    check_byte(first_byte);
                end
                check_byte(value);
                remaining = remaining - 1;
                if (position == 2 && first_byte[7:4] == 4'h1)
                    remaining = 8 + {first_byte[0], value};
            end
            if (remaining == 0) begin
                if (register_transaction)
                    register_seen = register_seen + 1;
                else
                    transactions_seen = transactions_seen + 1;
                register_transaction = 0;
            end
        end
    endtask

    always @(posedge host_clk) begin
        if (host_reset) begin
            checking = 0;
        end else if (tx_word == TRAIN_WORD) begin
            if (remaining > 0) begin
                $display("ERROR word %0d: training inside a transaction", words);
                errors = errors + 1;
            end
        end else begin
            checking = 1;
            words    = words + 1;
            xoff_words = host_xoff ? xoff_words + 1 : 0;
            if (tx_word[83:80] == 4'hF) begin
                idle_words = idle_words + 1;
                if (remaining > 0) begin
                    $display("ERROR word %0d: idle word inside a transaction", words);
                    errors = errors + 1;
                end
                if (tx_word[79:0] != 80'd0) begin
                    $display("ERROR word %0d: idle word with payload", words);
                    errors = errors + 1;
                end
            end else begin
                if (xoff_words > 40) begin
                    $display("ERROR word %0d: data %0d words after XOFF", words, xoff_words);
                    errors = errors + 1;
                end
                for (i = 0; i < 10; i = i + 1) begin
                    value = tx_word[79 - 8 * i -: 8];
                    if (remaining > 0) begin
                        if (tx_word[83:80] == i + 1) begin
                            $display("ERROR word %0d: start inside a transaction", words);
                            errors = errors + 1;
                        end
                        take_byte(value);
                    end else if (tx_word[83:80] == i + 1) begin
                        position = 0;
                        take_byte(value);
                    end else if (value != 8'd0) begin
                        $display("ERROR word %0d: filler byte %h", words, value);
                        errors = errors + 1;
                    end
                end
            end
        end
    end

    // The packer never runs out of chunks inside a transaction
    integer underruns = 0;

    always @(posedge host_clk)
        if (!host_reset && dut.in_transaction && !dut.a_valid) begin
            if (underruns == 0)
                $display("ERROR word %0d: packer out of chunks inside a transaction", words);
            underruns = underruns + 1;
        end

    // ========================================================================
    // Sequence
    // ========================================================================

    integer n;
    integer kind;
    integer busy_words, busy_idle;
    integer wait_cycles;

    initial begin
        repeat (5) @(posedge core_clk);
        core_reset = 0;
        host_reset = 0;
        repeat (20) @(posedge host_clk);
        if (tx_word != TRAIN_WORD) begin
            $display("ERROR: no training while the host link is down");
            errors = errors + 1;
        end
        host_up = 1;
        repeat (100) @(posedge core_clk);

        // Mixed traffic with stalls, register data and back-pressure
        register_target = 12;
        fork
            begin
                for (n = 0; n < 1500; n = n + 1) begin
                    kind = ($random & 32'h7fffffff) % 10;
                    if (kind < 5)
                        send_transaction(1, 1 + ($random & 32'h7fffffff) % 256);
                    else if (kind < 7)
                        send_transaction(2, 0);
                    else
                        send_transaction(kind - 4, 1 + ($random & 32'h7fffffff) % 255);
                end
            end
            begin
                repeat (6) begin
                    repeat (3000 + ($random & 1023)) @(posedge host_clk);
                    host_xoff = 1;
                    repeat (200 + ($random & 255)) @(posedge host_clk);
                    host_xoff = 0;
                end
            end
        join

        // Largest writes back to back, no stalls. The link must carry data in
        // at least 95.9% of its words, the host load of the specification's
        // throughput budget.
        stall_percent = 0;
        for (n = 0; n < 5; n = n + 1)
            send_transaction(1, 256);
        busy_words = words;
        busy_idle  = idle_words;
        busy_phase = 1;
        for (n = 0; n < 40; n = n + 1)
            send_transaction(1, 256);
        busy_phase = 0;
        busy_words = words - busy_words;
        busy_idle  = idle_words - busy_idle;
        if ((busy_words - busy_idle) * 1000 < busy_words * 959) begin
            $display("ERROR: %0d idle words in %0d with writes waiting", busy_idle, busy_words);
            errors = errors + 1;
        end
        stall_percent = 20;

        // Link down in a long write: it finishes, then training words, and
        // post credits offered meanwhile are dropped. The host queue input
        // opens once the write's room has come back, the event input at once.
        repeat (4000) @(posedge host_clk);
        fork
            send_transaction(1, 256);
            begin
                wait (remaining > 100);
                host_up = 0;
            end
        join
        @(negedge core_clk);
        hq_valid = 1;
        hq_kind  = 3'd5;
        hq_last  = 1;
        @(posedge core_clk);
        wait_cycles = 0;
        while (!hq_ready && wait_cycles < 200) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        #1;
        if (wait_cycles == 200) begin
            $display("ERROR: post credit not taken while the host link is down");
            errors = errors + 1;
        end
        hq_valid = 0;
        @(negedge core_clk);
        event_valid = 1;
        event_kind  = 3'd5;
        @(posedge core_clk);
        @(posedge core_clk);
        #1;
        if (event_valid && !event_ready) begin
            $display("ERROR: post credit event not taken while the host link is down");
            errors = errors + 1;
        end
        event_valid = 0;
        repeat (200) @(posedge host_clk);
        if (tx_word != TRAIN_WORD || remaining != 0) begin
            $display("ERROR: no training after the write finished");
            errors = errors + 1;
        end
        // Only the bytes short of a ten on the wire stay counted
        if (dut.bytes_held > 9 || dut.queue_valid) begin
            $display("ERROR: %0d bytes held after the link went down", dut.bytes_held);
            errors = errors + 1;
        end

        // Link restart with a post credit and register read data queued
        // behind XOFF. Neither is sent in the new session, and their room
        // comes back. Nothing is expected of them, so either one on the wire
        // is an extra byte.
        host_up = 1;
        repeat (100) @(posedge core_clk);
        host_xoff = 1;
        repeat (10) @(posedge core_clk);
        wait (register_sent == register_target);
        repeat (500) @(posedge core_clk);
        @(negedge core_clk);
        event_valid   = 1;
        event_kind    = 3'd5;
        event_context = 3'd7;
        event_count   = 8'd3;
        register_address = 16'hEE55;
        register_value   = 32'h0BAD0BAD;
        register_valid   = 1;
        @(posedge core_clk);
        while (!event_ready) @(posedge core_clk);
        #1 event_valid = 0;
        repeat (40) @(posedge core_clk);
        if (dut.bytes_held < 20) begin
            $display("ERROR: %0d bytes held with a credit and register data queued", dut.bytes_held);
            errors = errors + 1;
        end
        host_up   = 0;
        repeat (4) @(posedge host_clk);
        host_xoff = 0;
        repeat (100) @(posedge host_clk);
        host_up = 1;

        // Credits that the match engine loaded into its event register up
        // to the cycle in which it sees the link come up are replaced by
        // its grant and dropped, and the next one is sent
        @(negedge core_clk);
        while (!up_chain[1]) @(negedge core_clk);
        for (n = 0; n < 3; n = n + 1) begin
            event_valid   = 1;
            event_kind    = 3'd5;
            event_context = 3'd7;
            event_count   = 8'd20 + n;
            @(posedge core_clk);
            while (!event_ready) @(posedge core_clk);
            @(negedge core_clk);
        end
        event_valid = 0;
        via_event = 1;
        expect_byte({4'h5, 3'd7, 1'b0});
        expect_byte(8'd22);
        for (n = 0; n < 8; n = n + 1)
            expect_byte(8'h00);
        via_event = 0;
        repeat (300) @(posedge host_clk);
        if (dut.bytes_held > 9 || dut.queue_valid) begin
            $display("ERROR: %0d bytes held after the restart", dut.bytes_held);
            errors = errors + 1;
        end

        if (expected_head != expected_tail || event_head != event_tail) begin
            $display("ERROR: %0d of %0d bytes and %0d of %0d event bytes sent", expected_head,
                     expected_tail, event_head, event_tail);
            errors = errors + 1;
        end
        if (register_seen != register_sent || register_head != register_tail) begin
            $display("ERROR: %0d of %0d register transactions sent", register_seen, register_sent);
            errors = errors + 1;
        end
        if (worst_forward > 11 * 11666) begin
            $display("ERROR: %0d ps from an empty queue to the wire", worst_forward);
            errors = errors + 1;
        end
        if (room_flag_errors != 0) begin
            $display("ERROR: room flags differ from the room in %0d cycles", room_flag_errors);
            errors = errors + 1;
        end
        if (open_errors != 0) begin
            $display("ERROR: host queue input open without room for the largest transaction in %0d cycles",
                     open_errors);
            errors = errors + 1;
        end
        if (underruns != 0) begin
            $display("ERROR: packer ran out of chunks inside a transaction in %0d words", underruns);
            errors = errors + 1;
        end
        if (worst_ahead > dut.QUEUE_BYTES) begin
            $display("ERROR: %0d bytes held with a new transaction", worst_ahead);
            errors = errors + 1;
        end

        $display("%0d transactions, %0d register, %0d words, %0d idle, %0d bytes at most held",
                 transactions_seen, register_seen, words, idle_words, worst_ahead);
        $display("%0d ps at most from an empty queue to the wire, %0d ps from the admission",
                 worst_forward, worst_admitted);
        $display("back-to-back writes: %0d idle words in %0d, %0d.%0d%% of the words with data",
                 busy_idle, busy_words, (busy_words - busy_idle) * 100 / busy_words,
                 (busy_words - busy_idle) * 1000 / busy_words % 10);
        $display("back-to-back writes: %0d to %0d bytes still to be sent at admission",
                 least_left, most_left);
        if (errors == 0)
            $display("PASS tb_host_tx");
        else
            $display("FAIL tb_host_tx: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL tb_host_tx: time-out");
        $finish;
    end

endmodule
