// ----------------------------------------------------------------------------
// tb_host_tx_reset.v  Host transmit resets in mid-traffic testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_host_tx_reset #(
    parameter HOST_DELAY   = 0,
    parameter SEED         = 1,
    parameter TRANSACTIONS = 3000
);

    reg core_clk = 0;
    reg host_clk = 0;
    reg core_reset = 1;
    reg host_reset = 1;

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
    reg          host_xoff = 0;
    reg          link_up = 0;
    reg          event_valid = 0;
    wire         event_ready;
    reg  [7:0]   event_count = 0;
    wire [83:0]  tx_word;
    wire         register_ready;
    wire [31:0]  reg_rdata;
    wire         reg_rvalid;

    host_tx dut (
        .host_tx_clk           (host_clk),
        .host_tx_reset         (host_reset),
        .tx_word               (tx_word),
        .gear_reset            (1'b0),
        .host_stop             (host_xoff),
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .host_link_up          (link_up),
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
        .event_kind            (3'd5),
        .event_context         (3'd7),
        .event_cookie          (16'd0),
        .event_count           (event_count),
        .event_id              (13'd0),
        .register_data_valid   (1'b0),
        .register_data_ready   (register_ready),
        .register_data_address (16'd0),
        .register_data_value   (32'd0),
        .reg_valid             (1'b0),
        .reg_write             (1'b0),
        .reg_address           (16'd0),
        .reg_wdata             (32'd0),
        .reg_rdata             (reg_rdata),
        .reg_rvalid            (reg_rvalid)
    );

    // ========================================================================
    // Expected transactions
    // ========================================================================

    // Host queue transactions must each reach the host whole exactly once
    // and in order. Post credits carry context 7 and a count that rises by
    // one with each, so a repeat or a reordering shows.
    localparam MAX_BYTES = 1 << 21;

    reg  [7:0] expected [0:MAX_BYTES-1];
    integer    expected_tail = 0;
    integer    expected_head = 0;
    integer    errors = 0;
    integer    seed = SEED;

    task automatic expect_byte(input [7:0] value);
        begin
            expected[expected_tail] = value;
            expected_tail = expected_tail + 1;
        end
    endtask

    // Credit counts and the link session in which each was offered
    integer credit_session [0:255];
    integer session = 0;

    // ========================================================================
    // Drivers
    // ========================================================================

    integer stall_percent = 20;

    // Idle cycles come only ahead of a transaction, because the producer
    // sends a write's later beats one a cycle
    task automatic beat(input [2:0] kind, input first, input last, input [127:0] data);
        begin
            @(negedge core_clk);
            while (first && ($random(seed) & 127) < stall_percent) @(negedge core_clk);
            hq_valid = 1;
            hq_kind  = kind;
            hq_last  = last;
            hq_data  = data;
            @(posedge core_clk);
            while (!hq_ready) @(posedge core_clk);
            #1 hq_valid = 0;
        end
    endtask

    task automatic send_transaction(input integer kind, input integer length);
        integer k, beats, b;
        reg [127:0] data;
        begin
            hq_context    = ($random(seed) & 32'h7fffffff) % 7;
            hq_id         = $random(seed);
            hq_address    = {$random(seed), $random(seed)};
            hq_length     = length;
            hq_completion = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            hq_completion[159:152] = {4'h2, hq_context, 1'b0};
            data          = {$random(seed), $random(seed), $random(seed), $random(seed)};
            case (kind)
                1: begin
                    expect_byte({4'h1, hq_context, hq_length[8]});
                    expect_byte(hq_length[7:0]);
                    for (k = 0; k < 6; k = k + 1)
                        expect_byte(hq_address[47 - 8 * k -: 8]);
                    expect_byte(hq_id[12:5]);
                    expect_byte({hq_id[4:0], 3'b000});
                    beats = (length + 15) / 16;
                    for (k = 0; k < beats; k = k + 1) begin
                        data = {$random(seed), $random(seed), $random(seed), $random(seed)};
                        for (b = 0; b < 16; b = b + 1)
                            if (16 * k + b < length)
                                expect_byte(data[127 - 8 * b -: 8]);
                        beat(1, k == 0, k == beats - 1, data);
                    end
                end
                2: begin
                    for (k = 0; k < 20; k = k + 1)
                        expect_byte(hq_completion[159 - 8 * k -: 8]);
                    beat(2, 1, 1, data);
                end
                4: begin
                    expect_byte({4'h4, hq_context, 1'b0});
                    expect_byte(data[15:8]);
                    expect_byte(data[7:0]);
                    for (k = 0; k < 7; k = k + 1)
                        expect_byte(8'h00);
                    beat(4, 1, 1, data);
                end
                default: begin
                    expect_byte({4'h6, hq_context, 1'b0});
                    expect_byte(hq_id[12:5]);
                    expect_byte({hq_id[4:0], 3'b000});
                    for (k = 0; k < 7; k = k + 1)
                        expect_byte(8'h00);
                    beat(6, 1, 1, data);
                end
            endcase
        end
    endtask

    // Post credits while the link is up, one count each
    integer credits_offered = 0;
    integer credit_limit = 200;
    reg     credits_on = 0;
    reg     event_taken = 0;

    always @(posedge core_clk)
        event_taken <= event_valid && event_ready;

    always @(negedge core_clk) begin
        if (event_taken)
            event_valid = 0;
        if (credits_on && !event_valid && link_up && credits_offered < credit_limit && ($random(seed) & 63) == 0) begin
            credits_offered = credits_offered + 1;
            event_count = credits_offered;
            credit_session[credits_offered] = session;
            event_valid = 1;
        end
    end

    // ========================================================================
    // Host model
    // ========================================================================

    // The host drops a partial transaction when it sees training words. A
    // credit must come in the session in which the link came up before the
    // host's first word after training.
    localparam [83:0] TRAIN_WORD = {12{7'b0001111}};

    reg  [7:0] current [0:300];
    integer    length = 0;
    integer    needed = 0;
    integer    link_session = 0;
    reg        training_seen = 1;
    integer    cuts = 0;
    integer    received = 0;
    integer    credits_received = 0;
    integer    last_credit = 0;
    integer    i, j;
    reg [7:0]  value;

    task automatic finish_transaction;
        begin
            if (current[0][7:4] == 4'h5) begin
                if (current[0][3:1] != 3'd7 || current[1] <= last_credit) begin
                    $display("ERROR: credit %0d after credit %0d", current[1], last_credit);
                    errors = errors + 1;
                end else if (credit_session[current[1]] != link_session) begin
                    $display("ERROR: credit %0d of session %0d sent in session %0d", current[1],
                             credit_session[current[1]], link_session);
                    errors = errors + 1;
                end
                last_credit = current[1];
                credits_received = credits_received + 1;
            end else begin
                for (j = 0; j < length; j = j + 1)
                    if (expected_head + j >= expected_tail || current[j] !== expected[expected_head + j]) begin
                        if (errors < 10)
                            $display("ERROR: transaction %0d byte %0d is %h, expected %h", received, j,
                                     current[j], expected[expected_head + j]);
                        errors = errors + 1;
                    end
                expected_head = expected_head + length;
                received = received + 1;
            end
            length = 0;
            needed = 0;
        end
    endtask

    reg        model_on = 1;

    always @(posedge host_clk) begin
        if (!model_on) begin
            length = 0;
            needed = 0;
        end else if (tx_word == TRAIN_WORD) begin
            if (needed != 0)
                cuts = cuts + 1;
            length = 0;
            needed = 0;
            training_seen = 1;
        end else if (tx_word[83:80] != 4'hF) begin
            if (training_seen)
                link_session = session;
            training_seen = 0;
            for (i = 0; i < 10; i = i + 1) begin
                value = tx_word[79 - 8 * i -: 8];
                if (needed == 0 && tx_word[83:80] == i + 1) begin
                    length = 0;
                    needed = value[7:4] == 4'h1 ? 2 : value[7:4] == 4'h2 ? 20 : 10;
                end
                if (needed != 0) begin
                    current[length] = value;
                    length = length + 1;
                    if (length == 2 && current[0][7:4] == 4'h1)
                        needed = 10 + {current[0][0], value};
                    if (length == needed)
                        finish_transaction;
                end
            end
        end else begin
            if (training_seen)
                link_session = session;
            training_seen = 0;
        end
    end

    // ========================================================================
    // Queue bounds
    // ========================================================================

    // The packer never runs out of chunks inside a transaction, the list of
    // transaction ends waiting for release never holds more than its eight,
    // and the entry count stays below the 62 that would stall a write
    integer underruns = 0;
    integer ends_waiting = 0;
    integer ends_most = 0;
    integer fill_most = 0;

    always @(posedge host_clk)
        if (dut.host_side_reset) begin
            ends_waiting = 0;
        end else begin
            if (dut.in_transaction && !dut.a_valid)
                underruns = underruns + 1;
            ends_waiting = ends_waiting + dut.end_taken - dut.release_now;
            if (ends_waiting > ends_most)
                ends_most = ends_waiting;
        end

    always @(posedge core_clk)
        if (!core_reset && dut.queue_fill > fill_most)
            fill_most = dut.queue_fill;

    // ========================================================================
    // Host queue while the link is down
    // ========================================================================

    // Beyond the rest of a write that the packer has begun, the host queue
    // takes at most two beats in one link-down period, the front register's
    // and the skid's
    integer down_takes = 0;
    integer down_takes_most = 0;

    always @(posedge core_clk)
        if (link_up || core_reset) begin
            down_takes = 0;
        end else if (hq_valid && hq_ready && !dut.writing) begin
            down_takes = down_takes + 1;
            if (down_takes > down_takes_most)
                down_takes_most = down_takes;
            if (down_takes == 3)
                $display("ERROR: a third host queue beat taken while the link is down at %0t", $time);
        end

    // ========================================================================
    // Output path edges
    // ========================================================================

    // The output word and every register that feeds it change only at a
    // rising edge of host_tx_clk, whatever the phase of a core reset, so
    // the falling-edge retiming register never samples a word in change
    wire [341:0] output_path = {dut.tx_word, dut.link_restart, dut.core_link_reset, dut.plan_training,
                                dut.plan_idle, dut.plan_use_a, dut.plan_use_b, dut.plan_framing,
                                dut.plan_a_place, dut.plan_b_place, dut.carry, dut.chunk_a, dut.chunk_b};
    time    host_edge = 0;
    integer off_edge = 0;
    reg     path_watch = 0;

    always @(posedge host_clk)
        host_edge = $time;

    always @(output_path)
        if (path_watch && $time != host_edge) begin
            if (off_edge == 0)
                $display("ERROR: host_tx output path changed %0d ps after a host_tx_clk edge",
                         $time - host_edge);
            off_edge = off_edge + 1;
        end

    // ========================================================================
    // Resets and link restarts
    // ========================================================================

    // A host_tx reset lasts 32 core cycles, as a soft reset does, and host
    // receive drops the link a few cycles after it starts. The link comes
    // up again after the host's training words. Some resets come while the
    // link is already down.
    integer resets = 0;
    integer down_resets = 0;
    reg     resetting = 0;

    task automatic drop_link;
        begin
            @(negedge core_clk);
            if (link_up)
                session = session + 1;
            link_up = 0;
        end
    endtask

    task automatic host_tx_reset_pulse;
        begin
            @(negedge host_clk);
            #(($random(seed) & 32'h7fffffff) % 11000);
            host_reset = 1;
            repeat (3) @(posedge core_clk);
            drop_link;
            repeat (29) @(posedge core_clk);
            @(negedge host_clk);
            host_reset = 0;
            resets = resets + 1;
        end
    endtask

    always begin
        wait (resetting);
        repeat (200 + ($random(seed) & 32'h7fffffff) % 1200) @(posedge host_clk);
        if (resetting) begin
            if (($random(seed) & 3) == 0) begin
                drop_link;
                repeat (($random(seed) & 32'h7fffffff) % 200) @(posedge host_clk);
                down_resets = down_resets + 1;
            end
            host_tx_reset_pulse;
            repeat (30 + ($random(seed) & 255)) @(posedge host_clk);
            @(negedge core_clk);
            link_up = 1;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    integer n;
    integer kind;

    initial begin
        repeat (5) @(posedge core_clk);
        core_reset = 0;
        host_reset = 0;
        repeat (40) @(posedge host_clk);
        @(negedge core_clk);
        link_up = 1;
        repeat (50) @(posedge core_clk);

        resetting  = 1;
        credits_on = 1;
        // The second half sends without idle cycles, maximum writes among
        // ten-byte transactions, which fills the queue with the most entries
        for (n = 0; n < TRANSACTIONS; n = n + 1) begin
            kind = ($random(seed) & 32'h7fffffff) % 10;
            if (n >= TRANSACTIONS / 2) begin
                stall_percent = 0;
                if (kind < 3)
                    send_transaction(1, 256);
                else
                    send_transaction(kind < 7 ? 4 : 6, 0);
            end else if (kind < 5)
                send_transaction(1, 1 + ($random(seed) & 32'h7fffffff) % 256);
            else if (kind < 8)
                send_transaction(2, 0);
            else
                send_transaction(kind == 8 ? 4 : 6, 0);
        end
        resetting  = 0;
        credits_on = 0;
        wait (!host_reset);
        repeat (300) @(posedge core_clk);
        @(negedge core_clk);
        link_up = 1;
        repeat (3000) @(posedge host_clk);

        // A link-up of one core cycle, then a full restart. Credits offered
        // after it must still arrive.
        drop_link;
        repeat (100) @(posedge core_clk);
        @(negedge core_clk);
        link_up = 1;
        @(negedge core_clk);
        link_up = 0;
        session = session + 1;
        repeat (200) @(posedge core_clk);
        @(negedge core_clk);
        link_up = 1;
        repeat (20) @(posedge core_clk);
        n = credits_received;
        credit_limit = 250;
        credits_on = 1;
        wait (credits_offered >= 250 || credits_received >= n + 5);
        repeat (500) @(posedge core_clk);
        credits_on = 0;
        repeat (500) @(posedge core_clk);

        if (credits_received < n + 5) begin
            $display("ERROR: no credit sent after a one-cycle link-up");
            errors = errors + 1;
        end

        // A 64-byte write held by XOFF with a post credit queued behind it,
        // across four link restarts with XOFF held throughout. The credit
        // belongs to the first session and must be dropped, and the write
        // must still arrive once XOFF ends.
        host_xoff = 1;
        repeat (10) @(posedge host_clk);
        send_transaction(1, 64);
        repeat (20) @(posedge core_clk);
        @(negedge core_clk);
        credits_offered = credits_offered + 1;
        event_count = credits_offered;
        credit_session[credits_offered] = session;
        event_valid = 1;
        wait (event_taken);
        repeat (20) @(posedge core_clk);
        n = credits_received;
        repeat (4) begin
            drop_link;
            repeat (100) @(posedge core_clk);
            @(negedge core_clk);
            link_up = 1;
            repeat (100) @(posedge core_clk);
        end
        host_xoff = 0;
        repeat (1000) @(posedge host_clk);
        if (credits_received != n) begin
            $display("ERROR: a post credit held over four link restarts was sent");
            errors = errors + 1;
        end
        if (underruns != 0 || ends_most > 8 || fill_most >= 62) begin
            $display("ERROR: %0d words out of chunks, %0d ends waiting, %0d entries held at most",
                     underruns, ends_most, fill_most);
            errors = errors + 1;
        end
        if (expected_head != expected_tail) begin
            $display("ERROR: %0d of %0d bytes reached the host", expected_head, expected_tail);
            errors = errors + 1;
        end
        if (dut.bytes_held > 9 || dut.queue_fill != 0) begin
            $display("ERROR: %0d bytes and %0d entries held with nothing left to send", dut.bytes_held,
                     dut.queue_fill);
            errors = errors + 1;
        end

        if (down_takes_most > 2) begin
            $display("ERROR: %0d host queue beats taken in one link-down period", down_takes_most);
            errors = errors + 1;
        end

        // Core resets at random phases in mid-traffic. The host model stops,
        // because a core reset loses the queue, and only the output path's
        // edges and the training word in reset are checked.
        model_on   = 0;
        path_watch = 1;
        fork
            begin
                for (n = 0; n < 300; n = n + 1)
                    send_transaction(1, 1 + ($random(seed) & 32'h7fffffff) % 256);
            end
            begin
                repeat (24) begin
                    repeat (100 + ($random(seed) & 32'h7fffffff) % 400) @(posedge core_clk);
                    #(($random(seed) & 32'h7fffffff) % 11000);
                    core_reset = 1;
                    repeat (3) @(posedge core_clk);
                    drop_link;
                    repeat (29) @(posedge core_clk);
                    if (tx_word != TRAIN_WORD) begin
                        $display("ERROR: no training word in a core reset");
                        errors = errors + 1;
                    end
                    @(negedge core_clk);
                    core_reset = 0;
                    repeat (60) @(posedge core_clk);
                    @(negedge core_clk);
                    link_up = 1;
                end
            end
        join
        path_watch = 0;
        if (off_edge != 0) begin
            $display("ERROR: the output path changed between host_tx_clk edges %0d times", off_edge);
            errors = errors + 1;
        end

        $display("%0d transactions, %0d credits of %0d offered, %0d resets (%0d with the link down), %0d cut",
                 received, credits_received, credits_offered, resets, down_resets, cuts);
        $display("%0d ends waiting and %0d entries held at most", ends_most, fill_most);
        $display("%0d host queue beats taken at most in one link-down period", down_takes_most);
        if (errors == 0)
            $display("PASS tb_host_tx_reset");
        else
            $display("FAIL tb_host_tx_reset: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000000;
        $display("FAIL tb_host_tx_reset: time-out");
        $finish;
    end

endmodule
