// ----------------------------------------------------------------------------
// review_pipe_tb.v  Directed same-ID cases through the steering pipeline
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module review_pipe_tb;

    reg clk   = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    integer seed   = 5;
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

    // Park slots held in order as steer holds them, given by the case and
    // taken by each park in the write stage
    reg  [2:0]   slots_held = 3'd0;
    reg  [2:0]   slots_given = 3'd0;
    reg  [13:0]  next_slot  = 14'd1000;
    wire         write_parks = write_valid && write_actions[ACTION_PARK];

    always @(posedge clk) begin
        if (write_parks)
            next_slot <= next_slot + 14'd1;
        slots_held <= reset ? 3'd0 : slots_held + slots_given - {2'd0, write_parks};
        slots_given <= 3'd0;
    end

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

    // Slots left in sequential order: given by the case, taken by each park
    integer reference_slots = 0;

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

    localparam IDS = 1024;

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
        .slot_available  (reference_slots != 0),
        .slot            (next_slot),
        .entry           (reference_entry[op_id[9:0]]),
        .bitmap          (reference_bitmap[op_id[9:0]]),
        .source_tag      (reference_source_tag[op_id[9:0]]),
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

    // Operations in flight at a reset are dropped by it
    reg flushed = 1'b0;

    // Issue distance to the last operation on the same ID, 1 to 8 forwarded
    integer last_issue    [0:IDS-1];
    integer distance_total [0:9];
    integer passed_errors = 0, poisoned_follow = 0;

    // Each operation leaving the write stage is compared with the reference
    // applied in issue order. An expiry is cancelled by any timer write to
    // its ID from the issue cycle on, as the sweep read came before it.
    always @(negedge clk)
        if (!reset && write_valid && !flushed) begin
            op        = queued_op[queue_read % QUEUE];
            op_id     = op[15:3];
            op_cancel = op[197] || (op[2:0] == K_TIMER && timer_write_cycle[op_id[9:0]] >= queued_cycle[queue_read % QUEUE]);
            op_error  = injected[op_id];
            op_uncorrectable = op_error == 2'd2;
            op_passes = op[2:0] == K_INSPECT || (op[2:0] == K_TIMER && op_cancel);
            distance  = last_issue[op_id[9:0]] < 0 ? 9 : queued_cycle[queue_read % QUEUE] - last_issue[op_id[9:0]];
            distance_total[distance > 9 ? 9 : distance] = distance_total[distance > 9 ? 9 : distance] + 1;
            last_issue[op_id[9:0]] = queued_cycle[queue_read % QUEUE];
            if (op_uncorrectable && op_passes)
                passed_errors = passed_errors + 1;
            if (op_uncorrectable && !op_passes && distance <= 8)
                poisoned_follow = poisoned_follow + 1;
            #1;
            if (trace_id == op_id)
                $display("trace %0d: kind %0d gen %0d index %0d count %0d outcome %0d state %0d -> %0d received %0d count %0d",
                         cycle, op[2:0], op[20:16], op[26:21], op[33:27], model_outcome,
                         reference_entry[op_id[9:0]][2:0], model_entry[2:0], model_entry[106:100], model_entry[99:93]);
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
                (!op_uncorrectable && write_state_before != reference_entry[op_id[9:0]][2:0]) ||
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
                reference_entry[op_id[9:0]]      = model_entry;
                reference_bitmap[op_id[9:0]]     = model_bitmap;
                reference_source_tag[op_id[9:0]] = model_source_tag;
            end
            if (!op_passes)
                injected[op_id] = 2'd0;
            if (model_outcome == 5'd3 || model_outcome == 5'd4)
                reference_slots = reference_slots - 1;
            if (model_actions[ACTION_TIMER_START] || model_actions[ACTION_TIMER_STOP])
                timer_write_cycle[op_id[9:0]] = cycle;
            queue_read = queue_read + 1;
        end

    // ========================================================================
    // Directed cases
    // ========================================================================

    `define TABLE_BANK dut.table_ram
    `include "table_flip.vh"

    // Outcomes of one ID in issue order, kept for the expected sequences
    reg [4:0] seen      [0:IDS-1][0:15];
    integer   seen_count [0:IDS-1];

    always @(negedge clk)
        if (!reset && write_valid && !flushed) begin
            #2;
            if (seen_count[write_id[9:0]] < 16)
                seen[write_id[9:0]][seen_count[write_id[9:0]]] = write_outcome;
            seen_count[write_id[9:0]] = seen_count[write_id[9:0]] + 1;
        end

    // One operation in the next cycle
    task issue(input [2:0] kind, input integer id, input [4:0] gen, input [5:0] index, input [1:0] port,
               input [1:0] result, input ok);
        begin
            @(negedge clk);
            issue_valid          = 1'b1;
            issue_kind           = kind;
            issue_id             = id;
            issue_gen            = gen;
            issue_index          = index;
            issue_count          = 7'd3;
            issue_context        = id[2:0];
            issue_length         = index == 6'd2 ? 9'd100 : 9'd256;
            issue_port           = kind == K_REPLAY ? 2'd2 : kind >= K_PARK ? 2'd3 : port;
            issue_buffer         = id[4:0];
            issue_slot           = 14'd0;
            issue_malformed      = 1'b0;
            issue_result         = result;
            issue_address        = {32'h0001_0000, id[15:0]};
            issue_result_length  = 15'd16384;
            issue_message_length = 15'd612;
            issue_cookie         = 16'hBEEF;
            issue_tag            = 16'h7A00 + id;
            issue_source         = 16'hC000 + id;
            issue_ok             = ok;
            issue_cancel_random  = 1'b0;
        end
    endtask

    task idle(input integer cycles);
        integer k;
        begin
            for (k = 0; k < cycles; k = k + 1) begin
                @(negedge clk);
                issue_valid = 1'b0;
            end
        end
    endtask

    // An operation, then distance - 1 idle cycles
    task step(input [2:0] kind, input integer id, input [4:0] gen, input [5:0] index, input [1:0] port,
              input integer distance);
        begin
            issue(kind, id, gen, index, port, 2'd0, 1'b1);
            idle(distance - 1);
        end
    endtask

    task give_slots(input integer count);
        begin
            @(negedge clk);
            issue_valid     = 1'b0;
            slots_given     = count;
            reference_slots = reference_slots + count;
        end
    endtask

    task expect_outcomes(input integer id, input integer count, input [79:0] codes, input [8*24-1:0] name);
        integer k;
        reg [4:0] code;
        begin
            if (seen_count[id] != count) begin
                $display("ERROR case %0s ID %0d: %0d operations seen, %0d expected", name, id, seen_count[id], count);
                errors = errors + 1;
            end else
                for (k = 0; k < count; k = k + 1) begin
                    code = codes[5 * (count - 1 - k) +: 5];
                    if (seen[id][k] != code) begin
                        $display("ERROR case %0s ID %0d: operation %0d outcome %0d, expected %0d", name, id, k,
                                 seen[id][k], code);
                        errors = errors + 1;
                    end
                end
        end
    endtask

    integer i, j, id, cases;
    initial begin
        if ($value$plusargs("trace=%d", trace_id)) ;
        for (i = 0; i < IDS; i = i + 1) begin
            reference_entry[i]      = 135'd0;
            reference_bitmap[i]     = 64'd0;
            reference_source_tag[i] = 32'd0;
            timer_write_cycle[i]    = -1;
            last_issue[i]           = -1;
            seen_count[i]           = 0;
        end
        for (i = 0; i < 8192; i = i + 1)
            injected[i] = 2'd0;
        for (i = 0; i < 32; i = i + 1)
            outcome_total[i] = 0;
        for (i = 0; i < 10; i = i + 1)
            distance_total[i] = 0;
        issue_cancel_random = 1'b0;
        cases = 0;

        repeat (5) @(posedge clk);
        reset = 1'b0;
        wait (ready);

        for (j = 1; j <= 8; j = j + 1) begin
            // Duplicates from both ports on a matched message
            id = 16 * j + 0;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);
            issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
            idle(20);
            step(K_DATA, id, 5'd1, 6'd1, 2'd0, j);
            step(K_DATA, id, 5'd1, 6'd1, 2'd1, j);
            step(K_DATA, id, 5'd1, 6'd2, 2'd1, j);
            step(K_DATA, id, 5'd1, 6'd2, 2'd0, 20);

            // Header copies from both ports, held, then reissued
            id = 16 * j + 1;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, j);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd1, j);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, j);
            issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
            idle(j - 1);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd1, j);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);

            // Parks before the header, park dones and replays
            id = 16 * j + 2;
            give_slots(2);
            idle(4);
            step(K_DATA, id, 5'd1, 6'd1, 2'd0, j);
            step(K_DATA, id, 5'd1, 6'd2, 2'd1, j);
            step(K_DATA, id, 5'd1, 6'd1, 2'd1, j);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, j);
            issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
            idle(j - 1);
            step(K_PARK, id, 5'd1, 6'd1, 2'd3, j);
            step(K_PARK, id, 5'd1, 6'd2, 2'd3, j);
            step(K_REPLAY, id, 5'd1, 6'd2, 2'd2, j);
            step(K_REPLAY, id, 5'd1, 6'd1, 2'd2, 20);

            // Park full: one slot for parks of two IDs and a second park
            give_slots(1);
            idle(4);
            step(K_DATA, 16 * j + 3, 5'd1, 6'd1, 2'd0, j);
            step(K_DATA, 16 * j + 4, 5'd1, 6'd1, 2'd1, j);
            step(K_DATA, 16 * j + 3, 5'd1, 6'd2, 2'd0, 20);
            give_slots(1);
            idle(4);
            step(K_DATA, 16 * j + 4, 5'd1, 6'd1, 2'd1, 20);

            // Expiry behind a timer write on its ID
            id = 16 * j + 5;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, j);
            step(K_TIMER, id, 5'd0, 6'd0, 2'd3, 20);
            step(K_TIMER, id, 5'd0, 6'd0, 2'd3, 20);

            // Single-bit error read by an inspection, then forwarded
            id = 16 * j + 6;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);
            issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
            idle(20);
            flip_table(id, 144'd1 << (100 + j));
            injected[id] = 2'd1;
            step(K_INSPECT, id, 5'd1, 6'd0, 2'd3, j);
            step(K_DATA, id, 5'd1, 6'd1, 2'd0, j);
            step(K_DATA, id, 5'd1, 6'd1, 2'd1, 20);

            // Single-bit error corrected by a write, then forwarded
            id = 16 * j + 7;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);
            issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
            idle(20);
            flip_table(id, 144'd1 << (120 + j));
            injected[id] = 2'd1;
            step(K_DATA, id, 5'd1, 6'd1, 2'd0, j);
            step(K_DATA, id, 5'd1, 6'd2, 2'd1, 20);

            // Double-bit error handed on by an inspection, then freed
            id = 16 * j + 8;
            step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);
            flip_table(id, (144'd1 << (40 + j)) ^ (144'd1 << 90));
            injected[id] = 2'd2;
            step(K_INSPECT, id, 5'd1, 6'd0, 2'd3, j);
            step(K_DATA, id, 5'd1, 6'd1, 2'd0, j);
            step(K_HEADER, id, 5'd1, 6'd0, 2'd1, 20);
            idle(20);
        end
        idle(40);

        // Expected outcomes at every distance
        for (j = 1; j <= 8; j = j + 1) begin
            expect_outcomes(16 * j + 0, 6, {5'd0, 5'd12, 5'd6, 5'd7, 5'd6, 5'd9}, "duplicates");
            expect_outcomes(16 * j + 1, 6, {5'd0, 5'd2, 5'd2, 5'd12, 5'd7, 5'd7}, "header copies");
            expect_outcomes(16 * j + 2, 9, {5'd3, 5'd4, 5'd7, 5'd1, 5'd12, 5'd16, 5'd16, 5'd6, 5'd6},
                            "parks and replays");
            expect_outcomes(16 * j + 3, 2, {5'd3, 5'd5}, "park full, first ID");
            expect_outcomes(16 * j + 4, 2, {5'd5, 5'd3}, "park full, second ID");
            expect_outcomes(16 * j + 5, 3, {5'd0, 5'd22, 5'd19}, "expiry behind a write");
            expect_outcomes(16 * j + 6, 5, {5'd0, 5'd12, 5'd20, 5'd6, 5'd7}, "corrected, inspected");
            expect_outcomes(16 * j + 7, 4, {5'd0, 5'd12, 5'd6, 5'd6}, "corrected, written");
            expect_outcomes(16 * j + 8, 4, {5'd0, 5'd20, 5'd21, 5'd0}, "uncorrectable");
        end

        // Reset in mid-pipeline: a burst on one ID, the reset held for five
        // cycles, then an operation in the first cycle after the table is
        // ready and an inspection of the burst's ID
        id = 200;
        step(K_HEADER, id, 5'd1, 6'd0, 2'd0, 20);
        issue(K_RESULT, id, 5'd1, 6'd0, 2'd0, 2'd0, 1'b1);
        step(K_DATA, id, 5'd1, 6'd1, 2'd0, 1);
        step(K_DATA, id, 5'd1, 6'd2, 2'd1, 1);
        step(K_DATA, id, 5'd1, 6'd1, 2'd1, 1);
        @(negedge clk);
        issue_valid = 1'b0;
        reset       = 1'b1;
        flushed     = 1'b1;
        repeat (5) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (write_valid || ready) begin
            $display("ERROR: write stage valid or table ready after the reset");
            errors = errors + 1;
        end
        queue_read = queue_write;
        for (i = 0; i < IDS; i = i + 1) begin
            reference_entry[i]      = 135'd0;
            reference_bitmap[i]     = 64'd0;
            reference_source_tag[i] = 32'd0;
            timer_write_cycle[i]    = -1;
            seen_count[i]           = 0;
        end
        reference_slots = 0;
        flushed = 1'b0;
        wait (ready);
        issue_valid          = 1'b1;
        issue_kind           = K_INSPECT;
        issue_id             = id;
        @(negedge clk);
        step(K_DATA, id, 5'd2, 6'd1, 2'd0, 1);
        step(K_HEADER, id, 5'd2, 6'd0, 2'd0, 30);
        if (!(seen_count[id] == 3 && seen[id][0] == 5'd20 && seen[id][1] == 5'd5 && seen[id][2] == 5'd0)) begin
            $display("ERROR case reset: ID %0d saw %0d operations, outcomes %0d %0d %0d", id, seen_count[id],
                     seen[id][0], seen[id][1], seen[id][2]);
            errors = errors + 1;
        end

        if (queue_read != queue_write) begin
            $display("ERROR: %0d operations issued, %0d left the pipeline", queue_write, queue_read);
            errors = errors + 1;
        end
        $display("review_pipe_tb: %0d operations checked against the reference", checked);
        $write("review_pipe_tb: issue distance to the same ID 1..8, more:");
        for (i = 1; i < 10; i = i + 1)
            $write(" %0d", distance_total[i]);
        $write("\n");
        $display("review_pipe_tb: %0d errors", errors);
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

endmodule
