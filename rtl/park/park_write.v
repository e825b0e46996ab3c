// ----------------------------------------------------------------------------
// park_write.v  Park request path and park-done reporting
// ----------------------------------------------------------------------------

module park_write (
    input  wire         clock,
    input  wire         reset,
    input  wire         queue_reset,
    input  wire         crossing_reset,
    input  wire         sram_up,
    input  wire         sram_up_next,
    input  wire         stopping,
    input  wire         stopping_late,
    input  wire         crossing_clear,
    input  wire         table_busy,

    input  wire         park_valid,
    output reg          park_ready,
    input  wire [127:0] park_data,
    input  wire         park_last,
    input  wire [13:0]  park_slot,
    input  wire [13:0]  park_next_slot,

    output reg          link_valid,
    output reg  [13:0]  link_slot,
    output reg  [13:0]  link_next,

    output wire         written_valid,
    output wire [13:0]  written_slot,
    output wire [13:0]  written_next,

    output wire         fifo_valid,
    output wire [164:0] fifo_entry,
    input  wire         fifo_ready,
    input  wire         fifo_ready_next,

    input  wire [5:0]   completion_gray,

    output reg          park_done_valid,
    input  wire         park_done_ready,
    output reg  [13:0]  park_done_slot,
    output reg          park_done_ok,

    output reg  [5:0]   writes_in_flight
);

    // ========================================================================
    // Input stage
    // ========================================================================

    reg         stage_valid;
    reg [127:0] stage_data;
    reg         stage_last;
    reg [13:0]  stage_slot;
    reg [13:0]  stage_next;
    reg [4:0]   stage_flit;
    reg         stage_first;
    reg [8:0]   packet_length;

    reg         packet_doomed;
    reg [13:0]  packet_slot;
    reg [4:0]   next_flit;
    reg         next_first;

    reg  pending_full;
    wire pending_full_next;

    // A packet that meets the SRAM domain down, in any flit, is dropped from
    // there on and reported lost. Flits past the slot's 64 words overwrite
    // its last flit, so a malformed packet still ends with its last word.
    // The first flit also links the slot into its chain, lost or not. While
    // a stop is requested and the SRAM side is still up, flits wait. The
    // stage sees the stop a cycle after park_ready does, because park_ready
    // is registered from the stage's next state.
    wire flit_doomed = (packet_doomed && !stage_first) || !sram_up;
    wire flit_goes   = flit_doomed || (fifo_ready && !stopping_late);
    wire stage_move  = stage_valid && flit_goes && !(stage_last && pending_full);
    wire accept      = park_valid && park_ready;

    // Next state of the stage, for park_ready
    wire stage_valid_next   = accept || (stage_valid && !stage_move);
    wire stage_first_next   = accept ? next_first : stage_first;
    wire stage_last_next    = accept ? park_last : stage_last;
    wire packet_doomed_next = stage_move ? !stage_last && flit_doomed : packet_doomed;
    wire flit_doomed_next   = (packet_doomed_next && !stage_first_next) || !sram_up_next;
    wire stage_move_next    = (flit_doomed_next || (fifo_ready_next && !stopping)) &&
                              !(stage_last_next && pending_full_next);

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            park_ready <= 1'b0;
        else
            park_ready <= !stage_valid_next || stage_move_next;

    // Chain link, taken by the next table in the following cycle
    always @(posedge clock or posedge reset)
        if (reset) begin
            link_valid <= 1'b0;
            link_slot  <= 14'd0;
            link_next  <= 14'd0;
        end else begin
            link_valid <= stage_move && stage_first;
            if (stage_move && stage_first) begin
                link_slot <= stage_slot;
                link_next <= stage_next;
            end
        end

    always @(posedge clock or posedge reset)
        if (reset) begin
            stage_valid   <= 1'b0;
            stage_last    <= 1'b0;
            stage_slot    <= 14'd0;
            stage_next    <= 14'd0;
            stage_flit    <= 5'd0;
            stage_first   <= 1'b0;
            next_flit     <= 5'd0;
            next_first    <= 1'b1;
            packet_slot   <= 14'd0;
            packet_doomed <= 1'b0;
        end else begin
            if (park_valid && park_ready) begin
                stage_valid <= 1'b1;
                stage_last  <= park_last;
                stage_slot  <= next_first ? park_slot : packet_slot;
                stage_next  <= park_next_slot;
                stage_flit  <= next_flit;
                stage_first <= next_first;
                next_first  <= park_last;
                next_flit   <= park_last ? 5'd0 : next_flit + (next_flit != 5'd31);
                if (next_first)
                    packet_slot <= park_slot;
            end else if (stage_move)
                stage_valid <= 1'b0;

            if (stage_move)
                packet_doomed <= !stage_last && flit_doomed;
        end

    // Copies of park_ready for the two halves of the data, to share out the
    // load of the stage's enable
    (* keep = "true" *) reg  ready_low;
    (* keep = "true" *) reg  ready_high;
    (* keep = "true" *) wire accept_low  = park_valid && ready_low;
    (* keep = "true" *) wire accept_high = park_valid && ready_high;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset) begin
            ready_low  <= 1'b0;
            ready_high <= 1'b0;
        end else begin
            ready_low  <= !stage_valid_next || stage_move_next;
            ready_high <= !stage_valid_next || stage_move_next;
        end

    always @(posedge clock) begin
        if (accept_low)
            stage_data[63:0] <= park_data[63:0];
        if (accept_high)
            stage_data[127:64] <= park_data[127:64];
        if (stage_move && stage_first)
            packet_length <= stage_data[93:85];
    end

    // A last flit with 1 to 8 payload bytes writes one word, so a packet of
    // P bytes takes 2 + ceil(P / 8) words.
    wire [8:0] length_now = stage_first ? stage_data[93:85] : packet_length;
    wire       stage_single = stage_last && !stage_first && length_now[3:0] != 4'd0 && length_now[3:0] <= 4'd8;

    // ========================================================================
    // Encode two SRAM words
    // ========================================================================

    wire [7:0] check0;
    wire [7:0] check1;

    secded_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) encode0 (
        .data  (stage_data[127:64]),
        .check (check0)
    );

    secded_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) encode1 (
        .data  (stage_data[63:0]),
        .check (check1)
    );

    assign fifo_valid = stage_valid && !flit_doomed && !stopping_late && !(stage_last && pending_full);
    assign fifo_entry = {stage_slot, stage_flit, stage_last, stage_single,
                         check0, stage_data[127:64], check1, stage_data[63:0]};

    // ========================================================================
    // Pending parks
    // ========================================================================

    // Entries from head to resolve are resolved: done, or lost when their
    // done bit is clear. Completions from the SRAM side resolve entries in
    // order, and going down resolves every entry as lost. A resolved entry
    // moves from the head into the park-done register.
    reg [13:0] pending_slot [0:31];
    reg [13:0] pending_next [0:31];
    reg [31:0] pending_done;
    reg [5:0]  pending_head;
    reg [5:0]  pending_resolve;
    reg [5:0]  pending_tail;
    reg [5:0]  completion_seen;
    reg [5:0]  completions_waiting;
    reg        sram_was_up;

    wire [5:0] completion_synced_gray;

    park_sync #(.WIDTH(6)) completion_sync (
        .clock    (clock),
        .reset    (crossing_reset),
        .clear    (crossing_clear),
        .data_in  (completion_gray),
        .data_out (completion_synced_gray)
    );

    function automatic [5:0] from_gray(input [5:0] value);
        integer k;
        begin
            from_gray[5] = value[5];
            for (k = 4; k >= 0; k = k - 1)
                from_gray[k] = from_gray[k + 1] ^ value[k];
        end
    endfunction

    wire [5:0] completion_binary = from_gray(completion_synced_gray);
    wire [5:0] completion_new    = completion_binary - completion_seen;

    wire pending_push = stage_move && stage_last;
    wire push_lost    = flit_doomed || !sram_up;
    wire going_down   = sram_was_up && !sram_up;
    wire resolve_one  = sram_up && completions_waiting != 6'd0 && pending_resolve != pending_tail;
    wire done_pop     = park_done_valid && park_done_ready;

    // A done entry sets its slot's written bit as it loads. A chain link
    // and a released slot have the next table's write port first, so no
    // entry loads while either is written.
    wire head_resolved = pending_head != pending_resolve;
    wire head_ok       = pending_done[pending_head[4:0]];
    wire done_load     = head_resolved && (!park_done_valid || done_pop) && !link_valid && !table_busy;

    // The written bit shares a check bit with the next slot, so the entry
    // is written whole and the next slot goes with the park done
    assign written_valid = done_load && head_ok;
    assign written_slot  = pending_slot[pending_head[4:0]];
    assign written_next  = pending_next[pending_head[4:0]];

    // Queue occupancy, kept as a count so that the full flag of the next
    // cycle needs no pointer compare
    reg  [5:0] pending_count;
    reg        pending_almost;

    wire [5:0] pending_count_next = pending_count + {5'd0, pending_push} - {5'd0, done_load};

    assign pending_full_next = pending_push && !done_load ? pending_almost :
                               done_load && !pending_push ? 1'b0 : pending_full;

    always @(posedge clock)
        if (pending_push) begin
            pending_slot[pending_tail[4:0]] <= stage_slot;
            pending_next[pending_tail[4:0]] <= stage_first ? stage_next : link_next;
        end

    always @(posedge clock or posedge queue_reset)
        if (queue_reset) begin
            park_done_valid <= 1'b0;
            park_done_slot  <= 14'd0;
            park_done_ok    <= 1'b0;
        end else begin
            if (done_load) begin
                park_done_valid <= 1'b1;
                park_done_slot  <= written_slot;
                park_done_ok    <= head_ok;
            end else if (done_pop)
                park_done_valid <= 1'b0;
        end

    always @(posedge clock or posedge queue_reset)
        if (queue_reset) begin
            pending_done        <= 32'd0;
            pending_head        <= 6'd0;
            pending_resolve     <= 6'd0;
            pending_tail        <= 6'd0;
            pending_count       <= 6'd0;
            pending_full        <= 1'b0;
            pending_almost      <= 1'b0;
            sram_was_up         <= 1'b0;
            writes_in_flight    <= 6'd0;
        end else begin
            sram_was_up <= sram_up;

            if (pending_push)
                pending_tail <= pending_tail + 6'd1;
            if (done_load)
                pending_head <= pending_head + 6'd1;
            pending_count  <= pending_count_next;
            pending_full   <= pending_full_next;
            pending_almost <= pending_count_next == 6'd31;

            if (pending_push)
                pending_done[pending_tail[4:0]] <= 1'b0;
            if (resolve_one)
                pending_done[pending_resolve[4:0]] <= 1'b1;

            // Resolve pointer
            if (going_down || !sram_up)
                pending_resolve <= pending_tail + pending_push;
            else if (resolve_one)
                pending_resolve <= pending_resolve + 6'd1;
            else if (pending_push && push_lost && pending_resolve == pending_tail)
                pending_resolve <= pending_tail + 6'd1;

            writes_in_flight <= pending_tail - pending_resolve;
        end

    // Completion count, the core half of the completion crossing
    always @(posedge clock or posedge crossing_reset)
        if (crossing_reset) begin
            completion_seen     <= 6'd0;
            completions_waiting <= 6'd0;
        end else if (crossing_clear || !sram_up) begin
            completion_seen     <= 6'd0;
            completions_waiting <= 6'd0;
        end else begin
            completion_seen     <= completion_binary;
            completions_waiting <= completions_waiting + completion_new - resolve_one;
        end

endmodule
