// ----------------------------------------------------------------------------
// review_result_tb.v  Match results after an uncorrectable matching entry
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module review_result_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer seed   = 7;
    integer errors = 0;
    integer cycle  = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail(input [8*96-1:0] what);
        begin
            $display("ERROR %0d: %0s", cycle, what);
            errors = errors + 1;
        end
    endtask

    // ========================================================================
    // Fabric streams: header 0, data 0, header 1, data 1
    // ========================================================================

    localparam STREAM_FLITS = 8192;

    reg  [128:0] stream_flit [0:4*STREAM_FLITS-1];
    integer      stream_write [0:3];
    integer      stream_read  [0:3];
    wire [3:0]   stream_ready;
    wire [3:0]   stream_valid;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : stream
            assign stream_valid[g] = stream_read[g] < stream_write[g];
            always @(posedge clk)
                if (stream_valid[g] && stream_ready[g])
                    stream_read[g] <= stream_read[g] + 1;
        end
    endgenerate

    wire [128:0] stream_head0 = stream_flit[0 * STREAM_FLITS + stream_read[0]];
    wire [128:0] stream_head1 = stream_flit[1 * STREAM_FLITS + stream_read[1]];
    wire [128:0] stream_head2 = stream_flit[2 * STREAM_FLITS + stream_read[2]];
    wire [128:0] stream_head3 = stream_flit[3 * STREAM_FLITS + stream_read[3]];

    // Payload pattern of message byte 256 i + k
    function [7:0] pattern(input [12:0] id, input [4:0] gen, input [5:0] index, input [8:0] offset);
        pattern = id * 7 + gen * 13 + index * 31 + offset;
    endfunction

    // Append one packet to a port's header or data stream
    task send(input integer port, input [12:0] id, input [4:0] gen, input [5:0] index, input [6:0] count,
              input [2:0] packet_context, input [8:0] length, input [14:0] message_length, input [15:0] tag);
        integer s, f, b, flits;
        reg [127:0] flit;
        begin
            s = 2 * port + (index == 0 ? 0 : 1);
            stream_flit[s * STREAM_FLITS + stream_write[s]] = {1'b0, id, gen, index, count, packet_context, length,
                                               16'hC000 + id, 69'd0};
            stream_write[s] = stream_write[s] + 1;
            if (index == 0) begin
                stream_flit[s * STREAM_FLITS + stream_write[s]] = {1'b0, 16'hC000 + id, tag, message_length, 81'd0};
                stream_write[s] = stream_write[s] + 1;
            end
            flits = (length + 15) / 16;
            for (f = 0; f < flits; f = f + 1) begin
                flit = 128'd0;
                for (b = 0; b < 16; b = b + 1)
                    if (16 * f + b < length)
                        flit[127 - 8 * b -: 8] = pattern(id, gen, index, 16 * f + b);
                stream_flit[s * STREAM_FLITS + stream_write[s]] = {1'b0, flit};
                stream_write[s] = stream_write[s] + 1;
            end
            stream_flit[s * STREAM_FLITS + stream_write[s] - 1][128] = 1'b1;
        end
    endtask

    // A packet of a message of message_length bytes
    task packet(input integer port, input [12:0] id, input [4:0] gen, input [5:0] index,
                input [14:0] message_length);
        reg [6:0]  count;
        reg [14:0] rest;
        begin
            count = message_length == 0 ? 1 : (message_length + 255) / 256;
            rest  = message_length - 256 * index;
            send(port, id, gen, index, count, id[2:0], rest > 256 ? 256 : rest, message_length, 16'h7A00 + id);
        end
    endtask

    // ========================================================================
    // Park model
    // ========================================================================

    localparam SLOTS = 64;

    reg  [127:0] slot_flit    [0:SLOTS-1][0:16];
    reg  [4:0]   slot_flits   [0:SLOTS-1];
    reg  [13:0]  slot_next    [0:SLOTS-1];
    reg          slot_written [0:SLOTS-1];
    reg          slot_used    [0:SLOTS-1];
    integer      slot_offer_enable = 1;
    integer      slot_offer_period = 1;
    reg          slot_offer_hold   = 1'b0;
    integer      park_lose = 0;
    integer      park_delay = 10;
    integer      parked_count = 0;

    // Offer the lowest unused slot, at most one every slot_offer_period
    // cycles, and flag a free slot as long as one is left to offer.
    // slot_offer_hold stops the offers with the flag left high.
    reg        slot_unused;
    reg        free_slot_valid;
    reg [13:0] free_slot;
    wire       free_slot_take;
    wire       park_slots_free = slot_unused && slot_offer_enable && !reset;
    integer    offer_wait = 0;
    integer    n;

    always @(*) begin
        slot_unused = 1'b0;
        free_slot   = 14'd0;
        for (n = SLOTS - 1; n >= 0; n = n - 1)
            if (!slot_used[n]) begin
                slot_unused = 1'b1;
                free_slot   = n;
            end
        free_slot_valid = park_slots_free && offer_wait == 0 && !slot_offer_hold;
    end

    always @(posedge clk)
        if (free_slot_valid && free_slot_take) begin
            slot_used[free_slot] <= 1'b1;
            offer_wait <= slot_offer_period - 1;
        end else if (offer_wait != 0)
            offer_wait <= offer_wait - 1;

    // Park stream, ready 3 cycles in 4 unless park_blocked
    wire         park_valid;
    reg          park_ready;
    reg          park_blocked = 1'b0;
    wire [127:0] park_data;
    wire         park_last;
    wire [13:0]  park_slot;
    wire [13:0]  park_next_slot;
    integer      park_flit = 0;

    // Park dones in order {time, lost, slot}
    integer done_time  [0:255];
    reg     done_lost  [0:255];
    reg [13:0] done_slot [0:255];
    integer done_write = 0, done_read = 0;

    always @(posedge clk) begin
        if (park_valid && park_ready) begin
            slot_flit[park_slot][park_flit] <= park_data;
            if (park_flit == 0)
                slot_next[park_slot] <= park_next_slot;
            if (park_last) begin
                slot_flits[park_slot]   <= park_flit + 1;
                done_time[done_write % 256] <= cycle + park_delay;
                done_lost[done_write % 256] <= park_lose != 0;
                done_slot[done_write % 256] <= park_slot;
                done_write  <= done_write + 1;
                parked_count = parked_count + 1;
                park_flit = 0;
            end else
                park_flit = park_flit + 1;
        end
        park_ready <= ($urandom(seed) % 4) != 0 && !park_blocked;
    end

    wire        park_done_valid = done_read < done_write && cycle >= done_time[done_read % 256];
    wire        park_done_ready;
    wire [13:0] park_done_slot  = done_slot[done_read % 256];
    wire        park_done_ok    = !done_lost[done_read % 256];

    always @(posedge clk)
        if (park_done_valid && park_done_ready) begin
            slot_written[park_done_slot] <= park_done_ok;
            done_read <= done_read + 1;
        end

    // Replays and releases walk a chain, each slot once, and free it
    reg         replay_accept = 1'b1;
    wire        replay_req_valid;
    wire        replay_req_ready = replay_accept;
    wire [13:0] replay_req_head_slot;
    wire        release_valid;
    wire        release_ready = 1'b1;
    wire [13:0] release_head_slot;

    reg  [141:0] replay_flit [0:4095];
    // {last, slot[12:0], flit}
    integer      replay_write = 0, replay_read = 0;
    integer      walk, f2, released_count = 0, replayed_count = 0;

    reg walk_end;
    always @(posedge clk) begin
        if (replay_req_valid && replay_req_ready) begin
            walk     = replay_req_head_slot;
            walk_end = 1'b0;
            while (!walk_end) begin
                if (slot_written[walk]) begin
                    for (f2 = 0; f2 < slot_flits[walk]; f2 = f2 + 1) begin
                        replay_flit[replay_write % 4096] = {f2 == slot_flits[walk] - 1, walk[12:0],
                                                            slot_flit[walk][f2]};
                        replay_write = replay_write + 1;
                    end
                    replayed_count = replayed_count + 1;
                end
                slot_used[walk]    <= 1'b0;
                slot_written[walk] <= 1'b0;
                if (slot_next[walk] == walk)
                    walk_end = 1'b1;
                else
                    walk = slot_next[walk];
            end
        end
    end

    always @(posedge clk) begin
        if (release_valid) begin
            walk = release_head_slot;
            while (slot_next[walk] != walk) begin
                slot_used[walk]    <= 1'b0;
                slot_written[walk] <= 1'b0;
                released_count     = released_count + 1;
                walk = slot_next[walk];
            end
            slot_used[walk]    <= 1'b0;
            slot_written[walk] <= 1'b0;
            released_count     = released_count + 1;
        end
    end

    wire         replay_valid = replay_read < replay_write;
    wire         replay_ready;
    wire [141:0] replay_head  = replay_flit[replay_read % 4096];

    always @(posedge clk)
        if (replay_valid && replay_ready)
            replay_read <= replay_read + 1;

    // ========================================================================
    // Match engine model
    // ========================================================================

    // Mode per ID: 0 matched, 1 unexpected, 2 dropped; a held ID answers
    // only when released
    reg [1:0]  match_mode    [0:8191];
    reg        match_hold    [0:8191];
    reg [14:0] buffer_length [0:8191];
    integer    match_delay = 20;

    wire        match_req_valid;
    wire        match_req_ready = 1'b1;
    wire [12:0] match_req_id;
    wire [4:0]  match_req_gen;
    wire [2:0]  match_req_context;
    wire [15:0] match_req_source;
    wire [15:0] match_req_tag;

    reg [12:0] request_id   [0:255];
    reg [4:0]  request_gen  [0:255];
    integer    request_time [0:255];
    integer    request_write = 0, request_read = 0, requests_seen = 0;

    always @(posedge clk)
        if (match_req_valid && match_req_ready) begin
            request_id[request_write % 256]   <= match_req_id;
            request_gen[request_write % 256]  <= match_req_gen;
            request_time[request_write % 256] <= cycle + match_delay;
            request_write <= request_write + 1;
            requests_seen = requests_seen + 1;
            if (match_req_source != 16'hC000 + match_req_id || match_req_tag != 16'h7A00 + match_req_id ||
                match_req_context != match_req_id[2:0])
                fail("match request fields");
        end

    wire [12:0] result_id       = request_id[request_read % 256];
    wire        match_res_valid = request_read < request_write && cycle >= request_time[request_read % 256] &&
                                  !match_hold[result_id];
    wire        match_res_ready;

    always @(posedge clk)
        if (match_res_valid && match_res_ready)
            request_read <= request_read + 1;

    function [47:0] buffer_address(input [12:0] id);
        buffer_address = 48'h1000_0000_0000 + {id, 20'd0};
    endfunction

    // ========================================================================
    // Devices under test
    // ========================================================================

    wire         in_valid;
    wire [127:0] in_data;
    wire         in_last;
    wire [1:0]   in_source;
    wire [13:0]  in_slot;
    wire         in_ready;
    wire         in_low_room;

    ingress arbiter (
        .core_clk      (clk),
        .core_reset    (reset),
        .header0_valid (stream_valid[0]), .header0_data (stream_head0[127:0]), .header0_last (stream_head0[128]), .header0_ready (stream_ready[0]),
        .data0_valid   (stream_valid[1]), .data0_data   (stream_head1[127:0]), .data0_last   (stream_head1[128]), .data0_ready   (stream_ready[1]),
        .header1_valid (stream_valid[2]), .header1_data (stream_head2[127:0]), .header1_last (stream_head2[128]), .header1_ready (stream_ready[2]),
        .data1_valid   (stream_valid[3]), .data1_data   (stream_head3[127:0]), .data1_last   (stream_head3[128]), .data1_ready   (stream_ready[3]),
        .replay_valid  (replay_valid),
        .replay_data   (replay_head[127:0]),
        .replay_last   (replay_head[141]),
        .replay_slot   ({1'b0, replay_head[140:128]}),
        .replay_ready  (replay_ready),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_source     (in_source),
        .in_slot       (in_slot),
        .in_ready      (in_ready),
        .low_room      (in_low_room)
    );

    wire         table_ready;
    wire         hq_valid;
    reg          hq_ready;
    wire [127:0] hq_data;
    wire         hq_last;
    wire [2:0]   hq_kind;
    wire [8:0]   hq_length;
    wire [47:0]  hq_address;
    wire [2:0]   hq_context;
    wire [12:0]  hq_id;
    wire [159:0] hq_completion;
    wire [1:0]   ack_valid;
    wire [25:0]  ack_msg;
    wire [1:0]   ack_discarded;
    wire [1:0]   kept_valid;
    wire [18:0]  kept_message;
    reg  [15:0]  kept_sent = 16'd0;
    reg          reg_valid = 1'b0;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_rvalid;
    wire         trace_valid;
    wire [39:0]  trace_entry;
    wire [29:0]  source_events;
    wire [10:0]  global_events;
    wire [3:0]   sample_valid;
    wire [95:0]  sample_value;
    reg  [1:0]   port_up = 2'b11;

    steer dut (
        .core_clk             (clk),
        .core_reset           (reset),
        .table_ready          (table_ready),
        .port_up              (port_up),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .in_last              (in_last),
        .in_source            (in_source),
        .in_slot              (in_slot),
        .in_ready             (in_ready),
        .in_low_room          (in_low_room),
        .match_req_valid      (match_req_valid),
        .match_req_ready      (match_req_ready),
        .match_req_id         (match_req_id),
        .match_req_gen        (match_req_gen),
        .match_req_context    (match_req_context),
        .match_req_source     (match_req_source),
        .match_req_tag        (match_req_tag),
        .match_res_valid      (match_res_valid),
        .match_res_ready      (match_res_ready),
        .match_res_id         (result_id),
        .match_res_gen        (request_gen[request_read % 256]),
        .match_res_kind       (match_mode[result_id]),
        .match_res_address    (buffer_address(result_id)),
        .match_res_length     (match_mode[result_id] == 2'd1 ? 15'd16384 : buffer_length[result_id]),
        .match_res_cookie     (match_mode[result_id] == 2'd1 ? 16'd5 : 16'h5A00 + result_id),
        .park_valid           (park_valid),
        .park_ready           (park_ready),
        .park_data            (park_data),
        .park_last            (park_last),
        .park_slot            (park_slot),
        .park_next_slot       (park_next_slot),
        .free_slot_valid      (free_slot_valid),
        .free_slot            (free_slot),
        .free_slot_take       (free_slot_take),
        .park_slots_free      (park_slots_free),
        .park_sram_up         (1'b1),
        .park_done_valid      (park_done_valid),
        .park_done_ready      (park_done_ready),
        .park_done_slot       (park_done_slot),
        .park_done_ok         (park_done_ok),
        .replay_req_valid     (replay_req_valid),
        .replay_req_ready     (replay_req_ready),
        .replay_req_head_slot (replay_req_head_slot),
        .release_valid        (release_valid),
        .release_ready        (release_ready),
        .release_head_slot    (release_head_slot),
        .hq_valid             (hq_valid),
        .hq_ready             (hq_ready),
        .hq_data              (hq_data),
        .hq_last              (hq_last),
        .hq_kind              (hq_kind),
        .hq_length            (hq_length),
        .hq_address           (hq_address),
        .hq_context           (hq_context),
        .hq_id                (hq_id),
        .hq_completion        (hq_completion),
        .ack_valid            (ack_valid),
        .ack_msg              (ack_msg),
        .ack_discarded        (ack_discarded),
        .kept_valid           (kept_valid),
        .kept_message         (kept_message),
        .kept_sent            (kept_sent),
        .kept_sending         (port_up),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .reg_rvalid           (reg_rvalid),
        .trace_valid          (trace_valid),
        .trace_entry          (trace_entry),
        .source_events        (source_events),
        .global_events        (global_events),
        .sample_valid         (sample_valid),
        .sample_value         (sample_value)
    );

    // ========================================================================
    // Observers
    // ========================================================================

    // Outcomes per ID, as {kind, outcome} codes in order
    localparam IDS = 64, HISTORY = 64;
    reg [7:0] seen      [0:IDS-1][0:HISTORY-1];
    integer   seen_count [0:IDS-1];
    integer   outcome_total [0:31];
    integer   t_id;

    always @(posedge clk)
        if (trace_valid) begin
            t_id = trace_entry[29:17];
            outcome_total[trace_entry[36:32]] = outcome_total[trace_entry[36:32]] + 1;
            if (t_id < IDS && seen_count[t_id] < HISTORY) begin
                seen[t_id][seen_count[t_id]] = {trace_entry[39:37], trace_entry[36:32]};
                seen_count[t_id] = seen_count[t_id] + 1;
            end
        end

    // Host writes are checked against the pattern as they arrive
    integer  written    [0:8191][0:63];
    integer  completions [0:8191];
    reg [159:0] completion_seen [0:8191];
    reg [4:0]   current_gen [0:8191];
    integer  write_beat = 0, write_bytes = 0, host_writes = 0, host_completions = 0, overflow_empty = 0;
    reg [47:0] write_address;
    reg [8:0]  write_length;
    integer  w_id, w_index, b2;

    always @(posedge clk) begin
        if (hq_valid && hq_ready) begin
            if (hq_kind == 3'd1) begin
                if (write_beat == 0) begin
                    write_address = hq_address;
                    write_length  = hq_length;
                    w_id    = (hq_address - 48'h1000_0000_0000) >> 20;
                    w_index = hq_address[19:8];
                    if (w_id != hq_id || hq_context != hq_id[2:0] || hq_address[7:0] != 0 || w_index > 63)
                        fail("host write address or fields");
                    else if (completions[w_id] != 0)
                        fail("host write after its completion");
                end
                for (b2 = 0; b2 < 16; b2 = b2 + 1)
                    if (16 * write_beat + b2 < write_length &&
                        hq_data[127 - 8 * b2 -: 8] != pattern(w_id, current_gen[w_id], w_index, 16 * write_beat + b2))
                        fail("host write data");
                write_beat = write_beat + 1;
                if (hq_last) begin
                    if (write_beat != (write_length + 15) / 16)
                        fail("host write beat count");
                    written[w_id][w_index] = written[w_id][w_index] + 1;
                    if (written[w_id][w_index] > 1)
                        fail("packet written twice");
                    host_writes = host_writes + 1;
                    write_beat  = 0;
                end
            end else if (hq_kind == 3'd2) begin
                completions[hq_id] = completions[hq_id] + 1;
                completion_seen[hq_id] = hq_completion;
                host_completions = host_completions + 1;
                if (!hq_last || hq_completion[159:152] != {4'h2, hq_context, 1'b0} ||
                    hq_completion[143:131] != hq_id)
                    fail("completion format");
            end else if (hq_kind == 3'd6) begin
                overflow_empty = overflow_empty + 1;
                if (!hq_last) fail("overflow empty format");
            end else
                fail("host queue kind");
        end
        hq_ready <= ($urandom(seed) % 8) != 0;
    end

    // Once a write's first beat is offered, every later beat is offered in
    // the cycle after the one before is accepted
    reg write_open = 0;

    always @(posedge clk) begin
        if (write_open && !hq_valid)
            fail("host write beat missing inside a write");
        if (hq_valid && hq_ready && hq_kind == 3'd1)
            write_open <= !hq_last;
    end

    // Acknowledgments and message done per ID
    integer acks  [0:8191];
    integer dones [0:8191];
    integer a_id;
    always @(posedge clk)
        if (ack_valid != 2'b00) begin
            a_id = ack_msg[23:11];
            if (ack_msg[25:24] == 2'b01) acks[a_id]  = acks[a_id] + 1;
            if (ack_msg[25:24] == 2'b10) dones[a_id] = dones[a_id] + 1;
        end

    // Transmit links that send every kept message done as it is handed over.
    // Both ports are handed each one, and port 0's copy is counted.
    always @(posedge clk) begin
        if (kept_valid[0])
            dones[kept_message[18:6]] = dones[kept_message[18:6]] + 1;
        if (kept_valid[0] && port_up[0])
            kept_sent[7:0] <= kept_sent[7:0] + 8'd1;
        if (kept_valid[1] && port_up[1])
            kept_sent[15:8] <= kept_sent[15:8] + 8'd1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    task quiet(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    // Compare the outcome list of an ID, given as {kind, outcome} bytes
    task expect_outcomes(input [12:0] id, input integer total, input [8*32-1:0] codes);
        integer e;
        begin
            if (seen_count[id] != total) begin
                $display("ERROR %0d: ID %0d saw %0d operations, expected %0d", cycle, id, seen_count[id], total);
                for (e = 0; e < seen_count[id]; e = e + 1)
                    $display("    kind %0d outcome %0d", seen[id][e][7:5], seen[id][e][4:0]);
                errors = errors + 1;
            end else
                for (e = 0; e < total; e = e + 1)
                    if (seen[id][e] != codes[8 * (total - 1 - e) +: 8]) begin
                        $display("ERROR %0d: ID %0d operation %0d kind %0d outcome %0d, expected kind %0d outcome %0d",
                                 cycle, id, e, seen[id][e][7:5], seen[id][e][4:0],
                                 codes[8 * (total - 1 - e) + 5 +: 3], codes[8 * (total - 1 - e) +: 5]);
                        errors = errors + 1;
                    end
        end
    endtask

    function [7:0] op(input [2:0] kind, input [4:0] outcome);
        op = {kind, outcome};
    endfunction

    // Completion fields
    task expect_completion(input [12:0] id, input [4:0] status, input [14:0] length, input [6:0] packets);
        reg [159:0] c;
        begin
            c = completion_seen[id];
            if (completions[id] != 1)
                $display("ERROR %0d: ID %0d has %0d completions", cycle, id, completions[id]);
            if (completions[id] != 1)
                errors = errors + 1;
            else if (c[151:147] != status || c[102:88] != length || c[86:80] != packets) begin
                $display("ERROR %0d: ID %0d completion status %b length %0d packets %0d, expected %b %0d %0d",
                         cycle, id, c[151:147], c[102:88], c[86:80], status, length, packets);
                errors = errors + 1;
            end
        end
    endtask

    task expect_count(input [8*40-1:0] what, input integer actual, input integer expected);
        begin
            if (actual != expected) begin
                $display("ERROR %0d: %0s is %0d, expected %0d", cycle, what, actual, expected);
                errors = errors + 1;
            end
        end
    endtask

    // Register access
    task register_write(input [15:0] address, input [31:0] data);
        begin
            @(negedge clk);
            reg_valid = 1'b1; reg_write = 1'b1; reg_address = address; reg_wdata = data;
            @(negedge clk);
            reg_valid = 1'b0; reg_write = 1'b0;
        end
    endtask

    task register_read(input [15:0] address, output [31:0] data);
        begin
            @(negedge clk);
            reg_valid = 1'b1; reg_write = 1'b0; reg_address = address;
            @(negedge clk);
            reg_valid = 1'b0;
            @(negedge clk);
            data = reg_rdata;
            if (!reg_rvalid) fail("register read without rvalid");
        end
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    `define TABLE_BANK dut.pipe.table_ram
    `include "table_flip.vh"
    `include "steer_scenarios.vh"

    // A header waits for its result when a double-bit error frees its
    // entry. The resent header opens the entry again with the same
    // generation and sends a second match request, so two header buffers
    // of the ID wait for results. Each result is an operation: the first
    // is matched and writes the header payload, the second finds the entry
    // matched and is ignored, and both header buffers are freed.
    task case_result_after_uncorrectable;
        integer uncorrectable, e;
        begin
            for (e = 0; e < 11; e = e + 1)
                global_count[e] = 0;
            match_delay = 400;
            packet(0, 5, 0, 0, 600);
            quiet(60);
            uncorrectable = global_count[6];
            flip_table(13'd5, 144'd3 << 70);
            packet(1, 5, 0, 1, 600);
            quiet(60);
            expect_count("table uncorrectable errors", global_count[6] - uncorrectable, 1);
            packet(0, 5, 0, 0, 600);
            quiet(1200);
            expect_outcomes(5, 5, {op(K_HEADER, 0), op(K_DATA, 21), op(K_HEADER, 0), op(K_RESULT, 12),
                                   op(K_RESULT, 22)});
            expect_count("header payload writes of ID 5", written[5][0], 1);
            expect_count("packet buffers free", $countones(dut.free_mask), 32);
        end
    endtask

    integer i, j;
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        for (i = 0; i < 4; i = i + 1) begin
            stream_write[i] = 0;
            stream_read[i]  = 0;
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            slot_used[i]    = 1'b0;
            slot_written[i] = 1'b0;
            slot_next[i]    = i;
        end
        for (i = 0; i < 8192; i = i + 1) begin
            match_mode[i]    = 2'd0;
            match_hold[i]    = 1'b0;
            buffer_length[i] = 15'd16384;
            completions[i]   = 0;
            acks[i]          = 0;
            dones[i]         = 0;
            current_gen[i]   = 5'd0;
            for (j = 0; j < 64; j = j + 1)
                written[i][j] = 0;
        end
        for (i = 0; i < IDS; i = i + 1)
            seen_count[i] = 0;
        for (i = 0; i < 32; i = i + 1)
            outcome_total[i] = 0;
        park_ready = 1'b1;
        hq_ready   = 1'b1;

        repeat (5) @(posedge clk);
        reset = 1'b0;

        // Nothing is taken before the table is cleared
        repeat (100) @(posedge clk);
        if (table_ready || in_ready || match_res_ready)
            fail("ready before the table is cleared");
        wait (table_ready);
        @(posedge clk);

        case_result_after_uncorrectable;

        $display("review_result_tb: %0d host writes, %0d completions, %0d parked, %0d replayed, %0d released, %0d errors",
                 host_writes, host_completions, parked_count, replayed_count, released_count, errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

    // Time-out at ten times a normal run's 95 us
    initial begin
        #1_000_000;
        $display("ERROR: time-out");
        $display("FAIL");
        $finish;
    end

endmodule
