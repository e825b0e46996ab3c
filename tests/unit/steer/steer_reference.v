// ----------------------------------------------------------------------------
// steer_reference.v  Sequential reference of the steering outcomes
// ----------------------------------------------------------------------------

module steer_reference (
    input  wire [2:0]   kind,
    input  wire [4:0]   gen,
    input  wire [5:0]   index,
    input  wire [6:0]   count,
    input  wire [2:0]   packet_context,
    input  wire [8:0]   payload_length,
    input  wire         malformed,
    input  wire [1:0]   result,
    input  wire [47:0]  address,
    input  wire [14:0]  result_length,
    input  wire [15:0]  cookie,
    input  wire [14:0]  message_length,
    input  wire [15:0]  tag,
    input  wire [15:0]  source,
    input  wire         ok,
    input  wire         cancel,
    input  wire         uncorrectable,
    input  wire         slot_available,
    input  wire [13:0]  slot,
    input  wire [134:0] entry,
    input  wire [63:0]  bitmap,
    input  wire [31:0]  source_tag,
    output reg  [134:0] entry_next,
    output reg  [63:0]  bitmap_next,
    output reg  [31:0]  source_tag_next,
    output reg  [4:0]   outcome,
    output reg  [13:0]  actions,
    output reg  [8:0]   host_length,
    output reg  [4:0]   status,
    output reg  [14:0]  chain
);

    // ========================================================================
    // Encodings
    // ========================================================================

    localparam [2:0] KIND_HEADER  = 3'd0,
                     KIND_DATA    = 3'd1,
                     KIND_REPLAY  = 3'd2,
                     KIND_RESULT  = 3'd3,
                     KIND_PARK    = 3'd4,
                     KIND_TIMER   = 3'd5,
                     KIND_INSPECT = 3'd6;

    localparam [2:0] FREE      = 3'd0,
                     UNMATCHED = 3'd1,
                     MATCHING  = 3'd2,
                     MATCHED   = 3'd3,
                     DONE      = 3'd4,
                     TIMED_OUT = 3'd5;

    localparam [1:0] RESULT_MATCHED    = 2'd0,
                     RESULT_UNEXPECTED = 2'd1,
                     RESULT_DROPPED    = 2'd2;

    localparam [4:0] OPEN_AND_MATCH   = 5'd0,
                     MATCH            = 5'd1,
                     HOLD             = 5'd2,
                     OPEN_AND_PARK    = 5'd3,
                     PARK             = 5'd4,
                     PARK_FULL        = 5'd5,
                     WRITE            = 5'd6,
                     DUPLICATE        = 5'd7,
                     STRAGGLER        = 5'd8,
                     STRAGGLER_DONE   = 5'd9,
                     PROTOCOL_ERROR   = 5'd10,
                     REPLAY_DROPPED   = 5'd11,
                     MATCHED_RESULT   = 5'd12,
                     UNEXPECTED       = 5'd13,
                     OVERFLOW_EMPTY   = 5'd14,
                     EXPIRED_RESULT   = 5'd15,
                     PARK_DONE        = 5'd16,
                     PARK_LOST        = 5'd17,
                     TIMEOUT          = 5'd18,
                     MARK_EXPIRED     = 5'd19,
                     INSPECT          = 5'd20,
                     UNCORRECTABLE    = 5'd21,
                     IGNORED          = 5'd22;

    localparam ACTION_ACK         = 0,
               ACTION_DONE        = 1,
               ACTION_DONE_BOTH   = 2,
               ACTION_WRITE       = 3,
               ACTION_PARK        = 4,
               ACTION_HOLD        = 5,
               ACTION_MATCH       = 6,
               ACTION_COMPLETION  = 7,
               ACTION_REPLAY      = 8,
               ACTION_TIMER_START = 9,
               ACTION_TIMER_STOP  = 10,
               ACTION_RELEASE     = 11,
               ACTION_OVERFLOW    = 12,
               ACTION_TRUNCATED   = 13;

    // ========================================================================
    // Entry fields
    // ========================================================================

    wire [2:0]  state       = entry[2:0];
    wire [4:0]  entry_gen   = entry[7:3];
    wire [2:0]  entry_context = entry[10:8];
    wire        expired     = entry[11];
    wire [14:0] limit       = entry[76:62];
    wire [6:0]  entry_count = entry[99:93];
    wire [6:0]  received    = entry[106:100];
    wire [13:0] chain_head  = entry[120:107];
    wire        chain_valid = entry[121];
    wire [5:0]  parks       = entry[127:122];

    // Relation to the entry, from the entry itself
    wire [4:0]  difference = gen - entry_gen;
    wire        equal      = state != FREE && difference == 5'd0;
    wire        newer      = state == FREE || (difference != 5'd0 && !difference[4]);
    wire        marked     = bitmap[index];
    wire        agrees     = packet_context == entry_context && count == entry_count;
    wire        parks_zero = parks == 6'd0;
    wire        parks_one  = parks == 6'd1;
    wire        last       = received + 7'd1 == entry_count;
    wire        is_open    = state == UNMATCHED || state == MATCHING || state == MATCHED;
    wire        port_ack   = kind != KIND_REPLAY;

    // Write length, min(P, limit - 256 i) when positive
    function [9:0] cut_length(input [14:0] write_limit, input [5:0] write_index, input [8:0] length);
        reg [15:0] room;
        begin
            room = {1'b0, write_limit} - {2'b00, write_index, 8'd0};
            if (room[15] || room == 16'd0)
                cut_length = {length != 9'd0, 9'd0};
            else if ({7'd0, length} > room)
                cut_length = {1'b1, room[8:0]};
            else
                cut_length = {1'b0, length};
        end
    endfunction

    // Result fields
    wire [14:0] result_limit = message_length < result_length ? message_length : result_length;
    wire        result_cut   = message_length > result_length;
    wire [14:0] capped_limit = result_limit > 15'd16384 ? 15'd16384 : result_limit;

    // ========================================================================
    // Outcome
    // ========================================================================

    reg [9:0] cut;

    always @(*) begin
        entry_next      = entry;
        bitmap_next     = bitmap;
        source_tag_next = source_tag;
        outcome         = IGNORED;
        actions         = 14'd0;
        host_length     = 9'd0;
        status          = 5'd0;
        chain           = {chain_valid, chain_head};
        cut             = 10'd0;

        case (kind)

        // Header and data packets
        KIND_HEADER, KIND_DATA: begin
            if (uncorrectable)
                outcome = UNCORRECTABLE;
            else if (malformed)
                outcome = PROTOCOL_ERROR;
            else if (newer) begin
                if (is_open || (state == TIMED_OUT && !parks_zero))
                    outcome = PROTOCOL_ERROR;
                else if (kind == KIND_HEADER)
                    outcome = OPEN_AND_MATCH;
                else if (slot_available)
                    outcome = OPEN_AND_PARK;
                else
                    outcome = PARK_FULL;
            end else if (!equal)
                outcome = STRAGGLER;
            else if (!agrees)
                outcome = PROTOCOL_ERROR;
            else
                case (state)
                    UNMATCHED: outcome = kind == KIND_HEADER ? MATCH
                                       : marked ? DUPLICATE : slot_available ? PARK : PARK_FULL;
                    MATCHING:  outcome = HOLD;
                    MATCHED:   outcome = kind == KIND_HEADER || marked ? DUPLICATE : WRITE;
                    default:   outcome = STRAGGLER_DONE;
                endcase
        end

        // Replayed packets, tested against their slot and not the bitmap
        KIND_REPLAY: begin
            if (uncorrectable)
                outcome = UNCORRECTABLE;
            else if (malformed)
                outcome = PROTOCOL_ERROR;
            else if (state == FREE)
                outcome = IGNORED;
            else if (!equal || state == TIMED_OUT)
                outcome = REPLAY_DROPPED;
            else if (state == MATCHED && agrees)
                outcome = WRITE;
            else
                outcome = IGNORED;
        end

        // Match result
        KIND_RESULT: begin
            if (uncorrectable)
                outcome = UNCORRECTABLE;
            else if (state != MATCHING || !equal)
                outcome = IGNORED;
            else if (expired)
                outcome = EXPIRED_RESULT;
            else
                case (result)
                    RESULT_MATCHED:    outcome = MATCHED_RESULT;
                    RESULT_UNEXPECTED: outcome = UNEXPECTED;
                    RESULT_DROPPED:    outcome = OVERFLOW_EMPTY;
                    default:           outcome = IGNORED;
                endcase
        end

        // Park done
        KIND_PARK: begin
            if (uncorrectable)
                outcome = UNCORRECTABLE;
            else if ((is_open || state == TIMED_OUT) && equal && !parks_zero)
                outcome = ok ? PARK_DONE : PARK_LOST;
            else
                outcome = IGNORED;
        end

        // Timer expiry
        KIND_TIMER: begin
            if (cancel)
                outcome = IGNORED;
            else if (uncorrectable)
                outcome = UNCORRECTABLE;
            else if (state == UNMATCHED || state == MATCHED)
                outcome = TIMEOUT;
            else if (state == MATCHING && !expired)
                outcome = MARK_EXPIRED;
            else
                outcome = IGNORED;
        end

        default:
            outcome = INSPECT;

        endcase

        // --------------------------------------------------------------------
        // Effects
        // --------------------------------------------------------------------

        case (outcome)

        OPEN_AND_MATCH, OPEN_AND_PARK: begin
            entry_next          = 135'd0;
            entry_next[2:0]     = outcome == OPEN_AND_MATCH ? MATCHING : UNMATCHED;
            entry_next[7:3]     = gen;
            entry_next[10:8]    = packet_context;
            entry_next[99:93]   = count;
            bitmap_next         = 64'd1 << index;
            source_tag_next     = {source, 16'd0};
            actions[ACTION_TIMER_START] = 1'b1;
            if (outcome == OPEN_AND_MATCH)
                actions[ACTION_MATCH] = 1'b1;
            else begin
                entry_next[120:107] = slot;
                entry_next[121]     = 1'b1;
                entry_next[127:122] = 6'd1;
                entry_next[134:129] = 6'd1;
                chain               = 15'd0;
                actions[ACTION_PARK] = 1'b1;
                actions[ACTION_ACK]  = 1'b1;
            end
        end

        MATCH: begin
            entry_next[2:0]       = MATCHING;
            bitmap_next[0]        = 1'b1;
            actions[ACTION_MATCH] = 1'b1;
        end

        HOLD:
            actions[ACTION_HOLD] = 1'b1;

        PARK: begin
            bitmap_next[index]   = 1'b1;
            entry_next[120:107]  = slot;
            entry_next[121]      = 1'b1;
            entry_next[127:122]  = parks + 6'd1;
            entry_next[134:129]  = entry[134:129] + 6'd1;
            actions[ACTION_PARK] = 1'b1;
            actions[ACTION_ACK]  = 1'b1;
        end

        WRITE: begin
            bitmap_next[index]     = 1'b1;
            entry_next[106:100]    = received + 7'd1;
            cut                    = cut_length(limit, index, payload_length);
            host_length            = cut[8:0];
            actions[ACTION_WRITE]  = 1'b1;
            actions[ACTION_TRUNCATED] = cut[9];
            actions[ACTION_ACK]    = port_ack;
            if (last) begin
                entry_next[2:0] = DONE;
                status          = {1'b1, 1'b0, 1'b0, entry[12], entry[13]};
                actions[ACTION_COMPLETION] = 1'b1;
                actions[ACTION_DONE]       = 1'b1;
                actions[ACTION_DONE_BOTH]  = !port_ack;
                actions[ACTION_TIMER_STOP] = 1'b1;
            end
        end

        DUPLICATE, STRAGGLER:
            actions[ACTION_ACK] = 1'b1;

        STRAGGLER_DONE: begin
            actions[ACTION_ACK]  = 1'b1;
            actions[ACTION_DONE] = parks_zero;
        end

        MATCHED_RESULT, UNEXPECTED, EXPIRED_RESULT: begin
            entry_next[61:14]   = address;
            entry_next[76:62]   = outcome == UNEXPECTED ? capped_limit : result_limit;
            entry_next[92:77]   = cookie;
            entry_next[12]      = result == RESULT_UNEXPECTED;
            entry_next[13]      = result_cut;
            source_tag_next[15:0] = tag;
            actions[ACTION_ACK] = result != RESULT_DROPPED;
            if (outcome == EXPIRED_RESULT) begin
                entry_next[2:0] = TIMED_OUT;
                if (result == RESULT_DROPPED) begin
                    entry_next[61:14] = 48'd0;
                    entry_next[76:62] = 15'd0;
                    entry_next[92:77] = 16'd0;
                    entry_next[13:12] = 2'b00;
                    source_tag_next[15:0] = 16'd0;
                    status = 5'b01100;
                end else
                    status = {1'b0, 1'b1, 1'b0, result == RESULT_UNEXPECTED, result_cut};
                actions[ACTION_COMPLETION] = 1'b1;
                actions[ACTION_DONE]       = parks_zero;
                actions[ACTION_DONE_BOTH]  = 1'b1;
                actions[ACTION_RELEASE]    = parks_zero && chain_valid;
                if (parks_zero)
                    entry_next[121] = 1'b0;
            end else begin
                entry_next[2:0]     = MATCHED;
                entry_next[106:100] = 7'd1;
                cut                 = cut_length(entry_next[76:62], 6'd0, payload_length);
                host_length         = cut[8:0];
                actions[ACTION_WRITE]     = 1'b1;
                actions[ACTION_TRUNCATED] = cut[9];
                if (last) begin
                    entry_next[2:0] = DONE;
                    status          = {1'b1, 1'b0, 1'b0, result == RESULT_UNEXPECTED, result_cut};
                    actions[ACTION_COMPLETION] = 1'b1;
                    actions[ACTION_DONE]       = 1'b1;
                    actions[ACTION_TIMER_STOP] = 1'b1;
                end else if (chain_valid && parks_zero) begin
                    entry_next[121]        = 1'b0;
                    actions[ACTION_REPLAY] = 1'b1;
                end
            end
        end

        OVERFLOW_EMPTY: begin
            entry_next[2:0]          = UNMATCHED;
            bitmap_next[0]           = 1'b0;
            actions[ACTION_OVERFLOW] = 1'b1;
        end

        PARK_DONE, PARK_LOST: begin
            entry_next[127:122] = parks - 6'd1;
            if (parks_one && chain_valid && state == MATCHED) begin
                entry_next[121]        = 1'b0;
                actions[ACTION_REPLAY] = 1'b1;
            end
            if (parks_one && state == TIMED_OUT) begin
                entry_next[121]           = 1'b0;
                actions[ACTION_RELEASE]   = chain_valid;
                actions[ACTION_DONE]      = 1'b1;
                actions[ACTION_DONE_BOTH] = 1'b1;
            end
        end

        TIMEOUT: begin
            entry_next[2:0] = TIMED_OUT;
            if (state == UNMATCHED)
                status = 5'b01100;
            else
                status = {1'b0, 1'b1, 1'b0, entry[12], entry[13]};
            actions[ACTION_COMPLETION] = 1'b1;
            actions[ACTION_TIMER_STOP] = 1'b1;
            actions[ACTION_DONE]       = parks_zero;
            actions[ACTION_DONE_BOTH]  = 1'b1;
            actions[ACTION_RELEASE]    = parks_zero && chain_valid;
            if (parks_zero)
                entry_next[121] = 1'b0;
        end

        MARK_EXPIRED: begin
            entry_next[11]             = 1'b1;
            actions[ACTION_TIMER_STOP] = 1'b1;
        end

        UNCORRECTABLE: begin
            entry_next                 = 135'd0;
            bitmap_next                = 64'd0;
            source_tag_next            = 32'd0;
            actions[ACTION_TIMER_STOP] = 1'b1;
        end

        default: ;

        endcase
    end

endmodule
