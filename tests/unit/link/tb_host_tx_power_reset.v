// ----------------------------------------------------------------------------
// tb_host_tx_power_reset.v  host_tx across a power reset in mid-traffic
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_host_tx_power_reset #(
    parameter STOP_PLL     = 1,
    parameter SEED         = 1,
    parameter TRANSACTIONS = 400
);

    // ========================================================================
    // URC PLL outputs
    // ========================================================================

    // CLKOP at 300 MHz and CLKOS at 75 MHz from one tick, so the two keep
    // the phase of one PLL. A board reset resets the PLL and stops both.
    reg  pll_out   = 0;
    reg  core_clk  = 0;
    reg  pll_run   = 1;
    reg  ref_lock  = 1;
    reg  board_reset = 1;
    integer tick = 0;

    always begin
        #1667;
        if (pll_run) begin
            pll_out = !pll_out;
            if (tick % 4 == 0)
                core_clk = !core_clk;
            tick = tick + 1;
        end else begin
            pll_out  = 0;
            core_clk = 0;
            tick     = 0;
        end
    end

    // ========================================================================
    // Reset and clock wiring of lockyer_top and io_ring
    // ========================================================================

    wire power_reset, core_reset, core_reset_copy;
    wire eclk_stop, gear_reset, host_tx_ready, eclk, host_tx_clk, host_tx_reset;

    sync_reset power_reset_sync (
        .clk       (core_clk),
        .reset_in  (board_reset || !ref_lock),
        .reset_out (power_reset)
    );

    sync_reset core_reset_sync (
        .clk       (core_clk),
        .reset_in  (power_reset),
        .reset_out (core_reset)
    );

    reset_copy core_copy (
        .clk       (core_clk),
        .reset_in  (core_reset),
        .reset_out (core_reset_copy)
    );

    io_gear_start host_tx_start (
        .clk        (core_clk),
        .reset      (power_reset),
        .restart    (1'b0),
        .pll_lock   (ref_lock),
        .pll_reset  (),
        .eclk_stop  (eclk_stop),
        .gear_reset (gear_reset),
        .ready      (host_tx_ready)
    );

    ECLKSYNCB host_tx_sync (
        .ECLKI (pll_out),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    CLKDIVF #(.DIV("3.5")) host_tx_divider (
        .CLKI    (eclk),
        .RST     (gear_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (host_tx_clk)
    );

    sync_reset host_tx_reset_sync (
        .clk       (host_tx_clk),
        .reset_in  (core_reset || !host_tx_ready),
        .reset_out (host_tx_reset)
    );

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
    reg          link_up = 0;
    wire [83:0]  tx_word;
    wire         event_ready, register_ready, reg_rvalid;
    wire [31:0]  reg_rdata;

    host_tx dut (
        .host_tx_clk           (host_tx_clk),
        .host_tx_reset         (host_tx_reset),
        .gear_reset            (gear_reset),
        .tx_word               (tx_word),
        .host_stop             (1'b0),
        .core_clk              (core_clk),
        .core_reset            (core_reset_copy),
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
        .event_valid           (1'b0),
        .event_ready           (event_ready),
        .event_kind            (3'd5),
        .event_context         (3'd7),
        .event_cookie          (16'd0),
        .event_count           (8'd0),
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
    // Expected bytes and producer
    // ========================================================================

    localparam MAX_BYTES = 1 << 20;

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

    task automatic beat(input [2:0] kind, input first, input last, input [127:0] data);
        begin
            @(negedge core_clk);
            while (first && ($random(seed) & 127) < 20) @(negedge core_clk);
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
            if (kind == 1) begin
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
            end else begin
                data = 0;
                for (k = 0; k < 20; k = k + 1)
                    expect_byte(hq_completion[159 - 8 * k -: 8]);
                beat(2, 1, 1, data);
            end
        end
    endtask

    task automatic traffic(input integer count);
        integer n;
        for (n = 0; n < count; n = n + 1)
            if (($random(seed) & 3) != 0)
                send_transaction(1, 1 + ($random(seed) & 32'h7fffffff) % 256);
            else
                send_transaction(2, 0);
    endtask

    // ========================================================================
    // Host model
    // ========================================================================

    // The host drops a partial transaction on training words and when the
    // clock lane stops
    localparam [83:0] TRAIN_WORD = {12{7'b0001111}};

    reg  [7:0] current [0:300];
    integer    length = 0;
    integer    needed = 0;
    integer    received = 0;
    integer    cuts = 0;
    integer    i, j;
    reg [7:0]  value;

    task automatic finish_transaction;
        begin
            for (j = 0; j < length; j = j + 1)
                if (expected_head + j >= expected_tail || current[j] !== expected[expected_head + j]) begin
                    if (errors < 10)
                        $display("ERROR: transaction %0d byte %0d is %h, expected %h at %0t", received, j,
                                 current[j], expected[expected_head + j], $time);
                    errors = errors + 1;
                end
            expected_head = expected_head + length;
            received = received + 1;
            length = 0;
            needed = 0;
        end
    endtask

    always @(posedge host_tx_clk) begin
        if (tx_word == TRAIN_WORD) begin
            if (needed != 0)
                cuts = cuts + 1;
            length = 0;
            needed = 0;
        end else if (tx_word[83:80] != 4'hF) begin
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
        end
    end

    // ========================================================================
    // Output path edges
    // ========================================================================

    // The output word and the registers that feed it change only at a
    // rising edge of host_tx_clk, or while the clock is stopped. A change
    // off an edge is a fault when an edge follows it within 100 ns.
    wire [341:0] output_path = {dut.tx_word, dut.link_restart, dut.core_link_reset, dut.plan_training,
                                dut.plan_idle, dut.plan_use_a, dut.plan_use_b, dut.plan_framing,
                                dut.plan_a_place, dut.plan_b_place, dut.carry, dut.chunk_a, dut.chunk_b};
    time    host_edge = 0;
    time    change_off_edge = 0;
    integer off_edge = 0;
    integer stopped_changes = 0;
    integer edges_after_preset = 0;

    always @(posedge host_tx_clk) begin
        if (change_off_edge != 0) begin
            if ($time - change_off_edge < 100000) begin
                if (off_edge < 3)
                    $display("ERROR: output path changed %0d ps before a host_tx_clk edge at %0t",
                             $time - change_off_edge, $time);
                off_edge = off_edge + 1;
            end else
                stopped_changes = stopped_changes + 1;
            change_off_edge = 0;
        end
        host_edge = $time;
        if (gear_reset)
            edges_after_preset = edges_after_preset + 1;
    end

    always @(output_path)
        if ($time != host_edge && $time > 0) begin
            if (change_off_edge == 0)
                $display("NOTE: output path changed %0d ps after the last host_tx_clk edge at %0t (core_link_reset %b, gear_reset %b)",
                         $time - host_edge, $time, dut.core_link_reset, gear_reset);
            change_off_edge = $time;
        end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic bring_up;
        begin
            wait (host_tx_ready && !host_tx_reset);
            repeat (200) @(posedge core_clk);
            @(negedge core_clk);
            link_up = 1;
            repeat (50) @(posedge core_clk);
        end
    endtask

    integer reset_ps;
    time    reset_at;

    initial begin
        #200000;
        board_reset = 0;
        bring_up;

        // Traffic, cut by a power reset at a random phase once the queue
        // holds several transactions
        reset_ps = 20000000 + ($random(seed) & 32'h7fffffff) % 13333;
        fork : cut
            traffic(TRANSACTIONS);
            begin
                #(reset_ps);
                disable cut;
            end
        join
        hq_valid = 0;
        reset_at = $time;
        $display("power reset at %0t, %0d transactions received, %0d entries held, taken %0d released %0d",
                 $time, received, dut.queue_fill, dut.taken_pointer, dut.released);
        if (STOP_PLL) begin
            board_reset = 1;
            #1;
            pll_run  = 0;
            ref_lock = 0;
        end else begin
            ref_lock = 0;
        end
        link_up = 0;

        // The core reset loses every queued transaction, and the host drops
        // the one it was receiving
        expected_head = expected_tail;
        length = 0;
        needed = 0;

        #3000000;
        board_reset = 0;
        pll_run = 1;
        #2000000;
        ref_lock = 1;

        wait (!core_reset);
        $display("core reset ends at %0t", $time);
        wait (!gear_reset);
        $display("gearing reset ends at %0t; link half: core_link_reset %b taken %0d released %0d emitted %0d",
                 $time, dut.core_link_reset, dut.taken_pointer, dut.released, dut.emitted_tens);
        bring_up;
        $display("link up again at %0t: taken %0d released %0d, entries held %0d, bytes held %0d",
                 $time, dut.taken_pointer, dut.released, dut.queue_fill, dut.bytes_held);

        traffic(200);
        repeat (4000) @(posedge core_clk);

        if (expected_head != expected_tail) begin
            $display("ERROR: %0d of %0d bytes after the reset reached the host", expected_head, expected_tail);
            errors = errors + 1;
        end
        if (dut.bytes_held > 9 || dut.queue_fill != 0) begin
            $display("ERROR: %0d bytes and %0d entries held with nothing left to send", dut.bytes_held,
                     dut.queue_fill);
            errors = errors + 1;
        end
        $display("%0d transactions received, %0d cut, %0d output path changes with the clock stopped, %0d followed by an edge, %0d host_tx_clk edges with the gearing reset high",
                 received, cuts, stopped_changes, off_edge, edges_after_preset);
        if (off_edge != 0) begin
            $display("ERROR: the output path changed %0d times within 100 ns before a host_tx_clk edge", off_edge);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_host_tx_power_reset");
        else
            $display("FAIL tb_host_tx_power_reset: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL tb_host_tx_power_reset: time-out");
        $finish;
    end

endmodule
