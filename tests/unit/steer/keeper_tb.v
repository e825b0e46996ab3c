// ----------------------------------------------------------------------------
// keeper_tb.v  Message-done keeper through port losses
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module keeper_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;

    always #6.667 clk = !clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg  [1:0]  port_up = 2'b00;
    reg  [1:0]  aligned = 2'b11;
    reg         push    = 1'b0;
    reg  [18:0] push_message;
    wire [6:0]  count;
    wire [1:0]  hand_valid;
    wire [18:0] hand_message;
    wire [15:0] sent_count;

    steer_keeper dut (
        .core_clk     (clk),
        .core_reset   (reset),
        .port_up      (port_up),
        .port_sending (aligned),
        .push         (push),
        .push_message (push_message),
        .count        (count),
        .hand_valid   (hand_valid),
        .hand_message (hand_message),
        .sent_count   (sent_count)
    );

    integer errors = 0;
    integer cycle  = 0;

    task fail(input [8*80-1:0] text);
        begin
            $display("ERROR at cycle %0d: %0s", cycle, text);
            errors = errors + 1;
        end
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Transmit links
    // ========================================================================

    // Each link queues the messages handed to it while it is up, sends one
    // every one to four cycles while it is aligned and may send, and reports
    // its count five cycles late. A port going down drops its queue, and a message sent in
    // the 90 cycles before the port is marked down never reaches the peer,
    // as when its clock stops.
    localparam LOSS_WINDOW = 90;
    localparam MESSAGES    = 4096;

    reg  [18:0] link_queue [0:1][0:63];
    integer     queue_head [0:1];
    integer     queue_tail [0:1];
    integer     sent_raw   [0:1];
    integer     send_wait  [0:1];
    reg         may_send   [0:1];
    reg  [1:0]  broken     = 2'b00;
    reg  [7:0]  sent_delay [0:1][0:4];
    integer     sent_time  [0:1][0:255];
    reg  [18:0] sent_what  [0:1][0:255];
    integer     delivered  [0:MESSAGES-1];
    integer     repeats    = 0;
    reg  [1:0]  was_up     = 2'b00;
    integer     seed       = 7;
    integer     p, k;

    assign sent_count = {sent_delay[1][4], sent_delay[0][4]};

    initial begin
        for (p = 0; p < 2; p = p + 1) begin
            queue_head[p] = 0;
            queue_tail[p] = 0;
            sent_raw[p]   = 0;
            send_wait[p]  = 0;
            may_send[p]   = 1'b1;
            for (k = 0; k < 5; k = k + 1)
                sent_delay[p][k] = 8'd0;
        end
        for (k = 0; k < MESSAGES; k = k + 1)
            delivered[k] = 0;
    end

    always @(posedge clk) begin
        for (p = 0; p < 2; p = p + 1) begin
            if (hand_valid[p] && port_up[p]) begin
                if (queue_tail[p] - queue_head[p] >= 16)
                    fail("handover into a full kept queue");
                if (!aligned[p])
                    fail("handover to a port that sends training words");
                link_queue[p][queue_tail[p] % 64] = hand_message;
                queue_tail[p] = queue_tail[p] + 1;
            end

            if (port_up[p] && aligned[p] && may_send[p] && queue_tail[p] != queue_head[p]) begin
                if (send_wait[p] == 0) begin
                    k = link_queue[p][queue_head[p] % 64];
                    queue_head[p] = queue_head[p] + 1;
                    if (delivered[k] > 0)
                        repeats = repeats + 1;
                    if (!broken[p])
                        delivered[k] = delivered[k] + 1;
                    sent_time[p][sent_raw[p] % 256] = cycle;
                    sent_what[p][sent_raw[p] % 256] = k;
                    sent_raw[p]  = sent_raw[p] + 1;
                    send_wait[p] = $urandom(seed) % 4;
                end else
                    send_wait[p] = send_wait[p] - 1;
            end

            // Port marked down: the queue is dropped and the last sends lost
            if (was_up[p] && !port_up[p]) begin
                queue_head[p] = queue_tail[p];
                for (k = 1; k <= 64 && k <= sent_raw[p]; k = k + 1)
                    if (cycle - sent_time[p][(sent_raw[p] - k) % 256] < LOSS_WINDOW)
                        delivered[sent_what[p][(sent_raw[p] - k) % 256]] =
                            delivered[sent_what[p][(sent_raw[p] - k) % 256]] - 1;
            end

            sent_delay[p][0] <= sent_raw[p];
            for (k = 1; k < 5; k = k + 1)
                sent_delay[p][k] <= sent_delay[p][k - 1];
        end
        was_up <= port_up;
    end

    // The link half is reset while the port is down, so its count restarts
    task port_down(input integer port);
        begin
            @(negedge clk);
            port_up[port] = 1'b0;
            repeat (24) @(negedge clk);
            sent_raw[port] = 0;
        end
    endtask

    task port_rejoin(input integer port);
        begin
            repeat (300) @(negedge clk);
            port_up[port] = 1'b1;
        end
    endtask

    // ========================================================================
    // Producer
    // ========================================================================

    // Pushes only into a free place, as steer's reservation does
    integer produced    = 0;
    integer wait_cycles = 0;
    integer produce     = 0;
    integer waited      = 0;

    always @(negedge clk) begin
        push = 1'b0;
        if (!reset && produced < produce) begin
            if (count < 7'd64 && ($urandom(seed) % 3) == 0) begin
                push         = 1'b1;
                push_message = produced;
                produced     = produced + 1;
            end else if (count >= 7'd64)
                waited = waited + 1;
        end
    end

    always @(posedge clk) begin
        if (count > 7'd64)
            fail("keeper holds more than 64 messages");
        if (dut.tail - dut.head > 8'd64)
            fail("keeper pointers more than 64 apart");
    end

    task produce_until(input integer total);
        begin
            produce = total;
            wait_cycles = 0;
            while (produced < total && wait_cycles < 50000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (produced < total) begin
                fail("producer held on a full keeper with a port able to send");
                produced = total;
            end
        end
    endtask

    task drain;
        begin
            wait_cycles = 0;
            while (count != 7'd0 && wait_cycles < 20000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (count != 7'd0)
                fail("keeper did not drain with a port up");
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    integer m, missing, stall_start, stall_port, moved;

    initial begin
        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (5) @(negedge clk);

        // Both ports up, steady pushes
        port_up = 2'b11;
        produce_until(400);
        drain;

        // Both ports down while the keeper fills, then port 1 rejoins after
        // the producer has waited on a full keeper
        port_down(0);
        port_down(1);
        produce = 480;
        repeat (3000) @(negedge clk);
        if (count != 7'd64 || waited == 0)
            fail("producer did not wait on a full keeper with both ports down");
        port_rejoin(1);
        produce_until(480);
        drain;
        port_rejoin(0);

        // The active port stops sending with messages queued and goes down
        produce_until(520);
        may_send[1] = 1'b0;
        produce_until(560);
        repeat (50) @(negedge clk);
        port_down(1);
        may_send[1] = 1'b1;
        drain;
        port_rejoin(1);

        // The active port goes down just after sending
        produce_until(640);
        repeat (40) @(negedge clk);
        port_down(0);
        drain;
        port_rejoin(0);

        // Alternate losses while messages flow
        for (m = 0; m < 6; m = m + 1) begin
            produce_until(700 + 60 * m);
            repeat ($urandom(seed) % 200) @(negedge clk);
            port_down(m % 2);
            produce_until(730 + 60 * m);
            port_rejoin(m % 2);
        end
        produce_until(1200);
        drain;

        // Port 0 comes up with its receive half unaligned while port 1 is
        // down, so its transmit link sends training words only, then port 1
        // rejoins and must carry every message
        port_down(0);
        port_down(1);
        aligned[0] = 1'b0;
        port_rejoin(0);
        produce_until(1230);
        port_rejoin(1);
        produce_until(1500);
        drain;
        aligned[0] = 1'b1;
        drain;

        // Port 0 stays up and aligned but stops sending with messages handed
        // over, and port 1 must still carry them
        produce_until(1520);
        stall_port = 0;
        may_send[stall_port] = 1'b0;
        stall_start = cycle;
        moved = 0;
        produce = 1600;
        while (!moved && cycle - stall_start < 2000) begin
            @(negedge clk);
            if (hand_valid[1 - stall_port])
                moved = cycle - stall_start;
        end
        if (!moved)
            fail("no handover to the other port after the active port stalled");
        else if (moved > 300)
            fail("handover to the other port later than the stall bound");
        produce_until(1600);
        drain;

        // The stalled port is left alone with its old messages still queued,
        // then resumes. Its sent count must not free later messages.
        port_down(1 - stall_port);
        produce_until(1640);
        repeat (200) @(negedge clk);
        may_send[stall_port] = 1'b1;
        produce_until(1700);
        drain;
        port_rejoin(1 - stall_port);
        produce_until(1800);
        drain;

        // Port 0's transmit pairs fail while its receive pairs work, so its
        // link counts every message and none reaches the peer. Port 1 is
        // handed every message too and must deliver it.
        broken[0] = 1'b1;
        produce_until(2100);
        drain;
        broken[0] = 1'b0;
        produce_until(2200);
        drain;

        // Port 0 stays up and aligned but sends nothing for 600 messages,
        // more than the positions wrap, while port 1 carries them
        may_send[0] = 1'b0;
        produce_until(2800);
        drain;
        may_send[0] = 1'b1;
        produce_until(2900);
        drain;

        // Every message must have reached the peer at least once
        repeat (600) @(negedge clk);
        missing = 0;
        for (m = 0; m < produced; m = m + 1)
            if (delivered[m] < 1)
                missing = missing + 1;
        if (missing != 0) begin
            $display("ERROR: %0d of %0d message dones never reached the peer", missing, produced);
            errors = errors + 1;
        end
        $display("%0d message dones, %0d repeats, %0d cycles of producer wait, stall handover after %0d cycles",
                 produced, repeats, waited, moved);

        if (errors == 0)
            $display("PASS keeper_tb");
        else
            $display("FAIL keeper_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL keeper_tb: time-out");
        $finish;
    end

endmodule
