// ----------------------------------------------------------------------------
// ingress_tb.v  Self-checking testbench of the ingress arbiter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ingress_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    // ========================================================================
    // Sources
    // ========================================================================

    // Source order: header 0, header 1, data 0, data 1, replay
    localparam SOURCES = 5;

    reg  [SOURCES-1:0] source_valid;
    wire [SOURCES-1:0] source_ready;
    reg  [127:0]       source_data [0:SOURCES-1];
    reg  [SOURCES-1:0] source_last;
    reg  [13:0]        replay_slot;

    integer packet_length [0:SOURCES-1];
    integer flit_index    [0:SOURCES-1];
    integer packet_number [0:SOURCES-1];
    integer load          [0:SOURCES-1];
    integer seed;

    wire         in_valid;
    wire [127:0] in_data;
    wire         in_last;
    wire [1:0]   in_source;
    wire [13:0]  in_slot;
    reg          in_ready;
    reg          low_room;

    ingress dut (
        .core_clk      (clk),
        .core_reset    (reset),
        .header0_valid (source_valid[0]), .header0_data (source_data[0]), .header0_last (source_last[0]), .header0_ready (source_ready[0]),
        .header1_valid (source_valid[1]), .header1_data (source_data[1]), .header1_last (source_last[1]), .header1_ready (source_ready[1]),
        .data0_valid   (source_valid[2]), .data0_data   (source_data[2]), .data0_last   (source_last[2]), .data0_ready   (source_ready[2]),
        .data1_valid   (source_valid[3]), .data1_data   (source_data[3]), .data1_last   (source_last[3]), .data1_ready   (source_ready[3]),
        .replay_valid  (source_valid[4]), .replay_data  (source_data[4]), .replay_last  (source_last[4]), .replay_ready  (source_ready[4]),
        .replay_slot   (replay_slot),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_source     (in_source),
        .in_slot       (in_slot),
        .in_ready      (in_ready),
        .low_room      (low_room)
    );

    // Flit tag {source, packet number, flit index}
    function [127:0] flit(input integer source, input integer number, input integer index, input integer length);
        flit = {8'(source), 32'(number), 8'(index), 8'(length), 72'h5A5A_5A5A_5A5A_5A5A_5A};
    endfunction

    integer s;
    task new_packet(input integer source);
        begin
            packet_length[source] = 1 + ($urandom(seed) % 18);
            flit_index[source]    = 0;
            source_data[source]  <= flit(source, packet_number[source], 0, packet_length[source]);
            source_last[source]  <= packet_length[source] == 1;
        end
    endtask

    // ========================================================================
    // Reference arbiter
    // ========================================================================

    integer model_busy, model_owner;
    reg     model_started;
    reg     withdrawing = 0;
    integer withdrawals = 0;
    integer model_last_header, model_last_data;
    integer model_history, model_last_low;
    integer expected_owner;
    integer errors, grants, checked;
    integer class_grants [0:2];
    integer phase_grants [0:2];

    function integer model_grant(input [SOURCES-1:0] waiting);
        reg header_wait, data_wait, replay_wait;
        integer header_pick, data_pick;
        begin
            header_wait = waiting[0] | waiting[1];
            data_wait   = waiting[2] | waiting[3];
            replay_wait = waiting[4];
            if (waiting[0] && waiting[1]) header_pick = model_last_header == 0 ? 1 : 0;
            else                          header_pick = waiting[0] ? 0 : 1;
            if (waiting[2] && waiting[3]) data_pick = model_last_data == 0 ? 3 : 2;
            else                          data_pick = waiting[2] ? 2 : 3;
            if (!(header_wait || data_wait || replay_wait))
                model_grant = -1;
            else if (header_wait && !((data_wait || replay_wait) && (model_history & 3) == 3))
                model_grant = header_pick;
            else if (replay_wait && (!data_wait || model_last_low != 4))
                model_grant = 4;
            else
                model_grant = data_pick;
        end
    endfunction

    task model_update(input integer granted, input [SOURCES-1:0] waiting);
        begin
            model_history = ((model_history << 1) | (granted <= 1 ? 1 : 0)) & 3;
            if (granted <= 1) model_last_header = granted;
            if (granted == 2 || granted == 3) model_last_data = granted - 2;
            if (granted >= 2) model_last_low = granted;
            class_grants[granted <= 1 ? 0 : granted <= 3 ? 1 : 2] = class_grants[granted <= 1 ? 0 : granted <= 3 ? 1 : 2] + 1;
        end
    endtask

    // ========================================================================
    // Guarantees
    // ========================================================================

    // Counted over the grants decided while the class waits: a waiting
    // header port is passed over at most twice (one forced D or R packet and
    // the other port's header), waiting D or R packets get one grant in
    // every three, and each of D and R one in every six.
    integer header_passed [0:1];
    integer low_passed, data_passed, replay_passed;
    integer worst_header, worst_low, worst_data, worst_replay;

    task guarantee_update(input integer granted, input [SOURCES-1:0] waiting);
        integer p;
        begin
            for (p = 0; p < 2; p = p + 1) begin
                if (granted == p || !waiting[p]) header_passed[p] = 0;
                else header_passed[p] = header_passed[p] + 1;
                if (header_passed[p] > worst_header) worst_header = header_passed[p];
            end
            if (granted >= 2 || !(waiting[2] || waiting[3] || waiting[4])) low_passed = 0;
            else low_passed = low_passed + 1;
            if (granted == 2 || granted == 3 || !(waiting[2] || waiting[3])) data_passed = 0;
            else data_passed = data_passed + 1;
            if (granted == 4 || !waiting[4]) replay_passed = 0;
            else replay_passed = replay_passed + 1;
            if (low_passed > worst_low) worst_low = low_passed;
            if (data_passed > worst_data) worst_data = data_passed;
            if (replay_passed > worst_replay) worst_replay = replay_passed;
            phase_grants[granted <= 1 ? 0 : granted <= 3 ? 1 : 2] = phase_grants[granted <= 1 ? 0 : granted <= 3 ? 1 : 2] + 1;
        end
    endtask

    // ========================================================================
    // Stimulus and checks
    // ========================================================================

    reg [SOURCES-1:0] waiting_now;
    integer g;
    integer run;
    reg  [127:0] queue_data   [0:63];
    integer      queue_source [0:63];
    reg  [13:0]  queue_slot   [0:63];
    integer      queue_head = 0, queue_tail = 0;
    integer      phase_flits;

    always @(posedge clk) begin
        if (!reset) begin
            // D and R packets wait only while steer has room for them
            waiting_now = source_valid & {{3{low_room}}, 2'b11};

            // Input check: only the model's owner moves a flit in, and every
            // flit taken in leaves in order through the output register
            for (s = 0; s < SOURCES; s = s + 1)
                if (source_valid[s] && source_ready[s]) begin
                    if (!model_busy || s != model_owner) begin
                        $display("ERROR %0t: flit taken from source %0d, model owner %0d", $time, s, model_owner);
                        errors = errors + 1;
                    end
                    queue_data[queue_tail % 64]   = source_data[s];
                    queue_source[queue_tail % 64] = s;
                    queue_slot[queue_tail % 64]   = replay_slot;
                    queue_tail = queue_tail + 1;
                    model_started = 1;
                end

            // Output check
            if (in_valid && in_ready) begin
                checked = checked + 1;
                if (queue_head == queue_tail || in_data != queue_data[queue_head % 64]) begin
                    $display("ERROR %0t: output flit %h out of order", $time, in_data);
                    errors = errors + 1;
                end
                if (in_source != (queue_source[queue_head % 64] == 4 ? 2 : queue_source[queue_head % 64] % 2)) begin
                    $display("ERROR %0t: in_source %0d for source %0d", $time, in_source, queue_source[queue_head % 64]);
                    errors = errors + 1;
                end
                if (queue_source[queue_head % 64] == 4 && in_slot != queue_slot[queue_head % 64]) begin
                    $display("ERROR %0t: in_slot %0h", $time, in_slot);
                    errors = errors + 1;
                end
                queue_head = queue_head + 1;
            end

            // Decide with the model at a packet boundary of the input
            // A grant whose packet is withdrawn before its first flit is
            // given up and decided again
            if (model_busy == 0 || (source_valid[model_owner] && source_ready[model_owner]
                                    && source_last[model_owner])
                || (!model_started && !source_valid[model_owner])) begin
                model_started = 0;
                // The owner's valid at its last flit is not a next packet
                if (model_busy != 0)
                    waiting_now[model_owner] = 1'b0;
                // The guarantees are measured on the device's own grant
                if (dut.grant_valid)
                    guarantee_update(dut.grant, waiting_now);
                g = model_grant(waiting_now);
                if (g >= 0) begin
                    model_update(g, waiting_now);
                    model_busy  = 1;
                    model_owner = g;
                    grants      = grants + 1;
                end else
                    model_busy = 0;
            end

            // Advance the sources
            for (s = 0; s < SOURCES; s = s + 1) begin
                if (source_valid[s] && source_ready[s]) begin
                    if (source_last[s]) begin
                        packet_number[s] = packet_number[s] + 1;
                        new_packet(s);
                        source_valid[s] <= ($urandom(seed) % 100) < load[s];
                        if (s == 4) replay_slot <= $urandom(seed);
                    end else begin
                        flit_index[s]  = flit_index[s] + 1;
                        source_data[s] <= flit(s, packet_number[s], flit_index[s], packet_length[s]);
                        source_last[s] <= flit_index[s] == packet_length[s] - 1;
                    end
                end else if (!source_valid[s] || flit_index[s] == 0) begin
                    if (!source_valid[s])
                        source_valid[s] <= ($urandom(seed) % 100) < load[s];
                    else if (withdrawing && s < 2 && ($urandom(seed) % 4) == 0) begin
                        // A receive port withdraws a first flit at a freeze
                        source_valid[s] <= 1'b0;
                        withdrawals = withdrawals + 1;
                    end
                end
            end
            in_ready <= ($urandom(seed) % 100) < 80;
            low_room <= ($urandom(seed) % 100) < 85;
        end
    end

    // Per-source order
    integer expect_number [0:SOURCES-1];
    integer expect_index  [0:SOURCES-1];
    integer src;
    always @(posedge clk)
        if (!reset && in_valid && in_ready) begin
            src = in_data[127:120];
            if (in_data[119:88] != expect_number[src] || in_data[87:80] != expect_index[src]) begin
                $display("ERROR %0t: source %0d packet %0d flit %0d, expected %0d flit %0d", $time, src,
                         in_data[119:88], in_data[87:80], expect_number[src], expect_index[src]);
                errors = errors + 1;
            end
            if (in_last != (in_data[87:80] == in_data[79:72] - 1)) begin
                $display("ERROR %0t: last flag wrong", $time);
                errors = errors + 1;
            end
            if (in_last) begin
                expect_number[src] = expect_number[src] + 1;
                expect_index[src]  = 0;
            end else
                expect_index[src] = expect_index[src] + 1;
        end

    // Readiness in reset
    always @(posedge clk)
        if (reset && (in_valid || source_ready != 0)) begin
            $display("ERROR %0t: transfer possible in reset", $time);
            errors = errors + 1;
        end

    // ========================================================================
    // Port down with a grant not yet started
    // ========================================================================

    // A second arbiter, driven alone. Steer holds its input, so a 2-flit
    // data 1 packet fills the output register and the skid and the header 0
    // grant that follows cannot take its first flit. Port 0 then goes down
    // and its header stream drops valid. The grant must be given up, so the
    // port 1 header that waits next is delivered once steer is ready.
    reg          down_reset = 1'b1;
    reg          down_header0_valid = 1'b0, down_header1_valid = 1'b0, down_data1_valid = 1'b0;
    reg  [127:0] down_data1_data = 128'h0;
    reg          down_data1_last = 1'b0;
    reg          down_in_ready = 1'b0;
    wire [4:0]   down_ready;
    wire         down_in_valid, down_in_last;
    wire [127:0] down_in_data;
    wire [1:0]   down_in_source;
    wire [13:0]  down_in_slot;
    integer      down_errors = 0;
    integer      down_flits = 0;
    integer      down_header1_flits = 0;
    integer      down_cycle;
    reg          down_done = 1'b0;
    reg  [127:0] down_expected [0:2];

    ingress down_dut (
        .core_clk      (clk),
        .core_reset    (down_reset),
        .header0_valid (down_header0_valid), .header0_data (128'hA0), .header0_last (1'b1), .header0_ready (down_ready[0]),
        .header1_valid (down_header1_valid), .header1_data (128'hB1), .header1_last (1'b1), .header1_ready (down_ready[1]),
        .data0_valid   (1'b0),               .data0_data   (128'h0),  .data0_last   (1'b1), .data0_ready   (down_ready[2]),
        .data1_valid   (down_data1_valid),   .data1_data   (down_data1_data), .data1_last (down_data1_last),
        .data1_ready   (down_ready[3]),
        .replay_valid  (1'b0),               .replay_data  (128'h0),  .replay_last  (1'b1), .replay_slot   (14'd0),
        .replay_ready  (down_ready[4]),
        .in_valid      (down_in_valid),
        .in_data       (down_in_data),
        .in_last       (down_in_last),
        .in_source     (down_in_source),
        .in_slot       (down_in_slot),
        .in_ready      (down_in_ready),
        .low_room      (1'b1)
    );

    // Flits leave in order: the two data 1 flits, then the port 1 header
    always @(posedge clk)
        if (!down_reset) begin
            if (down_header0_valid && down_ready[0]) begin
                $display("ERROR %0t: port down case took a port 0 header flit", $time);
                down_errors = down_errors + 1;
            end
            if (down_header1_valid && down_ready[1])
                down_header1_flits = down_header1_flits + 1;
            if (down_in_valid && down_in_ready) begin
                if (down_flits > 2 || down_in_data != down_expected[down_flits]) begin
                    $display("ERROR %0t: port down case output flit %0d is %h", $time, down_flits, down_in_data);
                    down_errors = down_errors + 1;
                end
                down_flits = down_flits + 1;
            end
        end

    initial begin
        down_expected[0] = 128'hD0;
        down_expected[1] = 128'hD1;
        down_expected[2] = 128'hB1;
        repeat (4) @(posedge clk);
        down_reset <= 1'b0;

        // Data 1 packet of two flits into the output register and the skid
        down_data1_valid <= 1'b1;
        down_data1_data  <= 128'hD0;
        down_data1_last  <= 1'b0;
        while (!(down_data1_valid && down_ready[3])) @(posedge clk);
        down_data1_data    <= 128'hD1;
        down_data1_last    <= 1'b1;
        down_header0_valid <= 1'b1;
        @(posedge clk);
        while (!(down_data1_valid && down_ready[3])) @(posedge clk);
        down_data1_valid <= 1'b0;

        // The header 0 grant waits with its ready low
        repeat (4) @(posedge clk);
        if (!(down_dut.busy && down_dut.owner == 3'd0 && down_ready == 5'b00000)) begin
            $display("ERROR: port down case setup, busy %b owner %0d readies %b",
                     down_dut.busy, down_dut.owner, down_ready);
            down_errors = down_errors + 1;
        end

        // Port 0 goes down, port 1 offers a header and steer takes flits
        down_header0_valid <= 1'b0;
        repeat (2) @(posedge clk);
        down_header1_valid <= 1'b1;
        down_in_ready      <= 1'b1;
        for (down_cycle = 0; down_cycle < 200 && down_header1_flits == 0; down_cycle = down_cycle + 1)
            @(posedge clk);
        down_header1_valid <= 1'b0;
        repeat (8) @(posedge clk);
        if (down_header1_flits != 1 || down_flits != 3) begin
            $display("ERROR: port down case, %0d port 1 header flits read and %0d flits delivered (1, 3), busy %b owner %0d",
                     down_header1_flits, down_flits, down_dut.busy, down_dut.owner);
            down_errors = down_errors + 1;
        end
        $display("ingress_tb: port down case, port 1 header read %0d cycles after port 0 dropped valid, %0d errors",
                 down_cycle + 2, down_errors);
        down_done = 1'b1;
    end

    initial begin
        seed = 1;
        errors = 0; grants = 0; checked = 0;
        if ($value$plusargs("seed=%d", seed)) ;
        for (s = 0; s < SOURCES; s = s + 1) begin
            packet_number[s] = 0;
            expect_number[s] = 0;
            expect_index[s]  = 0;
            new_packet(s);
        end
        class_grants[0] = 0; class_grants[1] = 0; class_grants[2] = 0;
        model_busy = 0; model_owner = 0; model_started = 0;
        model_last_header = 1; model_last_data = 1;
        model_history = 0; model_last_low = 2;
        replay_slot  = 14'h1234;
        source_valid = 5'b11111;
        in_ready     = 1'b1;
        low_room     = 1'b1;

        // Phases: saturated, light, headers and data only, headers withdrawn
        for (run = 0; run < 4; run = run + 1) begin
            for (s = 0; s < SOURCES; s = s + 1)
                load[s] = run == 0 ? 100 : run == 1 ? 2 : run == 2 ? (s < 2 ? 100 : s < 4 ? 50 : 0) : 100;
            withdrawing = run == 3;
            header_passed[0] = 0; header_passed[1] = 0;
            low_passed = 0; data_passed = 0; replay_passed = 0;
            worst_header = 0; worst_low = 0; worst_data = 0; worst_replay = 0;
            phase_grants[0] = 0; phase_grants[1] = 0; phase_grants[2] = 0;
            repeat (3) @(posedge clk);
            reset = 1'b0;
            phase_flits = checked;
            repeat (20000) @(posedge clk);
            phase_flits = checked - phase_flits;
            $display("ingress_tb: phase %0d grants H %0d, D %0d, R %0d, most passed over: header %0d, D or R %0d, D %0d, R %0d",
                     run, phase_grants[0], phase_grants[1], phase_grants[2], worst_header, worst_low, worst_data,
                     worst_replay);
            if (worst_header > 2 || worst_low > 2 || worst_data > 5 || worst_replay > 5) begin
                $display("ERROR: phase %0d broke a grant guarantee", run);
                errors = errors + 1;
            end
            // Saturated, the output moves a flit in every cycle that steer
            // is ready, 80% of them
            if (run == 0 && phase_flits < 20000 * 78 / 100) begin
                $display("ERROR: %0d flits in 20000 cycles with every source waiting", phase_flits);
                errors = errors + 1;
            end
            if (run == 0 && (phase_grants[1] == 0 || phase_grants[2] == 0)) begin
                $display("ERROR: a class was never granted in the saturated phase");
                errors = errors + 1;
            end
        end

        if (withdrawals < 100) begin
            $display("ERROR: only %0d first flits withdrawn", withdrawals);
            errors = errors + 1;
        end
        if (checked < 10000 || class_grants[2] == 0 || class_grants[1] == 0) begin
            $display("ERROR: too little traffic (%0d flits)", checked);
            errors = errors + 1;
        end
        if (!down_done || down_errors != 0) begin
            $display("ERROR: the port down case failed or did not finish");
            errors = errors + 1;
        end
        $display("ingress_tb: %0d grants (H %0d, D %0d, R %0d), %0d flits, %0d errors",
                 grants, class_grants[0], class_grants[1], class_grants[2], checked, errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

endmodule
