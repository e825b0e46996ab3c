// ----------------------------------------------------------------------------
// tb_host_rx.v  Host receive decode testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_host_rx;

    reg core_clk = 0;
    reg host_clk = 0;
    reg core_reset = 1;
    reg host_reset = 1;

    always #6667 core_clk = !core_clk;
    always #5833 host_clk = !host_clk;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg  [20:0]  peer_word = 0;
    wire [20:0]  rx_word;
    wire [2:0]   rx_align;
    wire         host_xoff;
    wire         post_valid;
    reg          post_ready = 0;
    wire [2:0]   post_context;
    wire [15:0]  post_source, post_tag, post_cookie;
    wire         post_source_wildcard, post_tag_wildcard;
    wire [47:0]  post_address;
    wire [14:0]  post_length;
    wire         ovf_valid;
    reg          ovf_ready = 0;
    wire [2:0]   ovf_context;
    wire [47:14] ovf_address;
    wire         host_up, status_up, status_xoff, transmit_stop;
    wire         command_error, register_read, link_restart, xoff_cycle;
    reg          host_tx_reset = 1;
    wire         reg_valid, reg_write;
    wire [15:0]  reg_address;
    wire [31:0]  reg_wdata;
    reg  [31:0]  reg_rdata = 0;
    reg          reg_rvalid = 0;
    wire         data_valid;
    reg          data_ready = 0;
    wire [15:0]  data_address;
    wire [31:0]  data_value;
    wire [31:0]  own_rdata;
    wire         own_rvalid;

    // The register block answers four cycles after the request, as in the
    // image, with this unit's own data among the others
    reg  [31:0]  bus_rdata = 0;
    reg          bus_rvalid = 0;
    reg  [63:0]  delayed_rdata = 0;
    reg  [1:0]   delayed_rvalid = 0;

    always @(posedge core_clk) begin
        delayed_rdata  <= {delayed_rdata[31:0], reg_rdata | own_rdata};
        delayed_rvalid <= {delayed_rvalid[0], reg_rvalid | own_rvalid};
        bus_rdata      <= delayed_rdata[63:32];
        bus_rvalid     <= delayed_rvalid[1];
    end

    host_rx #(
        .REGISTER_BASE (16'h4200)
    ) dut (
        .host_rx_clk           (host_clk),
        .host_rx_reset         (host_reset),
        .rx_word               (rx_word),
        .rx_align              (rx_align),
        .host_xoff             (host_xoff),
        .host_up               (host_up),
        .transmit_stop         (transmit_stop),
        .host_tx_reset         (host_tx_reset),
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .post_valid            (post_valid),
        .post_ready            (post_ready),
        .post_context          (post_context),
        .post_source           (post_source),
        .post_tag              (post_tag),
        .post_source_wildcard  (post_source_wildcard),
        .post_tag_wildcard     (post_tag_wildcard),
        .post_address          (post_address),
        .post_length           (post_length),
        .post_cookie           (post_cookie),
        .ovf_ret_valid         (ovf_valid),
        .ovf_ret_ready         (ovf_ready),
        .ovf_ret_context       (ovf_context),
        .ovf_ret_address       (ovf_address),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_address           (reg_address),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (bus_rdata),
        .reg_rvalid            (bus_rvalid),
        .register_data_valid   (data_valid),
        .register_data_ready   (data_ready),
        .register_data_address (data_address),
        .register_data_value   (data_value),
        .own_rdata             (own_rdata),
        .own_rvalid            (own_rvalid),
        .status_host_up        (status_up),
        .status_xoff           (status_xoff),
        .event_command_error   (command_error),
        .event_register_read   (register_read),
        .event_link_restart    (link_restart),
        .event_xoff_cycle      (xoff_cycle)
    );

    integer command_errors = 0, register_reads = 0, restarts = 0, stop_faults = 0;

    // host_tx's stop is XOFF or the link down, in the same cycle
    always @(negedge host_clk)
        if (transmit_stop !== (host_xoff || !host_up)) begin
            if (stop_faults == 0)
                $display("ERROR: transmit stop %b with XOFF %b and link up %b at %0t",
                         transmit_stop, host_xoff, host_up, $time);
            stop_faults = stop_faults + 1;
        end

    always @(posedge core_clk) begin
        if (command_error)
            command_errors = command_errors + 1;
        if (register_read)
            register_reads = register_reads + 1;
        if (link_restart)
            restarts = restarts + 1;
    end

    // ========================================================================
    // Lane deserializer model
    // ========================================================================

    reg [20:0] previous_word = 0;
    reg [20:0] lane_output = 0;
    reg [2:0]  offset [0:2];
    integer    lane;

    initial begin
        offset[0] = 3;
        offset[1] = 6;
        offset[2] = 1;
    end

    always @(posedge host_clk) begin
        previous_word <= peer_word;
        for (lane = 0; lane < 3; lane = lane + 1) begin
            lane_output[7 * lane +: 7] <= {previous_word[7 * lane +: 7], peer_word[7 * lane +: 7]} >> (7 - offset[lane]);
            if (rx_align[lane])
                offset[lane] <= offset[lane] == 6 ? 0 : offset[lane] + 1;
        end
    end

    assign rx_word = lane_output;

    // ========================================================================
    // Host command sender
    // ========================================================================

    localparam [20:0] TRAIN_WORD = {3{7'b0001111}};

    task automatic send_word(input [20:0] value);
        begin
            @(negedge host_clk);
            peer_word = value;
        end
    endtask

    // Fields packed big-endian behind the 4-bit opcode, then an idle command
    task automatic send_command(input [3:0] opcode, input [115:0] fields, input integer words);
        integer k;
        reg [115:0] bits;
        begin
            bits = fields << (116 - (16 + 20 * (words - 1)));
            send_word({1'b1, opcode, bits[115:100]});
            for (k = 0; k < words - 1; k = k + 1)
                send_word({1'b0, bits[99 - 20 * k -: 20]});
            send_word({1'b1, 4'd0, 16'd0});
        end
    endtask

    // ========================================================================
    // Core-side checkers
    // ========================================================================

    reg  [115:0] posts_expected [0:255];
    integer      posts_sent = 0, posts_seen = 0;
    reg  [55:0]  returns_expected [0:255];
    integer      returns_sent = 0, returns_seen = 0;
    reg  [47:0]  writes_expected [0:255];
    integer      writes_sent = 0, writes_seen = 0;
    reg  [15:0]  reads_expected [0:255];
    integer      reads_sent = 0, reads_seen = 0;
    integer      errors = 0;
    integer      read_outstanding = 0;
    reg  [5:0]   slow_valid = 0;
    reg  [15:0]  slow_address = 0;

    always @(posedge core_clk) begin
        post_ready <= ($random & 3) != 0;
        ovf_ready  <= ($random & 3) != 0;
        data_ready <= ($random & 7) == 0;

        if (post_valid && post_ready) begin
            if ({post_context, post_source, post_tag, post_source_wildcard, post_tag_wildcard,
                 post_address, post_length, post_cookie} !== posts_expected[posts_seen]) begin
                $display("ERROR: post %0d fields differ", posts_seen);
                errors = errors + 1;
            end
            posts_seen = posts_seen + 1;
        end

        if (ovf_valid && ovf_ready) begin
            if ({ovf_context, ovf_address} !== {returns_expected[returns_seen][55:53],
                                                returns_expected[returns_seen][52:19]}) begin
                $display("ERROR: overflow return %0d differs", returns_seen);
                errors = errors + 1;
            end
            returns_seen = returns_seen + 1;
        end

        // Register responder: read data is a function of the address.
        // Addresses 0x13xx answer six cycles later, so a write sent behind
        // the read finds it outstanding.
        slow_valid <= {slow_valid[4:0], reg_valid && !reg_write && reg_address[15:8] == 8'h13};
        if (reg_valid && !reg_write && reg_address[15:8] == 8'h13)
            slow_address <= reg_address;
        reg_rvalid <= (reg_valid && !reg_write && reg_address[15:12] != 4'h4
                       && reg_address[15:8] != 8'h13) || slow_valid[5];
        reg_rdata  <= reg_valid && !reg_write && reg_address[15:12] != 4'h4
                      && reg_address[15:8] != 8'h13 ? {reg_address, ~reg_address}
                    : slow_valid[5] ? {slow_address, ~slow_address} : 32'd0;
        if (reg_valid && reg_write) begin
            if (read_outstanding != 0 && !data_valid) begin
                $display("ERROR: register write issued while a read waits for its data");
                errors = errors + 1;
            end
            if ({reg_address, reg_wdata} !== writes_expected[writes_seen]) begin
                $display("ERROR: register write %0d is %h %h", writes_seen, reg_address, reg_wdata);
                errors = errors + 1;
            end
            writes_seen = writes_seen + 1;
        end
        if (reg_valid && !reg_write) begin
            read_outstanding = read_outstanding + 1;
            if (read_outstanding > 1) begin
                $display("ERROR: two register reads outstanding");
                errors = errors + 1;
            end
        end

        if (data_valid && data_ready) begin
            read_outstanding = read_outstanding - 1;
            if (data_address !== reads_expected[reads_seen]
                || (data_address[15:12] != 4'h4 && data_value !== {data_address, ~data_address})
                || (data_address == 16'h4200 && data_value !== 32'h00000907)) begin
                $display("ERROR: register read %0d returned %h from %h", reads_seen, data_value, data_address);
                errors = errors + 1;
            end
            reads_seen = reads_seen + 1;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    reg  [115:0] post;
    reg  [55:0]  fields;
    reg  [31:0]  value;
    integer      n, k, target_context;
    integer      errors_before;

    task automatic send_post(input [2:0] target_context, input expected);
        begin
            post = {$random, $random, $random, $random};
            post[115:113] = target_context;
            if (expected) begin
                posts_expected[posts_sent] = post;
                posts_sent = posts_sent + 1;
            end
            send_command(4'd3, post, 6);
        end
    endtask

    task automatic read_own(input [15:0] address);
        begin
            reads_expected[reads_sent] = address;
            reads_sent = reads_sent + 1;
            send_command(4'd5, {100'd0, address}, 1);
            repeat (200) @(posedge core_clk);
        end
    endtask

    initial begin
        repeat (5) @(posedge core_clk);
        core_reset = 0;
        host_reset = 0;

        host_tx_reset = 0;

        // Training until all three lanes align and the link is up
        for (n = 0; n < 300; n = n + 1)
            send_word(TRAIN_WORD);
        if (!dut.aligned || !host_up) begin
            $display("ERROR: lanes not aligned or link not up after training");
            errors = errors + 1;
        end

        // Posts within credit, returns, register writes and reads mixed
        for (n = 0; n < 60; n = n + 1) begin
            case (n % 5)
                0, 1: begin
                    send_post(n % 8, 1);
                end
                2: begin
                    fields = {$random, $random};
                    fields[4:0] = 5'd0;
                    returns_expected[returns_sent] = fields;
                    returns_sent = returns_sent + 1;
                    send_command(4'd6, {60'd0, fields}, 3);
                end
                3: begin
                    value = $random;
                    writes_expected[writes_sent] = {16'h0100 + n[15:0], value};
                    writes_sent = writes_sent + 1;
                    send_command(4'd4, {60'd0, 16'h0100 + n[15:0], value, 8'd0}, 3);
                end
                default: begin
                    reads_expected[reads_sent] = 16'h1000 + n;
                    reads_sent = reads_sent + 1;
                    send_command(4'd5, {100'd0, 16'h1000 + n[15:0]}, 1);
                    repeat (100) @(posedge core_clk);
                end
            endcase
            for (k = 0; k < (n % 3); k = k + 1)
                send_command(4'd0, 116'd0, 1);
        end

        // XOFF and XON
        send_command(4'd1, 116'd0, 1);
        repeat (6) @(posedge host_clk);
        if (!host_xoff) begin
            $display("ERROR: XOFF not decoded");
            errors = errors + 1;
        end
        send_command(4'd2, 116'd0, 1);
        repeat (6) @(posedge host_clk);
        if (host_xoff) begin
            $display("ERROR: XON not decoded");
            errors = errors + 1;
        end

        // A read sent while one is outstanding is dropped and counted
        reads_expected[reads_sent] = 16'h1200;
        reads_sent = reads_sent + 1;
        send_command(4'd5, {100'd0, 16'h1200}, 1);
        send_command(4'd5, {100'd0, 16'h1201}, 1);
        repeat (200) @(posedge core_clk);

        // A write sent right behind a read waits for the read's data
        reads_expected[reads_sent] = 16'h1300;
        reads_sent = reads_sent + 1;
        writes_expected[writes_sent] = {16'h0200, 32'h5A5A1234};
        writes_sent = writes_sent + 1;
        send_word({1'b1, 4'd5, 16'h1300});
        send_command(4'd4, {60'd0, 16'h0200, 32'h5A5A1234, 8'd0}, 3);
        repeat (200) @(posedge core_clk);

        // A command cut by another is counted and dropped
        send_word({1'b1, 4'd3, 16'hDEAD});
        send_word({1'b0, 20'h12345});
        send_post(3'd6, 1);

        repeat (600) @(posedge core_clk);
        read_own(16'h4200);
        repeat (400) @(posedge core_clk);

        if (posts_seen != posts_sent || returns_seen != returns_sent || writes_seen != writes_sent
            || reads_seen != reads_sent) begin
            $display("ERROR: seen %0d/%0d posts, %0d/%0d returns, %0d/%0d writes, %0d/%0d reads",
                     posts_seen, posts_sent, returns_seen, returns_sent, writes_seen, writes_sent,
                     reads_seen, reads_sent);
            errors = errors + 1;
        end
        if (command_errors != 2 || register_reads != reads_sent || restarts != 0) begin
            $display("ERROR: %0d command errors (2), %0d reads answered (%0d), %0d restarts",
                     command_errors, register_reads, reads_sent, restarts);
            errors = errors + 1;
        end

        // host_tx reset takes the link down; 16 training words bring it up
        host_tx_reset = 1;
        repeat (10) @(posedge host_clk);
        if (host_up) begin
            $display("ERROR: host link up while host_tx is in reset");
            errors = errors + 1;
        end
        host_tx_reset = 0;
        for (n = 0; n < 20; n = n + 1)
            send_word(TRAIN_WORD);
        repeat (10) @(posedge core_clk);
        if (!status_up || restarts != 1) begin
            $display("ERROR: host link did not come back up (%0d restarts)", restarts);
            errors = errors + 1;
        end

        // Commands cut by a host_tx reset are dropped without a command
        // error. The host's training words after link up never complete
        // them. The reset takes the link down while the first word of a
        // post, the first word of a register write and the third word of a
        // post are the last ones received, because the words sent in the
        // three cycles before it are still in the lane pipeline.
        errors_before = command_errors;
        for (k = 0; k < 3; k = k + 1) begin
            send_word(k == 1 ? {1'b1, 4'd4, 16'h0300} : {1'b1, 4'd3, 16'h5127});
            for (n = 0; n < (k == 2 ? 5 : 3); n = n + 1)
                send_word({1'b0, 20'h00400});
            host_tx_reset = 1;
            for (n = 0; n < 2; n = n + 1)
                send_word({1'b0, 20'h00400});
            repeat (10) @(posedge host_clk);
            host_tx_reset = 0;
            for (n = 0; n < 30; n = n + 1)
                send_word(TRAIN_WORD);
            repeat (100) @(posedge core_clk);
        end
        if (posts_seen != posts_sent || writes_seen != writes_sent) begin
            $display("ERROR: %0d posts and %0d writes seen after commands cut by host_tx resets, %0d and %0d sent whole",
                     posts_seen, writes_seen, posts_sent, writes_sent);
            errors = errors + 1;
        end
        if (command_errors != errors_before || restarts != 4 || !status_up) begin
            $display("ERROR: %0d command errors and %0d restarts after three cut commands (%0d, 4)",
                     command_errors, restarts, errors_before);
            errors = errors + 1;
        end

        // Back-pressure in effect when a host_tx reset takes the link down is
        // released when the link comes up, without an XON
        send_command(4'd1, 116'd0, 1);
        repeat (6) @(posedge host_clk);
        host_tx_reset = 1;
        repeat (10) @(posedge host_clk);
        host_tx_reset = 0;
        for (n = 0; n < 30; n = n + 1)
            send_word(TRAIN_WORD);
        repeat (10) @(posedge core_clk);
        if (host_xoff || status_xoff || !status_up) begin
            $display("ERROR: back-pressure still in effect after a link restart (link up %b)", status_up);
            errors = errors + 1;
        end

        // A host_rx reset alone resets both halves of the error crossing, so
        // the count of command errors neither falls nor jumps
        errors_before = command_errors;
        for (k = 0; k < 5; k = k + 1)
            send_command(4'd7, 116'd0, 1);
        repeat (40) @(posedge core_clk);
        if (command_errors != errors_before + 5) begin
            $display("ERROR: %0d command errors after five reserved opcodes, expected %0d",
                     command_errors, errors_before + 5);
            errors = errors + 1;
        end
        host_reset = 1;
        repeat (10) @(posedge host_clk);
        host_reset = 0;
        for (n = 0; n < 30; n = n + 1)
            send_word(TRAIN_WORD);
        repeat (200) @(posedge core_clk);
        if (command_errors != errors_before + 5 || !status_up) begin
            $display("ERROR: %0d command errors after a host_rx reset, expected %0d (link up %b)",
                     command_errors, errors_before + 5, status_up);
            errors = errors + 1;
        end

        $display("%0d posts, %0d returns, %0d writes, %0d reads", posts_seen, returns_seen,
                 writes_seen, reads_seen);
        if (stop_faults != 0) begin
            $display("ERROR: transmit stop differs from XOFF or link down in %0d cycles", stop_faults);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS tb_host_rx");
        else
            $display("FAIL tb_host_rx: %0d errors", errors);
        $finish;
    end

    initial begin
        #500000000;
        $display("FAIL tb_host_rx: time-out");
        $finish;
    end

endmodule
