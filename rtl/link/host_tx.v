// ----------------------------------------------------------------------------
// host_tx.v  Host queue and byte packer of the host transmit link
// ----------------------------------------------------------------------------

module host_tx #(
    parameter [15:0] REGISTER_BASE  = 16'h4200,
    parameter        QUEUE_BYTES    = 420,
    parameter        REGISTER_GAP   = 448
) (
    // Link half
    input  wire         host_tx_clk,
    input  wire         host_tx_reset,
    input  wire         gear_reset,
    output reg  [83:0]  tx_word,
    input  wire         host_stop,

    // Core half
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         host_link_up,

    // Host queue
    input  wire         hq_valid,
    output reg          hq_ready,
    input  wire [127:0] hq_data,
    input  wire         hq_last,
    input  wire [2:0]   hq_kind,
    input  wire [8:0]   hq_length,
    input  wire [47:0]  hq_address,
    input  wire [2:0]   hq_context,
    input  wire [12:0]  hq_id,
    input  wire [159:0] hq_completion,

    // Match engine events: post refused, post credit, overflow ring empty
    input  wire         event_valid,
    output reg          event_ready,
    input  wire [2:0]   event_kind,
    input  wire [2:0]   event_context,
    input  wire [15:0]  event_cookie,
    input  wire [7:0]   event_count,
    input  wire [12:0]  event_id,

    // Register read data
    input  wire         register_data_valid,
    output reg          register_data_ready,
    input  wire [15:0]  register_data_address,
    input  wire [31:0]  register_data_value,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid
);

    // Kinds are the transaction opcodes
    localparam [2:0] KIND_WRITE          = 3'd1,
                     KIND_COMPLETION     = 3'd2,
                     KIND_REGISTER_DATA  = 3'd3,
                     KIND_POST_REFUSED   = 3'd4,
                     KIND_POST_CREDIT    = 3'd5,
                     KIND_OVERFLOW_EMPTY = 3'd6;

    localparam [83:0] TRAIN_WORD = {12{7'b0001111}};

    initial tx_word = TRAIN_WORD;

    // ========================================================================
    // Resets
    // ========================================================================

    // The core reset resets both halves. A host_tx reset resets only the
    // packer and the read side of the queue, which then reads again from
    // the released pointer.
    wire core_side_reset;
    wire core_link_reset;
    wire link_restart;
    wire host_side_reset;

    sync_reset core_side_sync (
        .clk       (core_clk),
        .reset_in  (core_reset),
        .reset_out (core_side_reset)
    );

    // The link half takes the core reset through two flip-flops, so every
    // register behind them changes only just after a rising edge, and the
    // output word takes it as a synchronous reset. A power reset stops
    // host_tx_clk until after the core reset has ended, so the gearing reset
    // sets both flip-flops while the divided clock is stopped. It is taken
    // two core cycles late, after the divider's own reset has stopped the
    // clock, and it is released within the 8 cycles that the edge clock
    // stays stopped after the gearing leaves reset.
    reg [1:0] gear_reset_late;

    initial gear_reset_late = 2'b11;

    always @(posedge core_clk)
        gear_reset_late <= {gear_reset_late[0], gear_reset};

    sync_bit #(
        .RESET_VALUE   (1'b1),
        .INITIAL_VALUE (1'b1)
    ) core_link_sync (
        .clk   (host_tx_clk),
        .reset (gear_reset_late[1]),
        .d     (core_reset),
        .q     (core_link_reset)
    );

    // The host_tx reset is synchronized rather than taken asynchronously, so
    // that it acts on a clock edge. The word loaded into tx_word at that
    // edge then always leaves the pins whole, which the release relies on.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) restart_sync (
        .clk   (host_tx_clk),
        .reset (core_link_reset),
        .d     (host_tx_reset),
        .q     (link_restart)
    );

    sync_reset host_side_sync (
        .clk       (host_tx_clk),
        .reset_in  (core_link_reset || link_restart),
        .reset_out (host_side_reset)
    );

    // Input registers
    localparam FRONT_BITS = 408;

    reg                   skid_valid;
    reg                   front_valid;
    wire [FRONT_BITS-1:0] front_bits;
    wire [127:0]          front_data;
    wire                  front_last;
    wire [2:0]            front_kind;
    wire [8:0]            front_length;
    wire [47:0]           front_address;
    wire [2:0]            front_context;
    wire [12:0]           front_id;
    wire [159:0]          front_completion;
    wire [42:0]           front_derived;

    assign {front_derived, front_completion, front_data, front_address, front_length, front_id,
            front_kind, front_context, front_last} = front_bits;

    // Fields derived from the kind and length on the way into the front
    // register, so that the admission and the entry start from registers
    function [42:0] derived_of(input [2:0] kind, input [8:0] length);
        reg wide;
        integer b;
        begin
            wide = length[8:4] != 5'd0;
            derived_of[42]    = kind == KIND_WRITE;
            derived_of[41]    = kind == KIND_COMPLETION;
            derived_of[40]    = kind >= KIND_REGISTER_DATA && kind <= KIND_OVERFLOW_EMPTY;
            derived_of[39]    = kind >= KIND_WRITE && kind <= KIND_OVERFLOW_EMPTY;
            derived_of[38]    = kind == KIND_POST_CREDIT;
            derived_of[37]    = wide;
            derived_of[36]    = length >= 9'd10;
            derived_of[35]    = length >  9'd10;
            derived_of[34:30] = 5'd10 + {1'b0, length[3:0]};
            derived_of[29:25] = wide ? 5'd6 : length[4:0] - 5'd10;
            derived_of[24:16] = kind == KIND_WRITE ? 9'd10 + length : kind == KIND_COMPLETION ? 9'd20 : 9'd10;
            for (b = 0; b < 16; b = b + 1)
                derived_of[15 - b] = wide || {28'd0, length[3:0]} > b;
        end
    endfunction

    wire        front_write       = front_derived[42];
    wire        front_completes   = front_derived[41];
    wire        front_short       = front_derived[40];
    wire        front_known       = front_derived[39];
    wire        front_credit      = front_derived[38];
    wire        front_large       = front_derived[37];
    wire        front_fills       = front_derived[36];
    wire        front_spills      = front_derived[35];
    wire [4:0]  front_count       = front_derived[34:30];
    wire [4:0]  front_excess      = front_derived[29:25];
    wire [15:0] front_keep        = front_derived[15:0];

    reg          notice_skid_valid;
    reg  [43:0]  notice_skid;
    reg          notice_valid;
    reg          notice_stale;
    reg  [2:0]   notice_kind;
    reg  [2:0]   notice_context;
    reg  [15:0]  notice_cookie;
    reg  [7:0]   notice_count;
    reg  [12:0]  notice_id;

    reg          readback_valid;
    reg  [15:0]  readback_address;
    reg  [31:0]  readback_value;

    // ========================================================================
    // Transactions into 20-byte entries
    // ========================================================================

    // An entry is {first, last, count[4:0], bytes[159:0]}, byte 0 at the top.
    // Every entry of a transaction holds 20 bytes except its last. A write's
    // first beat carries the command fields and its first data flit.
    wire         entry_ready;
    reg          entry_valid;
    reg  [166:0] entry;

    reg          writing;
    reg          first_pending;
    reg  [159:0] partial;
    reg  [4:0]   partial_count;
    reg  [8:0]   remaining;
    reg          flush;
    reg          transaction_open;

    wire starting = !writing && !flush;

    // A copy of starting and the beat's placement in registers of their own,
    // loaded from their next values, for the wide data selects of the entry
    (* keep *) reg starting_data;
    reg  [4:0]   place_now;

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // A transaction is admitted when it and the bytes held, counted from the
    // byte on the wire, fit in QUEUE_BYTES. The room left is kept less
    // LARGEST, the largest transaction, as a signed register. The bytes on
    // the wire come back a few cycles late, so it errs low.
    localparam LARGEST = 266;

    reg  [10:0] room_less_largest;
    wire [9:0]  room_freed;
    wire [15:0] bytes_held = QUEUE_BYTES - LARGEST - {{5{room_less_largest[10]}}, room_less_largest};

    // The link state comes from host_rx's synchronizer, the one the match
    // engine sees, so its credit grant and the end of credit dropping here
    // fall in the same core cycle
    wire        up_core    = host_link_up;

    // ------------------------------------------------------------------------
    // Post credit accounting across a link restart
    // ------------------------------------------------------------------------

    // When it sees the link come up the match engine replaces its pending
    // credits with a grant, so a credit that it loaded into its event
    // register before then is dropped here as if the link were down. The
    // engine loads that register whenever it is empty or taken, and a load
    // comes after the grant when the link was already up a cycle before.
    // Both registers mirror the engine's and take the core reset alone. A
    // credit still waiting when the link goes down is stale too, because a
    // write stalled at a full queue can keep it from being dropped then.
    reg  up_before;
    reg  event_fresh;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            up_before   <= 1'b0;
            event_fresh <= 1'b0;
        end else begin
            up_before <= host_link_up;
            if (!event_valid || event_ready)
                event_fresh <= up_before;
            else if (!host_link_up)
                event_fresh <= 1'b0;
        end

    // Post credits and register read data are never sent in a later link
    // session than the one they were queued in, because the host forgets
    // both when it sees training words. The core side keeps the queue
    // position written at the last link down, and the packer drops a credit
    // or register read data entry queued below it. Neither is queued while
    // the link is down, so the position splits the sessions exactly, and a
    // credit held by XOFF over any number of restarts is still dropped.
    //
    // The position is dragged along 64 entries behind the write position,
    // which passes no entry still held, so the 8-bit compares in the packer
    // never wrap. It crosses as a count that steps one entry per cycle, and
    // the packer is shown a link-up only four cycles after that count has
    // caught up, so the packer's copy is current before it can act on a
    // credit.
    //
    // A write is counted a cycle after it, so that the queue's write enable
    // drives one more flip-flop and no counter.
    reg        entry_pushed;
    reg  [7:0] written;
    reg  [7:0] down_position;
    reg  [7:0] stale_position;
    reg  [2:0] settle;

    wire [7:0] written_now         = written + {7'd0, entry_pushed};
    wire [7:0] written_ahead       = written - down_position;
    wire [7:0] stale_position_next = stale_position + {7'd0, stale_position != down_position};

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            entry_pushed   <= 1'b0;
            written        <= 8'd0;
            down_position  <= 8'd0;
            stale_position <= 8'd0;
            settle         <= 3'd0;
        end else begin
            entry_pushed <= entry_valid && entry_ready;
            written      <= written_now;

            if (!up_core)
                down_position <= written_now;
            else if (written_ahead[7:6] != 2'b00)
                down_position <= down_position + 8'd1;

            stale_position <= stale_position_next;

            if (stale_position != down_position)
                settle <= 3'd4;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;
        end

    // The packer's view of the link is one count of its changes, odd while
    // it is up, so it sees every change the core side shows it
    reg  [2:0] link_changes;
    wire       up_shown          = up_core && (link_changes[0] || settle == 3'd0);
    wire [2:0] link_changes_next = link_changes + {2'd0, up_shown != link_changes[0]};

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset)
            link_changes <= 3'd0;
        else
            link_changes <= link_changes_next;

    // A host queue transaction is admitted as its first beat is taken, so
    // the front register only ever holds admitted transactions and no
    // transaction waits there ahead of a later one. The length is not known
    // until then, so hq_ready opens at a transaction's start only while the
    // largest transaction fits.
    wire hq_take    = hq_valid && hq_ready;
    wire start_open = hq_ready && !transaction_open;
    wire start_take = hq_take && !transaction_open;

    // A start and a ten-byte transaction can be admitted in one cycle, so
    // while a start is open an event needs room for both. Register read
    // data always wait for room for both, which keeps the start flag out
    // of the entry's data select. The tests are against constants, 10 and
    // 10 - LARGEST. Both flags are registers loaded from the next room, so
    // the take of a ten-byte transaction and the entry's select start from
    // flip-flops.
    function fits_both(input [10:0] room);
        fits_both = !room[10] && (room[9:4] != 6'd0 || room[3:0] >= 4'd10);
    endfunction

    function fits_short(input [10:0] room);
        fits_short = !room[10] || room[9:8] == 2'b11;
    endfunction

    reg  room_for_both;
    reg  room_for_short;
    wire event_fits = start_open ? room_for_both : room_for_short;


    // Register read data first, at least REGISTER_GAP core cycles apart,
    // then match engine events, then the host queue. While the host link is
    // down only post credits and register read data are taken, and dropped;
    // a write already started is still taken whole.
    reg  [8:0]  register_spacing;

    reg         register_spaced;

    // Register read data waiting, spaced and with room, as one flip-flop
    reg         register_waiting;

    wire take_register = starting && up_core && entry_ready && register_waiting;
    wire take_event    = starting && up_core && !take_register && notice_valid && !notice_stale && entry_ready
                      && event_fits;
    wire front_turn    = starting && !take_register && !(up_core && notice_valid);

    wire readback_taken = readback_valid && (take_register || !up_core);
    wire notice_taken   = notice_valid && (take_event || (starting && (!up_core || notice_stale)
                                                          && notice_kind == KIND_POST_CREDIT));

    wire front_ready = !flush
                    && ((writing && entry_ready)
                        || (front_turn && !up_core && front_credit)
                        || (front_turn && up_core && entry_ready));
    wire front_taken = front_valid && front_ready;

    // A post credit dropped while the link is down gives its room back, a
    // cycle late
    wire front_dropped = front_taken && !writing && !up_core;
    reg  refund;

    wire accept       = front_taken && (writing || up_core);
    wire write_begins = accept && starting && front_write;
    wire data_beat    = write_begins || (accept && writing);

    // ------------------------------------------------------------------------
    // Write beats
    // ------------------------------------------------------------------------

    wire [79:0]  command      = {4'h1, front_context, front_length[8], front_length[7:0], front_address, front_id, 3'b000};

    // Data bytes of this beat, zero beyond the length
    // Selected by state alone, so the beat's data path does not wait for
    // the admission decision
    wire [159:0] partial_in   = starting_data ? {command, 80'd0} : partial;
    wire [8:0]   remaining_in = starting ? front_length : remaining;
    wire         first_in     = starting || first_pending;

    // The tests of the remaining length against the beat and the entry are
    // registered at the beat before, and against constants at a write's
    // first beat, so no carry chain feeds the entry. Every beat but the last
    // brings 16 bytes, so the next beat's tests compare the length left
    // before this beat with constants 16 higher.
    reg          remaining_large;
    reg  [3:0]   remaining_reach;
    reg  [3:0]   remaining_beyond;

    // Bytes of the beat inside the length, byte 0 at the top, registered for
    // the next beat and formed from the length at a write's first
    function [15:0] keep_of(input [8:0] length);
        integer b;
        for (b = 0; b < 16; b = b + 1)
            keep_of[15 - b] = length[8:4] != 5'd0 || {28'd0, length[3:0]} > b;
    endfunction

    reg  [15:0]  beat_keep;
    wire [15:0]  keep_in = starting_data ? front_keep : beat_keep;
    reg  [127:0] beat_data;
    integer      byte_index;

    always @* begin
        beat_data = front_data;
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1)
            if (!keep_in[15 - byte_index])
                beat_data[127 - 8 * byte_index -: 8] = 8'd0;
    end

    // Append the beat behind the waiting bytes. After the 10-byte command
    // the waiting count only takes the values 10, 6, 2, 18 and 14, kept
    // one-hot in a register for the next beat.
    reg  [4:0]   beat_place;
    wire [4:0]   place_in = place_now;
    reg  [287:0] window;

    always @* begin
        window = {partial_in, 128'd0};
        if (place_in[0]) window = window | {16'd0,  beat_data, 144'd0};
        if (place_in[1]) window = window | {48'd0,  beat_data, 112'd0};
        if (place_in[2]) window = window | {80'd0,  beat_data, 80'd0};
        if (place_in[3]) window = window | {112'd0, beat_data, 48'd0};
        if (place_in[4]) window = window | {144'd0, beat_data, 16'd0};
    end

    // Bytes waiting after the beat, and beyond the entry when it fills. A
    // write's first beat takes them from the front register.
    wire [5:0] total_later = partial_count + (remaining_large ? 6'd16 : {1'b0, remaining[4:0]});
    wire [4:0] total       = starting ? front_count : total_later[4:0];
    wire [4:0] excess      = starting ? front_excess : total_later[4:0] - 5'd20;

    // total >= 20 and total > 20 without the adder: the beat must bring the
    // bytes the entry still needs, 14, 10, 6 or 2 behind 6, 10, 14 or 18
    // waiting bytes (behind 2 it cannot)
    wire       fills   = starting ? front_fills : |(beat_place[4:1] & remaining_reach);
    wire       spills  = starting ? front_spills : |(beat_place[4:1] & remaining_beyond);

    // Ten-byte transactions. The data are chosen by what is offered and the
    // state, and only entry_valid waits for the admission decision.
    wire register_offered = up_core && register_waiting;
    wire event_offered    = up_core && notice_valid;
    reg  [79:0] short_bytes;

    always @*
        if (register_offered)
            short_bytes = {8'h30, readback_address, readback_value, 24'd0};
        else if (event_offered)
            case (notice_kind)
                KIND_POST_REFUSED: short_bytes = {4'h4, notice_context, 1'b0, notice_cookie, 56'd0};
                KIND_POST_CREDIT:  short_bytes = {4'h5, notice_context, 1'b0, notice_count, 64'd0};
                default:           short_bytes = {4'h6, notice_context, 1'b0, notice_id, 3'b000, 56'd0};
            endcase
        else
            case (front_kind)
                KIND_REGISTER_DATA: short_bytes = {8'h30, front_address[15:0], front_data[31:0], 24'd0};
                KIND_POST_REFUSED:  short_bytes = {4'h4, front_context, 1'b0, front_data[15:0], 56'd0};
                KIND_POST_CREDIT:   short_bytes = {4'h5, front_context, 1'b0, front_length[7:0], 64'd0};
                default:            short_bytes = {4'h6, front_context, 1'b0, front_id, 3'b000, 56'd0};
            endcase

    // Entry to the queue

    always @* begin
        if (flush)
            entry = {2'b01, partial_count, partial};
        else if (starting && (register_offered || event_offered || front_short))
            entry = {2'b11, 5'd10, short_bytes, 80'd0};
        else if (starting && front_completes)
            entry = {2'b11, 5'd20, front_completion};
        else
            entry = {first_in, front_last && !spills, fills ? 5'd20 : total, window[287:128]};

        entry_valid = flush || take_register || take_event
                   || (data_beat && (front_last || fills))
                   || (accept && starting && (front_completes || front_short));
    end

    // Entries go straight into the queue. The room flag is a register, so
    // it keeps room for one entry taken in the cycle it is computed and one
    // more for its own age.
    reg          room_for_entry;
    wire [6:0]   queue_fill;

    assign entry_ready = room_for_entry;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset)
            room_for_entry <= 1'b0;
        else
            room_for_entry <= queue_fill < 7'd62;

    // Bytes admitted in the cycle: a start's, a ten-byte transaction's,
    // less a refund. A start's fixed part is picked by kind and a write's
    // length added to it, once with and once without the ten bytes, so
    // that the take of a ten-byte transaction only picks the result.
    wire [42:0] port_derived  = derived_of(hq_kind, hq_length);
    wire        start_counted = start_take && port_derived[39];
    wire        short_taken   = take_register || take_event;
    wire [10:0] length_taken  = start_counted && port_derived[42] ? {2'b00, hq_length} : 11'd0;
    reg  [10:0] fixed_taken;

    always @*
        case ({start_counted, start_counted && port_derived[41], refund})
            3'b001:  fixed_taken = -11'sd10;
            3'b100:  fixed_taken = 11'd10;
            3'b101:  fixed_taken = 11'd0;
            3'b110:  fixed_taken = 11'd20;
            3'b111:  fixed_taken = 11'd10;
            default: fixed_taken = 11'd0;
        endcase

    wire [10:0] taken_alone = fixed_taken + length_taken;
    wire [10:0] taken_short = fixed_taken + 11'd10 + length_taken;
    wire [10:0] room_base   = room_less_largest + {1'b0, room_freed};
    wire [10:0] next_alone  = room_base - taken_alone;
    wire [10:0] next_short  = room_base - taken_short;
    wire [10:0] room_less_largest_next = short_taken ? next_short : next_alone;

    // The room flags take the signs of the same differences 10 or 20 bytes
    // deeper and 256 or 246 bytes shallower, so no compare follows the adders
    wire [10:0] taken_pair      = fixed_taken + 11'd20 + length_taken;
    wire [10:0] taken_alone_low = fixed_taken - 11'd256 + length_taken;
    wire [10:0] taken_short_low = fixed_taken - 11'd246 + length_taken;
    wire [10:0] next_pair       = room_base - taken_pair;
    wire [10:0] next_alone_high = room_base - taken_alone_low;
    wire [10:0] next_short_high = room_base - taken_short_low;

    wire room_for_both_next  = short_taken ? !next_pair[10]       : !next_short[10];
    wire room_for_short_next = short_taken ? !next_short_high[10] : !next_alone_high[10];

    wire start_fits_next = !room_less_largest_next[10];

    wire register_spaced_next = take_register ? 1'b0
                              : register_spacing != REGISTER_GAP ? register_spacing == REGISTER_GAP - 1
                              : register_spaced;

    // Next values of the transaction state that the copies follow
    wire       writing_next    = !flush && data_beat ? !front_last : writing;
    wire       flush_next      = flush ? !entry_ready : data_beat && front_last && spills;
    wire       starting_next   = !writing_next && !flush_next;
    wire [4:0] beat_place_next = !flush && data_beat ? {place_in[0], place_in[4:1]} : beat_place;

    // Transaction state
    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            writing           <= 1'b0;
            first_pending     <= 1'b0;
            partial           <= 160'd0;
            partial_count     <= 5'd0;
            remaining         <= 9'd0;
            flush             <= 1'b0;
            room_less_largest <= QUEUE_BYTES - LARGEST;
            room_for_both     <= fits_both(QUEUE_BYTES - LARGEST);
            room_for_short    <= fits_short(QUEUE_BYTES - LARGEST);
            refund            <= 1'b0;
            remaining_large   <= 1'b0;
            remaining_reach   <= 4'd0;
            remaining_beyond  <= 4'd0;
            beat_keep         <= 16'd0;
            beat_place        <= 5'd0;
            starting_data     <= 1'b1;
            place_now         <= 5'b00100;
            register_spacing  <= REGISTER_GAP;
            register_spaced   <= 1'b1;
        end else begin
            if (take_register) begin
                register_spacing <= 9'd0;
                register_spaced  <= 1'b0;
            end else if (register_spacing != REGISTER_GAP) begin
                register_spacing <= register_spacing + 1'b1;
                register_spaced  <= register_spacing == REGISTER_GAP - 1;
            end

            room_less_largest <= room_less_largest_next;
            room_for_both     <= room_for_both_next;
            room_for_short    <= room_for_short_next;
            refund            <= front_dropped;
            starting_data     <= starting_next;
            place_now         <= starting_next ? 5'b00100 : beat_place_next;

            if (flush) begin
                if (entry_ready) begin
                    flush         <= 1'b0;
                    partial       <= 160'd0;
                    partial_count <= 5'd0;
                end
            end else if (data_beat) begin
                remaining        <= remaining_in - 9'd16;
                remaining_large  <= remaining_in >= 9'd32;
                remaining_reach  <= {remaining_in >= 9'd18, remaining_in >= 9'd22,
                                     remaining_in >= 9'd26, remaining_in >= 9'd30};
                remaining_beyond <= {remaining_in >  9'd18, remaining_in >  9'd22,
                                     remaining_in >  9'd26, remaining_in >  9'd30};
                beat_keep        <= keep_of({4'd0, remaining_in >= 9'd32, remaining_in[3:0]});
                beat_place       <= {place_in[0], place_in[4:1]};
                writing       <= !front_last;
                first_pending <= first_in && !fills;
                if (fills) begin
                    partial       <= {window[127:0], 32'd0};
                    partial_count <= excess[4:0];
                end else begin
                    partial       <= window[287:128];
                    partial_count <= total[4:0];
                end
                if (front_last) begin
                    flush <= spills;
                    if (!spills) begin
                        partial       <= 160'd0;
                        partial_count <= 5'd0;
                    end
                end
            end
        end

    // ========================================================================
    // Input registers
    // ========================================================================

    // The readies are registers, so each input has a front register that
    // the packing logic reads and a skid behind it for the transfer that
    // arrives while the front waits. A ready means room in the skid, and
    // at a transaction's start room for the largest in the queue too.
    // Register read data come at most once per REGISTER_GAP cycles and have
    // the front register alone.
    wire front_free = !front_valid || front_taken;
    wire skid_next  = !front_free && (skid_valid || hq_take);
    wire open_next  = hq_take ? !hq_last : transaction_open;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            transaction_open <= 1'b0;
        else if (hq_take)
            transaction_open <= !hq_last;

    // The front and skid registers are split into groups of at most 61
    // bits, each with its own copies of the two valid flags, so that no
    // enable or select drives more than about 64 loads
    localparam GROUP_BITS = 61;
    localparam GROUPS     = (FRONT_BITS + GROUP_BITS - 1) / GROUP_BITS;

    wire [FRONT_BITS-1:0] port_bits = {port_derived, hq_completion, hq_data,
                                       hq_address, hq_length, hq_id, hq_kind, hq_context, hq_last};
    wire                  front_next = front_free ? skid_valid || hq_take : front_valid;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : front_group
            localparam LOW   = group * GROUP_BITS;
            localparam WIDTH = LOW + GROUP_BITS > FRONT_BITS ? FRONT_BITS - LOW : GROUP_BITS;

            reg             front_copy;
            reg             skid_copy;
            reg [WIDTH-1:0] skid_part;
            reg [WIDTH-1:0] front_part;

            (* keep *)
            always @(posedge core_clk or posedge core_side_reset)
                if (core_side_reset) begin
                    front_copy <= 1'b0;
                    skid_copy  <= 1'b0;
                end else begin
                    front_copy <= front_next;
                    skid_copy  <= skid_next;
                end

            always @(posedge core_clk) begin
                if (!skid_copy)
                    skid_part <= port_bits[LOW +: WIDTH];
                if (!front_copy || front_taken)
                    front_part <= skid_copy ? skid_part : port_bits[LOW +: WIDTH];
            end

            assign front_bits[LOW +: WIDTH] = front_part;
        end
    endgenerate

    wire notice_take      = event_valid && event_ready;
    wire notice_free      = !notice_valid || notice_taken;
    wire notice_skid_next = !notice_free && (notice_skid_valid || notice_take);
    wire readback_take    = register_data_valid && register_data_ready;
    wire readback_next    = readback_valid ? !readback_taken : readback_take;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            hq_ready            <= 1'b0;
            skid_valid          <= 1'b0;
            front_valid         <= 1'b0;
            event_ready         <= 1'b0;
            notice_skid_valid   <= 1'b0;
            notice_valid        <= 1'b0;
            register_data_ready <= 1'b0;
            readback_valid      <= 1'b0;
            register_waiting    <= 1'b0;
        end else begin
            hq_ready   <= !skid_next && (open_next || start_fits_next);
            skid_valid <= skid_next;
            front_valid <= front_next;

            event_ready       <= !notice_skid_next;
            notice_skid_valid <= notice_skid_next;
            if (notice_free)
                notice_valid <= notice_skid_valid || notice_take;

            register_data_ready <= !readback_next;
            readback_valid      <= readback_next;
            register_waiting    <= readback_next && register_spaced_next && room_for_both_next;
        end

    // A post credit is stale when the engine loaded it before the link came
    // up, or when the link has gone down since. The flag is kept as a
    // register of its own, because it gates the take of every event.
    wire [43:0] notice_load = notice_skid_valid ? notice_skid
                            : {event_fresh, event_kind, event_context, event_cookie, event_count, event_id};

    always @(posedge core_clk) begin
        if (!notice_skid_valid)
            notice_skid <= {event_fresh && up_core, event_kind, event_context, event_cookie, event_count, event_id};
        else if (!up_core)
            notice_skid[43] <= 1'b0;

        if (notice_free) begin
            {notice_kind, notice_context, notice_cookie, notice_count, notice_id} <= notice_load[42:0];
            notice_stale <= notice_load[42:40] == KIND_POST_CREDIT && !(notice_load[43] && up_core);
        end else if (!up_core) begin
            notice_stale <= notice_kind == KIND_POST_CREDIT;
        end

        if (!readback_valid) begin
            readback_address <= register_data_address;
            readback_value   <= register_data_value;
        end
    end

    // ========================================================================
    // Host queue
    // ========================================================================

    // 64 entries in block RAM hold QUEUE_BYTES of ten-byte transactions,
    // one entry each, and the transaction on the wire until it is released
    wire         queue_valid;
    wire [166:0] queue_entry;
    wire         queue_take;
    wire [6:0]   queue_level;
    wire         read_restart;
    reg  [7:0]   released;

    async_fifo #(
        .WIDTH      (167),
        .ADDR_WIDTH (6),
        .RAM_STYLE  ("block"),
        .RELEASE    (1)
    ) queue (
        .write_clk           (core_clk),
        .write_reset         (core_side_reset),
        .write_valid         (entry_valid && entry_ready),
        .write_data          (entry),
        .write_ready         (),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (queue_fill),
        .write_read_pointer  (),
        .write_pointers_zero (),
        .read_clk            (host_tx_clk),
        .read_reset          (core_link_reset),
        .read_hold           (1'b0),
        .read_restart        (read_restart),
        .read_release        (released[6:0]),
        .read_valid          (queue_valid),
        .read_data           (queue_entry),
        .read_ready          (queue_take),
        .read_level          (queue_level),
        .read_pointers_zero  ()
    );

    // ========================================================================
    // Link state crossing
    // ========================================================================

    // The crossing takes about 5 core cycles, far fewer than the 32 of a
    // soft reset, so the packer always leaves a host_tx reset seeing the
    // link down.
    wire [2:0] link_changes_seen;

    sync_gray #(
        .WIDTH (3)
    ) link_crossing (
        .source_clk        (core_clk),
        .source_reset      (core_side_reset),
        .source_count      (link_changes_next),
        .destination_clk   (host_tx_clk),
        .destination_reset (core_link_reset),
        .destination_gray  (),
        .destination_count (link_changes_seen)
    );

    wire       up_host = link_changes_seen[0];

    // Queue position below which credits and register read data are stale
    wire [7:0] stale_limit_seen;
    reg  [7:0] stale_limit;

    sync_gray #(
        .WIDTH (8)
    ) stale_crossing (
        .source_clk        (core_clk),
        .source_reset      (core_side_reset),
        .source_count      (stale_position_next),
        .destination_clk   (host_tx_clk),
        .destination_reset (core_link_reset),
        .destination_gray  (),
        .destination_count (stale_limit_seen)
    );

    always @(posedge host_tx_clk or posedge core_link_reset)
        if (core_link_reset)
            stale_limit <= 8'd0;
        else
            stale_limit <= stale_limit_seen;

    // ========================================================================
    // Registers
    // ========================================================================

    // HOST_QUEUE counts the bytes held in flits of 16, rounded up
    wire [8:0] flits_held = bytes_held[12:4] + (bytes_held[3:0] != 4'd0);
    reg  [8:0] flits_high;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset)
            flits_high <= 9'd0;
        else if (flits_held > flits_high)
            flits_high <= flits_held;

    wire selected = reg_valid && !reg_write && reg_address[15:2] == REGISTER_BASE[15:2] + 14'h0001;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            reg_rdata  <= 32'd0;
            reg_rvalid <= 1'b0;
        end else begin
            reg_rvalid <= selected;
            reg_rdata  <= selected ? {7'd0, flits_high, 7'd0, flits_held} : 32'd0;
        end

    // ========================================================================
    // Chunk queue
    // ========================================================================

    // Entries split into 10-byte chunks {first, last, count[3:0], bytes}.
    // Every chunk of a transaction is full except its last.
    reg  [79:0] slot [0:3];
    reg  [1:0]  head;
    reg  [2:0]  held;
    reg         in_transaction;

    wire [4:0]  queue_count = queue_entry[164:160];
    wire        two_chunks  = queue_count > 5'd10;
    wire [3:0]  opcode      = queue_entry[159:156];
    wire        droppable   = queue_entry[166] && (opcode == 4'h3 || opcode == 4'h5);
    wire [6:0]  load_0      = {droppable, queue_entry[166], queue_entry[165] && !two_chunks,
                               two_chunks ? 4'd10 : queue_count[3:0]};
    wire [6:0]  load_1      = {1'b0, 1'b0, queue_entry[165], queue_count[3:0] - 4'd10};

    // Inside a transaction a chunk leaves with every word, so three held
    // chunks still leave room for an entry
    assign queue_take = queue_valid && (held <= 3'd2 || (held == 3'd3 && in_transaction));

    wire        a_valid = held >= 3'd1;
    wire        b_valid = held >= 3'd2;

    // Flags and counts of the first three chunks, kept in registers in
    // queue order, so the packer's decision starts from flip-flops and the
    // next flags are picked without reading the slots. A chunk's flags are
    // {droppable, first, last, count[3:0]}.
    reg  [6:0]  a_meta, b_meta, c_meta, d_meta;

    // Queue position of each slot's entry, and whether it lies below the
    // stale limit, kept current as the limit moves
    reg  [7:0]  slot_position [0:3];
    reg  [3:0]  slot_stale;
    reg  [7:0]  taken_pointer;

    function below_limit(input [7:0] position, input [7:0] limit);
        reg [7:0] distance;
        begin
            distance    = limit - position;
            below_limit = distance != 8'd0 && !distance[7];
        end
    endfunction


    // ========================================================================
    // Byte packer
    // ========================================================================

    reg  [3:0]  carry_count;
    wire        xoff_seen;

    // host_stop is XOFF or the link down at host receive, so a new
    // transaction never starts between XOFF and the training words
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) xoff_crossing (
        .clk   (host_tx_clk),
        .reset (host_side_reset),
        .d     (host_stop),
        .q     (xoff_seen)
    );

    // While the link is down the transaction on the wire is finished, then
    // the training pattern is sent
    wire        training      = !up_host && !in_transaction && carry_count == 4'd0;
    wire        start_allowed = !xoff_seen && up_host;

    wire        a_first = a_meta[5];
    wire        a_last  = a_meta[4];
    wire [3:0]  a_count = a_meta[3:0];
    wire        b_first = b_meta[5];
    wire        b_last  = b_meta[4];
    wire        c_last  = c_meta[4];

    // Credits and register read data queued before the last link down
    wire        a_stale = a_meta[6] && slot_stale[head];
    wire        b_stale = b_meta[6] && slot_stale[head + 2'd1];

    // A transaction starts only when all of it is here, or its second entry
    // is in the chunk queue, or its second entry waits at the queue output
    // and its third has crossed. The producer sends a write's beats one per
    // core cycle, 16 bytes in 13.3 ns against 20 bytes sent in 23.3 ns, so
    // every later entry then arrives before the packer needs it, whatever
    // the phase of the two clocks. The queue level is a cycle old, which
    // only counts entries that have since moved on.
    reg         three_entries;

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset)
            three_entries <= 1'b0;
        else
            three_entries <= queue_level >= 7'd2;

    wire        a_start_ready = held >= 3'd3 || a_last || (b_valid && b_last) || (b_valid && three_entries);
    wire        b_start_ready = held == 3'd4 || b_last || (held == 3'd3 && (c_last || three_entries));

    // A word is the carry bytes, chunk A placed behind them and chunk B
    // placed behind the end of A. The decision works on the chunks' flags
    // and counts, and the bytes are placed a cycle later from its registered
    // plan, so no byte shifter waits for the decision.
    wire [4:0]  short_end    = carry_count + a_count;
    wire [4:0]  short_excess = short_end - 5'd10;

    // Decision
    reg         use_a, use_b, tail_a;
    reg  [3:0]  next_count;
    reg         next_in;
    reg  [3:0]  framing;
    reg  [3:0]  word_bytes;
    reg         take_a, take_b, idle;

    always @* begin
        use_a      = 1'b0;
        use_b      = 1'b0;
        tail_a     = 1'b0;
        next_count = 4'd0;
        next_in    = 1'b0;
        framing    = 4'd0;
        word_bytes = 4'd10;
        take_a     = 1'b0;
        take_b     = 1'b0;
        idle       = 1'b0;

        if (in_transaction) begin
            use_a  = 1'b1;
            take_a = a_valid;
            if (!a_last) begin
                tail_a     = 1'b1;
                next_count = carry_count;
                next_in    = 1'b1;
            end else if (short_end >= 5'd10) begin
                tail_a     = 1'b1;
                next_count = short_excess[3:0];
            end else if (b_valid && b_first && !b_stale && start_allowed && b_start_ready) begin
                // The transaction ends inside this word and the next starts
                use_b      = 1'b1;
                take_b     = 1'b1;
                next_count = short_end[3:0];
                next_in    = !b_last;
                framing    = short_end[3:0] + 4'd1;
            end else begin
                word_bytes = short_end[3:0];
            end
        end else if (a_valid && a_stale && up_host && carry_count == 4'd0) begin
            // Dropped in an idle word, its ten bytes counted as sent
            take_a     = 1'b1;
            idle       = 1'b1;
        end else if (a_valid && a_first && !a_stale && start_allowed && a_start_ready) begin
            use_a      = 1'b1;
            take_a     = 1'b1;
            tail_a     = 1'b1;
            next_count = carry_count;
            next_in    = !a_last;
            framing    = carry_count + 4'd1;
        end else begin
            idle       = carry_count == 4'd0;
            word_bytes = carry_count;
        end
    end

    // A transaction ends in this word, and the bytes behind its end
    wire        ends_here = in_transaction ? a_last && short_end <= 5'd10
                                           : carry_count != 4'd0 || (take_a && a_last);
    wire [3:0]  after_end = (in_transaction || carry_count != 4'd0) && framing != 4'd0
                          ? 4'd11 - framing : 4'd0;

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset) begin
            carry_count    <= 4'd0;
            in_transaction <= 1'b0;
        end else if (!training) begin
            carry_count    <= next_count;
            in_transaction <= next_in;
        end

    // ------------------------------------------------------------------------
    // Byte placement
    // ------------------------------------------------------------------------

    // The plan of each word, with copies of chunks A and B, because a
    // taken chunk's slot can be loaded again in the cycle it is taken
    reg  [79:0] chunk_a, chunk_b;
    reg         plan_training;
    reg         plan_idle;
    reg         plan_use_a, plan_use_b, plan_tail_a;
    reg  [3:0]  plan_framing;
    reg  [3:0]  plan_bytes;
    reg         plan_ends;
    reg  [3:0]  plan_after;
    reg  [3:0]  plan_a_place, plan_a_shift;
    reg  [3:0]  plan_b_place, plan_b_shift;

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset) begin
            plan_training <= 1'b1;
            plan_idle     <= 1'b0;
            plan_use_a    <= 1'b0;
            plan_use_b    <= 1'b0;
            plan_tail_a   <= 1'b0;
            plan_framing  <= 4'd0;
            plan_bytes    <= 4'd0;
            plan_ends     <= 1'b0;
            plan_after    <= 4'd0;
            plan_a_place  <= 4'd0;
            plan_a_shift  <= 4'd0;
            plan_b_place  <= 4'd0;
            plan_b_shift  <= 4'd0;
        end else begin
            plan_training <= training;
            plan_idle     <= idle;
            plan_use_a    <= use_a && !training;
            plan_use_b    <= use_b && !training;
            plan_tail_a   <= tail_a && !training;
            plan_framing  <= framing;
            plan_bytes    <= training ? 4'd0 : word_bytes;
            plan_ends     <= ends_here && !training;
            plan_after    <= after_end;
            plan_a_place  <= carry_count;
            plan_a_shift  <= 4'd10 - carry_count;
            plan_b_place  <= short_end[3:0];
            plan_b_shift  <= 4'd10 - short_end[3:0];
        end

    // Each half of each chunk copy is read with its own kept copy of the
    // head, so that no head bit drives more than about 80 loads
    wire [1:0] head_next = take_b ? head + 2'd2 : take_a ? head + 2'd1 : head;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : chunk_half
            reg [1:0] head_a, head_b;

            (* keep *)
            always @(posedge host_tx_clk or posedge host_side_reset)
                if (host_side_reset) begin
                    head_a <= 2'd0;
                    head_b <= 2'd1;
                end else begin
                    head_a <= head_next;
                    head_b <= head_next + 2'd1;
                end

            always @(posedge host_tx_clk) begin
                chunk_a[40 * half +: 40] <= slot[head_a][40 * half +: 40];
                chunk_b[40 * half +: 40] <= slot[head_b][40 * half +: 40];
            end
        end
    endgenerate

    // Chunks are zero beyond their count, so the three parts of a word only
    // need to be ORed
    wire [79:0] a_placed = chunk_a >> {plan_a_place, 3'b000};
    wire [79:0] b_placed = chunk_b >> {plan_b_place, 3'b000};
    wire [79:0] a_tail   = chunk_a << {plan_a_shift, 3'b000};
    wire [79:0] b_tail   = chunk_b << {plan_b_shift, 3'b000};

    reg  [79:0] carry;

    wire [79:0] payload    = carry | (plan_use_a ? a_placed : 80'd0) | (plan_use_b ? b_placed : 80'd0);
    wire [79:0] next_carry = plan_use_b ? b_tail : plan_tail_a ? a_tail : 80'd0;

    // Output word. Both resets reach it only as synchronous resets from
    // registers of host_tx_clk, because the retiming register behind it
    // samples it half a cycle after every edge. The registers that feed it
    // are reset from the edge that raises one of these two terms, and the
    // term holds the word at training until they are out of reset.
    always @(posedge host_tx_clk)
        if (core_link_reset || link_restart || plan_training)
            tx_word <= TRAIN_WORD;
        else
            tx_word <= plan_idle ? {4'hF, 80'd0} : {plan_framing, payload};

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset)
            carry <= 80'd0;
        else if (!plan_training)
            carry <= next_carry;

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    // A transaction is released when the word with its last byte enters
    // tx_word. The queue position after each transaction taken from the
    // queue and not yet released waits in order.
    reg  [7:0] end_pointer [0:7];
    reg  [2:0] end_head;
    reg  [2:0] end_tail;
    reg        restart_hold;

    wire       release_now = plan_ends && !plan_training && !link_restart;
    wire       end_taken   = queue_take && queue_entry[165];

    // The read side stays empty until the chunk queue is out of reset
    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset)
            restart_hold <= 1'b1;
        else
            restart_hold <= 1'b0;

    assign read_restart = link_restart || restart_hold;

    always @(posedge host_tx_clk or posedge core_link_reset)
        if (core_link_reset) begin
            taken_pointer <= 8'd0;
            released      <= 8'd0;
        end else begin
            if (read_restart)
                taken_pointer <= released;
            else if (queue_take)
                taken_pointer <= taken_pointer + 8'd1;
            if (release_now)
                released <= end_pointer[end_head];
        end

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset) begin
            end_head <= 3'd0;
            end_tail <= 3'd0;
        end else begin
            if (end_taken)
                end_tail <= end_tail + 3'd1;
            if (release_now)
                end_head <= end_head + 3'd1;
        end

    always @(posedge host_tx_clk)
        if (end_taken)
            end_pointer[end_tail] <= taken_pointer + 8'd1;

    // ------------------------------------------------------------------------
    // Bytes sent
    // ------------------------------------------------------------------------

    // Bytes on the wire return to the core side in units of ten, counted in
    // gray code so they cross in three cycles. At most nine bytes wait in
    // the remainder, so the held count errs high by at most nine. Bytes
    // loaded since the last release are sent again after a host_tx reset,
    // and that many bytes are then skipped, so each byte is counted once.
    reg  [3:0]  emitted_remainder;
    reg  [11:0] emitted_tens;
    wire [11:0] tens_seen;
    reg  [3:0]  bytes_sent;
    reg  [8:0]  unreleased_bytes;
    reg  [8:0]  repeated_bytes;
    wire        repeated_cover = repeated_bytes >= {5'd0, plan_bytes};
    wire [4:0]  remainder_sum  = emitted_remainder + bytes_sent;
    wire        ten_more       = remainder_sum >= 5'd10;

    always @(posedge host_tx_clk or posedge core_link_reset)
        if (core_link_reset) begin
            emitted_remainder <= 4'd0;
            emitted_tens      <= 12'd0;
            bytes_sent        <= 4'd0;
            unreleased_bytes  <= 9'd0;
            repeated_bytes    <= 9'd0;
        end else begin
            emitted_remainder <= ten_more ? remainder_sum[3:0] - 4'd10 : remainder_sum[3:0];
            emitted_tens      <= emitted_tens + {11'd0, ten_more};

            if (link_restart) begin
                bytes_sent       <= 4'd0;
                unreleased_bytes <= 9'd0;
                repeated_bytes   <= repeated_bytes + unreleased_bytes;
            end else begin
                bytes_sent       <= repeated_cover ? 4'd0 : plan_bytes - repeated_bytes[3:0];
                unreleased_bytes <= release_now ? {5'd0, plan_after} : unreleased_bytes + {5'd0, plan_bytes};
                repeated_bytes   <= repeated_cover ? repeated_bytes - {5'd0, plan_bytes} : 9'd0;
            end
        end

    // The crossing's source register takes the count as it is formed
    sync_gray #(
        .WIDTH (12)
    ) emitted_crossing (
        .source_clk        (host_tx_clk),
        .source_reset      (core_link_reset),
        .source_count      (emitted_tens + {11'd0, ten_more}),
        .destination_clk   (core_clk),
        .destination_reset (core_side_reset),
        .destination_gray  (),
        .destination_count (tens_seen)
    );

    reg  [11:0] tens_counted;
    reg  [9:0]  freed;
    wire [11:0] tens_new = tens_seen - tens_counted;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            tens_counted <= 12'd0;
            freed        <= 10'd0;
        end else begin
            tens_counted <= tens_seen;
            freed        <= {tens_new[6:0], 3'b000} + {2'b00, tens_new[6:0], 1'b0};
        end

    assign room_freed = freed;

    // ------------------------------------------------------------------------
    // Chunk queue update
    // ------------------------------------------------------------------------

    // The next head, count and flags are formed from registers for each
    // number of chunks taken, and the decision only picks one of the three.
    // The flags at the new head are the old ones that stay, then the loaded
    // ones.
    wire [1:0] tail   = head + held[1:0];
    wire [2:0] loaded = queue_take ? (two_chunks ? 3'd2 : 3'd1) : 3'd0;
    wire [1:0] tail_second = tail + 2'd1;

    // Slot positions and stale flags. Both compares start from registers,
    // and the take only picks between them.
    wire output_stale = below_limit(taken_pointer, stale_limit);

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : slot_flag
            wire loaded_here = queue_take && (tail == slot_index || (two_chunks && tail_second == slot_index));
            wire kept_stale  = below_limit(slot_position[slot_index], stale_limit);

            always @(posedge host_tx_clk or posedge host_side_reset)
                if (host_side_reset) begin
                    slot_position[slot_index] <= 8'd0;
                    slot_stale[slot_index]    <= 1'b0;
                end else if (loaded_here) begin
                    slot_position[slot_index] <= taken_pointer;
                    slot_stale[slot_index]    <= output_stale;
                end else begin
                    slot_stale[slot_index]    <= kept_stale;
                end
        end
    endgenerate

    function [27:0] shifted(input [2:0] kept, input [27:0] stay, input [13:0] load);
        shifted = {kept >= 3'd1 ? stay[27:21] : load[13:7],
                   kept >= 3'd2 ? stay[20:14] : kept == 3'd1 ? load[13:7] : load[6:0],
                   kept >= 3'd3 ? stay[13:7]  : kept == 3'd2 ? load[13:7] : load[6:0],
                   kept == 3'd4 ? stay[6:0]   : kept == 3'd3 ? load[13:7] : load[6:0]};
    endfunction

    wire [27:0] meta_0 = shifted(held,        {a_meta, b_meta, c_meta, d_meta}, {load_0, load_1});
    wire [27:0] meta_1 = shifted(held - 3'd1, {b_meta, c_meta, d_meta, 7'd0},   {load_0, load_1});
    wire [27:0] meta_2 = shifted(held - 3'd2, {c_meta, d_meta, 14'd0},          {load_0, load_1});
    wire [2:0]  held_0 = held + loaded;
    wire [2:0]  held_1 = held - 3'd1 + loaded;
    wire [2:0]  held_2 = held - 3'd2 + loaded;

    always @(posedge host_tx_clk or posedge host_side_reset)
        if (host_side_reset) begin
            head   <= 2'd0;
            held   <= 3'd0;
            a_meta <= 7'd0;
            b_meta <= 7'd0;
            c_meta <= 7'd0;
            d_meta <= 7'd0;
        end else if (take_b) begin
            head <= head_next;
            held <= held_2;
            {a_meta, b_meta, c_meta, d_meta} <= meta_2;
        end else if (take_a) begin
            head <= head_next;
            held <= held_1;
            {a_meta, b_meta, c_meta, d_meta} <= meta_1;
        end else begin
            held <= held_0;
            {a_meta, b_meta, c_meta, d_meta} <= meta_0;
        end

    always @(posedge host_tx_clk)
        if (queue_take) begin
            slot[tail] <= queue_entry[159:80];
            if (two_chunks)
                slot[tail + 2'd1] <= queue_entry[79:0];
        end

endmodule
