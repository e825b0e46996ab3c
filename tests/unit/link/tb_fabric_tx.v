// ----------------------------------------------------------------------------
// tb_fabric_tx.v  Fabric transmit message order testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_fabric_tx;

    reg core_clk = 0;
    reg fab_clk  = 0;
    reg core_reset = 1;
    reg fab_reset  = 1;

    always #6667 core_clk = !core_clk;
    always #5833 fab_clk  = !fab_clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg         link_aligned = 0;
    reg         retransmit_valid = 0;
    reg  [25:0] retransmit_msg = 0;
    reg         credit_valid = 0;
    reg  [25:0] credit_msg = 0;
    reg         port_up = 0;
    reg         port_hold = 1;
    reg         port_link_reset = 1;
    reg         ack_valid = 0;
    reg  [25:0] ack_msg = 0;
    reg         kept_valid = 0;
    reg  [18:0] kept_message = 0;
    wire [7:0]  kept_sent;
    wire        kept_sending;
    reg         reg_valid = 0;
    reg  [15:0] reg_address = 0;
    wire        retransmit_ready, credit_ready, pointers_zero, reg_rvalid;
    wire        ack_sent, ack_discarded, done_sent;
    integer     sent_count = 0, discarded_count = 0;

    always @(posedge core_clk) begin
        if (ack_sent)
            sent_count = sent_count + 1;
        if (ack_discarded)
            discarded_count = discarded_count + 1;
    end
    wire [13:0] tx_word;
    wire [31:0] reg_rdata;

    fabric_tx #(
        .REGISTER_BASE (16'h4000)
    ) dut (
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
        .port_core_hold   (port_hold),
        .port_up          (port_up),
        .pointers_zero    (pointers_zero),
        .ack_valid        (ack_valid),
        .ack_msg          (ack_msg),
        .kept_valid       (kept_valid),
        .kept_message     (kept_message),
        .kept_sent        (kept_sent),
        .kept_sending     (kept_sending),
        .event_ack_sent      (ack_sent),
        .event_ack_discarded (ack_discarded),
        .event_done_sent     (done_sent),
        .reg_valid        (reg_valid),
        .reg_write        (1'b0),
        .reg_address      (reg_address),
        .reg_wdata        (32'd0),
        .reg_rdata        (reg_rdata),
        .reg_rvalid       (reg_rvalid)
    );

    // ========================================================================
    // Message capture
    // ========================================================================

    localparam [13:0] TRAIN_WORD = {2{7'b0001111}};

    reg  [25:0] seen [0:2047];
    integer     seen_count = 0;
    reg  [12:0] first_half;
    reg         first_valid = 0;
    integer     errors = 0;
    integer     training_words = 0;

    always @(posedge fab_clk) begin
        if (fab_reset) begin
            first_valid = 0;
        end else if (tx_word == TRAIN_WORD) begin
            if (first_valid) begin
                $display("ERROR: a message cut by training words");
                errors = errors + 1;
            end
            training_words = training_words + 1;
            first_valid    = 0;
        end else if (tx_word[13]) begin
            if (first_valid) begin
                $display("ERROR: two first words in a row");
                errors = errors + 1;
            end
            first_half  = tx_word[12:0];
            first_valid = 1;
        end else begin
            if (!first_valid) begin
                $display("ERROR: second word without a first word");
                errors = errors + 1;
            end
            first_valid = 0;
            if ({first_half, tx_word[12:0]} != 26'd0) begin
                seen[seen_count] = {first_half, tx_word[12:0]};
                seen_count = seen_count + 1;
            end
        end
    end

    task automatic expect_message(input integer index, input [25:0] value);
        if (index >= seen_count || seen[index] !== value) begin
            $display("ERROR: message %0d is %h, expected %h", index, seen[index], value);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic push_ack(input [25:0] value);
        begin
            @(negedge core_clk);
            ack_valid = 1;
            ack_msg   = value;
            @(negedge core_clk);
            ack_valid = 0;
        end
    endtask

    function [25:0] ack_value(input integer n);
        ack_value = {2'b01, n[12:0], 5'd3, n[5:0] ^ 6'h2A};
    endfunction

    task automatic push_kept(input integer n);
        begin
            @(negedge core_clk);
            kept_valid   = 1;
            kept_message = {n[12:0], n[4:0] ^ 5'h15, n[0]};
            @(negedge core_clk);
            kept_valid = 0;
        end
    endtask

    function [25:0] done_value(input integer n);
        done_value = {2'b10, n[12:0], n[4:0] ^ 5'h15, 5'd0, n[0]};
    endfunction

    integer n;
    integer base;

    initial begin
        repeat (5) @(posedge core_clk);
        core_reset = 0;
        fab_reset  = 0;
        repeat (5) @(posedge core_clk);
        port_link_reset = 0;
        repeat (5) @(posedge core_clk);
        if (!pointers_zero) begin
            $display("ERROR: pointers not zero after reset");
            errors = errors + 1;
        end
        port_hold = 0;
        port_up   = 1;

        // Acknowledgments wait behind training
        for (n = 0; n < 5; n = n + 1)
            push_ack(ack_value(n));
        repeat (20) @(posedge fab_clk);
        if (seen_count != 0 || training_words < 20) begin
            $display("ERROR: messages sent while training");
            errors = errors + 1;
        end

        // Retransmit request, then urgent credit, then acknowledgments
        @(negedge fab_clk);
        link_aligned     = 1;
        retransmit_valid = 1;
        retransmit_msg   = {2'b11, 2'b10, 14'd0, 8'd77};
        credit_valid     = 1;
        credit_msg       = {2'b11, 2'b00, 9'd40, 5'd0, 8'd76};
        @(posedge fab_clk);
        while (!retransmit_ready) @(posedge fab_clk);
        #1 retransmit_valid = 0;
        while (!credit_ready) @(posedge fab_clk);
        #1 credit_valid = 0;
        repeat (30) @(posedge fab_clk);
        expect_message(0, {2'b11, 2'b10, 14'd0, 8'd77});
        expect_message(1, {2'b11, 2'b00, 9'd40, 5'd0, 8'd76});
        for (n = 0; n < 5; n = n + 1)
            expect_message(2 + n, ack_value(n));

        // A credit goes ahead of acknowledgments already queued
        base = seen_count;
        link_aligned = 0;
        for (n = 5; n < 9; n = n + 1)
            push_ack(ack_value(n));
        repeat (10) @(posedge fab_clk);
        @(negedge fab_clk);
        credit_valid = 1;
        credit_msg   = {2'b11, 2'b01, 9'd3, 5'd0, 8'd80};
        link_aligned = 1;
        @(posedge fab_clk);
        while (!credit_ready) @(posedge fab_clk);
        #1 credit_valid = 0;
        repeat (20) @(posedge fab_clk);
        expect_message(base, {2'b11, 2'b01, 9'd3, 5'd0, 8'd80});
        for (n = 5; n < 9; n = n + 1)
            expect_message(base + n - 4, ack_value(n));

        // Queue full while training: 512 in the RAM and two in the output
        // stages are kept in order, the rest dropped
        base = seen_count;
        link_aligned = 0;
        for (n = 100; n < 620; n = n + 1)
            push_ack(ack_value(n));
        @(negedge core_clk);
        reg_valid   = 1;
        reg_address = 16'h4010;
        @(negedge core_clk);
        reg_valid = 0;
        if (reg_rdata[9:0] != 512 || !reg_rvalid) begin
            $display("ERROR: ACK_QUEUE reads %h, expected 512 held", reg_rdata);
            errors = errors + 1;
        end
        if (discarded_count != 6) begin
            $display("ERROR: %0d acknowledgments counted as discarded, expected 6", discarded_count);
            errors = errors + 1;
        end
        // The lanes lose alignment twice while the queue drains, at both
        // phases of the two-word messages; no message is cut or lost
        link_aligned = 1;
        repeat (300) @(posedge fab_clk);
        @(negedge fab_clk);
        link_aligned = 0;
        repeat (20) @(posedge fab_clk);
        @(negedge fab_clk);
        link_aligned = 1;
        repeat (301) @(posedge fab_clk);
        @(negedge fab_clk);
        link_aligned = 0;
        repeat (20) @(posedge fab_clk);
        @(negedge fab_clk);
        link_aligned = 1;
        repeat (600) @(posedge fab_clk);
        if (seen_count != base + 514) begin
            $display("ERROR: %0d acknowledgments sent, expected 514", seen_count - base);
            errors = errors + 1;
        end
        for (n = 0; n < 514; n = n + 1)
            expect_message(base + n, ack_value(100 + n));

        // Pushes towards a port that is down are discarded
        base = seen_count;
        port_up = 0;
        for (n = 0; n < 10; n = n + 1)
            push_ack(ack_value(n));
        repeat (50) @(posedge fab_clk);
        if (seen_count != base || discarded_count != 16) begin
            $display("ERROR: acknowledgments sent for a port that is down");
            errors = errors + 1;
        end
        if (sent_count != 9 + 514) begin
            $display("ERROR: %0d acknowledgments counted as sent, expected 523", sent_count);
            errors = errors + 1;
        end

        // Kept message dones leave ahead of queued acknowledgments, and the
        // sent count moves only as their second words leave
        port_up      = 1;
        link_aligned = 0;
        base = seen_count;
        for (n = 200; n < 204; n = n + 1)
            push_ack(ack_value(n));
        push_kept(21);
        push_kept(22);
        repeat (40) @(posedge core_clk);
        if (kept_sent != 8'd0 || seen_count != base) begin
            $display("ERROR: kept message dones counted or sent while training");
            errors = errors + 1;
        end
        if (kept_sending) begin
            $display("ERROR: sending state high in core_clk while training");
            errors = errors + 1;
        end
        link_aligned = 1;
        repeat (60) @(posedge fab_clk);
        if (!kept_sending) begin
            $display("ERROR: sending state low in core_clk after alignment");
            errors = errors + 1;
        end
        expect_message(base, done_value(21));
        expect_message(base + 1, done_value(22));
        for (n = 200; n < 204; n = n + 1)
            expect_message(base + 2 + n - 200, ack_value(n));
        repeat (10) @(posedge core_clk);
        if (kept_sent != 8'd2) begin
            $display("ERROR: kept sent count %0d, expected 2", kept_sent);
            errors = errors + 1;
        end

        // A kept message done towards a port that is down is not taken
        base = seen_count;
        port_up = 0;
        push_kept(23);
        port_up = 1;
        repeat (60) @(posedge fab_clk);
        if (seen_count != base || kept_sent != 8'd2) begin
            $display("ERROR: kept message done taken while the port was down");
            errors = errors + 1;
        end

        // Once the queue was full, pushes are discarded until 32 places
        // are free, and a kept message done still passes
        base = seen_count;
        n = discarded_count;
        link_aligned = 0;
        for (integer k = 300; k < 815; k = k + 1)
            push_ack(ack_value(k));
        repeat (3) @(posedge core_clk);
        if (discarded_count != n + 1) begin
            $display("ERROR: %0d pushes discarded at full, expected 1", discarded_count - n);
            errors = errors + 1;
        end
        link_aligned = 1;
        while (seen_count < base + 10) @(posedge fab_clk);
        push_ack(ack_value(900));
        push_kept(24);
        while (seen_count < base + 80) @(posedge fab_clk);
        push_ack(ack_value(901));
        repeat (1200) @(posedge fab_clk);
        if (discarded_count != n + 2) begin
            $display("ERROR: %0d pushes discarded, expected 2", discarded_count - n);
            errors = errors + 1;
        end
        if (seen_count != base + 516) begin
            $display("ERROR: %0d messages sent, expected 516", seen_count - base);
            errors = errors + 1;
        end
        expect_message(base + 515, ack_value(901));
        for (integer k = 0; k < 516; k = k + 1)
            if (seen[base + k] == done_value(24))
                n = -1;
        if (n != -1) begin
            $display("ERROR: kept message done lost behind a full queue");
            errors = errors + 1;
        end
        if (kept_sent != 8'd3) begin
            $display("ERROR: kept sent count %0d, expected 3", kept_sent);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_fabric_tx");
        else
            $display("FAIL tb_fabric_tx: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL tb_fabric_tx: time-out");
        $finish;
    end

endmodule
