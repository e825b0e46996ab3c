// ----------------------------------------------------------------------------
// match_engine.v  Header match engine for eight host contexts
// ----------------------------------------------------------------------------

module match_engine (
    input  wire         clk,
    input  wire         reset,

    // Match requests from steer
    input  wire         match_req_valid,
    output wire         match_req_ready,
    input  wire [12:0]  match_req_id,
    input  wire [4:0]   match_req_gen,
    input  wire [2:0]   match_req_context,
    input  wire [15:0]  match_req_source,
    input  wire [15:0]  match_req_tag,

    // Match results to steer
    output wire         match_res_valid,
    input  wire         match_res_ready,
    output wire [12:0]  match_res_id,
    output wire [4:0]   match_res_gen,
    output wire [1:0]   match_res_kind,
    output wire [47:0]  match_res_address,
    output wire [14:0]  match_res_length,
    output wire [15:0]  match_res_cookie,

    // Posted receives from host_rx
    input  wire         post_valid,
    output wire         post_ready,
    input  wire [2:0]   post_context,
    input  wire [15:0]  post_source,
    input  wire [15:0]  post_tag,
    input  wire         post_source_wildcard,
    input  wire         post_tag_wildcard,
    input  wire [47:0]  post_address,
    input  wire [14:0]  post_length,
    input  wire [15:0]  post_cookie,

    // Overflow slot returns from host_rx
    input  wire         ovf_ret_valid,
    output wire         ovf_ret_ready,
    input  wire [2:0]   ovf_ret_context,
    input  wire [47:14] ovf_ret_address,

    // Events to the host queue, kind is the host transaction opcode
    output reg          event_valid,
    input  wire         event_ready,
    output reg  [2:0]   event_kind,
    output reg  [2:0]   event_context,
    output reg  [15:0]  event_cookie,
    output reg  [7:0]   event_count,
    output reg  [12:0]  event_id,

    // Host link state
    input  wire         host_link_up,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid,

    // Context counter events, bit 8 c + k counts register 0x5200 + 0x20 c + 4 k
    output reg  [63:0]  count_pulse
);

    localparam CONTEXTS = 8;

    localparam KIND_MATCHED    = 2'd0;
    localparam KIND_UNEXPECTED = 2'd1;
    localparam KIND_DROPPED    = 2'd2;

    localparam EVENT_REFUSED        = 3'd4;
    localparam EVENT_CREDIT         = 3'd5;
    localparam EVENT_OVERFLOW_EMPTY = 3'd6;

    localparam COUNT_ACCEPTED       = 0;
    localparam COUNT_REFUSED        = 1;
    localparam COUNT_NO_CREDIT      = 2;
    localparam COUNT_MATCHED        = 3;
    localparam COUNT_UNEXPECTED     = 4;
    localparam COUNT_OVERFLOW_EMPTY = 5;
    localparam COUNT_RETURN_REFUSED = 6;

    // Posted receive record: key, then descriptor
    localparam R_SOURCE    = 97;
    localparam R_TAG       = 81;
    localparam R_SOURCE_WC = 80;
    localparam R_TAG_WC    = 79;
    localparam R_ADDRESS   = 31;
    localparam R_LENGTH    = 16;
    localparam R_COOKIE    = 0;
    localparam RECORD_BITS = 113;

    // ========================================================================
    // Reset and phase copies
    // ========================================================================

    // The reset is registered once more and split over four copies, one for
    // each part of the engine, because it is synchronous and held for many
    // cycles. The phase is copied for the groups of registers it enables.
    wire [3:0] reset_copy;
    wire [5:0] odd_copy;
    reg        odd_cycle;

    match_copy_reg #(.WIDTH(4)) reset_copies (
        .clk(clk), .enable(1'b1), .d({4{reset}}), .q(reset_copy));
    match_copy_reg #(.WIDTH(6)) odd_copies (
        .clk(clk), .enable(1'b1), .d({6{~odd_cycle & ~reset_copy[0]}}), .q(odd_copy));

    wire odd_request    = odd_copy[0];
    wire odd_keys       = odd_copy[1];
    wire odd_select     = odd_copy[2];
    wire odd_write      = odd_copy[3];
    wire odd_read       = odd_copy[4];
    wire odd_pick       = odd_copy[5];

    // ========================================================================
    // Slot phase and initialization
    // ========================================================================

    // A slot is two cycles. A scan or probe issues in the first (even) cycle
    // and reads row 0 of its context, then row 1. Clears and compactor moves
    // are written at even edges, so every scan sees them whole. Posts are
    // written at odd edges, between the two rows of a scan, which then sees
    // the post only if it is in row 1; the post is then the youngest receive,
    // so either outcome is an order of post and header that could have been.
    // Requests are taken while odd_cycle is low and issued while it is high.
    reg       running;
    reg [4:0] init_row;

    always @(posedge clk) begin
        if (reset_copy[0]) begin
            odd_cycle <= 1'b0;
            running   <= 1'b0;
            init_row  <= 5'd0;
        end else begin
            odd_cycle <= ~odd_cycle;
            if (!running) begin
                init_row <= init_row + 1'b1;
                if (init_row == 5'd20)
                    running <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Ring state per context
    // ========================================================================

    // Positions head to head + occupied - 1 hold live receives and holes in
    // posting order; every other position has its valid flag clear.
    reg [8:0] head       [0:CONTEXTS-1];
    reg [9:0] occupied   [0:CONTEXTS-1];
    reg [9:0] live       [0:CONTEXTS-1];
    reg [CONTEXTS-1:0] head_live;

    reg       compactor_enable;
    reg [4:0] headers_in_engine;

    // Event queue level and compactor read, used ahead of their sections
    wire [4:0]             overflow_event_count;
    wire [RECORD_BITS-1:0] descriptor_read_data;
    reg  [4:0]             queue_count [0:CONTEXTS-1];

    // ========================================================================
    // Issue: match request or compactor probe
    // ========================================================================

    // The compactor works on one context at a time. A hole probe finds the
    // first hole after the head; a live probe from that hole finds the next
    // live receive; the receive just before the hole is then moved into the
    // last hole before that live receive. With a single live receive at the
    // head this moves the head receive, and the head advances. A live probe
    // from a head that is not live advances the head to the next receive.
    localparam COMPACTOR_IDLE       = 2'd0;
    localparam COMPACTOR_HOLE_PROBE = 2'd1;
    localparam COMPACTOR_MOVE_READY = 2'd2;
    localparam COMPACTOR_LIVE_PROBE = 2'd3;

    reg [1:0]  compactor_state;
    reg [2:0]  compactor_context;
    reg [2:0]  compactor_pointer;
    reg        compactor_advance;
    reg        compactor_removed;
    reg        compactor_full;
    reg [8:0]  compactor_head;
    reg [9:0]  compactor_occupied;
    reg [8:0]  compactor_tail;
    reg [8:0]  compactor_low;
    reg        compactor_wraps;
    reg [8:0]  compactor_first_hole;
    reg [8:0]  compactor_old;
    reg [8:0]  compactor_skip;
    reg [8:0]  compactor_tail_target;
    reg [2:0]  compactor_cooldown;
    reg [9:0]  move_occupied, sample_occupied;
    reg [8:0]  sample_tail;
    reg [8:0]  move_tail;
    reg        move_wraps;
    reg [8:0]  move_tail_target;
    reg [2:0]  compactor_age;

    // Old position of the move being prepared, for the select stage
    reg        record_move;
    reg [8:0]  record_new;
    reg [7:0]  record_group;
    reg [2:0]  record_octet;
    reg [2:0]  record_bit;

    reg        commit_valid, commit_found, commit_all;
    reg [2:0]  commit_context;
    reg [8:0]  commit_head;

    reg        issue_valid, issue_probe, issue_hole, issue_pre;
    reg [2:0]  issue_context;
    reg [8:0]  issue_start;
    reg [12:0] issue_id;
    reg [4:0]  issue_gen;

    // A request is taken into a register in an even cycle and issued in the
    // next, so no issue decision waits for the request ports. Ready leaves a
    // register. It needs room for every header in flight in the result and
    // event queues, counted one cycle old, which the margin of the limit
    // allows for.
    reg request_ready;
    always @(posedge clk) begin
        request_ready <= odd_cycle & running
                       & ({1'b0, headers_in_engine} + overflow_event_count <= 6'd11);
        if (reset_copy[0])
            request_ready <= 1'b0;
    end

    assign match_req_ready = request_ready;
    wire   take            = match_req_valid & request_ready;

    reg        request_valid;
    reg [12:0] request_id;
    reg [4:0]  request_gen;
    reg [2:0]  request_context;
    reg [15:0] request_source, request_tag;

    always @(posedge clk) begin
        request_valid <= take;
        if (!odd_request) begin
            request_id      <= match_req_id;
            request_gen     <= match_req_gen;
            request_context <= match_req_context;
            request_source  <= match_req_source;
            request_tag     <= match_req_tag;
        end
        if (reset_copy[0])
            request_valid <= 1'b0;
    end

    wire accept = request_valid;

    // Next context for the compactor, those with a post waiting for room
    // first. The choice is pipelined over four registers; a ring that grew
    // since is only compacted less, and the head does not move while the
    // compactor is idle.
    reg [CONTEXTS-1:0] need, urgent;
    reg                choice_found, choice_valid;
    reg [2:0]          choice_context, choice_selected;
    reg                choice_head_live;
    reg [8:0]          choice_head, choice_head_next;
    reg [9:0]          choice_occupied;
    reg [8:0]          choice_tail;
    reg                choice_wraps_hole, choice_wraps_live;
    reg                choice_ready, ready_head_live;
    reg [2:0]          ready_context;
    reg [8:0]          ready_head, ready_tail;
    reg [9:0]          ready_occupied;

    // Rotating priority from a pointer
    function [3:0] rotate_first(input [7:0] request, input [2:0] pointer);
        reg [7:0] upper;
        integer   i;
        begin
            upper        = request & ~((8'd1 << pointer) - 8'd1);
            rotate_first = 4'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (request[i])
                    rotate_first = {1'b1, i[2:0]};
            for (i = 7; i >= 0; i = i - 1)
                if (upper[i])
                    rotate_first = {1'b1, i[2:0]};
        end
    endfunction

    wire [3:0] urgent_first = rotate_first(urgent, compactor_pointer);
    wire [3:0] need_first   = rotate_first(need, compactor_pointer);

    integer n;
    always @(posedge clk) begin
        for (n = 0; n < CONTEXTS; n = n + 1) begin
            need[n]   <= (occupied[n] != live[n]);
            urgent[n] <= (occupied[n] != live[n]) & (occupied[n] == 10'd512)
                       & (queue_count[n] != 5'd0);
        end

        choice_found    <= need_first[3];
        choice_selected <= urgent_first[3] ? urgent_first[2:0] : need_first[2:0];

        choice_ready    <= choice_found;
        ready_context   <= choice_selected;
        ready_head_live <= head_live[choice_selected];
        ready_head      <= head[choice_selected];
        ready_occupied  <= occupied[choice_selected];
        ready_tail      <= head[choice_selected] + occupied[choice_selected][8:0];

        // All bounds of one choice come from the same sample
        choice_valid      <= choice_ready;
        choice_context    <= ready_context;
        choice_head_live  <= ready_head_live;
        choice_head       <= ready_head;
        choice_head_next  <= ready_head + 1'b1;
        choice_occupied   <= ready_occupied;
        choice_tail       <= ready_tail;
        choice_wraps_hole <= (ready_head != 9'd511) & (ready_head >= ready_tail);
        choice_wraps_live <= ready_head > ready_tail;
    end

    // Probes take slots that no request takes
    wire slot_free  = odd_cycle & running & ~accept & compactor_enable;
    wire probe_new  = slot_free & (compactor_state == COMPACTOR_IDLE)
                    & (compactor_cooldown == 3'd0) & choice_valid;
    wire probe_move = slot_free & (compactor_state == COMPACTOR_MOVE_READY)
                    & (compactor_cooldown == 3'd0);
    wire probe      = probe_new | probe_move;

    wire [2:0] probe_context = probe_move ? compactor_context : choice_context;
    wire       probe_hole    = probe_new & choice_head_live;
    wire [8:0] probe_start   = probe_move ? compactor_first_hole : choice_head;

    // Scans issued after a move's live probe and before its commit read the
    // old position; a pick of it is translated to the new one
    wire scan_pre = (compactor_age == 3'd2 || compactor_age == 3'd4)
                  & (compactor_context == request_context);

    // A commit lands at the edge this issue's rows are first read
    wire       commit_here = commit_valid & (commit_context == request_context);
    wire [8:0] scan_start  = commit_here ? commit_head : head[request_context];

    always @(posedge clk) begin
        issue_valid   <= accept | probe;
        issue_probe   <= probe;
        issue_hole    <= probe_hole;
        issue_pre     <= accept & scan_pre;
        issue_context <= probe ? probe_context : request_context;
        issue_start   <= probe ? probe_start : scan_start;
        issue_id      <= request_id;
        issue_gen     <= request_gen;
        if (reset_copy[0])
            issue_valid <= 1'b0;
    end

    // ========================================================================
    // Pipeline registers
    // ========================================================================

    reg        stage1_valid, stage1_probe, stage1_hole, stage1_pre;
    reg [2:0]  stage1_context;
    reg [12:0] stage1_id;
    reg [4:0]  stage1_gen;

    reg        stage2_valid, stage2_probe, stage2_hole, stage2_pre;
    reg [2:0]  stage2_context;
    reg [12:0] stage2_id;
    reg [4:0]  stage2_gen;

    reg        stage3_valid, stage3_probe, stage3_hole, stage3_pre;
    reg [2:0]  stage3_context;
    reg [12:0] stage3_id;
    reg [4:0]  stage3_gen;

    reg        pick_valid, pick_probe, pick_hole;
    reg [2:0]  pick_context;
    reg [12:0] pick_id;
    reg [4:0]  pick_gen;

    always @(posedge clk) begin
        stage1_valid   <= issue_valid;
        stage1_probe   <= issue_probe;
        stage1_hole    <= issue_hole;
        stage1_pre     <= issue_pre;
        stage1_context <= issue_context;
        stage1_id      <= issue_id;
        stage1_gen     <= issue_gen;

        stage2_valid   <= stage1_valid;
        stage2_probe   <= stage1_probe;
        stage2_hole    <= stage1_hole;
        stage2_pre     <= stage1_pre;
        stage2_context <= stage1_context;
        stage2_id      <= stage1_id;
        stage2_gen     <= stage1_gen;

        stage3_valid   <= stage2_valid;
        stage3_probe   <= stage2_probe;
        stage3_hole    <= stage2_hole;
        stage3_pre     <= stage2_pre;
        stage3_context <= stage2_context;
        stage3_id      <= stage2_id;
        stage3_gen     <= stage2_gen;

        if (odd_cycle) begin
            pick_valid   <= stage3_valid;
            pick_probe   <= stage3_probe;
            pick_hole    <= stage3_hole;
            pick_context <= stage3_context;
            pick_id      <= stage3_id;
            pick_gen     <= stage3_gen;
        end

        if (reset_copy[0]) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            pick_valid   <= 1'b0;
        end
    end

    // ========================================================================
    // Key banks and ordered select
    // ========================================================================

    wire [255:0] match_all, match_all_previous;
    wire [15:0]  hit_high, hit_low;

    reg  [3:0]   next_write_row;
    reg  [31:0]  next_write_key;
    reg  [2:0]   next_write_flags;
    reg  [7:0]   next_write_bank;
    reg          next_key_enable;
    reg          next_flag_enable;
    reg          next_old_enable;

    match_key_array keys (
        .clk                 (clk),
        .read_odd            (odd_keys),
        .read_request        (accept),
        .read_request_context(request_context),
        .read_probe_context  ((compactor_state == COMPACTOR_MOVE_READY) ? compactor_context
                                                                        : choice_context),
        .read_issue_context  (issue_context),
        .header_load_early   (~odd_keys),
        .header_source       (request_source),
        .header_tag          (request_tag),
        .header_force        (probe),
        .header_hole         (probe_hole),
        .hit_high            (hit_high),
        .hit_low             (hit_low),
        .match_all           (match_all),
        .match_all_previous  (match_all_previous),
        .write_row           (next_write_row),
        .write_key           (next_write_key),
        .write_flags         (next_write_flags),
        .write_bank          (next_write_bank),
        .write_key_enable    (next_key_enable),
        .write_flag_enable   (next_flag_enable),
        .write_old_bank      (compactor_old[7:0]),
        .write_old_enable    (next_old_enable),
        .write_old_half      (compactor_old[8]),
        .write_all_flags     (~running)
    );

    wire         select_found;
    wire [8:0]   select_position;
    wire [15:0]  select_high_hot, select_low_hot;
    wire         select_record;
    wire         at_or_above_low, below_tail, at_skip, half_less_one, half_less_two;

    match_select select (
        .clk               (clk),
        .vector_all        ({match_all, match_all_previous}),
        .start             (issue_start),
        .load              (odd_select),
        .lines_enable      (stage3_valid & ~stage3_probe & stage1_valid
                            & (stage1_context == stage3_context)),
        .record_enable     (stage3_valid & ~stage3_probe & stage3_pre & record_move
                            & (compactor_context == stage3_context)),
        .record_group      (record_group),
        .record_octet      (record_octet),
        .record_bit        (record_bit),
        .range_low         (compactor_low),
        .range_tail        (compactor_tail),
        .range_skip        (compactor_skip),
        .found             (select_found),
        .position          (select_position),
        .position_high_hot (select_high_hot),
        .position_low_hot  (select_low_hot),
        .picked_record     (select_record),
        .at_or_above_low   (at_or_above_low),
        .below_tail        (below_tail),
        .at_skip           (at_skip),
        .half_less_one     (half_less_one),
        .half_less_two     (half_less_two)
    );

    // ========================================================================
    // Pick stage, even cycles
    // ========================================================================

    wire [8:0] pick_position = select_record ? record_new : select_position;
    wire       pick_active   = pick_valid & ~odd_cycle;
    wire       scan_hit      = pick_active & ~pick_probe & select_found;
    wire       scan_miss     = pick_active & ~pick_probe & ~select_found;

    // The pick masks a scan reading its rows now, until its clear is written.
    // That scan is issued at the edge the pick is loaded, so whether both are
    // scans of one context is registered then from the issue's inputs, and
    // the lines to the banks take only the row half and the translation.
    reg        pick_mask;
    reg [15:0] record_high_hot, record_low_hot;

    wire       issue_next         = accept | probe;
    wire [2:0] issue_context_next = probe ? probe_context : request_context;

    always @(posedge clk) begin
        if (odd_cycle)
            pick_mask <= stage3_valid & ~stage3_probe & issue_next
                       & (issue_context_next == stage3_context);
        if (reset_copy[0])
            pick_mask <= 1'b0;
    end

    wire pick_row_high = select_record ? record_new[8] : select_position[8];
    wire mask_enable   = pick_mask & select_found & (pick_row_high == odd_pick);

    assign hit_high = {16{mask_enable}} & (select_record ? record_high_hot : select_high_hot);
    assign hit_low  = select_record ? record_low_hot : select_low_hot;

    // Overflow ring state
    reg [6:0] overflow_capacity [0:CONTEXTS-1];
    reg [5:0] overflow_take     [0:CONTEXTS-1];
    reg [5:0] overflow_fill     [0:CONTEXTS-1];
    reg [6:0] overflow_count    [0:CONTEXTS-1];

    wire overflow_take_now = scan_miss & (overflow_count[pick_context] != 7'd0);
    wire overflow_drop_now = scan_miss & (overflow_count[pick_context] == 7'd0);

    // ========================================================================
    // Compactor decisions
    // ========================================================================

    reg [RECORD_BITS-1:0] move_buffer;

    // Picks of the last two slots, which a hole probe saw as live, each kept
    // as the position after it, so the hole check compares the probe's pick
    // as registered
    reg        recent_valid  [0:1];
    reg [11:0] recent_after  [0:1];

    wire decide  = pick_active & pick_probe;

    // Probe result in the range of interest: after the head for a hole probe
    // or an advance, after the first hole for a move. The select compares the
    // pick with the bounds.
    wire in_range = select_found & (compactor_full
                  | (compactor_wraps ? (at_or_above_low | below_tail)
                                     : (at_or_above_low & below_tail)));

    // Hole probe: the receive before the first hole is the one to move
    wire [8:0] hole_old    = select_position - 1'b1;
    wire       hole_recent = (recent_valid[0] & (recent_after[0] == {compactor_context, select_position}))
                           | (recent_valid[1] & (recent_after[1] == {compactor_context, select_position}));
    wire       hole_usable = head_live[compactor_context] & in_range & ~hole_recent;

    // Live probe: the last hole before the next live receive is the target.
    // Old and new positions 256 apart would share a flag RAM, so the target
    // then steps back one hole.
    wire [8:0] position_less_one = select_position - 9'd1;
    wire [8:0] position_less_two = select_position - 9'd2;
    wire [8:0] target_found = at_skip ? position_less_two : position_less_one;
    wire [8:0] move_target  = in_range ? target_found : compactor_tail_target;

    // Row half of the target, from the select's registered flags only, for
    // the row write copies across the key array
    wire       move_half    = in_range ? (at_skip ? half_less_two : half_less_one)
                                       : compactor_tail_target[8];

    // The scan issued now reads before the commit and could pick the old
    // position too late to be translated, so the move waits. The scan's key
    // is compared as it enters the issue register. The receive to move is
    // loaded only at even edges, so that compare still holds at the decision.
    reg move_key_match;
    always @(posedge clk)
        move_key_match <= (move_buffer[R_SOURCE_WC] | (request_source == move_buffer[R_SOURCE +: 16]))
                        & (move_buffer[R_TAG_WC]    | (request_tag    == move_buffer[R_TAG +: 16]));

    wire move_conflict = issue_valid & ~issue_probe & (issue_context == compactor_context)
                       & move_key_match;

    wire do_advance = decide & ~pick_hole & compactor_advance;
    wire do_move    = decide & ~pick_hole & ~compactor_advance & ~compactor_removed
                    & ~move_conflict;

    always @(posedge clk) begin
        // Receive to move, read in odd cycles while a move is prepared and
        // shown three cycles later
        if (!odd_cycle && (compactor_state == COMPACTOR_MOVE_READY
                           || compactor_state == COMPACTOR_LIVE_PROBE))
            move_buffer <= descriptor_read_data;

        if (!odd_cycle) begin
            recent_valid[1] <= recent_valid[0];
            recent_after[1] <= recent_after[0];
            recent_valid[0] <= scan_hit;
            recent_after[0] <= {pick_context, pick_position + 9'd1};
        end

        // New operation: ring range as the probe reads it
        if (probe_new) begin
            compactor_state    <= probe_hole ? COMPACTOR_HOLE_PROBE : COMPACTOR_LIVE_PROBE;
            compactor_context  <= choice_context;
            compactor_pointer  <= choice_context + 1'b1;
            compactor_advance  <= ~probe_hole;
            compactor_head     <= choice_head;
            compactor_occupied <= choice_occupied;
            compactor_tail     <= choice_tail;
            compactor_full     <= ~probe_hole & (choice_occupied == 10'd512);
            compactor_low      <= probe_hole ? choice_head_next : choice_head;
            compactor_wraps    <= probe_hole ? choice_wraps_hole : choice_wraps_live;
        end else if (probe_move) begin
            compactor_state       <= COMPACTOR_LIVE_PROBE;
            compactor_occupied    <= move_occupied;
            compactor_tail        <= move_tail;
            compactor_full        <= 1'b0;
            compactor_low         <= compactor_first_hole + 1'b1;
            compactor_wraps       <= move_wraps;
            compactor_tail_target <= move_tail_target;
        end else if (decide && pick_hole) begin
            compactor_state      <= hole_usable ? COMPACTOR_MOVE_READY : COMPACTOR_IDLE;
            compactor_first_hole <= select_position;
            compactor_old        <= hole_old;
            compactor_skip       <= select_position + 9'd256;
            record_group         <= 8'd1 << hole_old[8:6];
            record_octet         <= hole_old[5:3];
            record_bit           <= hole_old[2:0];
        end else if (decide)
            compactor_state <= COMPACTOR_IDLE;

        // Bounds of a move probe, all from one occupancy sample, ready
        // three cycles after the hole probe
        sample_occupied  <= occupied[compactor_context];
        sample_tail      <= compactor_head + occupied[compactor_context][8:0];
        move_occupied    <= sample_occupied;
        move_tail        <= sample_tail;
        move_wraps       <= (compactor_first_hole != 9'd511) & (compactor_first_hole >= sample_tail);
        move_tail_target <= (sample_tail == compactor_skip) ? sample_tail - 9'd2
                                                            : sample_tail - 9'd1;

        // A pick of the receive to move cancels the move
        if (decide && pick_hole)
            compactor_removed <= 1'b0;
        else if (scan_hit && pick_context == compactor_context && pick_position == compactor_old)
            compactor_removed <= 1'b1;

        // Ages 2 and 4 mark the cycles before the two pre-move scan slots
        if (probe_move)
            compactor_age <= 3'd1;
        else if (compactor_age != 3'd0)
            compactor_age <= (compactor_age == 3'd5) ? 3'd0 : compactor_age + 1'b1;

        // After a commit the choice pipeline needs four cycles to see the
        // new head; a move probe waits three for its bounds
        if (decide && !pick_hole)
            compactor_cooldown <= 3'd4;
        else if (decide && hole_usable)
            compactor_cooldown <= 3'd4;
        else if (compactor_cooldown != 3'd0)
            compactor_cooldown <= compactor_cooldown - 1'b1;

        // Move record and ring update, applied at the next even edge
        commit_valid <= do_advance | (do_move & (compactor_old == compactor_head));
        if (decide && !pick_hole) begin
            commit_context <= compactor_context;
            commit_found   <= do_move | in_range;
            commit_all     <= do_advance & ~in_range;
            commit_head    <= do_move ? move_target : in_range ? select_position : compactor_tail;
            record_move     <= do_move;
            record_new      <= move_target;
            record_high_hot <= 16'd1 << move_target[7:4];
            record_low_hot  <= 16'd1 << move_target[3:0];
        end

        if (reset_copy[0]) begin
            compactor_state    <= COMPACTOR_IDLE;
            compactor_pointer  <= 3'd0;
            compactor_age      <= 3'd0;
            compactor_cooldown <= 3'd0;
            commit_valid       <= 1'b0;
            record_move        <= 1'b0;
            recent_valid[0]    <= 1'b0;
            recent_valid[1]    <= 1'b0;
        end
    end

    // Positions the commit moves the head forward by
    wire [9:0] commit_distance = commit_all ? compactor_occupied
                                            : {1'b0, commit_head - compactor_head};

    // ========================================================================
    // Post queues
    // ========================================================================

    // One LUT RAM bank of 16 posts per context, each addressed by its own
    // pointers, so only the post choice selects between banks. A post is
    // registered as it arrives, so the port drives no bank write enable.
    localparam QUEUE_DEPTH = 16;

    reg                    arrival_valid;
    reg  [2:0]             arrival_context;
    reg  [CONTEXTS-1:0]    arrival_hot;
    reg  [RECORD_BITS-1:0] arrival_record;
    reg  [3:0]             queue_write [0:CONTEXTS-1];
    reg  [3:0]             queue_read  [0:CONTEXTS-1];
    wire [RECORD_BITS-1:0] queue_head  [0:CONTEXTS-1];
    wire [CONTEXTS-1:0]    queue_push;
    wire [4:0]             queue_next  [0:CONTEXTS-1];
    reg  [CONTEXTS-1:0]    queue_room;

    always @(posedge clk) begin
        arrival_valid   <= post_valid & running;
        arrival_context <= post_context;
        arrival_hot     <= {CONTEXTS{post_valid & running}} & (8'd1 << post_context);
        arrival_record  <= {post_source, post_tag, post_source_wildcard, post_tag_wildcard,
                            post_address, post_length, post_cookie};
        if (reset_copy[1]) begin
            arrival_valid <= 1'b0;
            arrival_hot   <= {CONTEXTS{1'b0}};
        end
    end

    // Post taken from its queue by the post processor below
    wire      post_take;
    reg [2:0] post_choice;

    // Room in each queue is registered from its next level, so a bank's
    // write enable is an and of two registers
    wire queue_drop = |(arrival_hot & ~queue_room);
    assign post_ready = running;

    genvar b;
    generate
        for (b = 0; b < CONTEXTS; b = b + 1) begin : queues
            reg [RECORD_BITS-1:0] queue_ram [0:QUEUE_DEPTH-1];

            assign queue_push[b] = arrival_hot[b] & queue_room[b];
            assign queue_next[b] = queue_count[b] + queue_push[b] - (post_take && post_choice == b);

            always @(posedge clk)
                if (queue_push[b])
                    queue_ram[queue_write[b]] <= arrival_record;

            assign queue_head[b] = queue_ram[queue_read[b]];
        end
    endgenerate

    // ========================================================================
    // Post processor, one post every four cycles
    // ========================================================================

    // A context is chosen in one odd cycle and its post written in the next,
    // so the ring counters are settled before every choice. One post in four
    // cycles (18.75 M/s) is above the host link's 14.3 M/s, also for a
    // single context.
    reg       post_step;
    reg [2:0] post_pointer;
    reg       post_chosen;
    reg [CONTEXTS-1:0] post_choice_hot;
    reg [8:0] post_tail;
    reg       post_commit_valid;
    reg [2:0] post_commit_context;

    wire refusal_full;

    // Candidates one cycle old; the write cycle checks its context again
    reg [CONTEXTS-1:0] post_candidate;
    integer m;
    always @(posedge clk)
        for (m = 0; m < CONTEXTS; m = m + 1)
            post_candidate[m] <= (queue_count[m] != 5'd0)
                               & ((live[m] == 10'd512) | (occupied[m] != 10'd512));

    wire [3:0] post_first = rotate_first(post_candidate, post_pointer);

    // Checks of the chosen context and its record, registered in the cycle
    // between choice and write. A scan hit in that cycle is the only change
    // to the ring counters at its edge. The refusal queue only drains then,
    // so its level is at worst one cycle pessimistic.
    reg                   post_queued, post_live_full, post_room, refusal_room;
    reg [RECORD_BITS-1:0] post_record;

    // Head of the chosen queue, an and-or over the banks
    reg [RECORD_BITS-1:0] queue_chosen;
    integer h;
    always @* begin
        queue_chosen = {RECORD_BITS{1'b0}};
        for (h = 0; h < CONTEXTS; h = h + 1)
            queue_chosen = queue_chosen | (queue_head[h] & {RECORD_BITS{post_choice_hot[h]}});
    end

    always @(posedge clk) begin
        post_queued    <= (queue_count[post_choice] != 5'd0);
        post_live_full <= (live[post_choice] == 10'd512)
                        & ~(scan_hit & (pick_context == post_choice));
        post_room      <= (occupied[post_choice] != 10'd512);
        refusal_room   <= ~refusal_full;
        post_record    <= queue_chosen;
    end

    wire post_ready_now = running & odd_cycle & post_step & post_chosen & post_queued;
    wire post_refuse    = post_ready_now & post_live_full & refusal_room;
    wire post_enter     = post_ready_now & post_room;
    assign post_take    = post_refuse | post_enter;

    always @(posedge clk) begin
        if (odd_cycle)
            post_step <= ~post_step;
        if (odd_cycle && !post_step) begin
            post_chosen     <= post_first[3];
            post_choice     <= post_first[2:0];
            post_choice_hot <= 8'd1 << post_first[2:0];
            if (post_first[3])
                post_pointer <= post_first[2:0] + 1'b1;
        end
        post_tail <= head[post_choice] + occupied[post_choice][8:0];
        post_commit_valid   <= post_enter;
        post_commit_context <= post_choice;
        if (reset_copy[1]) begin
            post_step         <= 1'b0;
            post_chosen       <= 1'b0;
            post_commit_valid <= 1'b0;
            post_pointer      <= 3'd0;
        end
    end

    integer q;
    always @(posedge clk) begin
        for (q = 0; q < CONTEXTS; q = q + 1) begin
            if (queue_push[q])
                queue_write[q] <= queue_write[q] + 1'b1;
            if (post_take && post_choice == q)
                queue_read[q] <= queue_read[q] + 1'b1;
            queue_count[q] <= queue_next[q];
            queue_room[q]  <= queue_next[q] != QUEUE_DEPTH;
            if (reset_copy[1]) begin
                queue_write[q] <= 4'd0;
                queue_read[q]  <= 4'd0;
                queue_count[q] <= 5'd0;
                queue_room[q]  <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Ring state updates
    // ========================================================================

    integer c;
    always @(posedge clk) begin
        for (c = 0; c < CONTEXTS; c = c + 1) begin
            live[c] <= live[c] + (post_commit_valid && post_commit_context == c)
                               - (scan_hit && pick_context == c);

            // A compactor commit lands at an even edge, a post at an odd one

            if (commit_valid && commit_context == c) begin
                head[c]      <= commit_head;
                occupied[c]  <= occupied[c] - commit_distance;
                head_live[c] <= commit_found | (occupied[c] != commit_distance);
            end else begin
                occupied[c] <= occupied[c] + (post_commit_valid && post_commit_context == c);
                if (scan_hit && pick_context == c && pick_position == head[c])
                    head_live[c] <= 1'b0;
                else if (post_commit_valid && post_commit_context == c && occupied[c] == 10'd0)
                    head_live[c] <= 1'b1;
            end

            if (reset_copy[1]) begin
                head[c]      <= 9'd0;
                occupied[c]  <= 10'd0;
                live[c]      <= 10'd0;
                head_live[c] <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Key bank writes
    // ========================================================================

    always @* begin
        next_write_row   = 4'd0;
        next_write_key   = 32'd0;
        next_write_flags = 3'd0;
        next_write_bank  = 8'd0;
        next_key_enable  = 1'b0;
        next_flag_enable = 1'b0;
        next_old_enable  = 1'b0;

        if (!running)
            next_write_row = init_row[3:0];
        else if (!odd_cycle) begin
            if (scan_hit) begin
                next_write_row   = {pick_context, pick_position[8]};
                next_write_bank  = pick_position[7:0];
                next_flag_enable = 1'b1;
            end else begin
                next_write_row   = {compactor_context, move_half};
                next_write_key   = {move_buffer[R_SOURCE +: 16], move_buffer[R_TAG +: 16]};
                next_write_flags = {1'b1, move_buffer[R_SOURCE_WC], move_buffer[R_TAG_WC]};
                next_write_bank  = move_target[7:0];
                next_key_enable  = do_move;
                next_flag_enable = do_move;
                next_old_enable  = do_move;
            end
        end else begin
            next_write_row   = {post_choice, post_tail[8]};
            next_write_key   = {post_record[R_SOURCE +: 16], post_record[R_TAG +: 16]};
            next_write_flags = {1'b1, post_record[R_SOURCE_WC], post_record[R_TAG_WC]};
            next_write_bank  = post_tail[7:0];
            next_key_enable  = post_enter;
            next_flag_enable = post_enter;
        end
    end

    // ========================================================================
    // Receive records in EBR
    // ========================================================================

    reg                   descriptor_write_enable;
    reg [11:0]            descriptor_write_address;
    reg [RECORD_BITS-1:0] descriptor_write_data;

    always @(posedge clk) begin
        descriptor_write_enable <= running & (odd_write ? post_enter : do_move);
        if (odd_write) begin
            descriptor_write_address <= {post_choice, post_tail};
            descriptor_write_data    <= post_record;
        end else begin
            descriptor_write_address <= {compactor_context, move_target};
            descriptor_write_data    <= move_buffer;
        end
    end

    // Odd cycles read the receive the compactor moves, even cycles the pick
    wire [11:0] descriptor_read_address = odd_read ? {compactor_context, compactor_old}
                                                    : {pick_context, pick_position};

    match_descriptor_ram #(.WIDTH(RECORD_BITS)) descriptors (
        .clk           (clk),
        .write_enable  (descriptor_write_enable),
        .write_address (descriptor_write_address),
        .write_data    (descriptor_write_data),
        .read_address  (descriptor_read_address),
        .read_data     (descriptor_read_data)
    );

    // ========================================================================
    // Overflow rings
    // ========================================================================

    reg [47:14] overflow_ram [0:511];
    reg [47:14] overflow_read_data;

    wire [2:0] capacity_context = reg_address[8:6];
    wire       capacity_write   = reg_valid & reg_write & (reg_address[15:9] == 7'h10)
                                & (reg_address[5:2] == 4'h3);
    wire [6:0] capacity_value   = (reg_wdata > 32'd64) ? 7'd64 : reg_wdata[6:0];

    wire ovf_full   = overflow_count[ovf_ret_context] == overflow_capacity[ovf_ret_context];
    wire ovf_accept = ovf_ret_valid & running & ~ovf_full;
    wire ovf_refuse = ovf_ret_valid & running & ovf_full;
    assign ovf_ret_ready = running;

    // The RAM's write and read each take one register stage, as the
    // descriptors do, so a slot returned after a take is written after the
    // take's read. Its data pins drive only the register after it.
    reg         overflow_write_enable;
    reg [8:0]   overflow_write_address;
    reg [47:14] overflow_write_data;
    reg [8:0]   overflow_read_address;
    reg [47:14] overflow_read_latched;

    always @(posedge clk) begin
        overflow_write_enable  <= ovf_accept;
        overflow_write_address <= {ovf_ret_context, overflow_fill[ovf_ret_context]};
        overflow_write_data    <= ovf_ret_address;
        overflow_read_address  <= {pick_context, overflow_take[pick_context]};
        if (reset_copy[2])
            overflow_write_enable <= 1'b0;
    end

    always @(posedge clk)
        if (overflow_write_enable)
            overflow_ram[overflow_write_address] <= overflow_write_data;

    always @(posedge clk) begin
        overflow_read_latched <= overflow_ram[overflow_read_address];
        overflow_read_data    <= overflow_read_latched;
    end

    integer v;
    always @(posedge clk) begin
        for (v = 0; v < CONTEXTS; v = v + 1) begin
            if (capacity_write && capacity_context == v) begin
                overflow_capacity[v] <= capacity_value;
                overflow_take[v]     <= 6'd0;
                overflow_fill[v]     <= 6'd0;
                overflow_count[v]    <= 7'd0;
            end else begin
                if (overflow_take_now && pick_context == v)
                    overflow_take[v] <= (overflow_take[v] + 1'b1 == overflow_capacity[v])
                                      ? 6'd0 : overflow_take[v] + 1'b1;
                if (ovf_accept && ovf_ret_context == v)
                    overflow_fill[v] <= (overflow_fill[v] + 1'b1 == overflow_capacity[v])
                                      ? 6'd0 : overflow_fill[v] + 1'b1;
                overflow_count[v] <= overflow_count[v]
                                   + (ovf_accept && ovf_ret_context == v)
                                   - (overflow_take_now && pick_context == v);
            end
            if (reset_copy[2]) begin
                overflow_capacity[v] <= 7'd0;
                overflow_take[v]     <= 6'd0;
                overflow_fill[v]     <= 6'd0;
                overflow_count[v]    <= 7'd0;
            end
        end
    end

    // ========================================================================
    // Results
    // ========================================================================

    // The pick's record shows three cycles after the pick, so its result
    // waits in three registers
    reg        result_valid [0:2];
    reg [1:0]  result_kind  [0:2];
    reg [12:0] result_id    [0:2];
    reg [4:0]  result_gen   [0:2];
    reg [5:0]  result_slot  [0:2];

    integer r;
    always @(posedge clk) begin
        result_valid[0] <= scan_hit | scan_miss;
        result_kind[0]  <= scan_hit ? KIND_MATCHED
                         : overflow_take_now ? KIND_UNEXPECTED : KIND_DROPPED;
        result_id[0]    <= pick_id;
        result_gen[0]   <= pick_gen;
        result_slot[0]  <= overflow_take[pick_context];
        for (r = 1; r < 3; r = r + 1) begin
            result_valid[r] <= result_valid[r - 1];
            result_kind[r]  <= result_kind[r - 1];
            result_id[r]    <= result_id[r - 1];
            result_gen[r]   <= result_gen[r - 1];
            result_slot[r]  <= result_slot[r - 1];
        end
        if (reset_copy[2]) begin
            result_valid[0] <= 1'b0;
            result_valid[1] <= 1'b0;
            result_valid[2] <= 1'b0;
        end
    end

    reg [47:0] result_address;
    reg [14:0] result_length;
    reg [15:0] result_cookie;
    always @* begin
        case (result_kind[2])
            KIND_MATCHED: begin
                result_address = descriptor_read_data[R_ADDRESS +: 48];
                result_length  = descriptor_read_data[R_LENGTH +: 15];
                result_cookie  = descriptor_read_data[R_COOKIE +: 16];
            end
            KIND_UNEXPECTED: begin
                result_address = {overflow_read_data, 14'd0};
                result_length  = 15'd16384;
                result_cookie  = {10'd0, result_slot[2]};
            end
            default: begin
                result_address = 48'd0;
                result_length  = 15'd0;
                result_cookie  = 16'd0;
            end
        endcase
    end

    wire        result_push = result_valid[2];
    wire [98:0] result_data = {result_id[2], result_gen[2], result_kind[2], result_address,
                               result_length, result_cookie};

    // Results wait in LUT RAM behind an output register. A result that finds
    // the queue empty goes straight to the register, so the queue adds no
    // cycle.
    wire        result_empty;
    wire [98:0] result_head;
    reg         result_out_valid;
    reg  [98:0] result_out;

    wire result_load   = ~result_out_valid | match_res_ready;
    wire result_bypass = result_load & result_empty & result_push;
    wire result_pop    = result_out_valid & match_res_ready;

    match_fifo #(.WIDTH(99), .DEPTH_LOG2(4)) result_fifo (
        .clk       (clk),
        .reset     (reset_copy[2]),
        .push      (result_push & ~result_bypass),
        .push_data (result_data),
        .pop       (result_load & ~result_empty),
        .head      (result_head),
        .empty     (result_empty),
        .count     ()
    );

    always @(posedge clk) begin
        if (result_load) begin
            result_out_valid <= ~result_empty | result_push;
            result_out       <= result_empty ? result_data : result_head;
        end
        if (reset_copy[2])
            result_out_valid <= 1'b0;
    end

    assign match_res_valid   = result_out_valid;
    assign match_res_id      = result_out[98:86];
    assign match_res_gen     = result_out[85:81];
    assign match_res_kind    = result_out[80:79];
    assign match_res_address = result_out[78:31];
    assign match_res_length  = result_out[30:16];
    assign match_res_cookie  = result_out[15:0];

    always @(posedge clk) begin
        headers_in_engine <= headers_in_engine + take - result_pop;
        if (reset_copy[2])
            headers_in_engine <= 5'd0;
    end

    // ========================================================================
    // Events to the host queue
    // ========================================================================

    wire        overflow_event_empty;
    wire [15:0] overflow_event_head;
    wire        refusal_empty;
    wire [18:0] refusal_head;
    wire [3:0]  refusal_count;
    reg  [4:0]  credit_pending [0:CONTEXTS-1];
    reg         link_was_up;

    assign refusal_full = (refusal_count >= 4'd7);

    wire event_load = ~event_valid | event_ready;

    reg       credit_found;
    reg [2:0] credit_context;
    integer   e;
    always @* begin
        credit_found   = 1'b0;
        credit_context = 3'd0;
        for (e = CONTEXTS - 1; e >= 0; e = e - 1)
            if (credit_pending[e] != 5'd0) begin
                credit_found   = 1'b1;
                credit_context = e;
            end
    end

    wire send_overflow = event_load & ~overflow_event_empty;
    wire send_refusal  = event_load & overflow_event_empty & ~refusal_empty;
    wire send_credit   = event_load & overflow_event_empty & refusal_empty & credit_found;

    match_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) overflow_events (
        .clk       (clk),
        .reset     (reset_copy[3]),
        .push      (overflow_drop_now),
        .push_data ({pick_context, pick_id}),
        .pop       (send_overflow),
        .head      (overflow_event_head),
        .empty     (overflow_event_empty),
        .count     (overflow_event_count)
    );

    match_fifo #(.WIDTH(19), .DEPTH_LOG2(3)) refusals (
        .clk       (clk),
        .reset     (reset_copy[3]),
        .push      (post_refuse),
        .push_data ({post_choice, post_record[R_COOKIE +: 16]}),
        .pop       (send_refusal),
        .head      (refusal_head),
        .empty     (refusal_empty),
        .count     (refusal_count)
    );

    always @(posedge clk) begin
        if (event_load) begin
            event_valid   <= send_overflow | send_refusal | send_credit;
            event_kind    <= send_overflow ? EVENT_OVERFLOW_EMPTY
                           : send_refusal  ? EVENT_REFUSED : EVENT_CREDIT;
            event_context <= send_overflow ? overflow_event_head[15:13]
                           : send_refusal  ? refusal_head[18:16] : credit_context;
            event_cookie  <= send_refusal ? refusal_head[15:0] : 16'd0;
            event_id      <= send_overflow ? overflow_event_head[12:0] : 13'd0;
            event_count   <= send_credit ? {3'd0, credit_pending[credit_context]} : 8'd0;
        end
        if (reset_copy[3])
            event_valid <= 1'b0;
    end

    // Credits return when a post leaves its queue, and in full when the host
    // link comes up, because the host drops its credits while the link is
    // down. The grant counts the queue as it stands after that cycle, so a
    // post leaving in it is returned by the grant. The three grants are
    // formed from the count alone and chosen by the push and the take, to
    // keep the post choice out of a second carry chain.
    integer k;
    always @(posedge clk) begin
        link_was_up <= host_link_up;
        for (k = 0; k < CONTEXTS; k = k + 1) begin
            if (host_link_up && !link_was_up)
                credit_pending[k] <= queue_push[k] == (post_take && post_choice == k) ? QUEUE_DEPTH - queue_count[k]
                                   : queue_push[k] ? QUEUE_DEPTH - 5'd1 - queue_count[k]
                                   : QUEUE_DEPTH + 5'd1 - queue_count[k];
            else
                credit_pending[k] <= ((send_credit && credit_context == k) ? 5'd0 : credit_pending[k])
                                   + (post_take && post_choice == k);
            if (reset_copy[3])
                credit_pending[k] <= 5'd0;
        end
        if (reset_copy[3])
            link_was_up <= 1'b0;
    end

    // ========================================================================
    // Registers and counters
    // ========================================================================

    wire [2:0] read_context = reg_address[8:6];
    wire [8:0] read_tail    = head[read_context] + occupied[read_context][8:0];

    always @(posedge clk) begin
        reg_rvalid <= reg_valid & ~reg_write & (reg_address[15:12] == 4'h2);
        reg_rdata  <= 32'd0;
        if (reg_address[15:9] == 7'h10)
            case (reg_address[5:2])
                4'h0: reg_rdata <= {22'd0, live[read_context]};
                4'h1: reg_rdata <= {27'd0, queue_count[read_context]};
                4'h2: reg_rdata <= {7'd0, read_tail, 7'd0, head[read_context]};
                4'h3: reg_rdata <= {25'd0, overflow_capacity[read_context]};
                4'h4: reg_rdata <= {25'd0, overflow_count[read_context]};
                4'h5: reg_rdata <= {10'd0, overflow_fill[read_context], 10'd0,
                                    overflow_take[read_context]};
                default: ;
            endcase
        else if (reg_address[15:2] == 14'h0880)
            reg_rdata <= {31'd0, compactor_enable};
        else if (reg_address[15:2] == 14'h0881)
            reg_rdata <= {27'd0, headers_in_engine};

        if (reg_valid && reg_write && reg_address[15:2] == 14'h0880)
            compactor_enable <= reg_wdata[0];

        if (reset_copy[3]) begin
            reg_rvalid       <= 1'b0;
            compactor_enable <= 1'b1;
        end
    end

    always @(posedge clk) begin
        count_pulse <= 64'd0;
        if (post_enter)
            count_pulse[8 * post_choice + COUNT_ACCEPTED] <= 1'b1;
        if (post_refuse)
            count_pulse[8 * post_choice + COUNT_REFUSED] <= 1'b1;
        if (queue_drop)
            count_pulse[8 * arrival_context + COUNT_NO_CREDIT] <= 1'b1;
        if (scan_hit)
            count_pulse[8 * pick_context + COUNT_MATCHED] <= 1'b1;
        if (overflow_take_now)
            count_pulse[8 * pick_context + COUNT_UNEXPECTED] <= 1'b1;
        if (overflow_drop_now)
            count_pulse[8 * pick_context + COUNT_OVERFLOW_EMPTY] <= 1'b1;
        if (ovf_refuse)
            count_pulse[8 * ovf_ret_context + COUNT_RETURN_REFUSED] <= 1'b1;
        if (reset_copy[3])
            count_pulse <= 64'd0;
    end

endmodule
