// ----------------------------------------------------------------------------
// fabric_rx.v  Fabric receive link and store-and-forward FIFOs
// ----------------------------------------------------------------------------

module fabric_rx #(
    parameter [15:0] REGISTER_BASE = 16'h4000,
    parameter        SETTLE_CYCLES = 4,
    parameter        RETRY_CYCLES  = 4096,
    parameter        CREDIT_AGE    = 63
) (
    // Link half
    input  wire         fab_clk,
    input  wire         fab_reset,
    input  wire [41:0]  rx_word,
    output reg  [5:0]   rx_align,

    // Messages to the transmit link
    output reg          link_aligned,
    output wire         retransmit_valid,
    output wire [25:0]  retransmit_msg,
    input  wire         retransmit_ready,
    output reg          credit_valid,
    output wire [25:0]  credit_msg,
    input  wire         credit_ready,

    // Core half and port control
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         port_link_reset,
    input  wire         port_core_hold,
    input  wire         port_freeze,
    input  wire         port_up,
    output reg          core_idle,
    output reg          pointers_zero,
    output wire         credits_granted,

    // Events for the link counters, one pulse each
    output reg          event_committed,
    output reg          event_crc_error,
    output reg          event_framing_error,
    output reg          event_sequence_discard,
    output reg          event_control_error,
    output reg          event_retransmit_request,
    output reg          event_credit_overrun,
    output reg          event_unread_dropped,

    // Header packet stream
    output reg          header_valid,
    output wire [127:0] header_data,
    output wire         header_last,
    input  wire         header_ready,

    // Data packet stream
    output reg          data_valid,
    output wire [127:0] data_data,
    output wire         data_last,
    input  wire         data_ready,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid
);

    localparam [6:0]  TRAIN_SYMBOL = 7'b0001111;
    localparam [41:0] TRAIN_WORD   = {6{TRAIN_SYMBOL}};
    localparam        HEADER_POOL  = 64;
    localparam        DATA_POOL    = 512;

    // ========================================================================
    // Resets
    // ========================================================================

    wire link_reset;
    wire core_side_reset = core_reset || port_core_hold;
    wire link_up;

    sync_reset link_reset_sync (
        .clk       (fab_clk),
        .reset_in  (fab_reset || port_link_reset),
        .reset_out (link_reset)
    );

    sync_bit port_up_sync (
        .clk   (fab_clk),
        .reset (link_reset),
        .d     (port_up),
        .q     (link_up)
    );

    // ========================================================================
    // Word alignment
    // ========================================================================

    reg  [41:0] word;
    reg  [5:0]  lane_aligned;
    reg  [4:0]  lane_matches [0:5];
    reg  [3:0]  lane_settle  [0:5];

    always @(posedge fab_clk)
        word <= rx_word;

    integer lane;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            lane_aligned <= 6'b0;
            rx_align     <= 6'b0;
            for (lane = 0; lane < 6; lane = lane + 1) begin
                lane_matches[lane] <= 5'd0;
                lane_settle[lane]  <= 4'd0;
            end
        end else begin
            rx_align <= 6'b0;
            for (lane = 0; lane < 6; lane = lane + 1)
                if (link_up && !lane_aligned[lane]) begin
                    if (lane_settle[lane] != 0) begin
                        lane_settle[lane] <= lane_settle[lane] - 1'b1;
                    end else if (word[7 * lane +: 7] == TRAIN_SYMBOL) begin
                        lane_matches[lane] <= lane_matches[lane] + 1'b1;
                        if (lane_matches[lane] == 5'd15)
                            lane_aligned[lane] <= 1'b1;
                    end else begin
                        // Slip one bit, then let the deserializer settle
                        lane_matches[lane] <= 5'd0;
                        lane_settle[lane]  <= SETTLE_CYCLES - 1;
                        rx_align[lane]     <= 1'b1;
                    end
                end
        end

    wire aligned = &lane_aligned;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset)
            link_aligned <= 1'b0;
        else
            link_aligned <= aligned && link_up;

    // ========================================================================
    // Framing
    // ========================================================================

    wire [1:0]  framing = word[41:40];
    wire [39:0] payload = word[39:0];
    wire        parsing = aligned && link_up;

    wire is_control = parsing && framing == 2'b00;
    wire is_start   = parsing && framing == 2'b01;
    wire is_data    = parsing && framing == 2'b10;
    wire is_end     = parsing && framing == 2'b11;
    wire is_idle    = payload == 40'd0;
    wire is_train   = word == TRAIN_WORD;

    reg         in_packet;
    reg         to_header;
    reg  [31:0] crc;
    reg  [9:0]  byte_count;
    reg         length_known;
    reg         length_bad;
    reg  [5:0]  pkt_index;
    reg  [5:0]  length_high;
    wire [127:0] flit;
    reg  [7:0]  expected_seq;

    // Body bytes still to come, kept as a register so the byte masks and
    // length checks compare against small constants
    reg  signed [10:0] body_remaining;
    reg         [4:0]  keep_next_word;
    integer            next_slot;

    // Body bytes from the start of the waiting flit, and its tests, kept as
    // registers beside the one-hot fill position
    reg  signed [10:0] flit_remaining;
    reg                flit_has_body;
    reg                flit_is_last;
    reg         [15:0] fill_place;

    // CRC. The step is linear, so the data's share is formed from the word
    // on its way into the word register, and only the state's share and
    // one exclusive-or remain behind it.
    wire [31:0] crc_from_state;
    wire [31:0] crc_from_word;
    reg  [31:0] crc_from_data;

    crc32_40 crc_state_step (
        .crc  (crc),
        .data (40'd0),
        .next (crc_from_state)
    );

    crc32_40 crc_data_step (
        .crc  (32'd0),
        .data (rx_word[39:0]),
        .next (crc_from_word)
    );

    always @(posedge fab_clk)
        crc_from_data <= crc_from_word;

    wire [31:0] crc_next = crc_from_state ^ crc_from_data;

    // Header fields from the first two data words
    wire [7:0]  byte0 = payload[39:32];
    wire [7:0]  byte2 = payload[23:16];
    wire [7:0]  byte4 = payload[7:0];
    wire [8:0]  payload_length = {length_high, byte0[7:5]};
    wire [9:0]  length_from_header = 10'd16 + (pkt_index == 6'd0 ? 10'd16 : 10'd0) + payload_length;

    // Place the five bytes into the flit. Bytes at and beyond the fill
    // position are zero in the waiting flit, so the placed bytes are ORed in.
    reg  [127:0] merged;
    reg  [127:0] carry;
    reg  [4:0]   keep;
    integer      slot, position;

    always @* begin
        keep = keep_next_word;

        merged = flit;
        carry  = 128'd0;

        // Both selects take the fill index modulo 16, so that neither leaves
        // fill_place where its guard is false
        for (position = 0; position < 16; position = position + 1)
            for (slot = 0; slot < 5; slot = slot + 1) begin
                if (position >= slot && keep[slot] && fill_place[(position + 16 - slot) % 16])
                    merged[127 - 8 * position -: 8] = merged[127 - 8 * position -: 8]
                                                    | payload[39 - 8 * slot -: 8];
                if (position < slot && keep[slot] && fill_place[(position + 16 - slot) % 16])
                    carry[127 - 8 * position -: 8] = payload[39 - 8 * slot -: 8];
            end
    end

    // Flit emission
    wire flit_full     = |fill_place[15:11];
    wire data_emit     = is_data && in_packet && flit_full && flit_has_body;
    wire partial_emit  = is_end && in_packet && !fill_place[0] && flit_has_body;

    wire         emit       = data_emit || partial_emit;
    // At the end word every byte lies beyond the body, so merged is the
    // waiting partial flit itself
    wire [127:0] emit_flit  = merged;
    wire         emit_last  = partial_emit || flit_is_last;

    // End-of-packet checks
    wire [7:0]  end_seq     = payload[39:32];
    wire [31:0] end_crc     = payload[31:0];
    wire        crc_good    = ~crc == end_crc;
    wire        length_good = length_known && !length_bad && body_remaining <= 11'sd0
                            && body_remaining > -11'sd5;
    wire [7:0]  seq_ahead   = end_seq - expected_seq;
    wire        packet_end  = is_end && in_packet;
    wire        stray_error = (is_data || is_end) && !in_packet;
    wire        nested      = is_start && in_packet;
    wire        control_bad = is_control && !is_idle && !is_train;

    // Receive state
    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            in_packet    <= 1'b0;
            to_header    <= 1'b0;
            crc          <= 32'hFFFFFFFF;
            byte_count   <= 10'd0;
            length_known <= 1'b0;
            length_bad   <= 1'b0;
            pkt_index    <= 6'd0;
            length_high  <= 6'd0;
            body_remaining <= 11'sd0;
            keep_next_word <= 5'b11111;
            flit_remaining <= 11'sd0;
            flit_has_body  <= 1'b1;
            flit_is_last   <= 1'b0;
            fill_place     <= 16'd1;
        end else begin
            if (is_start) begin
                in_packet      <= 1'b1;
                keep_next_word <= 5'b11111;
                crc          <= 32'hFFFFFFFF;
                byte_count   <= 10'd0;
                length_known <= 1'b0;
                length_bad   <= 1'b0;
                fill_place    <= 16'd1;
                flit_has_body <= 1'b1;
                flit_is_last  <= 1'b0;
            end

            if (is_data && in_packet) begin
                crc        <= crc_next;
                byte_count <= byte_count + 10'd5;

                // Packet index and payload length
                if (byte_count == 10'd0) begin
                    pkt_index   <= byte2[5:0];
                    to_header   <= byte2[5:0] == 6'd0;
                    length_high <= byte4[5:0];
                end
                // Which bytes of the next word lie inside the body
                if (byte_count == 10'd5) begin
                    body_remaining <= $signed({1'b0, length_from_header}) - 11'sd10;
                    flit_remaining <= $signed({1'b0, length_from_header});
                    flit_has_body  <= 1'b1;
                    flit_is_last   <= length_from_header <= 10'd16;
                    length_known   <= 1'b1;
                    for (next_slot = 0; next_slot < 5; next_slot = next_slot + 1)
                        keep_next_word[next_slot] <= length_from_header > 10'd10 + next_slot[9:0];
                end else begin
                    body_remaining <= body_remaining - 11'sd5;
                    if (length_known && flit_full) begin
                        flit_remaining <= flit_remaining - 11'sd16;
                        flit_has_body  <= flit_remaining > 11'sd16;
                        flit_is_last   <= flit_remaining <= 11'sd32;
                    end
                    for (next_slot = 0; next_slot < 5; next_slot = next_slot + 1)
                        keep_next_word[next_slot] <= !length_known
                            || body_remaining > $signed({8'd0, next_slot[2:0]}) + 11'sd5;
                end

                // Too many data words
                if (length_known && body_remaining <= 11'sd0)
                    length_bad <= 1'b1;
                if (byte_count >= 10'd1000)
                    byte_count <= byte_count;
                else
                    fill_place <= {fill_place[10:0], fill_place[15:11]};

            end

            if (is_end)
                in_packet <= 1'b0;
        end

    // The waiting flit is kept in halves, each enabled through its own kept
    // copy of the packet flag, so that no enable drives more than about 64
    // loads
    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : waiting_half
            reg        packet_copy;
            reg [63:0] flit_part;

            (* keep *)
            always @(posedge fab_clk or posedge link_reset)
                if (link_reset)
                    packet_copy <= 1'b0;
                else if (is_end)
                    packet_copy <= 1'b0;
                else if (is_start)
                    packet_copy <= 1'b1;

            always @(posedge fab_clk or posedge link_reset)
                if (link_reset)
                    flit_part <= 64'd0;
                else if (is_start)
                    flit_part <= 64'd0;
                else if (is_data && packet_copy)
                    flit_part <= flit_full ? carry[64 * part +: 64] : merged[64 * part +: 64];

            assign flit[64 * part +: 64] = flit_part;
        end
    endgenerate

    // ========================================================================
    // Commit stage
    // ========================================================================

    // Flit writes and the end-of-packet decision are made one cycle after
    // the word, so the FIFO pointers see only registered inputs.
    reg         write_valid;
    reg  [127:0] write_flit;
    reg         write_last;
    reg         write_header;
    reg         end_valid;
    reg         end_header;
    reg         end_crc_good;
    reg         end_length_good;
    reg         end_in_order;
    reg         end_behind;
    reg         nested_valid;
    reg         nested_header;
    reg         stray_seen;
    reg         control_seen;
    reg         overflow;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            write_valid     <= 1'b0;
            write_flit      <= 128'd0;
            write_last      <= 1'b0;
            write_header    <= 1'b0;
            end_valid       <= 1'b0;
            end_header      <= 1'b0;
            end_crc_good    <= 1'b0;
            end_length_good <= 1'b0;
            end_in_order    <= 1'b0;
            end_behind      <= 1'b0;
            nested_valid    <= 1'b0;
            nested_header   <= 1'b0;
            stray_seen      <= 1'b0;
            control_seen    <= 1'b0;
        end else begin
            write_valid     <= emit;
            write_flit      <= emit_flit;
            write_last      <= emit_last;
            write_header    <= to_header;
            end_valid       <= packet_end;
            end_header      <= to_header;
            end_crc_good    <= crc_good;
            end_length_good <= length_good;
            end_in_order    <= seq_ahead == 8'd0;
            end_behind      <= seq_ahead[7];
            nested_valid    <= nested;
            nested_header   <= to_header;
            stray_seen      <= stray_error;
            control_seen    <= control_bad;
        end

    // FIFO write side
    wire header_write_ready, data_write_ready;
    wire write_ready = write_header ? header_write_ready : data_write_ready;
    wire lost_flit   = write_valid && !write_ready;
    wire room_good   = !overflow && !lost_flit;
    wire frame_good  = end_crc_good && end_length_good && room_good;

    wire commit        = end_valid && frame_good && end_in_order;
    wire drop_ahead    = end_valid && frame_good && !end_in_order && !end_behind;
    wire drop_behind   = end_valid && frame_good && !end_in_order && end_behind;
    wire crc_error     = end_valid && !end_crc_good;
    wire room_error    = end_valid && end_crc_good && !room_good;
    wire length_error  = end_valid && end_crc_good && room_good && !end_length_good;
    wire framing_error = length_error || stray_seen || nested_valid;
    wire control_error = control_seen;

    wire rewind        = (end_valid && !commit) || nested_valid;
    wire rewind_header = nested_valid ? nested_header : end_header;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            overflow     <= 1'b0;
            expected_seq <= 8'd0;
        end else begin
            if (end_valid || nested_valid)
                overflow <= 1'b0;
            else if (lost_flit)
                overflow <= 1'b1;
            if (commit)
                expected_seq <= expected_seq + 1'b1;
        end

    // ========================================================================
    // Retransmit requests
    // ========================================================================

    // One request for the expected sequence, then silence until that packet
    // commits or the retry time passes, so a go-back-N resend is not
    // restarted by the packets that follow a lost one.
    reg         request_pending;
    reg         request_blocked;
    reg  [12:0] retry_timer;

    wire request_cause = drop_ahead || crc_error || framing_error;
    wire retry_expired = request_blocked && retry_timer == RETRY_CYCLES - 1;
    wire request_new   = (request_cause && !request_blocked) || retry_expired;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            request_pending <= 1'b0;
            request_blocked <= 1'b0;
            retry_timer     <= 13'd0;
        end else if (request_new) begin
            request_pending <= 1'b1;
            request_blocked <= 1'b1;
            retry_timer     <= 13'd0;
        end else if (commit) begin
            request_pending <= 1'b0;
            request_blocked <= 1'b0;
        end else begin
            if (retransmit_ready)
                request_pending <= 1'b0;
            if (request_blocked)
                retry_timer <= retry_timer + 1'b1;
        end

    assign retransmit_valid = request_pending;
    assign retransmit_msg   = {2'b11, 2'b10, 14'd0, expected_seq};

    // ========================================================================
    // Store-and-forward FIFOs
    // ========================================================================

    wire [6:0] header_read_pointer;
    wire [9:0] data_read_pointer;
    wire       header_zero, data_zero;
    wire       header_fifo_valid, data_fifo_valid;
    wire [128:0] header_fifo_data, data_fifo_data;
    wire       header_fifo_ready, data_fifo_ready;
    wire [6:0] header_level_unused;
    wire [9:0] data_level_unused;
    wire [6:0] header_level;
    wire [9:0] data_level;

    async_fifo #(
        .WIDTH      (129),
        .ADDR_WIDTH (6),
        .RAM_STYLE  ("distributed")
    ) header_fifo (
        .write_clk           (fab_clk),
        .write_reset         (link_reset),
        .write_valid         (write_valid && write_header),
        .write_data          ({write_last, write_flit}),
        .write_ready         (header_write_ready),
        .write_commit        (commit && end_header),
        .write_rewind        (rewind && rewind_header),
        .write_level         (header_level_unused),
        .write_read_pointer  (header_read_pointer),
        .write_pointers_zero (),
        .read_clk            (core_clk),
        .read_reset          (core_side_reset),
        .read_hold           (port_freeze),
        .read_restart        (1'b0),
        .read_release        (7'd0),
        .read_valid          (header_fifo_valid),
        .read_data           (header_fifo_data),
        .read_ready          (header_fifo_ready),
        .read_level          (header_level),
        .read_pointers_zero  (header_zero)
    );

    async_fifo #(
        .WIDTH      (129),
        .ADDR_WIDTH (9),
        .RAM_STYLE  ("block")
    ) data_fifo (
        .write_clk           (fab_clk),
        .write_reset         (link_reset),
        .write_valid         (write_valid && !write_header),
        .write_data          ({write_last, write_flit}),
        .write_ready         (data_write_ready),
        .write_commit        (commit && !end_header),
        .write_rewind        (rewind && !rewind_header),
        .write_level         (data_level_unused),
        .write_read_pointer  (data_read_pointer),
        .write_pointers_zero (),
        .read_clk            (core_clk),
        .read_reset          (core_side_reset),
        .read_hold           (port_freeze),
        .read_restart        (1'b0),
        .read_release        (10'd0),
        .read_valid          (data_fifo_valid),
        .read_data           (data_fifo_data),
        .read_ready          (data_fifo_ready),
        .read_level          (data_level),
        .read_pointers_zero  (data_zero)
    );

    // Valid through the core half's hold, like the pointers it tests
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            pointers_zero <= 1'b0;
        else
            pointers_zero <= header_zero && data_zero;

    // ========================================================================
    // Core-side streams
    // ========================================================================

    // Each stream leaves an output register. While the port goes down, the
    // packet being delivered is finished and no new one is started: a first
    // flit waiting in the register is withdrawn, and no flit of a new packet
    // is loaded. Port control raises the freeze a cycle before the port is
    // marked down, so a packet that starts in that cycle is still in time.
    reg header_loading, data_loading;
    reg header_sending, data_sending;

    wire header_withdraw = port_freeze && header_valid && !header_sending && !header_ready;
    wire data_withdraw   = port_freeze && data_valid && !data_sending && !data_ready;

    wire header_load = header_fifo_valid && (!header_valid || header_ready)
                    && (header_loading || !port_freeze);
    wire data_load   = data_fifo_valid && (!data_valid || data_ready)
                    && (data_loading || !port_freeze);

    assign header_fifo_ready = header_load;
    assign data_fifo_ready   = data_load;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            header_valid   <= 1'b0;
            data_valid     <= 1'b0;
            header_loading <= 1'b0;
            data_loading   <= 1'b0;
            header_sending <= 1'b0;
            data_sending   <= 1'b0;
            core_idle      <= 1'b1;
        end else begin
            if (header_withdraw)
                header_loading <= 1'b0;
            else if (header_load)
                header_loading <= !header_fifo_data[128];
            if (data_withdraw)
                data_loading <= 1'b0;
            else if (data_load)
                data_loading <= !data_fifo_data[128];

            if (header_valid && header_ready)
                header_sending <= !header_last;
            if (data_valid && data_ready)
                data_sending <= !data_last;

            if (header_load)
                header_valid <= 1'b1;
            else if (header_ready || header_withdraw)
                header_valid <= 1'b0;
            if (data_load)
                data_valid <= 1'b1;
            else if (data_ready || data_withdraw)
                data_valid <= 1'b0;

            core_idle <= !header_sending && !data_sending;
        end

    // The flit registers are split into halves, each loaded by its own copy
    // of the enable, so that no enable drives more than about 64 loads
    wire [128:0] header_flit, data_flit;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : flit_half
            localparam LOW   = half * 65;
            localparam WIDTH = half == 0 ? 65 : 64;

            reg             header_copy, data_copy;
            reg [WIDTH-1:0] header_part, data_part;

            (* keep *)
            always @(posedge core_clk or posedge core_side_reset)
                if (core_side_reset) begin
                    header_copy <= 1'b0;
                    data_copy   <= 1'b0;
                end else begin
                    header_copy <= header_load || (header_valid && !header_ready && !header_withdraw);
                    data_copy   <= data_load || (data_valid && !data_ready && !data_withdraw);
                end

            always @(posedge core_clk) begin
                if (header_fifo_valid && (!header_copy || header_ready) && (header_loading || !port_freeze))
                    header_part <= header_fifo_data[LOW +: WIDTH];
                if (data_fifo_valid && (!data_copy || data_ready) && (data_loading || !port_freeze))
                    data_part <= data_fifo_data[LOW +: WIDTH];
            end

            assign header_flit[LOW +: WIDTH] = header_part;
            assign data_flit[LOW +: WIDTH]   = data_part;
        end
    endgenerate

    assign {header_last, header_data} = header_flit;
    assign {data_last, data_data}     = data_flit;

    // ========================================================================
    // Credits
    // ========================================================================

    // The whole pools are granted once the lanes are aligned, the data pool
    // as two messages of 256. Freed flits are granted again once a few have
    // gathered or the oldest has waited CREDIT_AGE cycles, which keeps the
    // credit messages near one per packet.
    reg        credits_started;
    reg        initial_sent;
    reg  [6:0] header_credited;
    reg  [9:0] data_credited;
    reg  [6:0] header_owed;
    reg  [9:0] data_owed;
    reg  [5:0] credit_age;

    wire [6:0] header_freed = header_read_pointer - header_credited;
    wire [9:0] data_freed   = data_read_pointer - data_credited;

    wire       send_header  = header_owed != 7'd0;
    wire [8:0] data_grant   = data_owed > 10'd256 ? 9'd256 : data_owed[8:0];
    wire [8:0] credit_flits = send_header ? {2'b00, header_owed} : data_grant;
    wire [7:0] last_committed = expected_seq - 1'b1;
    wire       owed         = header_owed != 7'd0 || data_owed != 10'd0;

    // The offer is registered with its message. The cycle after a take
    // offers nothing, so every offer is formed from counts that include the
    // last take, and a take subtracts exactly the flits of its message.
    wire offer = credits_started && owed
              && (!initial_sent || header_owed >= 7'd2 || data_owed >= 10'd16
                  || credit_age == CREDIT_AGE);

    reg        credit_header;
    reg  [8:0] credit_count;
    reg        credit_final;
    reg  [7:0] credit_sequence;

    assign credit_msg = {2'b11, 1'b0, credit_header, credit_count, 5'd0, credit_sequence};

    wire credit_taken = credit_valid && credit_ready;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            credit_valid    <= 1'b0;
            credit_header   <= 1'b0;
            credit_count    <= 9'd0;
            credit_final    <= 1'b0;
            credit_sequence <= 8'd0;
        end else begin
            credit_valid    <= offer && !credit_taken;
            credit_header   <= send_header;
            credit_count    <= credit_flits;
            credit_final    <= data_owed <= 10'd256;
            credit_sequence <= last_committed;
        end

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            credits_started <= 1'b0;
            initial_sent    <= 1'b0;
            header_credited <= 7'd0;
            data_credited   <= 10'd0;
            header_owed     <= 7'd0;
            data_owed       <= 10'd0;
            credit_age      <= 6'd0;
        end else if (!credits_started) begin
            if (link_aligned) begin
                credits_started <= 1'b1;
                header_credited <= header_read_pointer;
                data_credited   <= data_read_pointer;
                header_owed     <= HEADER_POOL;
                data_owed       <= DATA_POOL;
            end
        end else begin
            header_credited <= header_read_pointer;
            data_credited   <= data_read_pointer;
            header_owed <= header_owed + header_freed
                         - (credit_taken && credit_header ? credit_count[6:0] : 7'd0);
            data_owed   <= data_owed + data_freed
                         - (credit_taken && !credit_header ? {1'b0, credit_count} : 10'd0);
            if (credit_taken && !credit_header && credit_final)
                initial_sent <= 1'b1;
            if (!owed || credit_taken)
                credit_age <= 6'd0;
            else if (credit_age != CREDIT_AGE)
                credit_age <= credit_age + 1'b1;
        end

    sync_bit granted_sync (
        .clk   (core_clk),
        .reset (core_side_reset),
        .d     (initial_sent),
        .q     (credits_granted)
    );

    // ========================================================================
    // Events
    // ========================================================================

    // Link events cross in gray code. The counts are reset only with the
    // domain, so a port-down leaves them running.
    localparam EVENTS = 7;

    wire [EVENTS-1:0] link_event = {
        room_error,
        retransmit_valid && retransmit_ready,
        control_error,
        drop_ahead || drop_behind,
        framing_error,
        crc_error,
        commit
    };
    wire [EVENTS-1:0] core_event;

    genvar g;
    generate
        for (g = 0; g < EVENTS; g = g + 1) begin : event_crossing
            sync_event #(
                .WIDTH (6)
            ) crossing (
                .source_clk        (fab_clk),
                .source_reset      (fab_reset),
                .source_event      (link_event[g]),
                .destination_clk   (core_clk),
                .destination_reset (core_reset),
                .destination_pulse (core_event[g])
            );
        end
    endgenerate

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            {event_credit_overrun, event_retransmit_request, event_control_error,
             event_sequence_discard, event_framing_error, event_crc_error,
             event_committed} <= 7'd0;
        else
            {event_credit_overrun, event_retransmit_request, event_control_error,
             event_sequence_discard, event_framing_error, event_crc_error,
             event_committed} <= core_event;

    // Packets left unread when the core half goes into reset: every packet
    // committed before the link half's reset, less those the core has read.
    reg [15:0] packets_committed;
    reg [15:0] packets_read;
    reg [15:0] unread;
    reg        hold_seen;
    reg [1:0]  lasts_read;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            packets_committed <= 16'd0;
            packets_read      <= 16'd0;
            unread            <= 16'd0;
            hold_seen         <= 1'b0;
            lasts_read        <= 2'd0;
        end else begin
            hold_seen  <= port_core_hold;
            lasts_read <= {header_valid && header_ready && header_last, data_valid && data_ready && data_last};
            packets_committed <= packets_committed + core_event[0];
            packets_read <= packets_read + lasts_read[1] + lasts_read[0];
            if (port_core_hold && !hold_seen) begin
                unread       <= packets_committed - packets_read;
                packets_read <= packets_committed;
            end else if (unread != 16'd0) begin
                unread <= unread - 1'b1;
            end
        end

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            event_unread_dropped <= 1'b0;
        else
            event_unread_dropped <= unread != 16'd0;

    // ========================================================================
    // Registers
    // ========================================================================

    wire [5:0] lanes_seen;
    wire [7:0] expected_seen;

    generate
        for (g = 0; g < 6; g = g + 1) begin : lane_crossing
            sync_bit lane_sync (
                .clk   (core_clk),
                .reset (core_reset),
                .d     (lane_aligned[g]),
                .q     (lanes_seen[g])
            );
        end
    endgenerate

    // Both halves are reset with the link half, so a port reset shows no
    // value between the old sequence and zero
    sync_gray #(
        .WIDTH (8)
    ) expected_crossing (
        .source_clk        (fab_clk),
        .source_reset      (link_reset),
        .source_count      (expected_seq),
        .destination_clk   (core_clk),
        .destination_reset (core_reset || port_link_reset),
        .destination_gray  (),
        .destination_count (expected_seen)
    );

    // FIFO levels and high-water marks
    reg [9:0] data_high;
    reg [6:0] header_high;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            data_high   <= 10'd0;
            header_high <= 7'd0;
        end else begin
            if (data_level > data_high)
                data_high <= data_level;
            if (header_level > header_high)
                header_high <= header_level;
        end

    wire selected = reg_valid && !reg_write && reg_address[15:8] == REGISTER_BASE[15:8];

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            reg_rdata  <= 32'd0;
            reg_rvalid <= 1'b0;
        end else begin
            reg_rvalid <= selected;
            reg_rdata  <= 32'd0;
            if (selected)
                case (reg_address[7:2])
                    6'd0:    reg_rdata <= {23'd0, &lanes_seen, 2'b00, lanes_seen};
                    6'd1:    reg_rdata <= {24'd0, expected_seen};
                    6'd2:    reg_rdata <= {6'd0, data_high, 6'd0, data_level};
                    6'd3:    reg_rdata <= {9'd0, header_high, 9'd0, header_level};
                    default: reg_rdata <= 32'd0;
                endcase
        end

endmodule
