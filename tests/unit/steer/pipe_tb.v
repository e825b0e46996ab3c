// ----------------------------------------------------------------------------
// pipe_tb.v  Steering pipeline against a sequential reference
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module pipe_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer seed   = 11;
    integer errors = 0;
    integer cycle  = 0;
    always @(posedge clk) cycle <= cycle + 1;

    localparam [2:0] K_HEADER = 0, K_DATA = 1, K_REPLAY = 2, K_RESULT = 3, K_PARK = 4, K_TIMER = 5,
                     K_INSPECT = 6;

    localparam ACTION_PARK = 4, ACTION_TIMER_START = 9, ACTION_TIMER_STOP = 10;

    // ========================================================================
    // Device under test
    // ========================================================================

    reg          issue_valid = 1'b0;
    reg  [2:0]   issue_kind;
    reg  [12:0]  issue_id;
    reg  [4:0]   issue_gen;
    reg  [5:0]   issue_index;
    reg  [6:0]   issue_count;
    reg  [2:0]   issue_context;
    reg  [8:0]   issue_length;
    reg  [1:0]   issue_port;
    reg  [4:0]   issue_buffer;
    reg  [13:0]  issue_slot;
    reg          issue_malformed;
    reg  [1:0]   issue_result;
    reg  [47:0]  issue_address;
    reg  [14:0]  issue_result_length;
    reg  [15:0]  issue_cookie;
    reg  [14:0]  issue_message_length;
    reg  [15:0]  issue_tag;
    reg  [15:0]  issue_source;
    reg          issue_ok;
    reg          issue_cancel_random;
    wire         issue_cancel;

    wire         ready;
    wire         write_valid;
    wire [2:0]   write_kind;
    wire [12:0]  write_id;
    wire [4:0]   write_gen;
    wire [5:0]   write_index;
    wire [6:0]   write_count;
    wire [8:0]   write_payload_length;
    wire [1:0]   write_port;
    wire [4:0]   write_buffer;
    wire [13:0]  write_slot;
    wire [15:0]  write_source;
    wire [15:0]  write_tag;
    wire [2:0]   write_context;
    wire [134:0] write_entry;
    wire [63:0]  write_bitmap;
    wire [31:0]  write_source_tag;
    wire [2:0]   write_state_before;
    wire [4:0]   write_outcome;
    wire [13:0]  write_actions;
    wire [8:0]   write_host_length;
    wire [4:0]   write_status;
    wire [14:0]  write_chain;
    wire         write_corrected;
    wire         write_uncorrectable;
    wire         write_bitmap_corrected;
    wire         write_bitmap_uncorrectable;
    wire         timer_write;
    wire [12:0]  timer_write_id;
    wire         timer_write_active;

    // Park slots taken in order, as steer holds them
    reg  [2:0]   slots_held = 3'd3;
    reg  [13:0]  next_slot  = 14'd1000;
    wire         write_parks = write_valid && write_actions[ACTION_PARK];

    always @(posedge clk)
        if (write_parks)
            next_slot <= next_slot + 14'd1;

    // A timer write in the issue cycle cancels an expiry, as in steer
    assign issue_cancel = issue_cancel_random || (timer_write && timer_write_id == issue_id);

    steer_pipe dut (
        .core_clk                   (clk),
        .core_reset                 (reset),
        .ready                      (ready),
        .issue_valid                (issue_valid),
        .issue_kind                 (issue_kind),
        .issue_id                   (issue_id),
        .issue_gen                  (issue_gen),
        .issue_index                (issue_index),
        .issue_count                (issue_count),
        .issue_context              (issue_context),
        .issue_length               (issue_length),
        .issue_port                 (issue_port),
        .issue_buffer               (issue_buffer),
        .issue_slot                 (issue_slot),
        .issue_malformed            (issue_malformed),
        .issue_result               (issue_result),
        .issue_address              (issue_address),
        .issue_result_length        (issue_result_length),
        .issue_cookie               (issue_cookie),
        .issue_message_length       (issue_message_length),
        .issue_tag                  (issue_tag),
        .issue_source               (issue_source),
        .issue_ok                   (issue_ok),
        .issue_cancel               (issue_cancel),
        .slots_held                 (slots_held),
        .slot_first                 (next_slot),
        .slot_second                (next_slot + 14'd1),
        .start_time                 (9'd0),
        .write_valid                (write_valid),
        .write_kind                 (write_kind),
        .write_id                   (write_id),
        .write_gen                  (write_gen),
        .write_index                (write_index),
        .write_count                (write_count),
        .write_payload_length       (write_payload_length),
        .write_port                 (write_port),
        .write_buffer               (write_buffer),
        .write_slot                 (write_slot),
        .write_source               (write_source),
        .write_tag                  (write_tag),
        .write_context              (write_context),
        .write_entry                (write_entry),
        .write_bitmap               (write_bitmap),
        .write_source_tag           (write_source_tag),
        .write_state_before         (write_state_before),
        .write_outcome              (write_outcome),
        .write_actions              (write_actions),
        .write_host_length          (write_host_length),
        .write_status               (write_status),
        .write_chain                (write_chain),
        .write_corrected            (write_corrected),
        .write_uncorrectable        (write_uncorrectable),
        .write_bitmap_corrected     (write_bitmap_corrected),
        .write_bitmap_uncorrectable (write_bitmap_uncorrectable),
        .timer_write                (timer_write),
        .timer_write_id             (timer_write_id),
        .timer_write_active         (timer_write_active)
    );

    // ========================================================================
    // Issued operations in order
    // ========================================================================

    localparam QUEUE = 64;

    reg [199:0] queued_op     [0:QUEUE-1];
    integer     queued_cycle  [0:QUEUE-1];
    integer     queue_write = 0, queue_read = 0;

    // Bit errors in the RAM word per ID: 1 single, 2 double. An error is
    // injected only while nothing of its ID is in flight, and it stays until
    // an operation writes the entry back.
    reg [1:0]   injected [0:8191];

    always @(posedge clk)
        if (ready && issue_valid) begin
            queued_op[queue_write % QUEUE] <= {issue_cancel, issue_ok, issue_source, issue_tag, issue_message_length,
                                               issue_cookie, issue_result_length, issue_address, issue_result,
                                               issue_malformed, issue_slot, issue_buffer, issue_port, issue_length,
                                               issue_context, issue_count, issue_index, issue_gen, issue_id,
                                               issue_kind};
            queued_cycle[queue_write % QUEUE] <= cycle;
            queue_write <= queue_write + 1;
        end

    // ========================================================================
    // Reference
    // ========================================================================

    localparam IDS = 16;

    reg [134:0] reference_entry      [0:IDS-1];
    reg [63:0]  reference_bitmap     [0:IDS-1];
    reg [31:0]  reference_source_tag [0:IDS-1];
    integer     timer_write_cycle    [0:IDS-1];

    reg  [199:0] op;
    reg  [12:0]  op_id;
    reg          op_cancel;
    reg          op_uncorrectable;
    reg  [1:0]   op_error;
    reg          op_passes;
    integer      distance;

    wire [134:0] model_entry;
    wire [63:0]  model_bitmap;
    wire [31:0]  model_source_tag;
    wire [4:0]   model_outcome;
    wire [13:0]  model_actions;
    wire [8:0]   model_host_length;
    wire [4:0]   model_status;
    wire [14:0]  model_chain;

    steer_reference model (
        .kind            (op[2:0]),
        .gen             (op[20:16]),
        .index           (op[26:21]),
        .count           (op[33:27]),
        .packet_context  (op[36:34]),
        .payload_length  (op[45:37]),
        .malformed       (op[67]),
        .result          (op[69:68]),
        .address         (op[117:70]),
        .result_length   (op[132:118]),
        .cookie          (op[148:133]),
        .message_length  (op[163:149]),
        .ok              (op[196]),
        .tag             (op[179:164]),
        .source          (op[195:180]),
        .cancel          (op_cancel),
        .uncorrectable   (op_uncorrectable),
        .slot_available  (1'b1),
        .slot            (next_slot),
        .entry           (reference_entry[op_id[3:0]]),
        .bitmap          (reference_bitmap[op_id[3:0]]),
        .source_tag      (reference_source_tag[op_id[3:0]]),
        .entry_next      (model_entry),
        .bitmap_next     (model_bitmap),
        .source_tag_next (model_source_tag),
        .outcome         (model_outcome),
        .actions         (model_actions),
        .host_length     (model_host_length),
        .status          (model_status),
        .chain           (model_chain)
    );

    integer checked = 0;
    integer trace_id = -1;
    integer outcome_total [0:31];
    integer follow_total = 0;
    integer last_write_id = -1;

    // Issue distance to the last operation on the same ID, 1 to 8 forwarded
    integer last_issue    [0:IDS-1];
    integer distance_total [0:9];
    integer passed_errors = 0, poisoned_follow = 0;

    // Each operation leaving the write stage is compared with the reference
    // applied in issue order. An expiry is cancelled by any timer write to
    // its ID from the issue cycle on, as the sweep read came before it.
    always @(negedge clk)
        if (!reset && write_valid) begin
            op        = queued_op[queue_read % QUEUE];
            op_id     = op[15:3];
            op_cancel = op[197] || (op[2:0] == K_TIMER && timer_write_cycle[op_id[3:0]] >= queued_cycle[queue_read % QUEUE]);
            op_error  = injected[op_id];
            op_uncorrectable = op_error == 2'd2;
            op_passes = op[2:0] == K_INSPECT || (op[2:0] == K_TIMER && op_cancel);
            distance  = last_issue[op_id[3:0]] < 0 ? 9 : queued_cycle[queue_read % QUEUE] - last_issue[op_id[3:0]];
            distance_total[distance > 9 ? 9 : distance] = distance_total[distance > 9 ? 9 : distance] + 1;
            last_issue[op_id[3:0]] = queued_cycle[queue_read % QUEUE];
            if (op_uncorrectable && op_passes)
                passed_errors = passed_errors + 1;
            if (op_uncorrectable && !op_passes && distance <= 8)
                poisoned_follow = poisoned_follow + 1;
            #1;
            if (trace_id == op_id)
                $display("trace %0d: kind %0d gen %0d index %0d count %0d outcome %0d state %0d -> %0d received %0d count %0d",
                         cycle, op[2:0], op[20:16], op[26:21], op[33:27], model_outcome,
                         reference_entry[op_id[3:0]][2:0], model_entry[2:0], model_entry[106:100], model_entry[99:93]);
            checked = checked + 1;
            outcome_total[model_outcome] = outcome_total[model_outcome] + 1;
            if (last_write_id == write_id)
                follow_total = follow_total + 1;
            last_write_id = write_id;
            // An operation that reads an uncorrectable word and writes
            // nothing back leaves its entry fields undefined
            if (write_id != op_id || write_kind != op[2:0] || write_outcome != model_outcome ||
                (!op_uncorrectable && (write_entry != model_entry || write_bitmap != model_bitmap ||
                                       write_source_tag != model_source_tag)) ||
                (model_outcome == 5'd21 && (write_entry != model_entry || write_bitmap != model_bitmap ||
                                            write_source_tag != model_source_tag)) ||
                write_actions != model_actions ||
                write_status != model_status || (!op_uncorrectable && write_chain != model_chain) ||
                (write_actions[3] && write_host_length != model_host_length) ||
                (!op_uncorrectable && write_state_before != reference_entry[op_id[3:0]][2:0]) ||
                write_uncorrectable != (op_error == 2'd2 && model_outcome == 5'd21) ||
                write_corrected != (op_error == 2'd1)) begin
                errors = errors + 1;
                if (errors < 12) begin
                    $display("ERROR %0d: ID %0d kind %0d, outcome %0d expected %0d, actions %h expected %h",
                             cycle, write_id, write_kind, write_outcome, model_outcome, write_actions, model_actions);
                    if (write_entry != model_entry)
                        $display("    entry %h\n    model %h", write_entry, model_entry);
                    if (write_bitmap != model_bitmap)
                        $display("    bitmap %h model %h", write_bitmap, model_bitmap);
                    if (write_status != model_status || write_chain != model_chain ||
                        write_host_length != model_host_length || write_source_tag != model_source_tag)
                        $display("    status %b/%b chain %h/%h length %0d/%0d source_tag %h/%h", write_status,
                                 model_status, write_chain, model_chain, write_host_length, model_host_length,
                                 write_source_tag, model_source_tag);
                    if (write_corrected != (op_error == 2'd1) ||
                        write_uncorrectable != (op_error == 2'd2 && model_outcome == 5'd21))
                        $display("    error flags %b %b, injected %0d", write_corrected, write_uncorrectable,
                                 op_error);
                end
            end
            if (op[2:0] != K_INSPECT) begin
                reference_entry[op_id[3:0]]      = model_entry;
                reference_bitmap[op_id[3:0]]     = model_bitmap;
                reference_source_tag[op_id[3:0]] = model_source_tag;
            end
            if (!op_passes)
                injected[op_id] = 2'd0;
            if (model_actions[ACTION_TIMER_START] || model_actions[ACTION_TIMER_STOP])
                timer_write_cycle[op_id[3:0]] = cycle;
            queue_read = queue_read + 1;
        end

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Each of the IDs keeps a current generation, packet count and context
    reg [4:0]  id_gen     [0:IDS-1];
    reg [6:0]  id_count   [0:IDS-1];
    integer    busy_until [0:IDS-1];
    integer    hot_ids = 3;
    integer    poisoned_id = -1;

    task random_op;
        integer id, choice;
        reg [4:0] gen;
        reg [2:0] state;
        reg [5:0] parks;
        begin
            id = ($urandom(seed) % 8 != 0) ? 5 + $urandom(seed) % hot_ids : $urandom(seed) % IDS;

            // Operations follow each other closely on an uncorrectable entry
            if (poisoned_id >= 0 && injected[poisoned_id] != 2'd2)
                poisoned_id = -1;
            if (poisoned_id >= 0 && $urandom(seed) % 3 == 0)
                id = poisoned_id;
            // Kinds weighted by the entry's state as last checked
            state  = reference_entry[id][2:0];
            parks  = reference_entry[id][127:122];
            choice = $urandom(seed) % 100;
            if (state == 3'd2 && choice < 40)
                issue_kind = K_RESULT;
            else if (parks != 6'd0 && choice < 30)
                issue_kind = K_PARK;
            else if (state == 3'd3 && choice < 15)
                issue_kind = K_REPLAY;
            else begin
                choice = $urandom(seed) % 100;
                issue_kind = choice < 18 ? K_HEADER : choice < 60 ? K_DATA : choice < 66 ? K_REPLAY
                           : choice < 74 ? K_RESULT : choice < 80 ? K_PARK : choice < 94 ? K_TIMER : K_INSPECT;
            end

            // Generation: mostly the current one, a new message when the
            // last one has completed
            choice = $urandom(seed) % 100;
            if ((choice < 1 || (choice < 40 && (state == 3'd0 || state == 3'd4 || state == 3'd5))) &&
                reference_entry[id][7:3] == id_gen[id]) begin
                id_gen[id]   = id_gen[id] + 5'd1;
                id_count[id] = 1 + $urandom(seed) % 3;
            end
            gen = choice >= 97 ? id_gen[id] - 5'd1 : choice >= 94 ? id_gen[id] + 5'd17 : id_gen[id];

            // An inspect or a cancelled expiry writes nothing back, so an
            // uncorrectable error stays for the operations behind it
            choice = $urandom(seed) % 100;
            if (injected[id] == 2'd2 && choice < 50)
                issue_kind = choice < 30 ? K_TIMER : K_INSPECT;

            issue_id        = id;
            issue_gen       = gen;
            issue_count     = ($urandom(seed) % 40 == 0) ? id_count[id] + 7'd1 : id_count[id];
            issue_index     = issue_kind == K_HEADER ? 6'd0 : issue_kind == K_DATA ? 1 + $urandom(seed) % 64 :
                              $urandom(seed) % id_count[id];
            if (issue_index >= id_count[id])
                issue_index = $urandom(seed) % id_count[id];
            issue_context   = ($urandom(seed) % 40 == 0) ? 3'd7 : id[2:0];
            issue_length    = issue_index + 1 == id_count[id] ? 1 + $urandom(seed) % 256 : 256;
            issue_port      = issue_kind == K_REPLAY ? 2'd2 : issue_kind >= K_PARK ? 2'd3 : $urandom(seed) % 2;
            issue_buffer    = $urandom(seed);
            issue_slot      = $urandom(seed);
            issue_malformed = $urandom(seed) % 50 == 0;
            choice          = $urandom(seed) % 10;
            issue_result    = choice < 6 ? 2'd0 : choice < 8 ? 2'd1 : 2'd2;
            issue_address   = {$urandom(seed), $urandom(seed)};
            issue_result_length  = ($urandom(seed) % 4 == 0) ? $urandom(seed) % 1024 : 15'd16384;
            issue_message_length = 256 * id_count[id] - ($urandom(seed) % 200);
            issue_cookie    = $urandom(seed);
            issue_tag       = $urandom(seed);
            issue_source    = 16'hC000 + id;
            issue_ok        = $urandom(seed) % 8 != 0;
            issue_cancel_random = issue_kind == K_TIMER && ($urandom(seed) % 10 == 0 || injected[id] == 2'd2);
            busy_until[id]  = cycle + 30;
        end
    endtask

    `define TABLE_BANK dut.table_ram
    `include "table_flip.vh"

    // Bit errors go only into entries with nothing in flight, so the next
    // operation reads them from the RAM and not from a forwarded word
    task inject(input integer id, input integer double);
        integer bit_a, bit_b;
        begin
            bit_a = $urandom(seed) % 135;
            bit_b = (bit_a + 1 + $urandom(seed) % 100) % 135;
            if (double)
                flip_table(id, (144'd1 << bit_a) ^ (144'd1 << bit_b));
            else
                flip_table(id, 144'd1 << bit_a);
            injected[id] = double ? 2'd2 : 2'd1;
            if (double)
                poisoned_id = id;
        end
    endtask

    integer i, n, load, phase, quiet_id;
    initial begin
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("trace=%d", trace_id)) ;
        for (i = 0; i < IDS; i = i + 1) begin
            reference_entry[i]      = 135'd0;
            reference_bitmap[i]     = 64'd0;
            reference_source_tag[i] = 32'd0;
            timer_write_cycle[i]    = -1;
            last_issue[i]           = -1;
            id_gen[i]               = 5'd0;
            id_count[i]             = 2;
            busy_until[i]           = 0;
        end
        for (i = 0; i < 8192; i = i + 1)
            injected[i] = 2'd0;
        for (i = 0; i < 32; i = i + 1)
            outcome_total[i] = 0;
        for (i = 0; i < 10; i = i + 1)
            distance_total[i] = 0;
        issue_cancel_random = 1'b0;

        repeat (5) @(posedge clk);
        reset = 1'b0;
        wait (ready);

        // Phases of load 100%, 90% and 60%, with one to three hot IDs
        for (phase = 0; phase < 9; phase = phase + 1) begin
            load    = phase % 3 == 0 ? 100 : phase % 3 == 1 ? 90 : 60;
            hot_ids = 1 + phase / 3;
            for (n = 0; n < 6000; n = n + 1) begin
                @(negedge clk);
                if ($urandom(seed) % 100 < load) begin
                    random_op;
                    issue_valid = 1'b1;
                end else
                    issue_valid = 1'b0;

                // Occasional bit error in a quiet entry
                if ($urandom(seed) % 200 == 0) begin
                    quiet_id = $urandom(seed) % IDS;
                    if (busy_until[quiet_id] < cycle && (!issue_valid || issue_id != quiet_id) &&
                        injected[quiet_id] == 2'd0)
                        inject(quiet_id, $urandom(seed) % 3 == 0);
                end
            end
        end
        @(negedge clk);
        issue_valid = 1'b0;
        repeat (40) @(posedge clk);

        if (queue_read != queue_write) begin
            $display("ERROR: %0d operations issued, %0d left the pipeline", queue_write, queue_read);
            errors = errors + 1;
        end
        $display("pipe_tb: %0d operations checked, %0d back to back on one ID, outcomes 0..22:", checked,
                 follow_total);
        for (i = 0; i < 23; i = i + 1)
            $write(" %0d", outcome_total[i]);
        $write("\n");
        if (checked < 40000) begin
            $display("ERROR: too few operations");
            errors = errors + 1;
        end

        // Every forwarding distance, and an uncorrectable word handed on by
        // an operation that writes nothing back, must have been seen
        $write("pipe_tb: issue distance to the same ID 1..8, more:");
        for (i = 1; i < 10; i = i + 1)
            $write(" %0d", distance_total[i]);
        $write("\n");
        for (i = 1; i < 9; i = i + 1)
            if (distance_total[i] < 300) begin
                $display("ERROR: distance %0d seen only %0d times", i, distance_total[i]);
                errors = errors + 1;
            end
        $display("pipe_tb: %0d uncorrectable words read by an operation that writes nothing back, %0d found by a forwarded operation",
                 passed_errors, poisoned_follow);
        if (passed_errors < 10 || poisoned_follow < 3) begin
            $display("ERROR: too few uncorrectable words handed on");
            errors = errors + 1;
        end
        $display("pipe_tb: %0d errors", errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

endmodule
