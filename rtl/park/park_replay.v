// ----------------------------------------------------------------------------
// park_replay.v  Replay frames, SRAM read commands and replay stream
// ----------------------------------------------------------------------------

module park_replay (
    input  wire         clock,
    input  wire         reset,
    input  wire         sram_up,
    input  wire         stopping,

    input  wire         read_valid,
    output wire         read_ready,
    input  wire [13:0]  read_slot,

    input  wire         probe_valid,
    output wire         probe_ready,
    input  wire [13:0]  probe_slot,
    input  wire [17:0]  probe_target,
    output reg          probe_done,
    output reg          probe_released,

    output wire         command_valid,
    output wire [16:0]  command_entry,
    input  wire         command_ready,

    input  wire         status_valid,
    input  wire [11:0]  status_entry,
    output wire         status_pop,

    output wire [6:0]   frame_address,
    input  wire [127:0] frame_data,

    output reg          replay_valid,
    input  wire         replay_ready,
    output wire [127:0] replay_data,
    output wire         replay_last,
    output wire [13:0]  replay_slot,

    output wire         return_valid,
    input  wire         return_ready,
    output wire [13:0]  return_slot,

    output wire         frames_idle,
    output reg          event_corrected,
    output reg          event_uncorrectable
);

    // ========================================================================
    // Frames
    // ========================================================================

    // Four frames of 32 flits each, taken in order. Sequence counters run
    // modulo 8 and satisfy released <= statused <= issued <= allocated.
    reg [13:0] frame_slot [0:3];
    reg [4:0]  frame_last [0:3];
    reg [3:0]  frame_bad;
    reg [3:0]  frame_probe;

    reg [2:0] allocated;
    reg [2:0] issued;
    reg [2:0] statused;
    reg [2:0] released;

    // A probe reads only the header flit of a slot for the sweep, and takes
    // a frame only when the walker does not
    wire allocate_read  = read_valid && read_ready;
    wire allocate_probe = probe_valid && probe_ready;

    assign read_ready  = allocated - released != 3'd4;
    assign probe_ready = read_ready && !read_valid;
    assign frames_idle = allocated == released;

    always @(posedge clock)
        if (allocate_read || allocate_probe)
            frame_slot[allocated[1:0]] <= allocate_read ? read_slot : probe_slot;

    // ------------------------------------------------------------------------
    // Read commands
    // ------------------------------------------------------------------------

    // Commands not answered when the SRAM domain goes down are sent again,
    // because the parts keep their contents through the domain reset.
    assign command_valid = sram_up && !stopping && issued != allocated;
    assign command_entry = {frame_probe[issued[1:0]], frame_slot[issued[1:0]], issued[1:0]};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire       status_bad       = status_entry[11];
    wire [5:0] status_corrected = status_entry[10:5];
    wire [4:0] status_last      = status_entry[4:0];

    // No status is taken once the SRAM side is down, so the frames it had not
    // reported are read again.
    assign status_pop = sram_up && status_valid && statused != issued;

    always @(posedge clock)
        if (status_pop)
            frame_last[statused[1:0]] <= status_last;

    // ========================================================================
    // Emission
    // ========================================================================

    reg [4:0]  fetch_flit;
    reg        fetch_pending;
    reg        fetch_last;
    reg [1:0]  buffer_count;
    reg        buffer_room;
    reg [13:0] emit_slot;

    reg [1:0]  probe_wait;
    reg        probe_match;

    wire       frame_ready   = released != statused;
    wire [1:0] head_frame    = released[1:0];
    wire       head_bad      = frame_bad[head_frame];
    wire       head_probe    = frame_probe[head_frame];
    wire [4:0] head_last     = frame_last[head_frame];
    wire       last_fetch    = fetch_flit == head_last;
    wire       output_pop    = replay_valid && replay_ready;

    // A bad frame is released without emission. A good frame is released
    // once its last flit has been read out of the frame RAM.
    wire fetch       = frame_ready && !head_probe && !head_bad && buffer_room && (!last_fetch || return_ready);
    wire release_bad = frame_ready && !head_probe && head_bad && return_ready;

    // A probe frame's flit 0 is read in the cycle after the frame is ready,
    // and its header is compared in a register a cycle later, off the frame
    // RAM's unregistered output. The slot is returned when the header names
    // the sweep's message and generation, and kept otherwise, as it is when
    // a word was bad.
    wire probe_judge  = frame_ready && head_probe && (head_bad || (probe_wait[1] && (!probe_match || return_ready)));
    wire probe_return = probe_judge && !head_bad && probe_match;

    wire release_now = release_bad || (fetch && last_fetch) || probe_judge;

    assign frame_address = {head_frame, fetch_flit};
    assign return_valid  = release_bad || (fetch && last_fetch) || probe_return;
    assign return_slot   = frame_slot[head_frame];

    always @(posedge clock or posedge reset)
        if (reset) begin
            allocated     <= 3'd0;
            issued        <= 3'd0;
            statused      <= 3'd0;
            released      <= 3'd0;
            frame_bad     <= 4'd0;
            frame_probe   <= 4'd0;
            probe_wait    <= 2'd0;
            fetch_flit    <= 5'd0;
            fetch_pending <= 1'b0;
            fetch_last    <= 1'b0;
            emit_slot     <= 14'd0;
        end else begin
            if (allocate_read || allocate_probe) begin
                allocated <= allocated + 3'd1;
                frame_probe[allocated[1:0]] <= allocate_probe;
            end

            probe_wait <= frame_ready && head_probe && !head_bad && !probe_judge ? {probe_wait[0], 1'b1} : 2'd0;

            if (!sram_up)
                issued <= statused;
            else if (command_valid && command_ready)
                issued <= issued + 3'd1;

            if (status_pop) begin
                statused <= statused + 3'd1;
                frame_bad[statused[1:0]] <= status_bad;
            end

            if (release_now) begin
                released   <= released + 3'd1;
                fetch_flit <= 5'd0;
            end else if (fetch)
                fetch_flit <= fetch_flit + 5'd1;

            fetch_pending <= fetch;
            fetch_last    <= fetch && last_fetch;
            if (fetch)
                emit_slot <= frame_slot[head_frame];
        end

    always @(posedge clock)
        probe_match <= frame_data[127:110] == probe_target;

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // Two entries cover the frame RAM's read latency at one flit a cycle.
    reg [1:0]   buffer_last;
    reg [13:0]  buffer_slot [0:1];

    wire [1:0] buffer_count_next = buffer_count + fetch_pending - output_pop;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset) begin
            buffer_count <= 2'd0;
            buffer_room  <= 1'b1;
            buffer_last  <= 2'd0;
            replay_valid <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            buffer_room  <= {1'b0, buffer_count_next} + {2'd0, fetch} < 3'd2;
            replay_valid <= buffer_count_next != 2'd0;
            if (output_pop) begin
                buffer_last[0] <= buffer_last[1];
            end
            if (fetch_pending)
                buffer_last[buffer_count - output_pop] <= fetch_last;
        end

    always @(posedge clock) begin
        if (output_pop)
            buffer_slot[0] <= buffer_slot[1];
        if (fetch_pending)
            buffer_slot[buffer_count - output_pop] <= emit_slot;
    end

    // Each half of the data has its own copies of the valid, count and
    // pending registers, to share out the load of the shift
    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : data_half
            (* keep = "true" *) reg       valid_copy;
            (* keep = "true" *) reg       pending_copy;
            (* keep = "true" *) reg [1:0] count_copy;
            (* keep = "true" *) wire      pop = valid_copy && replay_ready;

            reg [63:0] first;
            reg [63:0] second;

            (* keep = "true" *)
            always @(posedge clock or posedge reset)
                if (reset) begin
                    valid_copy   <= 1'b0;
                    pending_copy <= 1'b0;
                    count_copy   <= 2'd0;
                end else begin
                    valid_copy   <= buffer_count_next != 2'd0;
                    pending_copy <= fetch;
                    count_copy   <= buffer_count_next;
                end

            always @(posedge clock) begin
                if (pop)
                    first <= second;
                if (pending_copy && count_copy - pop == 2'd0)
                    first <= frame_data[64 * half +: 64];
                if (pending_copy && count_copy - pop == 2'd1)
                    second <= frame_data[64 * half +: 64];
            end

            assign replay_data[64 * half +: 64] = first;
        end
    endgenerate

    assign replay_last  = buffer_last[0];
    assign replay_slot  = buffer_slot[0];

    // ========================================================================
    // ECC events
    // ========================================================================

    // Probes are not replays, so their words are not counted
    reg [7:0] corrected_owed;

    wire status_counted = status_pop && !frame_probe[statused[1:0]];

    always @(posedge clock or posedge reset)
        if (reset) begin
            corrected_owed      <= 8'd0;
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
            probe_done          <= 1'b0;
            probe_released      <= 1'b0;
        end else begin
            event_uncorrectable <= status_counted && status_bad;
            event_corrected     <= corrected_owed != 8'd0;
            probe_done          <= probe_judge;
            probe_released      <= probe_return;
            if (status_counted)
                corrected_owed <= corrected_owed - (corrected_owed != 8'd0) + status_corrected;
            else
                corrected_owed <= corrected_owed - (corrected_owed != 8'd0);
        end

endmodule
