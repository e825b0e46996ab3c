// ----------------------------------------------------------------------------
// steer_effects.v  Next state and effects from a registered outcome
// ----------------------------------------------------------------------------

module steer_effects (
    input  wire [22:0]  decision,
    input  wire [5:0]   state,
    input  wire         expired,
    input  wire         last,
    output reg  [5:0]   state_next,
    output reg          expired_next,
    output reg  [6:0]   effects,
    output reg          timer
);

    localparam FREE      = 0,
               UNMATCHED = 1,
               MATCHING  = 2,
               MATCHED   = 3,
               DONE      = 4,
               TIMED_OUT = 5;

    localparam OPEN_AND_MATCH = 0,
               MATCH          = 1,
               OPEN_AND_PARK  = 3,
               PARK           = 4,
               WRITE          = 6,
               MATCHED_RESULT = 12,
               UNEXPECTED     = 13,
               OVERFLOW_EMPTY = 14,
               EXPIRED_RESULT = 15,
               PARK_DONE      = 16,
               PARK_LOST      = 17,
               TIMEOUT        = 18,
               MARK_EXPIRED   = 19,
               UNCORRECTABLE  = 21;

    localparam EFFECT_FREE  = 0,
               EFFECT_OPEN  = 1,
               EFFECT_PARK  = 2,
               EFFECT_DONE  = 3,
               EFFECT_SET   = 4,
               EFFECT_CLEAR = 5,
               EFFECT_WROTE = 6;

    wire opens  = decision[OPEN_AND_MATCH] || decision[OPEN_AND_PARK];
    wire writes = decision[WRITE] || decision[MATCHED_RESULT] || decision[UNEXPECTED];
    wire frees  = decision[UNCORRECTABLE];

    always @(*) begin
        state_next            = 6'd0;
        state_next[FREE]      = frees || (state[FREE] && !opens);
        state_next[UNMATCHED] = decision[OPEN_AND_PARK] || decision[OVERFLOW_EMPTY] ||
                                (state[UNMATCHED] && !decision[MATCH] && !decision[TIMEOUT] && !frees);
        state_next[MATCHING]  = decision[OPEN_AND_MATCH] || decision[MATCH] ||
                                (state[MATCHING] && !decision[EXPIRED_RESULT] && !writes &&
                                 !decision[OVERFLOW_EMPTY] && !frees);
        state_next[MATCHED]   = (writes && !last) ||
                                (state[MATCHED] && !decision[WRITE] && !decision[TIMEOUT] && !frees);
        state_next[DONE]      = (writes && last) || (state[DONE] && !opens && !frees);
        state_next[TIMED_OUT] = decision[EXPIRED_RESULT] || decision[TIMEOUT] ||
                                (state[TIMED_OUT] && !opens && !frees);

        expired_next = decision[MARK_EXPIRED] || (expired && !opens && !frees);
        timer        = opens || (writes && last) || decision[TIMEOUT] || decision[MARK_EXPIRED] || frees;

        effects               = 7'd0;
        effects[EFFECT_FREE]  = frees;
        effects[EFFECT_OPEN]  = opens;
        effects[EFFECT_PARK]  = decision[OPEN_AND_PARK] || decision[PARK];
        effects[EFFECT_DONE]  = decision[PARK_DONE] || decision[PARK_LOST];
        effects[EFFECT_SET]   = decision[MATCH] || decision[PARK] || decision[WRITE];
        effects[EFFECT_CLEAR] = decision[OVERFLOW_EMPTY];
        effects[EFFECT_WROTE] = writes;
    end

endmodule
