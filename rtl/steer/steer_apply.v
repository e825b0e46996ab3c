// ----------------------------------------------------------------------------
// steer_apply.v  Steering-table entry update from a registered outcome
// ----------------------------------------------------------------------------

module steer_apply (
    input  wire [2:0]   kind,
    input  wire [4:0]   gen,
    input  wire [5:0]   index,
    input  wire [6:0]   count,
    input  wire [2:0]   packet_context,
    input  wire [8:0]   payload_length,
    input  wire [1:0]   result,
    input  wire [47:0]  address,
    input  wire [15:0]  cookie,
    input  wire [15:0]  tag,
    input  wire [15:0]  source,
    input  wire [14:0]  result_limit,
    input  wire [14:0]  result_write_limit,
    input  wire         result_cut,
    input  wire [9:0]   result_write,
    input  wire [22:0]  decision,
    input  wire [2:0]   state_next,
    input  wire         expired_next,
    input  wire         parks_zero,
    input  wire         parks_one,
    input  wire         last,
    input  wire [13:0]  slot,
    input  wire [134:0] entry,
    input  wire [63:0]  bitmap,
    input  wire [31:0]  source_tag,
    input  wire         source_tag_error,
    input  wire [8:0]   start,
    input  wire [8:0]   start_time,
    output reg  [134:0] entry_next,
    output reg  [63:0]  bitmap_next,
    output reg  [31:0]  source_tag_next,
    output reg  [8:0]   start_next,
    output reg  [13:0]  actions,
    output reg  [8:0]   host_length,
    output reg  [4:0]   status,
    output reg  [14:0]  chain
);

    // ========================================================================
    // Encodings
    // ========================================================================

    localparam [2:0] KIND_REPLAY = 3'd2;

    localparam [2:0] UNMATCHED = 3'd1,
                     MATCHED   = 3'd3,
                     TIMED_OUT = 3'd5;

    localparam [1:0] RESULT_UNEXPECTED = 2'd1,
                     RESULT_DROPPED    = 2'd2;

    localparam OPEN_AND_MATCH = 0,
               MATCH          = 1,
               HOLD           = 2,
               OPEN_AND_PARK  = 3,
               PARK           = 4,
               WRITE          = 6,
               DUPLICATE      = 7,
               STRAGGLER      = 8,
               STRAGGLER_DONE = 9,
               MATCHED_RESULT = 12,
               UNEXPECTED     = 13,
               OVERFLOW_EMPTY = 14,
               EXPIRED_RESULT = 15,
               PARK_DONE      = 16,
               PARK_LOST      = 17,
               TIMEOUT        = 18,
               MARK_EXPIRED   = 19,
               UNCORRECTABLE  = 21;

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
    // Entry fields and outcome groups
    // ========================================================================

    wire [2:0]  state       = entry[2:0];
    wire [14:0] limit       = entry[76:62];
    wire [6:0]  received    = entry[106:100];
    wire        chain_valid = entry[121];
    wire [5:0]  parks       = entry[127:122];
    wire [5:0]  parked      = entry[134:129];
    wire        port_ack    = kind != KIND_REPLAY;
    wire        dropped     = result == RESULT_DROPPED;
    wire        unexpected  = result == RESULT_UNEXPECTED;

    wire opens      = decision[OPEN_AND_MATCH] || decision[OPEN_AND_PARK];
    wire clears     = opens || decision[UNCORRECTABLE];
    wire parks_slot = decision[OPEN_AND_PARK] || decision[PARK];
    wire matched    = decision[MATCHED_RESULT] || decision[UNEXPECTED];
    wire results    = matched || decision[EXPIRED_RESULT];
    wire expires    = decision[EXPIRED_RESULT] || decision[TIMEOUT];
    wire park_done  = decision[PARK_DONE] || decision[PARK_LOST];
    wire writes     = decision[WRITE];
    wire zeroes     = decision[EXPIRED_RESULT] && dropped;

    // Last park done of a message
    wire final_park = park_done && parks_one;

    // Write length, min(P, limit - 256 i) when positive
    wire [15:0] room      = {1'b0, limit} - {2'b00, index, 8'd0};
    wire        room_none = room[15] || room == 16'd0;
    wire        room_cut  = {7'd0, payload_length} > room;
    wire [9:0]  write_cut = room_none ? {payload_length != 9'd0, 9'd0}
                          : room_cut  ? {1'b1, room[8:0]} : {1'b0, payload_length};

    // ========================================================================
    // Entry, bitmap, source and tag
    // ========================================================================

    reg chain_clear;

    always @(*) begin
        chain_clear = (expires && parks_zero) ||
                      (matched && !last && chain_valid && parks_zero) ||
                      (final_park && ((chain_valid && state == MATCHED) || state == TIMED_OUT));

        entry_next          = clears ? 135'd0 : entry;
        entry_next[2:0]     = state_next;
        entry_next[11]      = expired_next;
        entry_next[128]     = !clears && (entry[128] || source_tag_error);

        if (opens) begin
            entry_next[7:3]   = gen;
            entry_next[10:8]  = packet_context;
            entry_next[99:93] = count;
        end

        if (results) begin
            entry_next[12]    = unexpected;
            entry_next[13]    = result_cut && !zeroes;
            entry_next[61:14] = zeroes ? 48'd0 : address;
            entry_next[76:62] = zeroes ? 15'd0 : matched ? result_write_limit : result_limit;
            entry_next[92:77] = zeroes ? 16'd0 : cookie;
        end

        if (writes)
            entry_next[106:100] = received + 7'd1;
        else if (matched)
            entry_next[106:100] = 7'd1;

        if (parks_slot) begin
            entry_next[120:107] = slot;
            entry_next[121]     = 1'b1;
        end else if (chain_clear)
            entry_next[121]     = 1'b0;

        if (decision[OPEN_AND_PARK])
            entry_next[127:122] = 6'd1;
        else if (decision[PARK])
            entry_next[127:122] = parks + 6'd1;
        else if (park_done)
            entry_next[127:122] = parks - 6'd1;

        // Packets parked since the entry opened, at most 63
        if (decision[OPEN_AND_PARK])
            entry_next[134:129] = 6'd1;
        else if (decision[PARK])
            entry_next[134:129] = parked + 6'd1;

        // First packet time
        start_next = opens ? start_time : start;

        // Bitmap
        bitmap_next = decision[UNCORRECTABLE] ? 64'd0 : bitmap;
        if (opens)
            bitmap_next = 64'd1 << index;
        else if (decision[PARK] || writes)
            bitmap_next[index] = 1'b1;
        if (decision[MATCH])
            bitmap_next[0] = 1'b1;
        if (decision[OVERFLOW_EMPTY])
            bitmap_next[0] = 1'b0;

        // Source and tag
        source_tag_next = clears ? 32'd0 : source_tag;
        if (opens)
            source_tag_next[31:16] = source;
        if (results)
            source_tag_next[15:0] = zeroes ? 16'd0 : tag;
    end

    // ========================================================================
    // Actions, write length, completion status
    // ========================================================================

    always @(*) begin
        actions = 14'd0;

        actions[ACTION_ACK]         = decision[OPEN_AND_PARK] || decision[PARK] || decision[DUPLICATE] ||
                                      decision[STRAGGLER] || decision[STRAGGLER_DONE] ||
                                      (writes && port_ack) || (results && !dropped);
        actions[ACTION_DONE]        = ((writes || matched) && last) ||
                                      ((decision[STRAGGLER_DONE] || expires) && parks_zero) ||
                                      (final_park && state == TIMED_OUT);
        actions[ACTION_DONE_BOTH]   = (writes && last && !port_ack) || expires ||
                                      (final_park && state == TIMED_OUT);
        actions[ACTION_WRITE]       = writes || matched;
        actions[ACTION_PARK]        = parks_slot;
        actions[ACTION_HOLD]        = decision[HOLD];
        actions[ACTION_MATCH]       = decision[OPEN_AND_MATCH] || decision[MATCH];
        actions[ACTION_COMPLETION]  = ((writes || matched) && last) || expires;
        actions[ACTION_REPLAY]      = (matched && !last && chain_valid && parks_zero) ||
                                      (final_park && chain_valid && state == MATCHED);
        actions[ACTION_TIMER_START] = opens;
        actions[ACTION_TIMER_STOP]  = ((writes || matched) && last) || decision[TIMEOUT] ||
                                      decision[MARK_EXPIRED] || decision[UNCORRECTABLE];
        actions[ACTION_RELEASE]     = chain_valid && ((expires && parks_zero) || (final_park && state == TIMED_OUT));
        actions[ACTION_OVERFLOW]    = decision[OVERFLOW_EMPTY];
        actions[ACTION_TRUNCATED]   = (writes && write_cut[9]) || (matched && result_write[9]);

        host_length = writes ? write_cut[8:0] : matched ? result_write[8:0] : 9'd0;

        status = 5'd0;
        if ((writes || matched) && last)
            status = {3'b100, writes ? {entry[12], entry[13]} : {unexpected, result_cut}};
        else if (decision[EXPIRED_RESULT])
            status = dropped ? 5'b01100 : {3'b010, unexpected, result_cut};
        else if (decision[TIMEOUT])
            status = state == UNMATCHED ? 5'b01100 : {3'b010, entry[12], entry[13]};

        chain = decision[OPEN_AND_PARK] ? 15'd0 : {chain_valid, entry[120:107]};
    end

endmodule
