// ----------------------------------------------------------------------------
// output_tb.v  Host engine rates and request order of steer_output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module output_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #6.667 clk = !clk;

    integer seed   = 1;
    integer errors = 0;
    integer cycle  = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail(input [8*64-1:0] what);
        begin
            if (errors < 20)
                $display("ERROR at cycle %0d: %0s", cycle, what);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Device
    // ========================================================================

    reg          payload_write = 1'b0;
    reg  [8:0]   payload_address;
    reg  [127:0] payload_data;
    reg  [31:0]  stored_mask = 32'd0;
    wire [31:0]  release_mask;

    reg          normal_push = 1'b0;
    reg          priority_push = 1'b0;
    reg  [177:0] push_request;
    wire [4:0]   normal_count;
    wire [3:0]   priority_count;

    reg          park_push = 1'b0;
    reg  [96:0]  park_body;
    wire [3:0]   park_count;

    wire         hq_valid;
    reg          hq_ready = 1'b1;
    wire [127:0] hq_data;
    wire         hq_last;
    wire [2:0]   hq_kind;
    wire [8:0]   hq_length;
    wire [47:0]  hq_address;
    wire [2:0]   hq_context;
    wire [12:0]  hq_id;
    wire [159:0] hq_completion;

    wire         park_valid;
    reg          park_ready = 1'b1;
    wire [127:0] park_data;
    wire         park_last;
    wire [13:0]  park_slot;
    wire [13:0]  park_next_slot;

    steer_output dut (
        .core_clk         (clk),
        .core_reset       (reset),
        .port_reset       (reset),
        .payload_write    (payload_write),
        .payload_address  (payload_address),
        .payload_data     (payload_data),
        .stored_mask      (stored_mask),
        .release_mask     (release_mask),
        .normal_push      (normal_push),
        .normal_request   (push_request),
        .priority_push    (priority_push),
        .priority_request (push_request),
        .normal_count     (normal_count),
        .priority_count   (priority_count),
        .park_push        (park_push),
        .park_body        (park_body),
        .park_count       (park_count),
        .hq_valid         (hq_valid),
        .hq_ready         (hq_ready),
        .hq_data          (hq_data),
        .hq_last          (hq_last),
        .hq_kind          (hq_kind),
        .hq_length        (hq_length),
        .hq_address       (hq_address),
        .hq_context       (hq_context),
        .hq_id            (hq_id),
        .hq_completion    (hq_completion),
        .park_valid       (park_valid),
        .park_ready       (park_ready),
        .park_data        (park_data),
        .park_last        (park_last),
        .park_slot        (park_slot),
        .park_next_slot   (park_next_slot)
    );

    // ========================================================================
    // Requests
    // ========================================================================

    // Every request carries its own number in the id field, counted modulo
    // 8,192. Even numbers are normal requests, odd ones matched headers'
    // requests.
    localparam REQUESTS = 8192;

    reg [177:0] sent_request [0:REQUESTS-1];
    reg [1:0]   request_step [0:REQUESTS-1];
    reg [4:0]   request_beat [0:REQUESTS-1];
    integer     next_normal   = 0;
    integer     next_priority = 1;
    integer     seen_normal   = 0;
    integer     seen_priority = 1;

    function [127:0] pattern(input [12:0] number, input [3:0] flit);
        pattern = {4{number, flit, 3'd5, 12'hA5C}};
    endfunction

    function [95:0] completion_of(input [12:0] number);
        completion_of = {number[2:0], number[4:0] ^ 5'h15, number, number[5:1],
                         {3'd0, number} ^ 16'h9C3B, {2'd0, number} + 15'd7, number[6:0],
                         16'h5A00 | number[7:0], 16'h00C3 ^ {number, 3'd0}};
    endfunction

    // Record as sent, from the layout of the completion
    function [159:0] record_of(input [95:0] body, input flagged);
        record_of = {4'h2, body[95:93], 1'b0, body[92:88], flagged, 2'b00, body[87:75], 3'd0,
                     body[74:70], 3'd0, body[69:54], 1'b0, body[53:39], 1'b0, body[38:32],
                     body[31:0], 48'd0};
    endfunction

    // Packet buffers: free, stored after a delay, in use
    reg     buffer_used [0:31];
    integer buffer_store_at [0:31];
    integer buffer_owner [0:31];
    integer buffer_flits [0:31];
    integer buffers_used = 0;

    integer b;
    initial
        for (b = 0; b < 32; b = b + 1) begin
            buffer_used[b]     = 1'b0;
            buffer_store_at[b] = -1;
        end

    // Payload store writes queued one flit a cycle
    reg [12:0] store_number [0:1023];
    reg [4:0]  store_packet [0:1023];
    reg [3:0]  store_flit   [0:1023];
    integer    store_tail = 0, store_head = 0;

    task make_request(input matched, input write, input complete, input overflow, input integer length,
                      input integer store_delay, output reg ok);
        integer number, packet, flits, f;
        reg [177:0] body;
        begin
            ok = 1'b0;
            number = (matched ? next_priority : next_normal) % REQUESTS;
            packet = -1;
            if (write) begin
                for (f = 0; f < 32 && packet < 0; f = f + 1)
                    if (!buffer_used[(f + cycle) % 32])
                        packet = (f + cycle) % 32;
            end
            if ((!write || packet >= 0) && store_tail - store_head < 1000) begin
                flits = (length + 15) / 16;
                body = {number[0] & number[3], write ? 1'b1 : 1'b0, complete ? 1'b1 : 1'b0,
                        overflow ? 1'b1 : 1'b0, write ? packet[4:0] : 5'd0,
                        48'h1000_0000_0000 + {number, 12'd0}, length[8:0], number[2:0], number[12:0],
                        completion_of(number)};
                sent_request[number] = body;
                request_step[number] = 2'd0;
                request_beat[number] = 5'd0;
                if (write) begin
                    buffer_used[packet]     = 1'b1;
                    buffer_owner[packet]    = number;
                    buffer_flits[packet]    = flits;
                    buffer_store_at[packet] = -1;
                    buffers_used = buffers_used + 1;
                    for (f = 0; f < flits; f = f + 1) begin
                        store_number[store_tail % 1024] = number;
                        store_packet[store_tail % 1024] = packet;
                        store_flit[store_tail % 1024]   = f;
                        store_tail = store_tail + 1;
                    end
                    buffer_store_at[packet] = cycle + flits + store_delay;
                end
                push_request <= body;
                if (matched) begin
                    priority_push <= 1'b1;
                    next_priority = next_priority + 2;
                end else begin
                    normal_push <= 1'b1;
                    next_normal = next_normal + 2;
                end
                ok = 1'b1;
            end
        end
    endtask

    // Parks use a buffer too. Every park is checked for its header flit and
    // payload in order.
    integer park_number = 0, park_seen = 0, park_flit_seen = 0;
    reg [4:0] park_buffer [0:4095];
    reg [4:0] park_flits  [0:4095];

    task make_park(input integer length, output reg ok);
        integer packet, flits, f;
        begin
            ok = 1'b0;
            packet = -1;
            for (f = 0; f < 32 && packet < 0; f = f + 1)
                if (!buffer_used[(f + 7 * cycle) % 32])
                    packet = (f + 7 * cycle) % 32;
            if (packet >= 0 && store_tail - store_head < 1000) begin
                flits = (length + 15) / 16;
                buffer_used[packet]     = 1'b1;
                buffer_owner[packet]    = 8192 + park_number;
                buffer_flits[packet]    = flits;
                buffers_used = buffers_used + 1;
                for (f = 0; f < flits; f = f + 1) begin
                    store_number[store_tail % 1024] = 13'h1000 | park_number[11:0];
                    store_packet[store_tail % 1024] = packet;
                    store_flit[store_tail % 1024]   = f;
                    store_tail = store_tail + 1;
                end
                buffer_store_at[packet] = cycle + flits;
                park_buffer[park_number % 4096] = packet;
                park_flits[park_number % 4096]  = flits;
                park_body <= {park_number[13:0] ^ 14'h2AAA, packet[4:0], park_number[13:0], flits[4:0],
                              {46'd0, park_number[12:0]}};
                park_push <= 1'b1;
                park_number = park_number + 1;
                ok = 1'b1;
            end
        end
    endtask

    always @(posedge clk) begin
        normal_push   <= 1'b0;
        priority_push <= 1'b0;
        park_push     <= 1'b0;
    end

    // Payload store and stored flags
    always @(posedge clk) begin
        for (b = 0; b < 32; b = b + 1)
            if (buffer_used[b] && buffer_store_at[b] >= 0 && cycle >= buffer_store_at[b] &&
                !payload_pending(b))
                stored_mask[b] <= 1'b1;
        payload_write <= 1'b0;
        if (store_head < store_tail) begin
            payload_write   <= 1'b1;
            payload_address <= {store_packet[store_head % 1024], store_flit[store_head % 1024]};
            payload_data    <= pattern(store_number[store_head % 1024], store_flit[store_head % 1024]);
            store_head = store_head + 1;
        end
    end

    function payload_pending(input integer packet);
        integer i;
        begin
            payload_pending = 1'b0;
            for (i = store_head; i < store_tail; i = i + 1)
                if (store_packet[i % 1024] == packet)
                    payload_pending = 1'b1;
        end
    endfunction

    // ========================================================================
    // Host queue checks
    // ========================================================================

    // Requests of each queue leave in the order they were pushed, each as
    // its write beats, its completion and its overflow-empty transaction
    integer writes_seen = 0, completions_seen = 0, overflows_seen = 0;
    integer beat_number = -1;
    integer open_number = -1;
    reg     write_open = 1'b0;
    reg     write_released [0:REQUESTS-1];
    integer last_take_cycle = 0;
    integer messages_taken = 0;

    // Next transaction of a request: 1 write, 2 completion, 6 overflow empty
    function [2:0] next_kind(input integer number);
        reg [177:0] body;
        begin
            body = sent_request[number];
            if (request_step[number] == 0 && body[176])
                next_kind = 3'd1;
            else if (request_step[number] <= 1 && body[175])
                next_kind = 3'd2;
            else if (request_step[number] <= 2 && body[174])
                next_kind = 3'd6;
            else
                next_kind = 3'd0;
        end
    endfunction

    task finish_step(input integer number, input [2:0] kind);
        begin
            request_step[number] = kind == 3'd1 ? 2'd1 : kind == 3'd2 ? 2'd2 : 2'd3;
            open_number = number;
            if (next_kind(number) == 3'd0) begin
                open_number = -1;
                messages_taken = messages_taken + 1;
                last_take_cycle = cycle;
                if (number % 2 == 0) seen_normal = seen_normal + 2;
                else                 seen_priority = seen_priority + 2;
            end
        end
    endtask

    reg [177:0] body;
    integer     number;

    always @(posedge clk)
        if (!reset && hq_valid && hq_ready) begin
            number = hq_kind == 3'd2 ? hq_completion[143:131] : hq_id;
            if (write_open && number != beat_number)
                fail("beat of another request inside a write");
            if (!write_open && number != seen_normal % REQUESTS && number != seen_priority % REQUESTS)
                fail("request out of order");
            if (open_number >= 0 && number != open_number)
                fail("transaction of another request before the last of a request");
            body = sent_request[number];
            if (hq_kind != next_kind(number))
                fail("transaction kind out of order");
            case (hq_kind)
                3'd1: begin
                    if (hq_length != body[120:112] || hq_address != body[168:121] ||
                        hq_context != body[111:109] || hq_id != body[108:96])
                        fail("write fields");
                    if (hq_data != pattern(number, request_beat[number][3:0]))
                        fail("write data");
                    if (hq_last != (request_beat[number] + 1 == (body[120:112] + 15) / 16))
                        fail("write last");
                    request_beat[number] = request_beat[number] + 1;
                    write_open  = !hq_last;
                    beat_number = number;
                    if (hq_last) begin
                        writes_seen = writes_seen + 1;
                        finish_step(number, 3'd1);
                    end
                end
                3'd2: begin
                    if (!hq_last || hq_completion != record_of(body[95:0], body[177]) ||
                        hq_context != body[95:93])
                        fail("completion record");
                    completions_seen = completions_seen + 1;
                    finish_step(number, 3'd2);
                end
                3'd6: begin
                    if (!hq_last || hq_context != body[111:109] || hq_id != body[108:96])
                        fail("overflow-empty fields");
                    overflows_seen = overflows_seen + 1;
                    finish_step(number, 3'd6);
                end
                default: fail("unknown kind");
            endcase
        end

    // A normal request is never committed while a matched header's request
    // has waited two whole cycles. The one cycle allowed is that of a first
    // beat that enters the output register as the matched write arrives and
    // is taken by host_tx in the next.
    reg [1:0] priority_waited = 2'b00;

    always @(posedge clk) begin
        priority_waited <= {priority_waited[0], !reset && priority_count != 4'd0};
        if (!reset && dut.normal_commit && priority_waited == 2'b11 && priority_count != 4'd0)
            fail("normal request committed while a matched write waits");
    end

    // For the same reason the first beat of a normal write of two beats or
    // more never waits in the output register behind a matched write that
    // has waited two cycles. It is withdrawn and sent again later.
    integer withdrawn = 0;

    always @(posedge clk)
        if (!reset) begin
            if (hq_valid && hq_kind == 3'd1 && !hq_last && hq_id[0] == 1'b0 && request_beat[hq_id] == 5'd0 &&
                priority_waited == 2'b11)
                fail("first beat of a normal write waits behind a matched write");
            if (dut.withdraw)
                withdrawn = withdrawn + 1;
        end

    // Buffers are released once, after the write's last beat or the park's
    // last flit has been taken
    integer released = 0;

    always @(posedge clk)
        if (!reset)
            for (b = 0; b < 32; b = b + 1)
                if (release_mask[b]) begin
                    if (!buffer_used[b])
                        fail("release of a free buffer");
                    else if (buffer_owner[b] < 8192 && request_step[buffer_owner[b]] == 2'd0 &&
                             !(hq_valid && hq_kind == 3'd1 && hq_last && hq_id == buffer_owner[b]))
                        fail("release before the write's last beat");
                    buffer_used[b]     = 1'b0;
                    buffer_store_at[b] = -1;
                    stored_mask[b]    <= 1'b0;
                    buffers_used = buffers_used - 1;
                    released = released + 1;
                end

    // Park stream
    always @(posedge clk)
        if (!reset && park_valid && park_ready) begin
            if (park_slot != park_seen[13:0] || park_next_slot != (park_seen[13:0] ^ 14'h2AAA)) begin
                fail("park out of order");
                if (errors < 3) $display("park slot %0d next %0h, expected %0d", park_slot, park_next_slot, park_seen);
            end
            if (park_flit_seen == 0) begin
                if (park_data[68:0] != 69'd0 || park_data[81:69] != park_seen[12:0])
                    fail("park header flit");
            end else if (park_data != pattern(13'h1000 | park_seen[11:0], park_flit_seen - 1))
                fail("park payload");
            if (park_last != (park_flit_seen == park_flits[park_seen % 4096]))
                fail("park last");
            if (park_last) begin
                park_seen = park_seen + 1;
                park_flit_seen = 0;
            end else
                park_flit_seen = park_flit_seen + 1;
        end

    // ========================================================================
    // Cases
    // ========================================================================

    task wait_idle(input integer limit);
        integer start;
        begin
            start = cycle;
            while ((seen_normal != next_normal || seen_priority != next_priority || park_seen != park_number ||
                    buffers_used != 0) && cycle - start < limit)
                @(posedge clk);
            if (cycle - start >= limit)
                fail("requests left after the time limit");
            repeat (4) @(posedge clk);
        end
    endtask

    // Back-to-back requests of one kind with the host queue always ready.
    // The rate is the cycles between the first and the last request taken,
    // over the requests less one.
    task rate_case(input matched, input write, input complete, input integer length, input integer count,
                   input real limit, input [8*40-1:0] what);
        integer pushed, first_cycle, start_taken;
        real    cycles;
        reg     ok;
        begin
            pushed = 0;
            start_taken = messages_taken;
            first_cycle = -1;
            while (pushed < count) begin
                @(negedge clk);
                if ((matched ? priority_count < 4'd5 : normal_count < 5'd13) && buffers_used < 30) begin
                    make_request(matched, write, complete, 1'b0, length, 0, ok);
                    if (ok) pushed = pushed + 1;
                end
                if (first_cycle < 0 && messages_taken > start_taken)
                    first_cycle = last_take_cycle;
            end
            wait_idle(20000);
            cycles = 1.0 * (last_take_cycle - first_cycle) / (count - 1);
            $display("output_tb rate: %0s, %0d bytes, %0d requests, %0.2f core cycles each, %0.2f M/s at 75 MHz",
                     what, length, count, cycles, 75.0 / cycles);
            if (cycles > limit) begin
                fail("rate below its bound");
                $display("ERROR: %0s of %0d bytes take %0.2f cycles, bound %0.2f", what, length, cycles, limit);
            end
        end
    endtask

    // Random requests of both queues, parks, late payloads and host stalls
    integer stall_left = 0;
    reg     random_ready = 1'b0;
    integer stall_rate = 8;

    always @(posedge clk)
        if (!random_ready)
            hq_ready <= 1'b1;
        else if (stall_left != 0) begin
            stall_left = stall_left - 1;
            hq_ready  <= 1'b0;
        end else if ($urandom(seed) % 24 == 0) begin
            stall_left = $urandom(seed) % 30;
            hq_ready  <= 1'b0;
        end else
            hq_ready <= ($urandom(seed) % stall_rate) != 0;

    always @(posedge clk)
        park_ready <= !random_ready || ($urandom(seed) % 4) != 0;

    task random_case(input integer count, input integer matched_share);
        integer pushed, kind, length;
        reg     ok, matched, write, complete, overflow;
        begin
            pushed = 0;
            random_ready = 1'b1;
            while (pushed < count) begin
                @(negedge clk);
                if ($urandom(seed) % 3 != 0 && buffers_used < 28) begin
                    kind = $urandom(seed) % 100;
                    matched = kind < matched_share;
                    length   = $urandom(seed) % 4 == 0 ? 1 + $urandom(seed) % 256 : 1 + $urandom(seed) % 40;
                    if (matched) begin
                        write = 1'b1; complete = $urandom(seed) % 2; overflow = $urandom(seed) % 8 == 0;
                    end else begin
                        kind = $urandom(seed) % 8;
                        write = kind < 5; complete = kind >= 3 && kind < 7; overflow = kind == 7 || kind == 4;
                    end
                    if ($urandom(seed) % 6 == 0) begin
                        if (park_count < 4'd6)
                            make_park(length, ok);
                    end else if (matched ? priority_count < 4'd5 : normal_count < 5'd13) begin
                        make_request(matched, write, complete, overflow, length, $urandom(seed) % 4 == 0 ?
                                     $urandom(seed) % 12 : 0, ok);
                        if (ok) pushed = pushed + 1;
                    end
                end
            end
            wait_idle(200000);
            random_ready = 1'b0;
        end
    endtask

    integer displaced_current = 0, displaced_ahead = 0;

    always @(posedge clk)
        if (!reset) begin
            if (dut.displace_current) displaced_current = displaced_current + 1;
            if (dut.displace_ahead)   displaced_ahead = displaced_ahead + 1;
        end

    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        repeat (4) @(posedge clk);

        // Single-packet messages of 1 to 16 bytes must leave within 3 cycles
        // each, 25 M/s against 19.05 M/s at 75 MHz
        rate_case(1'b1, 1'b1, 1'b1, 1,   200, 3.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 4,   200, 3.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 16,  200, 3.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 17,  200, 3.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 32,  200, 3.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 64,  200, 5.0,  "matched single-packet");
        rate_case(1'b1, 1'b1, 1'b1, 256, 100, 17.0, "matched single-packet");
        rate_case(1'b0, 1'b1, 1'b1, 4,   200, 3.0,  "normal write and completion");
        rate_case(1'b0, 1'b1, 1'b0, 16,  200, 2.0,  "normal write");
        rate_case(1'b0, 1'b1, 1'b0, 32,  200, 3.0,  "normal write");
        rate_case(1'b0, 1'b1, 1'b0, 64,  200, 5.0,  "normal write");
        rate_case(1'b0, 1'b1, 1'b0, 256, 100, 17.0, "normal write");
        rate_case(1'b0, 1'b0, 1'b1, 0,   200, 1.0,  "normal completion");

        random_case(3000, 30);
        stall_rate = 2;
        random_case(3000, 60);

        $display("output_tb: %0d writes, %0d completions, %0d overflow empty, %0d parks, %0d releases, %0d current and %0d ahead displacements, %0d first beats withdrawn, %0d errors",
                 writes_seen, completions_seen, overflows_seen, park_seen, released, displaced_current,
                 displaced_ahead, withdrawn, errors);
        if (displaced_current == 0 || displaced_ahead == 0 || withdrawn == 0)
            fail("a displacement case was never met");
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

    initial begin
        #40_000_000;
        $display("ERROR: time-out with normal %0d of %0d, matched %0d of %0d, parks %0d of %0d, %0d buffers held",
                 seen_normal, next_normal, seen_priority, next_priority, park_seen, park_number, buffers_used);
        $display("FAIL");
        $finish;
    end

endmodule
