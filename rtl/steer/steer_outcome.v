// ----------------------------------------------------------------------------
// steer_outcome.v  Steering-table outcome from the entry summary
// ----------------------------------------------------------------------------

module steer_outcome (
    input  wire [6:0]   kind,
    input  wire         malformed,
    input  wire [3:0]   result_kind,
    input  wire         ok,
    input  wire         cancel,
    input  wire         uncorrectable,
    input  wire         slot_available,
    input  wire         equal,
    input  wire         newer,
    input  wire         marked,
    input  wire         agrees,
    input  wire         parks_zero,
    input  wire [5:0]   state,
    input  wire         expired,
    output reg  [22:0]  decision,
    output wire         passes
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

    // Kind, result and state arrive one-hot
    wire header   = kind[KIND_HEADER];
    wire data     = kind[KIND_DATA];
    wire replay   = kind[KIND_REPLAY];
    wire match    = kind[KIND_RESULT];
    wire park     = kind[KIND_PARK];
    wire expiry   = kind[KIND_TIMER];
    wire inspect  = kind[KIND_INSPECT];

    wire free      = state[FREE];
    wire unmatched = state[UNMATCHED];
    wire matching  = state[MATCHING];
    wire matched   = state[MATCHED];
    wire done      = state[DONE];
    wire timed_out = state[TIMED_OUT];
    wire is_open   = unmatched || matching || matched;

    // ========================================================================
    // Outcome, one-hot
    // ========================================================================

    // Each outcome is one product of the conditions of the outcome table, so
    // the decision is two LUT levels deep. A FREE entry counts as newer.
    wire packet   = (header || data) && !uncorrectable && !malformed;
    wire fresh    = newer || free;
    wire blocked  = is_open || (timed_out && !parks_zero);
    wire same     = packet && !fresh && equal && agrees;
    wire replayed = replay && !uncorrectable && !malformed && !free;
    wire result   = match && !uncorrectable && matching && equal;
    wire parked   = park && !uncorrectable && (is_open || timed_out) && equal && !parks_zero;
    wire expires  = expiry && !cancel && !uncorrectable;

    always @(*) begin
        decision = 23'd0;

        decision[OPEN_AND_MATCH] = packet && header && fresh && !blocked;
        decision[OPEN_AND_PARK]  = packet && data && fresh && !blocked && slot_available;
        decision[PARK_FULL]      = packet && data && !slot_available &&
                                   ((fresh && !blocked) || (same && unmatched && !marked));
        decision[PROTOCOL_ERROR] = ((header || data || replay) && !uncorrectable && malformed) ||
                                   (packet && fresh && blocked) || (packet && !fresh && equal && !agrees);
        decision[STRAGGLER]      = packet && !fresh && !equal;
        decision[MATCH]          = same && header && unmatched;
        decision[DUPLICATE]      = same && ((unmatched && data && marked) || (matched && (header || marked)));
        decision[PARK]           = same && unmatched && data && !marked && slot_available;
        decision[HOLD]           = same && matching;
        decision[STRAGGLER_DONE] = same && (done || timed_out);
        decision[WRITE]          = (same && matched && data && !marked) ||
                                   (replayed && equal && matched && agrees);
        decision[REPLAY_DROPPED] = replayed && (!equal || timed_out);
        decision[EXPIRED_RESULT] = result && expired;
        decision[MATCHED_RESULT] = result && !expired && result_kind[RESULT_MATCHED];
        decision[UNEXPECTED]     = result && !expired && result_kind[RESULT_UNEXPECTED];
        decision[OVERFLOW_EMPTY] = result && !expired && result_kind[RESULT_DROPPED];
        decision[PARK_DONE]      = parked && ok;
        decision[PARK_LOST]      = parked && !ok;
        decision[TIMEOUT]        = expires && (unmatched || matched);
        decision[MARK_EXPIRED]   = expires && matching && !expired;
        decision[INSPECT]        = inspect;
        decision[UNCORRECTABLE]  = uncorrectable && (header || data || replay || match || park || (expiry && !cancel));
        decision[IGNORED]        = (replay && !uncorrectable && !malformed &&
                                    (free || (equal && !timed_out && !(matched && agrees)))) ||
                                   (match && !uncorrectable && (!matching || !equal || (!expired && result_kind[3]))) ||
                                   (park && !uncorrectable && !((is_open || timed_out) && equal && !parks_zero)) ||
                                   (expiry && (cancel || (!uncorrectable && !unmatched && !matched &&
                                                          !(matching && !expired))));
    end

    // An inspection and a cancelled expiry leave the RAM word as it was
    // read, so they write nothing back and hand its error on.
    assign passes = inspect || (expiry && cancel);

endmodule
