// ----------------------------------------------------------------------------
// review_timer_tb.v  Timer writes around the sweep read of a due entry
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module review_timer_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer errors = 0;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg         write_enable = 1'b0;
    reg  [12:0] write_id     = 13'd0;
    reg         write_active = 1'b0;
    reg         expiry_ready = 1'b1;
    wire [15:0] epoch;
    wire        expiry_valid;
    wire [12:0] expiry_id;
    wire        word_error;

    steer_timer dut (
        .core_clk     (clk),
        .core_reset   (reset),
        .enable       (1'b1),
        .timeout      (14'd1),
        .epoch        (epoch),
        .write_enable (write_enable),
        .write_id     (write_id),
        .write_active (write_active),
        .expiry_valid (expiry_valid),
        .expiry_id    (expiry_id),
        .expiry_ready (expiry_ready),
        .word_error   (word_error)
    );

    // ========================================================================
    // Reads, writes and expiries seen
    // ========================================================================

    // A timer write to an entry from the cycle before its sweep read up to
    // the cycle before its expiry is taken must keep the expiry from being
    // offered. A write in the cycle the expiry is taken or later is
    // steer's to cancel.
    integer cycle = 0;
    integer expired    [0:8191];
    integer read_cycle [0:8191];
    integer write_cycle [0:8191];
    integer k;

    initial
        for (k = 0; k < 8192; k = k + 1) begin
            expired[k]     = 0;
            read_cycle[k]  = -100;
            write_cycle[k] = -100;
        end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!reset && dut.sweep_read)
            read_cycle[dut.sweep_address] <= cycle;
        if (write_enable)
            write_cycle[write_id] <= cycle;
        if (!reset && expiry_valid && expiry_ready) begin
            expired[expiry_id] <= expired[expiry_id] + 1;
            if (write_cycle[expiry_id] >= read_cycle[expiry_id] - 1 && write_cycle[expiry_id] < cycle) begin
                $display("ERROR: entry %0d expiry taken at cycle %0d, read at %0d, written at %0d", expiry_id,
                         cycle, read_cycle[expiry_id], write_cycle[expiry_id]);
                errors = errors + 1;
            end
        end
    end

    // ========================================================================
    // Timer writes
    // ========================================================================

    // One write in the next cycle
    task timer_write(input [12:0] id, input active);
        begin
            @(negedge clk);
            write_enable = 1'b1;
            write_id     = id;
            write_active = active;
            @(negedge clk);
            write_enable = 1'b0;
        end
    endtask

    // A write given `offset` cycles after the cycle in which the sweep
    // reads the entry (negative before it). The sweep reads the entry in
    // the cycle in which its address is the sweep address.
    task write_around_read(input [12:0] id, input integer offset, input active);
        begin
            @(negedge clk);
            while (!(dut.sweep_read && dut.sweep_address == id + offset))
                @(negedge clk);
            write_enable = 1'b1;
            write_id     = id;
            write_active = active;
            @(negedge clk);
            write_enable = 1'b0;
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // Entries 100 + 16 n get a write n - 4 cycles from their sweep read in
    // epoch 1, when every entry started in epoch 0 is due. Entry 900 is
    // left alone and must expire once.
    localparam FIRST = 100, SPACING = 16, OFFSETS = 12;

    integer n, id;
    reg [14:0] data;
    reg [19:0] word;
    initial begin
        // Clearing pass as steer makes it, every word written inactive
        @(negedge clk);
        for (n = 0; n < 8192; n = n + 1) begin
            write_enable = 1'b1;
            write_id     = n;
            write_active = 1'b0;
            @(negedge clk);
        end
        write_enable = 1'b0;
        repeat (5) @(negedge clk);
        reset = 1'b0;

        // Epoch 0: start every entry
        for (n = 0; n < OFFSETS; n = n + 1)
            timer_write(FIRST + SPACING * n, 1'b1);
        timer_write(13'd900, 1'b1);
        timer_write(13'd1200, 1'b1);
        timer_write(13'd1300, 1'b1);

        // Epoch 1: restart each entry around its sweep read, so it is not
        // due when its expiry would issue
        wait (epoch == 16'd1);
        for (n = 0; n < OFFSETS; n = n + 1)
            write_around_read(FIRST + SPACING * n, n - 4, 1'b1);

        // A stop while the expiry waits in the offer
        @(negedge clk);
        while (!(dut.sweep_read && dut.sweep_address == 13'd1200 - 1))
            @(negedge clk);
        expiry_ready = 1'b0;
        wait (expiry_valid && expiry_id == 13'd1200);
        @(negedge clk);
        write_enable = 1'b1;
        write_id     = 13'd1200;
        write_active = 1'b0;
        @(negedge clk);
        write_enable = 1'b0;
        expiry_ready = 1'b1;

        wait (epoch == 16'd2);
        repeat (20) @(posedge clk);

        // Entries written before their sweep read are not due, and those
        // written after it are checked as their expiry is taken
        for (n = 0; n < 4; n = n + 1) begin
            id = FIRST + SPACING * n;
            if (expired[id] != 0) begin
                $display("ERROR: entry %0d written %0d cycles from its sweep read expired %0d times",
                         id, n - 4, expired[id]);
                errors = errors + 1;
            end
        end
        if (expired[900] != 1) begin
            $display("ERROR: entry 900 left alone expired %0d times, expected once", expired[900]);
            errors = errors + 1;
        end
        if (expired[1200] != 0) begin
            $display("ERROR: entry 1200 stopped while offered expired %0d times", expired[1200]);
            errors = errors + 1;
        end
        if (expired[1300] != 1) begin
            $display("ERROR: entry 1300 left alone expired %0d times, expected once", expired[1300]);
            errors = errors + 1;
        end
        if (word_error) begin
            $display("ERROR: timer word error reported");
            errors = errors + 1;
        end

        // Every one- and two-bit error of a stored word leaves a nonzero
        // syndrome, for data of all zeros, all ones and two mixed patterns
        for (k = 0; k < 4; k = k + 1) begin
            data = k == 0 ? 15'h0000 : k == 1 ? 15'h7FFF : k == 2 ? 15'h2D5A : 15'h52A5;
            for (n = 0; n < 20; n = n + 1)
                for (id = n; id < 20; id = id + 1) begin
                    word = {dut.check_of(data), data} ^ (20'd1 << n) ^ (id == n ? 20'd0 : 20'd1 << id);
                    if (dut.check_of(word[14:0]) == word[19:15]) begin
                        $display("ERROR: bits %0d and %0d flipped in word %h give no syndrome", n, id, data);
                        errors = errors + 1;
                    end
                end
        end

        $display("review_timer_tb: %0d errors", errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

endmodule
