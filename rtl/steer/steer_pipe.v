// ----------------------------------------------------------------------------
// steer_pipe.v  Steering-table read-modify-write pipeline
// ----------------------------------------------------------------------------

module steer_pipe (
    input  wire         core_clk,
    input  wire         core_reset,
    output reg          ready,

    // Operation issue
    input  wire         issue_valid,
    input  wire [2:0]   issue_kind,
    input  wire [12:0]  issue_id,
    input  wire [4:0]   issue_gen,
    input  wire [5:0]   issue_index,
    input  wire [6:0]   issue_count,
    input  wire [2:0]   issue_context,
    input  wire [8:0]   issue_length,
    input  wire [1:0]   issue_port,
    input  wire [4:0]   issue_buffer,
    input  wire [13:0]  issue_slot,
    input  wire         issue_malformed,
    input  wire [1:0]   issue_result,
    input  wire [47:0]  issue_address,
    input  wire [14:0]  issue_result_length,
    input  wire [15:0]  issue_cookie,
    input  wire [14:0]  issue_message_length,
    input  wire [15:0]  issue_tag,
    input  wire [15:0]  issue_source,
    input  wire         issue_ok,

    // Free park slots held by steer, before the write stage takes one
    input  wire [2:0]   slots_held,
    input  wire [13:0]  slot_first,
    input  wire [13:0]  slot_second,

    // Time stamped on a message's first packet, in units of 256 core cycles
    input  wire [8:0]   start_time,

    // Write stage
    output reg          write_valid,
    output reg  [2:0]   write_kind,
    output reg  [12:0]  write_id,
    output reg  [4:0]   write_gen,
    output reg  [5:0]   write_index,
    output reg  [6:0]   write_count,
    output reg  [8:0]   write_payload_length,
    output reg  [1:0]   write_port,
    output reg  [4:0]   write_buffer,
    output reg  [13:0]  write_slot,
    output reg  [15:0]  write_source,
    output reg  [15:0]  write_tag,
    output reg  [2:0]   write_context,
    output reg  [134:0] write_entry,
    output reg  [63:0]  write_bitmap,
    output reg  [31:0]  write_source_tag,
    output reg  [8:0]   write_start,
    output reg  [2:0]   write_state_before,
    output reg  [4:0]   write_outcome,
    output reg  [13:0]  write_actions,
    output reg  [8:0]   write_host_length,
    output reg  [4:0]   write_status,
    output reg  [14:0]  write_chain,
    output reg          write_corrected,
    output reg          write_uncorrectable,
    output reg          write_bitmap_corrected,
    output reg          write_bitmap_uncorrectable,
    output reg          write_source_tag_error,

    // Timer RAM writes of the write stage
    output wire         timer_write,
    output wire [12:0]  timer_write_id,
    output wire         timer_write_active,

    // Expiry cancelled by a timer write after the sweep read
    input  wire         issue_cancel
);

    // ========================================================================
    // Operation record
    // ========================================================================

    localparam KIND_HEADER  = 3'd0,
               KIND_DATA    = 3'd1,
               KIND_REPLAY  = 3'd2,
               KIND_RESULT  = 3'd3,
               KIND_PARK    = 3'd4,
               KIND_TIMER   = 3'd5,
               KIND_INSPECT = 3'd6;

    localparam O_KIND      = 0,
               O_ID        = 3,
               O_GEN       = 16,
               O_INDEX     = 21,
               O_COUNT     = 27,
               O_CONTEXT   = 34,
               O_LENGTH    = 37,
               O_PORT      = 46,
               O_BUFFER    = 48,
               O_SLOT      = 53,
               O_MALFORMED = 67,
               O_RESULT    = 68,
               O_ADDRESS   = 70,
               O_RLENGTH   = 118,
               O_COOKIE    = 133,
               O_MLENGTH   = 149,
               O_TAG       = 164,
               O_SOURCE    = 180,
               O_OK        = 196,
               O_CANCEL    = 197,
               OP_WIDTH    = 198;

    // Effects of an operation that the one behind it needs
    localparam EFFECT_FREE  = 0,
               EFFECT_OPEN  = 1,
               EFFECT_PARK  = 2,
               EFFECT_DONE  = 3,
               EFFECT_SET   = 4,
               EFFECT_CLEAR = 5,
               EFFECT_WROTE = 6;

    localparam ACTION_PARK        = 4,
               ACTION_TIMER_START = 9,
               ACTION_TIMER_STOP  = 10;

    localparam UNCORRECTABLE = 21;
    localparam [2:0] KIND_MISC = 3'd7;

    // State word {first packet time, errors, source and tag, bitmap, entry}.
    // The errors are those of the RAM word {source and tag parity, bitmap
    // double, bitmap single, entry double, entry single}, kept only by an
    // operation that writes nothing back.
    localparam WORD_WIDTH = 9 + 5 + 32 + 64 + 135;
    localparam W_ERRORS   = 231;
    localparam W_START    = 236;

    wire [OP_WIDTH-1:0] issue_op = {issue_cancel, issue_ok, issue_source, issue_tag, issue_message_length,
                                    issue_cookie, issue_result_length, issue_address, issue_result,
                                    issue_malformed, issue_slot, issue_buffer, issue_port, issue_length,
                                    issue_context, issue_count, issue_index, issue_gen, issue_id, issue_kind};

    // ========================================================================
    // Initialization
    // ========================================================================

    // After reset every entry is written as FREE with zero bitmap, source,
    // tag and timer, one per cycle, 8,192 cycles.
    reg  [13:0] clear_address;

    always @(posedge core_clk) begin
        if (core_reset) begin
            clear_address <= 14'd0;
            ready         <= 1'b0;
        end else if (!ready) begin
            clear_address <= clear_address + 14'd1;
            if (clear_address == 14'h1FFF)
                ready <= 1'b1;
        end
    end

    // ========================================================================
    // Stage A, issue and RAM read
    // ========================================================================

    reg                 a_valid;
    reg  [OP_WIDTH-1:0] a_op;

    always @(posedge core_clk) begin
        a_valid <= !core_reset && ready && issue_valid;
        a_op    <= issue_op;
    end

    // A timer write to the operation's ID after the sweep read cancels an
    // expiry, because the timer it saw belongs to an earlier message.
    function [OP_WIDTH-1:0] cancel_check(input [OP_WIDTH-1:0] op);
        begin
            cancel_check           = op;
            cancel_check[O_CANCEL] = op[O_CANCEL] || (timer_write && timer_write_id == op[O_ID +: 13]);
        end
    endfunction

    // RAM writes, stored the cycle after the write stage
    wire [143:0] table_write;
    wire [71:0]  bitmap_write;
    wire [35:0]  source_tag_write;
    wire [8:0]   start_write;
    wire         store_enable;
    wire [12:0]  store_address;

    wire [143:0] table_read;
    wire [71:0]  bitmap_read;
    wire [35:0]  source_tag_read;
    wire [8:0]   start_read;

    // Each array registers the address and write inputs per group of block
    // RAMs and the read data at each block, so the read word arrives in
    // stage C and a write is stored a cycle after the write stage.
    steer_bank #(.SLICES(16), .GROUP(2)) table_ram (
        .clk           (core_clk),
        .read_address  (issue_id),
        .read_data     (table_read),
        .write_clear   (!ready),
        .write_enable  (store_enable),
        .write_address (store_address),
        .write_data    (table_write)
    );

    steer_bank #(.SLICES(8), .GROUP(2)) bitmap_ram (
        .clk           (core_clk),
        .read_address  (issue_id),
        .read_data     (bitmap_read),
        .write_clear   (!ready),
        .write_enable  (store_enable),
        .write_address (store_address),
        .write_data    (bitmap_write)
    );

    steer_bank #(.SLICES(4), .GROUP(2)) source_tag_ram (
        .clk           (core_clk),
        .read_address  (issue_id),
        .read_data     (source_tag_read),
        .write_clear   (!ready),
        .write_enable  (store_enable),
        .write_address (store_address),
        .write_data    (source_tag_write)
    );

    steer_bank #(.SLICES(1), .GROUP(1)) start_ram (
        .clk           (core_clk),
        .read_address  (issue_id),
        .read_data     (start_read),
        .write_clear   (!ready),
        .write_enable  (store_enable),
        .write_address (store_address),
        .write_data    (start_write)
    );

    // ========================================================================
    // Stage B, RAM data
    // ========================================================================

    reg                 b_valid;
    reg  [OP_WIDTH-1:0] b_op;

    always @(posedge core_clk) begin
        b_valid <= !core_reset && a_valid;
        b_op    <= cancel_check(a_op);
    end

    // ========================================================================
    // Stage C, syndromes
    // ========================================================================

    reg                 c_valid;
    reg  [OP_WIDTH-1:0] c_op;

    always @(posedge core_clk) begin
        c_valid <= !core_reset && b_valid;
        c_op    <= cancel_check(b_op);
    end

    wire [143:0] c_table      = table_read;
    wire [71:0]  c_bitmap     = bitmap_read;
    wire [31:0]  c_source_tag = source_tag_read[31:0];

    // Source and tag parity, one bit per byte
    wire c_source_tag_error = (^source_tag_read[31:24] ^ source_tag_read[35]) |
                              (^source_tag_read[23:16] ^ source_tag_read[34]) |
                              (^source_tag_read[15:8]  ^ source_tag_read[33]) |
                              (^source_tag_read[7:0]   ^ source_tag_read[32]);

    wire [8:0] c_entry_expected;
    wire [7:0] c_bitmap_expected;

    secded_encode #(.DATA_WIDTH(135), .CHECK_WIDTH(9)) entry_recompute (
        .data (c_table[134:0]), .check (c_entry_expected)
    );

    secded_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) bitmap_recompute (
        .data (c_bitmap[63:0]), .check (c_bitmap_expected)
    );

    // ========================================================================
    // Stage D, correction
    // ========================================================================

    reg                 d_valid;
    reg  [OP_WIDTH-1:0] d_op;
    reg  [134:0]        d_table;
    reg  [63:0]         d_bitmap;
    reg  [31:0]         d_source_tag;
    reg  [8:0]          d_start;
    reg  [7:0]          d_entry_syndrome;
    reg                 d_entry_parity;
    reg  [6:0]          d_bitmap_syndrome;
    reg                 d_bitmap_parity;
    reg                 d_source_tag_error;

    // Stages ahead, declared for the forwarding compares
    reg                   o_valid;
    reg  [OP_WIDTH-1:0]   o_op;
    reg                   p_valid;
    reg  [OP_WIDTH-1:0]   p_op;
    reg  [12:0]           history_id    [1:3];
    reg  [3:1]            history_valid;
    reg  [WORD_WIDTH-1:0] history_word  [1:5];
    wire [WORD_WIDTH-1:0] write_word;

    // Same ID three to eight operations ahead, as they will stand two cycles
    // on: stage O's operation in the write stage, stage P's in the store
    // stage, and so on.
    wire [12:0] c_id = c_op[O_ID +: 13];
    reg  [5:0]  d_match;

    always @(posedge core_clk) begin
        d_match <= {history_valid[3] && history_id[3] == c_id,
                    history_valid[2] && history_id[2] == c_id,
                    history_valid[1] && history_id[1] == c_id,
                    write_valid      && write_id      == c_id,
                    p_valid          && p_op[O_ID +: 13] == c_id,
                    o_valid          && o_op[O_ID +: 13] == c_id};
    end

    always @(posedge core_clk) begin
        d_valid            <= !core_reset && c_valid;
        d_op               <= cancel_check(c_op);
        d_table            <= c_table[134:0];
        d_bitmap           <= c_bitmap[63:0];
        d_source_tag       <= c_source_tag;
        d_start            <= start_read;
        d_entry_syndrome   <= c_entry_expected[7:0] ^ c_table[142:135];
        d_entry_parity     <= ^c_table;
        d_bitmap_syndrome  <= c_bitmap_expected[6:0] ^ c_bitmap[70:64];
        d_bitmap_parity    <= ^c_bitmap;
        d_source_tag_error <= c_source_tag_error;
    end

    wire [134:0] d_entry_corrected;
    wire [63:0]  d_bitmap_corrected;
    wire         d_entry_single, d_entry_double;
    wire         d_bitmap_single, d_bitmap_double;

    steer_correct #(.DATA_WIDTH(135), .CHECK_WIDTH(9)) entry_correct (
        .data (d_table), .syndrome (d_entry_syndrome), .parity (d_entry_parity),
        .corrected (d_entry_corrected), .single_error (d_entry_single), .double_error (d_entry_double)
    );

    steer_correct #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) bitmap_correct (
        .data (d_bitmap), .syndrome (d_bitmap_syndrome), .parity (d_bitmap_parity),
        .corrected (d_bitmap_corrected), .single_error (d_bitmap_single), .double_error (d_bitmap_double)
    );

    // ========================================================================
    // Stage S, forwarding select and entry summary
    // ========================================================================

    reg                   s_valid;
    reg  [OP_WIDTH-1:0]   s_op;
    reg  [WORD_WIDTH-1:0] s_read;

    always @(posedge core_clk) begin
        s_valid     <= !core_reset && d_valid;
        s_op        <= cancel_check(d_op);
        s_read      <= {d_start, d_source_tag_error, d_bitmap_double, d_bitmap_single,
                        d_entry_double || d_entry_corrected[2:0] > 3'd5, d_entry_single,
                        d_source_tag, d_bitmap_corrected, d_entry_corrected};
    end

    // The word selects of stages S, P and the apply each drive a whole word,
    // so every one is kept in four copies, one per quarter of the word.
    localparam COPIES = 4;
    localparam CHUNK  = (WORD_WIDTH + COPIES - 1) / COPIES;

    wire [WORD_WIDTH-1:0] s_base;
    wire [WORD_WIDTH-1:0] o_base;
    wire [WORD_WIDTH-1:0] p_base;
    wire [WORD_WIDTH-1:0] p_word;
    reg                   o_follow_near;
    wire [12:0]           s_id = s_op[O_ID +: 13];

    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : word_copy
            localparam LOW   = c * CHUNK;
            localparam WIDTH = LOW + CHUNK > WORD_WIDTH ? WORD_WIDTH - LOW : CHUNK;

            reg [5:0]       select;
            reg             forwarded;
            reg             far;
            reg             near;
            reg [WIDTH-1:0] base_o;
            reg [WIDTH-1:0] base_p;

            // Newest first
            (* keep *)
            always @(posedge core_clk) begin
                forwarded <= |d_match;
                select[0] <= d_match[0];
                select[1] <= d_match[1] && !d_match[0];
                select[2] <= d_match[2] && d_match[1:0] == 2'd0;
                select[3] <= d_match[3] && d_match[2:0] == 3'd0;
                select[4] <= d_match[4] && d_match[3:0] == 4'd0;
                select[5] <= d_match[5] && d_match[4:0] == 5'd0;
                far       <= p_valid && p_op[O_ID +: 13] == s_id;
                near      <= o_follow_near;
            end

            // Newest of the words three to eight ahead, else the corrected
            // read. The two operations just ahead are taken in stage O.
            assign s_base[LOW +: WIDTH] = ({WIDTH{select[0]}}  & write_word[LOW +: WIDTH]) |
                                          ({WIDTH{select[1]}}  & history_word[1][LOW +: WIDTH]) |
                                          ({WIDTH{select[2]}}  & history_word[2][LOW +: WIDTH]) |
                                          ({WIDTH{select[3]}}  & history_word[3][LOW +: WIDTH]) |
                                          ({WIDTH{select[4]}}  & history_word[4][LOW +: WIDTH]) |
                                          ({WIDTH{select[5]}}  & history_word[5][LOW +: WIDTH]) |
                                          ({WIDTH{!forwarded}} & s_read[LOW +: WIDTH]);

            // The word after the operation two ahead, now in the write stage
            always @(posedge core_clk) begin
                base_o <= s_base[LOW +: WIDTH];
                base_p <= far ? write_word[LOW +: WIDTH] : base_o;
            end

            assign o_base[LOW +: WIDTH] = base_o;
            assign p_base[LOW +: WIDTH] = base_p;

            // The operation just ahead on the same ID is in the write stage now
            assign p_word[LOW +: WIDTH] = near ? write_word[LOW +: WIDTH] : base_p;
        end
    endgenerate

    // Summary of the base entry as this operation sees it
    wire [4:0]  s_gen         = s_op[O_GEN +: 5];
    wire [5:0]  s_index       = s_op[O_INDEX +: 6];
    wire [2:0]  s_context     = s_op[O_CONTEXT +: 3];
    wire [6:0]  s_count       = s_op[O_COUNT +: 7];
    wire [4:0]  s_difference  = s_gen - s_base[7:3];
    wire        s_free        = s_base[2:0] == 3'd0;
    wire [6:0]  s_received    = s_base[106:100];
    wire [6:0]  s_entry_count = s_base[99:93];
    wire [5:0]  s_parks       = s_base[127:122];
    wire [63:0] s_bitmap      = s_base[198:135];

    // Result fields, from the operation alone, so the limits are formed in
    // stage D and only the write length here
    wire [14:0] d_message_length = d_op[O_MLENGTH +: 15];
    wire [14:0] d_result_length  = d_op[O_RLENGTH +: 15];
    wire [14:0] d_result_limit   = d_message_length < d_result_length ? d_message_length : d_result_length;
    wire [14:0] d_capped_limit   = d_result_limit > 15'd16384 ? 15'd16384 : d_result_limit;
    reg  [14:0] s_result_limit;
    reg  [14:0] s_write_limit;
    reg         s_result_cut;

    always @(posedge core_clk) begin
        s_result_limit <= d_result_limit;
        s_write_limit  <= d_op[O_RESULT +: 2] == 2'd1 ? d_capped_limit : d_result_limit;
        s_result_cut   <= d_message_length > d_result_length;
    end
    wire [8:0]  s_length         = s_op[O_LENGTH +: 9];

    // Bit i of the bitmap, selected with a one-hot index from stage D
    reg  [63:0] s_index_mask;

    always @(posedge core_clk)
        s_index_mask <= 64'd1 << d_op[O_INDEX +: 6];

    // Relations to the two operations ahead, now in stages O and P
    wire [4:0]  s_near_difference = s_gen - o_op[O_GEN +: 5];
    wire [4:0]  s_far_difference  = s_gen - p_op[O_GEN +: 5];

    // Summary {last after 2, 1, 0 writes, parks 3, 2, 1, 0, agrees, bit,
    // newer, equal}
    reg  [10:0]           o_summary;
    reg  [6:0]            o_kind;
    reg  [3:0]            o_result;
    reg  [5:0]            o_state;
    reg                   o_expired;
    reg  [4:0]            o_errors;

    // Relations {count 2, count 1, same index, agrees, newer, equal}
    reg  [5:0]            o_near;
    reg  [5:0]            o_far;
    reg                   o_index_zero;
    reg                   o_follow_far;
    reg  [14:0]           o_result_limit;
    reg  [14:0]           o_write_limit;
    reg                   o_result_cut;
    reg  [9:0]            o_result_write;

    always @(posedge core_clk) begin
        o_valid       <= !core_reset && s_valid;
        o_op          <= cancel_check(s_op);
        o_kind        <= 7'd1 << s_op[O_KIND +: 3] | {s_op[O_KIND +: 3] == KIND_MISC, 6'd0};
        o_result      <= 4'd1 << s_op[O_RESULT +: 2];
        o_state       <= 6'd1 << s_base[2:0];
        o_expired     <= s_base[11];
        o_errors      <= s_base[W_ERRORS +: 5];
        o_follow_near <= o_valid && o_op[O_ID +: 13] == s_id;
        o_follow_far  <= p_valid && p_op[O_ID +: 13] == s_id;
        o_index_zero  <= s_index == 6'd0;

        o_result_limit <= s_result_limit;
        o_write_limit  <= s_write_limit;
        o_result_cut   <= s_result_cut;
        o_result_write <= s_write_limit == 15'd0 ? {s_length != 9'd0, 9'd0}
                        : {6'd0, s_length} > s_write_limit ? {1'b1, s_write_limit[8:0]} : {1'b0, s_length};

        o_summary[0]  <= !s_free && s_difference == 5'd0;
        o_summary[1]  <= s_free || (s_difference != 5'd0 && !s_difference[4]);
        o_summary[2]  <= (s_bitmap & s_index_mask) != 64'd0;
        o_summary[3]  <= s_context == s_base[10:8] && s_count == s_entry_count;
        o_summary[4]  <= s_parks == 6'd0;
        o_summary[5]  <= s_parks == 6'd1;
        o_summary[6]  <= s_parks == 6'd2;
        o_summary[7]  <= s_parks == 6'd3;
        o_summary[8]  <= s_received + 7'd1 == s_entry_count;
        o_summary[9]  <= s_received + 7'd2 == s_entry_count;
        o_summary[10] <= s_received + 7'd3 == s_entry_count;

        o_near[0]     <= s_near_difference == 5'd0;
        o_near[1]     <= s_near_difference != 5'd0 && !s_near_difference[4];
        o_near[2]     <= s_context == o_op[O_CONTEXT +: 3] && s_count == o_op[O_COUNT +: 7];
        o_near[3]     <= s_index == o_op[O_INDEX +: 6];
        o_near[4]     <= o_op[O_COUNT +: 7] == 7'd1;
        o_near[5]     <= o_op[O_COUNT +: 7] == 7'd2;

        o_far[0]      <= s_far_difference == 5'd0;
        o_far[1]      <= s_far_difference != 5'd0 && !s_far_difference[4];
        o_far[2]      <= s_context == p_op[O_CONTEXT +: 3] && s_count == p_op[O_COUNT +: 7];
        o_far[3]      <= s_index == p_op[O_INDEX +: 6];
        o_far[4]      <= p_op[O_COUNT +: 7] == 7'd1;
        o_far[5]      <= p_op[O_COUNT +: 7] == 7'd2;
    end

    // ========================================================================
    // Stage O, outcome
    // ========================================================================

    // The operation two ahead on the same ID is in the write stage now, with
    // its word and effects registered. The one just ahead is in stage P with
    // its outcome, next state and effects registered. Both came after the
    // base word, so the flags are the base summary with their effects
    // applied in order.
    wire [6:0]  p_effect;
    wire [5:0]  p_state_next;
    wire        p_expired_next;
    wire        p_timer;
    reg  [4:0]  p_errors_out;
    reg  [6:0]  write_effect;
    reg  [5:0]  write_state;
    reg  [4:0]  write_errors;

    wire [6:0] far_effect  = o_follow_far  ? write_effect : 7'd0;
    wire [6:0] near_effect = o_follow_near ? p_effect     : 7'd0;

    // {newer, equal}, parks {2, 1, 0}, last after {1, 0} writes
    reg  [1:0] o_relation_far, o_relation;
    reg        o_marked_far,   o_marked;
    reg        o_agrees_far,   o_agrees;
    reg  [2:0] o_parks_far;
    reg  [1:0] o_parks;
    reg  [1:0] o_last_far;
    reg        o_last;

    // An entry freed ahead reads as FREE, which the outcome takes as newer
    // whatever the other flags say, so a free needs no flags of its own.
    always @(*) begin
        // After the operation two ahead
        if (far_effect[EFFECT_OPEN]) begin
            o_relation_far = o_far[1:0];
            o_marked_far   = o_far[3];
            o_agrees_far   = o_far[2];
            o_parks_far    = far_effect[EFFECT_PARK] ? 3'b010 : 3'b001;
            o_last_far     = o_far[5:4];
        end else begin
            o_relation_far = o_summary[1:0];
            o_marked_far   = (o_summary[2] && !(far_effect[EFFECT_CLEAR] && o_index_zero)) ||
                             (far_effect[EFFECT_SET] && o_far[3]);
            o_agrees_far   = o_summary[3];
            o_parks_far    = far_effect[EFFECT_PARK] ? {o_summary[5:4], 1'b0}
                           : far_effect[EFFECT_DONE] ? o_summary[7:5] : o_summary[6:4];
            o_last_far     = far_effect[EFFECT_WROTE] ? o_summary[10:9] : o_summary[9:8];
        end

        // After the operation just ahead
        if (near_effect[EFFECT_OPEN]) begin
            o_relation = o_near[1:0];
            o_marked   = o_near[3];
            o_agrees   = o_near[2];
            o_parks    = near_effect[EFFECT_PARK] ? 2'b10 : 2'b01;
            o_last     = o_near[4];
        end else begin
            o_relation = o_relation_far;
            o_marked   = (o_marked_far && !(near_effect[EFFECT_CLEAR] && o_index_zero)) ||
                         (near_effect[EFFECT_SET] && o_near[3]);
            o_agrees   = o_agrees_far;
            o_parks    = near_effect[EFFECT_PARK] ? {o_parks_far[0], 1'b0}
                       : near_effect[EFFECT_DONE] ? o_parks_far[2:1] : o_parks_far[1:0];
            o_last     = near_effect[EFFECT_WROTE] ? o_last_far[1] : o_last_far[0];
        end
    end

    // State, expired flag and RAM errors after the operations ahead
    wire [5:0] o_state_now   = o_follow_near ? p_state_next   : o_follow_far ? write_state      : o_state;
    wire       o_expired_now = o_follow_near ? p_expired_next : o_follow_far ? write_entry[11]  : o_expired;
    wire [4:0] o_errors_now  = o_follow_near ? p_errors_out   : o_follow_far ? write_errors     : o_errors;

    // Expiry cancelled by a timer write since its sweep read
    wire o_cancel = o_op[O_CANCEL] || (o_follow_far && timer_write) || (o_follow_near && p_timer);

    // Every park ahead that has not taken its slot yet holds one back
    wire p_parks     = p_valid && p_effect[EFFECT_PARK];
    wire write_parks = write_valid && write_actions[ACTION_PARK];

    wire [22:0] decision;
    wire       outcome_passes;

    steer_outcome decide (
        .kind           (o_kind),
        .malformed      (o_op[O_MALFORMED]),
        .result_kind    (o_result),
        .ok             (o_op[O_OK]),
        .cancel         (o_cancel),
        .uncorrectable  (o_errors_now[1] || o_errors_now[3]),
        .slot_available (slots_held > {2'b00, p_parks} + {2'b00, write_parks}),
        .equal          (o_relation[0]),
        .newer          (o_relation[1]),
        .marked         (o_marked),
        .agrees         (o_agrees),
        .parks_zero     (o_parks[0]),
        .state          (o_state_now),
        .expired        (o_expired_now),
        .decision       (decision),
        .passes         (outcome_passes)
    );


    // ========================================================================
    // Stage P, apply
    // ========================================================================

    reg  [22:0]           p_decision;
    reg                   p_parks_zero;
    reg                   p_parks_one;
    reg                   p_last;
    reg  [5:0]            p_state_prior;
    reg                   p_expired;
    reg  [4:0]            p_report;
    reg                   p_store;
    reg  [14:0]           p_result_limit;
    reg  [14:0]           p_write_limit;
    reg                   p_result_cut;
    reg  [9:0]            p_result_write;

    always @(posedge core_clk) begin
        p_valid        <= !core_reset && o_valid;
        p_op           <= o_op;
        p_decision     <= o_valid ? decision : 23'd0;
        p_state_prior  <= o_state_now;
        p_expired      <= o_expired_now;
        p_errors_out   <= outcome_passes ? o_errors_now : 5'd0;
        p_store        <= !outcome_passes;
        p_parks_zero   <= o_parks[0];
        p_parks_one    <= o_parks[1];
        p_last         <= o_last;

        // A single error or a parity error is reported whenever it is read,
        // an uncorrectable one by the operation that frees the entry
        p_report       <= o_errors_now & {1'b1, decision[UNCORRECTABLE], 1'b1, decision[UNCORRECTABLE], 1'b1};

        p_result_limit <= o_result_limit;
        p_write_limit  <= o_write_limit;
        p_result_cut   <= o_result_cut;
        p_result_write <= o_result_write;
    end


    // Next state and effects, formed here from the registered outcome so
    // that stage O ends at the outcome. An invalid operation has no
    // decision bit set and so no effect.
    wire p_timer_any;

    steer_effects follow_on (
        .decision     (p_decision),
        .state        (p_state_prior),
        .expired      (p_expired),
        .last         (p_last),
        .state_next   (p_state_next),
        .expired_next (p_expired_next),
        .effects      (p_effect),
        .timer        (p_timer_any)
    );

    assign p_timer = p_valid && p_timer_any;

    // Outcome code and next state, encoded
    reg  [4:0] p_outcome;
    integer    code;

    always @(*) begin
        p_outcome = 5'd0;
        for (code = 0; code < 23; code = code + 1)
            if (p_decision[code])
                p_outcome = p_outcome | code[4:0];
    end

    wire [2:0] p_state_code = {p_state_next[4] || p_state_next[5],
                               p_state_next[2] || p_state_next[3],
                               p_state_next[1] || p_state_next[3] || p_state_next[5]};

    // Slot of this park, after the one the write stage takes
    wire [13:0] apply_slot = write_parks ? slot_second : slot_first;

    wire [134:0] apply_entry;
    wire [63:0]  apply_bitmap;
    wire [31:0]  apply_source_tag;
    wire [8:0]   apply_start;
    wire [13:0]  apply_actions;
    wire [8:0]   apply_host_length;
    wire [4:0]   apply_status;
    wire [14:0]  apply_chain;

    steer_apply apply (
        .kind               (p_op[O_KIND +: 3]),
        .gen                (p_op[O_GEN +: 5]),
        .index              (p_op[O_INDEX +: 6]),
        .count              (p_op[O_COUNT +: 7]),
        .packet_context     (p_op[O_CONTEXT +: 3]),
        .payload_length     (p_op[O_LENGTH +: 9]),
        .result             (p_op[O_RESULT +: 2]),
        .address            (p_op[O_ADDRESS +: 48]),
        .cookie             (p_op[O_COOKIE +: 16]),
        .tag                (p_op[O_TAG +: 16]),
        .source             (p_op[O_SOURCE +: 16]),
        .result_limit       (p_result_limit),
        .result_write_limit (p_write_limit),
        .result_cut         (p_result_cut),
        .result_write       (p_result_write),
        .decision           (p_decision),
        .state_next         (p_state_code),
        .expired_next       (p_expired_next),
        .parks_zero         (p_parks_zero),
        .parks_one          (p_parks_one),
        .last               (p_last),
        .slot               (apply_slot),
        .entry              (p_word[134:0]),
        .bitmap             (p_word[198:135]),
        .source_tag         (p_word[230:199]),
        .source_tag_error   (p_report[4]),
        .start              (p_word[W_START +: 9]),
        .start_time         (start_time),
        .entry_next         (apply_entry),
        .bitmap_next        (apply_bitmap),
        .source_tag_next    (apply_source_tag),
        .start_next         (apply_start),
        .actions            (apply_actions),
        .host_length        (apply_host_length),
        .status             (apply_status),
        .chain              (apply_chain)
    );

    // ========================================================================
    // Stage W, write
    // ========================================================================

    reg write_store;
    reg write_timer;

    // A timer operation is issued without the generation of its message,
    // so its message done takes the generation from the entry
    always @(posedge core_clk) begin
        write_valid                <= !core_reset && p_valid;
        write_kind                 <= p_op[O_KIND +: 3];
        write_id                   <= p_op[O_ID +: 13];
        write_gen                  <= p_op[O_KIND +: 3] == KIND_TIMER ? p_word[7:3] : p_op[O_GEN +: 5];
        write_index                <= p_op[O_INDEX +: 6];
        write_count                <= p_op[O_COUNT +: 7];
        write_payload_length       <= p_op[O_LENGTH +: 9];
        write_port                 <= p_op[O_PORT +: 2];
        write_buffer               <= p_op[O_BUFFER +: 5];
        write_slot                 <= p_op[O_SLOT +: 14];
        write_source               <= p_op[O_SOURCE +: 16];
        write_tag                  <= p_op[O_TAG +: 16];
        write_context              <= p_op[O_CONTEXT +: 3];
        write_entry                <= apply_entry;
        write_bitmap               <= apply_bitmap;
        write_source_tag           <= apply_source_tag;
        write_start                <= apply_start;
        write_errors               <= p_errors_out;
        write_state                <= p_state_next;
        write_store                <= p_store;
        write_state_before         <= p_word[2:0];
        write_outcome              <= p_outcome;
        write_actions              <= p_valid ? apply_actions : 14'd0;
        write_timer                <= p_valid && (apply_actions[ACTION_TIMER_START] ||
                                                  apply_actions[ACTION_TIMER_STOP]);
        write_host_length          <= apply_host_length;
        write_status               <= apply_status;
        write_chain                <= apply_chain;
        write_effect               <= p_valid ? p_effect : 7'd0;
        write_corrected            <= p_valid && p_report[0];
        write_uncorrectable        <= p_valid && p_report[1];
        write_bitmap_corrected     <= p_valid && p_report[2];
        write_bitmap_uncorrectable <= p_valid && p_report[3];
        write_source_tag_error     <= p_valid && p_report[4];
    end

    assign write_word = {write_start, write_errors, write_source_tag, write_bitmap, write_entry};

    assign timer_write        = !ready || write_timer;
    assign timer_write_id     = ready ? write_id : clear_address[12:0];
    assign timer_write_active = ready && write_actions[ACTION_TIMER_START];

    // ========================================================================
    // Store stage and forwarding history
    // ========================================================================

    // The check bits are encoded from the write registers into the RAM
    // groups' input registers
    wire [8:0] write_entry_check;
    wire [7:0] write_bitmap_check;

    steer_encode #(.DATA_WIDTH(135), .CHECK_WIDTH(9)) entry_encode (
        .data (write_entry), .check (write_entry_check)
    );

    steer_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) bitmap_encode (
        .data (write_bitmap), .check (write_bitmap_check)
    );

    // Clearing writes zero, whose check bits are zero
    assign store_enable     = !ready || (write_valid && write_store);
    assign store_address    = ready ? write_id : clear_address[12:0];
    assign table_write      = {write_entry_check, write_entry};
    assign bitmap_write     = {write_bitmap_check, write_bitmap};
    assign source_tag_write = {^write_source_tag[31:24], ^write_source_tag[23:16], ^write_source_tag[15:8],
                               ^write_source_tag[7:0], write_source_tag};
    assign start_write      = write_start;

    always @(posedge core_clk) begin
        history_valid[1] <= !core_reset && write_valid;
        history_valid[2] <= !core_reset && history_valid[1];
        history_valid[3] <= !core_reset && history_valid[2];
        history_id[1]    <= write_id;
        history_id[2]    <= history_id[1];
        history_id[3]    <= history_id[2];
        history_word[1]  <= write_word;
        history_word[2]  <= history_word[1];
        history_word[3]  <= history_word[2];
        history_word[4]  <= history_word[3];
        history_word[5]  <= history_word[4];
    end

endmodule
