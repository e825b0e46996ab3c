// ----------------------------------------------------------------------------
// steer.v  Steering unit: table, bitmap, timer and packet routing
// ----------------------------------------------------------------------------

module steer #(
    parameter OVERFLOW_EMPTY_TRANSACTION = 1
) (
    input  wire         core_clk,
    input  wire         core_reset,
    output wire         table_ready,
    input  wire [1:0]   port_up,

    // Packets from ingress
    input  wire         in_valid,
    input  wire [127:0] in_data,
    input  wire         in_last,
    input  wire [1:0]   in_source,
    input  wire [13:0]  in_slot,
    output wire         in_ready,
    output wire         in_low_room,

    // Match engine
    output wire         match_req_valid,
    input  wire         match_req_ready,
    output wire [12:0]  match_req_id,
    output wire [4:0]   match_req_gen,
    output wire [2:0]   match_req_context,
    output wire [15:0]  match_req_source,
    output wire [15:0]  match_req_tag,
    input  wire         match_res_valid,
    output reg          match_res_ready,
    input  wire [12:0]  match_res_id,
    input  wire [4:0]   match_res_gen,
    input  wire [1:0]   match_res_kind,
    input  wire [47:0]  match_res_address,
    input  wire [14:0]  match_res_length,
    input  wire [15:0]  match_res_cookie,

    // Park
    output wire         park_valid,
    input  wire         park_ready,
    output wire [127:0] park_data,
    output wire         park_last,
    output wire [13:0]  park_slot,
    output wire [13:0]  park_next_slot,
    input  wire         free_slot_valid,
    input  wire [13:0]  free_slot,
    output reg          free_slot_take,
    input  wire         park_slots_free,
    input  wire         park_sram_up,
    input  wire         park_done_valid,
    output wire         park_done_ready,
    input  wire [13:0]  park_done_slot,
    input  wire         park_done_ok,
    output wire         replay_req_valid,
    input  wire         replay_req_ready,
    output wire [13:0]  replay_req_head_slot,
    output wire [17:0]  replay_req_tag,
    output wire         release_valid,
    input  wire         release_ready,
    output wire [13:0]  release_head_slot,
    output wire [17:0]  release_tag,

    // Host queue
    output wire         hq_valid,
    input  wire         hq_ready,
    output wire [127:0] hq_data,
    output wire         hq_last,
    output wire [2:0]   hq_kind,
    output wire [8:0]   hq_length,
    output wire [47:0]  hq_address,
    output wire [2:0]   hq_context,
    output wire [12:0]  hq_id,
    output wire [159:0] hq_completion,

    // Acknowledgments and message done
    output reg  [1:0]   ack_valid,
    output reg  [25:0]  ack_msg,
    output reg  [1:0]   ack_discarded,

    // Kept message dones {id, gen, timed out} and the sent counts
    output wire [1:0]   kept_valid,
    output wire [18:0]  kept_message,
    input  wire [15:0]  kept_sent,
    input  wire [1:0]   kept_sending,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid,

    // Statistics
    output reg          trace_valid,
    output reg  [39:0]  trace_entry,
    output reg  [29:0]  source_events,
    output reg  [10:0]  global_events,
    output reg  [3:0]   sample_valid,
    output reg  [95:0]  sample_value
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

    localparam [2:0] STATE_FREE      = 3'd0,
                     STATE_UNMATCHED = 3'd1,
                     STATE_MATCHING  = 3'd2,
                     STATE_MATCHED   = 3'd3,
                     STATE_DONE      = 3'd4,
                     STATE_TIMED_OUT = 3'd5;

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
    // Reset copies
    // ========================================================================

    // The reset is synchronous and held for many cycles, so it is registered
    // once into one copy per part. Ready ports and output valid flags are
    // also cleared by the reset input itself, so no port accepts a transfer
    // while the copies follow.
    reg reset_issue, reset_capture, reset_pipe, reset_output, reset_timer, reset_queues, reset_events;

    (* keep *)
    always @(posedge core_clk) begin
        reset_issue   <= core_reset;
        reset_capture <= core_reset;
        reset_pipe    <= core_reset;
        reset_output  <= core_reset;
        reset_timer   <= core_reset;
        reset_queues  <= core_reset;
        reset_events  <= core_reset;
    end

    // ========================================================================
    // Registers
    // ========================================================================

    reg  [13:0]  timeout;
    reg  [12:0]  inspect_id;
    reg          inspect_pending;
    reg          inspect_done;
    reg  [231:0] inspect_word;
    reg  [13:0]  open_messages;
    reg  [8:0]   hold_flits;
    reg  [8:0]   hold_high;
    reg  [8:0]   header_flits;
    reg  [8:0]   header_high;
    wire [15:0]  epoch;
    wire         write_valid;
    wire [2:0]   write_kind;

    // The register bus is registered on entry, so a read is answered two
    // cycles after its request, inside the three cycles the register block
    // collects
    reg         bus_valid;
    reg         bus_write;
    reg  [15:0] bus_address;
    reg  [31:0] bus_wdata;
    reg  [16:0] bus_read;

    // Reads decode their register one-hot on entry
    always @(posedge core_clk) begin
        bus_valid   <= !reset_events && reg_valid;
        bus_write   <= reg_write;
        bus_address <= reg_address;
        bus_wdata   <= reg_wdata;
        bus_read    <= reg_valid && !reg_write && reg_address[15:12] == 4'h1 && reg_address[11:7] == 5'd0 ?
                       17'd1 << reg_address[6:2] : 17'd0;
    end

    wire register_hit = bus_valid && bus_address[15:12] == 4'h1;
    wire select_write = register_hit && bus_write && bus_address[11:2] == 10'h008;
    wire inspect_issue;

    always @(posedge core_clk) begin
        if (reset_events) begin
            timeout         <= 14'd92;
            inspect_id      <= 13'd0;
            inspect_pending <= 1'b0;
        end else begin
            if (register_hit && bus_write && bus_address[11:2] == 10'h000)
                timeout <= bus_wdata[13:0];
            if (select_write) begin
                inspect_id      <= bus_wdata[12:0];
                inspect_pending <= 1'b1;
            end else if (inspect_issue)
                inspect_pending <= 1'b0;
        end
    end

    // Read data
    wire [134:0] inspect_entry  = inspect_word[134:0];
    wire [63:0]  inspect_bitmap = inspect_word[198:135];
    wire [31:0]  inspect_source = inspect_word[230:199];
    wire         inspect_error  = inspect_word[231];

    always @(posedge core_clk) begin
        reg_rvalid <= !core_reset && register_hit && !bus_write;
        reg_rdata  <= ({32{bus_read[0]}}  & {18'd0, timeout}) |
                      ({32{bus_read[1]}}  & {16'd0, epoch}) |
                      ({32{bus_read[2]}}  & {18'd0, open_messages}) |
                      ({32{bus_read[3]}}  & {7'd0, hold_high, 7'd0, hold_flits}) |
                      ({32{bus_read[4]}}  & {7'd0, header_high, 7'd0, header_flits}) |
                      ({32{bus_read[8]}}  & {19'd0, inspect_id}) |
                      ({32{bus_read[9]}}  & {inspect_done, inspect_error, inspect_entry[128], inspect_entry[121],
                                             inspect_entry[106:93], inspect_entry[13:0]}) |
                      ({32{bus_read[10]}} & {10'd0, inspect_entry[127:122], 2'b00, inspect_entry[120:107]}) |
                      ({32{bus_read[11]}} & {inspect_entry[92:77], 1'b0, inspect_entry[76:62]}) |
                      ({32{bus_read[12]}} & inspect_entry[45:14]) |
                      ({32{bus_read[13]}} & {16'd0, inspect_entry[61:46]}) |
                      ({32{bus_read[14]}} & inspect_bitmap[31:0]) |
                      ({32{bus_read[15]}} & inspect_bitmap[63:32]) |
                      ({32{bus_read[16]}} & inspect_source);
    end

    // ========================================================================
    // Packet capture
    // ========================================================================

    wire [31:0]  free_mask;
    wire [31:0]  release_mask;
    wire         descriptor_write;
    wire [4:0]   descriptor_packet;
    wire [74:0]  descriptor_data;
    wire         match_header_write;
    wire [46:0]  match_header_data;
    wire         payload_write;
    wire [8:0]   payload_address;
    wire [127:0] payload_data;
    wire         packet_stored;
    wire         fresh_header_valid;
    wire [4:0]   fresh_header_packet;
    wire         fresh_header_take;
    wire         fresh_valid;
    wire [4:0]   fresh_packet;
    wire [1:0]   fresh_class;
    wire         fresh_take;

    // The table's ready flag rises once after the clearing pass and stays,
    // so capture takes a registered copy placed beside it a cycle later
    reg capture_enable;

    always @(posedge core_clk)
        capture_enable <= !reset_capture && table_ready;

    steer_capture capture (
        .core_clk             (core_clk),
        .core_reset           (reset_capture),
        .port_reset           (core_reset),
        .enable               (capture_enable),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .in_last              (in_last),
        .in_source            (in_source),
        .in_slot              (in_slot),
        .in_ready             (in_ready),
        .release_mask         (release_mask),
        .free_mask            (free_mask),
        .descriptor_write     (descriptor_write),
        .descriptor_packet    (descriptor_packet),
        .descriptor_data      (descriptor_data),
        .match_header_write   (match_header_write),
        .match_header_data    (match_header_data),
        .payload_write        (payload_write),
        .payload_address      (payload_address),
        .payload_data         (payload_data),
        .packet_stored        (packet_stored),
        .low_room             (in_low_room),
        .header_issue_valid   (fresh_header_valid),
        .header_issue_packet  (fresh_header_packet),
        .header_issue_ready   (fresh_header_take),
        .issue_valid          (fresh_valid),
        .issue_packet         (fresh_packet),
        .issue_class          (fresh_class),
        .issue_ready          (fresh_take)
    );

    // Descriptors and match headers are registered once more before their
    // checks and stores. A packet's operation reads them two cycles after
    // its capture at the earliest, so the store is in time.
    reg         stage_descriptor_write;
    reg         stage_match_write;
    reg  [4:0]  stage_packet;
    reg  [74:0] stage_descriptor;
    reg  [46:0] stage_match;
    reg         stage_match_long;
    reg  [6:0]  stage_match_count;

    always @(posedge core_clk) begin
        stage_descriptor_write <= !reset_issue && descriptor_write;
        stage_match_write      <= !reset_issue && match_header_write;
        stage_packet           <= descriptor_packet;
        stage_descriptor       <= descriptor_data;
        stage_match            <= match_header_data;
        stage_match_long       <= match_header_data[14:0] > 15'd16384;
        stage_match_count      <= match_header_data[14:0] == 15'd0 ? 7'd1
                                : match_header_data[14:8] + {6'd0, match_header_data[7:0] != 8'd0};
    end

    // Packet checks against the header rules
    wire [12:0] header_id      = stage_descriptor[58:46];
    wire [4:0]  header_gen     = stage_descriptor[45:41];
    wire [5:0]  header_index   = stage_descriptor[40:35];
    wire [6:0]  header_count   = stage_descriptor[34:28];
    wire [8:0]  header_length  = stage_descriptor[24:16];
    wire [15:0] header_source  = stage_descriptor[15:0];
    wire        header_broken  = header_count == 7'd0 || header_count > 7'd64 ||
                                 {1'b0, header_index} >= header_count || header_length > 9'd256 ||
                                 ({1'b0, header_index} != header_count - 7'd1 && header_length != 9'd256);

    // A single-packet message carries its whole length in the header packet
    reg  [6:0]  capture_count;
    reg  [15:0] capture_source;
    reg         capture_single;
    reg  [8:0]  capture_length;
    wire        match_broken   = stage_match_long || stage_match_count != capture_count ||
                                 stage_match[46:31] != capture_source ||
                                 (capture_single && stage_match[14:0] != {6'd0, capture_length});

    always @(posedge core_clk)
        if (stage_descriptor_write) begin
            capture_count  <= header_count;
            capture_source <= header_source;
            capture_single <= header_count == 7'd1;
            capture_length <= header_length;
        end

    // Descriptors {broken, replay slot, source, header flit bits 127:69} and
    // match headers {broken, source, tag, message length}
    reg [75:0] descriptor   [0:31];
    reg [47:0] match_header [0:31];
    reg [12:0] buffer_id    [0:31];
    reg [4:0]  buffer_gen   [0:31];
    reg [4:0]  buffer_flits [0:31];

    always @(posedge core_clk) begin
        if (stage_descriptor_write) begin
            descriptor[stage_packet]   <= {header_broken, stage_descriptor};
            buffer_id[stage_packet]    <= header_id;
            buffer_gen[stage_packet]   <= header_gen;
            buffer_flits[stage_packet] <= (header_index == 6'd0 ? 5'd2 : 5'd1) + header_length[8:4] +
                                          {4'd0, header_length[3:0] != 4'd0};
        end
        if (stage_match_write)
            match_header[stage_packet] <= {match_broken, stage_match};
    end

    // Payload wholly stored
    reg [31:0] stored_mask;

    always @(posedge core_clk) begin
        if (reset_issue)
            stored_mask <= 32'd0;
        else
            stored_mask <= (stored_mask & ~release_mask) | (packet_stored ? 32'd1 << descriptor_packet : 32'd0);
    end

    // ========================================================================
    // Operation sources
    // ========================================================================

    // Match result. The waiting buffers of its ID and generation are
    // compared as it is accepted, and the buffer number is encoded from the
    // registered hits.
    // Two buffers of one ID and generation wait when a header is resent
    // after its entry was freed as uncorrectable. Each result answers one
    // request, so it takes only the lowest of them and leaves the other
    // for the second result.
    reg  [12:0] result_id;
    reg  [4:0]  result_gen;
    reg  [1:0]  result_kind;
    reg  [47:0] result_address;
    reg  [14:0] result_length;
    reg  [15:0] result_cookie;
    reg  [31:0] result_hits;
    reg  [31:0] waiting;
    wire        result_issue;

    reg  [31:0] waiting_hits;
    reg  [4:0]  result_buffer;
    integer     k;

    always @(*) begin
        for (k = 0; k < 32; k = k + 1)
            waiting_hits[k] = waiting[k] && buffer_id[k] == match_res_id && buffer_gen[k] == match_res_gen;
        result_buffer = 5'd0;
        for (k = 0; k < 32; k = k + 1)
            result_buffer = result_buffer | (result_hits[k] ? k[4:0] : 5'd0);
    end

    wire [31:0] waiting_first = waiting_hits & ~(waiting_hits - 32'd1);

    // Ready is registered from the staged flag as it will stand. A result
    // stays staged only while it has a waiting buffer, and whether any buffer
    // waits is registered as that flag, so the issue choice starts from a
    // flip-flop.
    reg  result_wanted;
    wire result_accept      = match_res_valid && match_res_ready;
    wire result_staged_next = result_accept || (result_wanted && !result_issue);

    always @(posedge core_clk) begin
        if (reset_issue) begin
            result_wanted   <= 1'b0;
            match_res_ready <= 1'b0;
        end else begin
            result_wanted   <= result_accept ? waiting_hits != 32'd0 : result_wanted && !result_issue;
            match_res_ready <= !core_reset && table_ready && !result_staged_next;
        end
        if (result_accept) begin
            result_hits    <= waiting_first;
            result_id      <= match_res_id;
            result_gen     <= match_res_gen;
            result_kind    <= match_res_kind;
            result_address <= match_res_address;
            result_length  <= match_res_length;
            result_cookie  <= match_res_cookie;
        end
    end

    // Park records in admission order {slot, index, gen, id}
    wire        record_valid;
    wire [37:0] record_head;
    wire [6:0]  record_count;
    wire        record_push;
    wire [37:0] record_data;
    wire        park_done_issue;

    steer_fifo #(.WIDTH(38), .DEPTH_LOG2(6)) record_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (record_push), .push_data (record_data),
        .pop (park_done_issue), .valid (record_valid), .data (record_head), .count (record_count)
    );

    // Park dones wait in a two-entry buffer, so their ready is a register
    wire        done_valid;
    wire [13:0] done_slot;
    wire        done_ok;

    steer_skid #(.WIDTH(15)) done_buffer (
        .clk (core_clk), .reset (reset_queues), .port_reset (core_reset),
        .in_valid (park_done_valid), .in_data ({park_done_ok, park_done_slot}), .in_ready (park_done_ready),
        .out_valid (done_valid), .out_data ({done_ok, done_slot}), .out_pop (park_done_issue)
    );

    // Hold queue in arrival order
    reg  [31:0] held;
    reg  [31:0] released;
    wire        hold_valid;
    wire [4:0]  hold_head;
    wire        hold_header;
    wire [5:0]  hold_count;
    wire        hold_push;
    wire [4:0]  hold_buffer;
    wire        reissue;

    steer_fifo #(.WIDTH(6), .DEPTH_LOG2(5)) hold_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (hold_push), .push_data ({write_kind == KIND_HEADER, hold_buffer}),
        .pop (reissue), .valid (hold_valid), .data ({hold_header, hold_head}), .count (hold_count)
    );

    // The head's release is read through a registered one-hot copy of the
    // head, which holds the head only once it has stood for a cycle, so a
    // new head waits two cycles. A reissue happens only from a standing
    // head, so the copy also clears its buffer's flags, and the issue takes
    // the head's number and kind from registered copies too.
    reg        hold_ready;
    reg        head_standing;
    reg [31:0] head_one;
    reg [4:0]  head_number;
    reg        head_header;

    always @(posedge core_clk) begin
        head_standing <= !reset_issue && hold_valid && !reissue;
        head_one      <= 32'd1 << hold_head;
        head_number   <= hold_head;
        head_header   <= hold_header;
        hold_ready    <= !reset_issue && hold_valid && head_standing && (released & head_one) != 32'd0 &&
                         !reissue;
    end

    // Timer expiries
    wire        expiry_valid;
    wire [12:0] expiry_id;
    wire        expiry_issue;
    wire        timer_write;
    wire [12:0] timer_write_id;
    wire        timer_write_active;
    wire        timer_word_error;

    steer_timer timer (
        .core_clk       (core_clk),
        .core_reset     (reset_timer),
        .enable         (table_ready),
        .timeout        (timeout),
        .epoch          (epoch),
        .write_enable   (timer_write),
        .write_id       (timer_write_id),
        .write_active   (timer_write_active),
        .expiry_valid   (expiry_valid),
        .expiry_id      (expiry_id),
        .expiry_ready   (expiry_issue),
        .word_error     (timer_word_error)
    );

    // ========================================================================
    // Resource reservation
    // ========================================================================

    // An operation enters the pipeline only when every queue it could push
    // has room for it beside the operations already in flight, so the
    // pipeline never stalls. Needs per kind, in the order header or data,
    // replay, result, park done, expiry, inspect.
    localparam Q_NORMAL   = 0,
               Q_PRIORITY = 1,
               Q_PARK     = 2,
               Q_RECORD   = 3,
               Q_ACK      = 4,
               Q_DONE     = 5,
               Q_MATCH    = 6,
               Q_REPLAY   = 7,
               Q_RELEASE  = 8,
               Q_KEPT     = 9,
               QUEUES     = 10;

    function [QUEUES-1:0] needs(input [2:0] kind);
        case (kind)
            KIND_HEADER:            needs = 10'b00_0111_0000;
            KIND_DATA:              needs = 10'b00_0111_1101;
            KIND_REPLAY:            needs = 10'b10_0010_0001;
            KIND_RESULT:            needs = 10'b11_1011_0010;
            KIND_PARK:              needs = 10'b11_1010_0000;
            KIND_TIMER:             needs = 10'b11_0010_0001;
            default:                needs = 10'b00_0000_0000;
        endcase
    endfunction

    // Each depth must be that of the queue's FIFO, because a FIFO pushed
    // when full overwrites its oldest entry.
    wire [6:0] queue_depth [0:QUEUES-1];
    wire [6:0] queue_count [0:QUEUES-1];
    reg  [6:0] reserved    [0:QUEUES-1];
    wire [QUEUES-1:0] room;

    assign queue_depth[Q_NORMAL]   = 7'd16;
    assign queue_depth[Q_PRIORITY] = 7'd8;
    assign queue_depth[Q_PARK]     = 7'd8;
    assign queue_depth[Q_RECORD]   = 7'd64;
    assign queue_depth[Q_ACK]      = 7'd8;
    assign queue_depth[Q_DONE]     = 7'd8;
    assign queue_depth[Q_MATCH]    = 7'd8;
    assign queue_depth[Q_REPLAY]   = 7'd8;
    assign queue_depth[Q_RELEASE]  = 7'd8;
    assign queue_depth[Q_KEPT]     = 7'd64;

    wire        chosen_valid;
    wire [2:0]  chosen_kind;

    wire [QUEUES-1:0] chosen_needs = chosen_valid ? needs(chosen_kind) : {QUEUES{1'b0}};
    wire [QUEUES-1:0] write_needs  = write_valid ? needs(write_kind) : {QUEUES{1'b0}};

    // Room is formed from the levels and reservations of the cycle before
    // and registered as a fit flag per kind, and a reservation starts at
    // the registered choice, so two choices can be in flight beyond those
    // counted. Room therefore means three places free.
    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : reservation
            assign room[q] = queue_count[q] + reserved[q] + 7'd3 <= queue_depth[q];

            always @(posedge core_clk)
                if (reset_issue)
                    reserved[q] <= 7'd0;
                else
                    reserved[q] <= reserved[q] + {6'd0, chosen_needs[q]} - {6'd0, write_needs[q]};
        end
    endgenerate

    function fits(input [2:0] kind, input [QUEUES-1:0] free);
        fits = (needs(kind) & ~free) == {QUEUES{1'b0}};
    endfunction

    reg fit_header, fit_packet, fit_replay, fit_result, fit_park, fit_timer;

    always @(posedge core_clk) begin
        fit_header <= !reset_issue && fits(KIND_HEADER, room);
        fit_packet <= !reset_issue && fits(KIND_DATA, room);
        fit_replay <= !reset_issue && fits(KIND_REPLAY, room);
        fit_result <= !reset_issue && fits(KIND_RESULT, room);
        fit_park   <= !reset_issue && fits(KIND_PARK, room);
        fit_timer  <= !reset_issue && fits(KIND_TIMER, room);
    end

    // ========================================================================
    // Operation issue
    // ========================================================================

    // Results, park dones, reissues, expiries and inspections go ahead of
    // new packets, which wait in the capture queues. A new header goes
    // ahead of new data and replays and needs no host or park queue, so it
    // passes any that wait for room. The choice is registered and the
    // descriptor is read in the next cycle.
    wire [2:0]  fresh_kind = {1'b0, fresh_class};
    wire [2:0]  hold_kind  = head_header ? KIND_HEADER : KIND_DATA;

    wire want_result  = result_wanted;
    wire want_park    = done_valid && record_valid;
    wire want_reissue = hold_ready;
    wire want_timer   = expiry_valid;
    wire want_inspect = inspect_pending;
    wire want_fresh   = fresh_valid;

    // Candidates that fit, then the priority written out flat so that no
    // choice waits for the one above it. A data packet also needs slot_ok
    // (park admission).
    reg  slot_ok;
    wire can_result  = want_result  && fit_result;
    wire can_park    = want_park    && fit_park;
    wire can_reissue = want_reissue && (head_header ? fit_header : fit_packet && slot_ok);
    wire can_timer   = want_timer   && fit_timer;
    wire can_header  = fresh_header_valid && fit_header;
    wire can_fresh   = want_fresh   && (fresh_class == 2'd2 ? fit_replay : fit_packet && slot_ok);

    wire go_result  = can_result;
    wire go_park    = can_park    && !can_result;
    wire go_reissue = can_reissue && !can_result && !can_park;
    wire go_timer   = can_timer   && !can_result && !can_park && !want_reissue;
    wire go_inspect = want_inspect && !can_result && !can_park && !want_reissue && !want_timer;
    wire go_header  = can_header  && !can_result && !can_park && !can_reissue && !(can_timer && !want_reissue) &&
                      !(want_inspect && !want_reissue && !want_timer);
    wire go_fresh   = can_fresh   && !can_header &&
                      !want_result && !want_park && !want_reissue && !want_timer && !want_inspect;

    assign result_issue      = go_result;
    assign park_done_issue   = go_park;
    assign reissue           = go_reissue;
    assign expiry_issue      = go_timer;
    assign inspect_issue     = go_inspect;
    assign fresh_header_take = go_header;
    assign fresh_take        = go_fresh;

    wire       issue_valid = go_result || go_park || go_reissue || go_timer || go_inspect || go_header || go_fresh;
    wire [2:0] issue_kind  = go_result ? KIND_RESULT : go_park ? KIND_PARK : go_reissue ? hold_kind
                           : go_timer ? KIND_TIMER : go_inspect ? KIND_INSPECT : go_header ? KIND_HEADER
                           : fresh_kind;

    // Chosen operation
    reg         chosen_valid_reg;
    reg  [2:0]  chosen_kind_reg;
    reg  [4:0]  chosen_buffer;
    reg         chosen_result, chosen_park, chosen_timer, chosen_inspect;
    reg  [12:0] chosen_id;
    reg  [4:0]  chosen_gen;
    reg  [5:0]  chosen_index;
    reg  [13:0] chosen_slot;
    reg         chosen_ok;
    reg         chosen_cancel;

    assign chosen_valid = chosen_valid_reg;
    assign chosen_kind  = chosen_kind_reg;

    always @(posedge core_clk) begin
        chosen_valid_reg <= !reset_issue && table_ready && issue_valid;
        chosen_kind_reg  <= issue_kind;
        chosen_buffer    <= go_result ? result_buffer : go_reissue ? head_number
                          : go_header ? fresh_header_packet : fresh_packet;
        chosen_result    <= go_result;
        chosen_park      <= go_park;
        chosen_timer     <= go_timer;
        chosen_inspect   <= go_inspect;
        chosen_id        <= go_result ? result_id : go_park ? record_head[12:0] : go_timer ? expiry_id : inspect_id;
        chosen_gen       <= go_result ? result_gen : record_head[17:13];
        chosen_index     <= record_head[23:18];
        chosen_slot      <= record_head[37:24];
        chosen_ok        <= done_ok && done_slot == record_head[37:24];
        chosen_cancel    <= timer_write && timer_write_id == expiry_id;
    end

    wire [75:0] issue_descriptor = descriptor[chosen_buffer];
    wire [47:0] issue_match      = match_header[chosen_buffer];
    wire [58:0] issue_header     = issue_descriptor[58:0];
    wire        chosen_packet    = !chosen_result && !chosen_park && !chosen_timer && !chosen_inspect;

    wire [12:0] issue_id  = chosen_packet ? issue_header[58:46] : chosen_id;
    wire [4:0]  issue_gen = chosen_packet ? issue_header[45:41] : chosen_gen;

    wire issue_broken = issue_descriptor[75] || (issue_header[40:35] == 6'd0 && issue_match[47]);
    wire issue_cancel = chosen_cancel || (timer_write && timer_write_id == chosen_id);

    // ========================================================================
    // Pipeline
    // ========================================================================

    wire [12:0]  write_id;
    wire [4:0]   write_gen;
    wire [5:0]   write_index;
    wire [6:0]   write_count;
    wire [8:0]   write_payload_length;
    wire [1:0]   write_port;
    wire [4:0]   write_buffer;
    wire [13:0]  write_slot;
    wire [15:0]  write_source;
    wire [15:0]  write_tag;
    wire [2:0]   write_context;
    wire [134:0] write_entry;
    wire [63:0]  write_bitmap;
    wire [31:0]  write_source_tag;
    wire [8:0]   write_start;
    wire [2:0]   write_state_before;
    wire [4:0]   write_outcome;
    wire [13:0]  write_actions;
    wire [8:0]   write_host_length;
    wire [4:0]   write_status;
    wire [14:0]  write_chain;
    wire         write_corrected;
    wire         write_uncorrectable;
    wire         write_bitmap_corrected;
    wire         write_bitmap_uncorrectable;
    wire         write_source_tag_error;
    reg  [4:0]   slots_held;
    reg  [2:0]   slots_usable;
    reg  [223:0] slot_store;

    // Message clock, bits 16:8 stamped on a message's first packet
    reg  [16:0]  message_clock;

    always @(posedge core_clk)
        message_clock <= reset_events ? 17'd0 : message_clock + 17'd1;

    steer_pipe pipe (
        .core_clk                   (core_clk),
        .core_reset                 (reset_pipe),
        .ready                      (table_ready),
        .issue_valid                (chosen_valid),
        .issue_kind                 (chosen_kind),
        .issue_id                   (issue_id),
        .issue_gen                  (issue_gen),
        .issue_index                (chosen_park ? chosen_index : issue_header[40:35]),
        .issue_count                (issue_header[34:28]),
        .issue_context              (issue_header[27:25]),
        .issue_length               (issue_header[24:16]),
        .issue_port                 (chosen_park || chosen_timer || chosen_inspect ? 2'd3 : issue_descriptor[60:59]),
        .issue_buffer               (chosen_buffer),
        .issue_slot                 (chosen_park ? chosen_slot : issue_descriptor[74:61]),
        .issue_malformed            (issue_broken),
        .issue_result               (result_kind),
        .issue_address              (result_address),
        .issue_result_length        (result_length),
        .issue_cookie               (result_cookie),
        .issue_message_length       (issue_match[14:0]),
        .issue_tag                  (issue_match[30:15]),
        .issue_source               (issue_header[15:0]),
        .issue_ok                   (chosen_ok),
        .issue_cancel               (issue_cancel),
        .slots_held                 (slots_usable),
        .slot_first                 (slot_store[13:0]),
        .slot_second                (slot_store[27:14]),
        .start_time                 (message_clock[16:8]),
        .write_valid                (write_valid),
        .write_kind                 (write_kind),
        .write_id                   (write_id),
        .write_gen                  (write_gen),
        .write_index                (write_index),
        .write_count                (write_count),
        .write_payload_length       (write_payload_length),
        .write_port                 (write_port),
        .write_buffer               (write_buffer),
        .write_slot                 (write_slot),
        .write_source               (write_source),
        .write_tag                  (write_tag),
        .write_context              (write_context),
        .write_entry                (write_entry),
        .write_bitmap               (write_bitmap),
        .write_source_tag           (write_source_tag),
        .write_start                (write_start),
        .write_state_before         (write_state_before),
        .write_outcome              (write_outcome),
        .write_actions              (write_actions),
        .write_host_length          (write_host_length),
        .write_status               (write_status),
        .write_chain                (write_chain),
        .write_corrected            (write_corrected),
        .write_uncorrectable        (write_uncorrectable),
        .write_bitmap_corrected     (write_bitmap_corrected),
        .write_bitmap_uncorrectable (write_bitmap_uncorrectable),
        .write_source_tag_error     (write_source_tag_error),
        .timer_write                (timer_write),
        .timer_write_id             (timer_write_id),
        .timer_write_active         (timer_write_active)
    );

    wire act_ack        = write_valid && write_actions[ACTION_ACK];
    wire act_done       = write_valid && write_actions[ACTION_DONE];
    wire act_write      = write_valid && write_actions[ACTION_WRITE] && write_host_length != 9'd0;
    wire act_park       = write_valid && write_actions[ACTION_PARK];
    wire act_hold       = write_valid && write_actions[ACTION_HOLD];
    wire act_match      = write_valid && write_actions[ACTION_MATCH];
    wire act_completion = write_valid && write_actions[ACTION_COMPLETION];
    wire act_replay     = write_valid && write_actions[ACTION_REPLAY];
    wire act_release    = write_valid && write_actions[ACTION_RELEASE];
    wire act_overflow   = write_valid && write_actions[ACTION_OVERFLOW] && OVERFLOW_EMPTY_TRANSACTION != 0;
    wire has_buffer     = write_valid && write_kind <= KIND_RESULT;

    // ========================================================================
    // Buffers, header buffer and hold queue
    // ========================================================================

    wire [31:0] output_release;
    wire [31:0] write_one    = 32'd1 << write_buffer;
    wire        discard      = has_buffer && !act_write && !act_park && !act_hold && !act_match;

    assign release_mask = output_release | (discard ? write_one : 32'd0);
    assign hold_push    = act_hold;
    assign hold_buffer  = write_buffer;

    reg [31:0] release_held;
    integer    h;
    always @(*)
        for (h = 0; h < 32; h = h + 1)
            release_held[h] = held[h] && buffer_id[h] == write_id;

    always @(posedge core_clk) begin
        if (reset_issue) begin
            waiting  <= 32'd0;
            held     <= 32'd0;
            released <= 32'd0;
        end else begin
            waiting <= (waiting & ~(result_issue ? result_hits : 32'd0)) |
                       (act_match ? write_one : 32'd0);
            held    <= (held & ~(reissue ? head_one : 32'd0)) | (act_hold ? write_one : 32'd0);
            released <= (released & ~(reissue ? head_one : 32'd0)) |
                        (write_valid && write_kind == KIND_RESULT ? release_held : 32'd0);
        end
    end

    // Message latency in units of 256 cycles. The stamp wraps after 16
    // epochs, so an expiry with a TIMEOUT of 15 epochs or more, which may
    // come later than that, is taken as beyond every bin.
    wire [8:0] message_age    = message_clock[16:8] - write_start;
    wire       latency_beyond = (write_outcome == 5'd15 || write_outcome == 5'd18) && timeout >= 14'd15;

    // Match latency from the header steered to its result written
    reg  [15:0] cycle;
    reg  [15:0] match_start [0:31];
    wire [15:0] match_latency = cycle - match_start[write_buffer];

    always @(posedge core_clk) begin
        cycle <= reset_events ? 16'd0 : cycle + 16'd1;
        if (act_match)
            match_start[write_buffer] <= cycle;
    end

    // Levels in flits, one cycle behind the queues
    reg        level_hold_push, level_reissue, level_match, level_result;
    reg  [4:0] level_write_buffer, level_reissue_buffer, level_result_buffer;

    always @(posedge core_clk) begin
        level_hold_push      <= !reset_events && act_hold;
        level_match          <= !reset_events && act_match;
        level_reissue        <= !reset_events && reissue;
        level_result         <= !reset_events && result_issue;
        level_write_buffer   <= write_buffer;
        level_reissue_buffer <= hold_head;
        level_result_buffer  <= result_buffer;
    end

    wire [4:0] reissue_flits = buffer_flits[level_reissue_buffer];
    wire [4:0] write_flits   = buffer_flits[level_write_buffer];
    wire [4:0] result_flits  = buffer_flits[level_result_buffer];

    always @(posedge core_clk) begin
        if (reset_events) begin
            hold_flits   <= 9'd0;
            hold_high    <= 9'd0;
            header_flits <= 9'd0;
            header_high  <= 9'd0;
        end else begin
            hold_flits   <= hold_flits + (level_hold_push ? {4'd0, write_flits} : 9'd0)
                                       - (level_reissue ? {4'd0, reissue_flits} : 9'd0);
            header_flits <= header_flits + (level_match ? {4'd0, write_flits} : 9'd0)
                                         - (level_result ? {4'd0, result_flits} : 9'd0);
            if (hold_flits > hold_high)
                hold_high <= hold_flits;
            if (header_flits > header_high)
                header_high <= header_flits;
        end
    end

    // ========================================================================
    // Host requests
    // ========================================================================

    // Write at address + 256 i, completion from the entry after the write
    wire [47:0] write_address = write_entry[61:14] + {34'd0, write_index, 8'd0};
    wire        unmatched     = write_status[2];

    wire [77:0] write_body = {write_buffer, write_address, write_host_length, write_entry[10:8], write_id};
    wire [95:0] completion_body = {write_entry[10:8], write_status, write_id, write_entry[7:3],
                                   unmatched ? 16'd0 : write_entry[92:77],
                                   unmatched ? 15'd0 : write_entry[76:62],
                                   write_entry[106:100],
                                   write_source_tag[31:16],
                                   unmatched ? 16'd0 : write_source_tag[15:0]};
    wire [77:0] overflow_body = {5'd0, 48'd0, 9'd0, write_context, write_id};

    wire [177:0] host_request = {write_entry[128], act_write, act_completion, act_overflow,
                                 act_write ? write_body : overflow_body, completion_body};
    wire host_any      = act_write || act_completion || act_overflow;
    wire priority_push = host_any && write_kind == KIND_RESULT;
    wire normal_push   = host_any && write_kind != KIND_RESULT;

    // ========================================================================
    // Park admission
    // ========================================================================

    // Offered slots are taken ahead into a queue, because a park is decided
    // at stage O while the two operations ahead of it may still be taking
    // theirs. Take is registered as room in the queue. The queue holds
    // sixteen so that the slot check below holds back nothing while slots
    // come a cycle apart and data packets fill stages A to W.
    //
    // Stage O sees the slots held, at most 7 of them, and none while park's
    // SRAM side is down, so that an early packet then takes outcome 5 and
    // is not parked into a held slot and lost (Receive-Steering Image
    // Interface, section 4.1).
    wire       slot_take_now = free_slot_valid && free_slot_take;
    wire [4:0] slots_next    = slots_held + {4'd0, slot_take_now} - {4'd0, act_park};

    always @(posedge core_clk) begin
        if (reset_issue) begin
            slots_held     <= 5'd0;
            slots_usable   <= 3'd0;
            free_slot_take <= 1'b0;
        end else begin
            slots_held     <= slots_next;
            slots_usable   <= !park_sram_up ? 3'd0 : slots_next > 5'd7 ? 3'd7 : slots_next[2:0];
            free_slot_take <= !core_reset && slots_next != 5'd16;
        end
    end

    // Slot i of the queue is slot_store[14 i +: 14], the oldest at 0
    wire [4:0]   slot_load_at  = act_park ? slots_held - 5'd1 : slots_held;
    wire [223:0] slot_shifted  = {slot_store[223:210], slot_store[223:14]};
    integer      s_entry;

    always @(posedge core_clk)
        for (s_entry = 0; s_entry < 16; s_entry = s_entry + 1)
            if (slot_take_now && slot_load_at == s_entry)
                slot_store[14 * s_entry +: 14] <= free_slot;
            else if (act_park)
                slot_store[14 * s_entry +: 14] <= slot_shifted[14 * s_entry +: 14];

    // Any data packet may park, and park offers a released slot only once
    // in five cycles, so a data packet enters the pipeline only while steer
    // holds a slot for it beside every data packet in stages A to W and the
    // one that the choice register may hold. When park has no free slot to
    // offer (SLOT_LIMIT reached, none free or the SRAM domain in reset),
    // data packets go without one and an early packet takes outcome 5. Each
    // data packet in flight is counted until its write stage, where a park
    // takes its slot. The argument that stage O then always finds the slot
    // is in the Receive-Steering Image Specification, section 10.2.
    //
    // slot_margin is the slots held less the data packets counted. A data
    // packet that leaves the write stage without parking gives its count
    // back, and one that parks takes its slot there, so the margin moves by
    // the take, the choice register and that return alone.
    reg  [5:0] slot_margin;
    wire       claim_enters = chosen_valid && chosen_kind == KIND_DATA;
    wire       claim_frees  = write_valid && write_kind == KIND_DATA && !act_park;
    wire [5:0] margin_next  = slot_margin + {5'd0, slot_take_now} + {5'd0, claim_frees} - {5'd0, claim_enters};

    always @(posedge core_clk)
        if (reset_issue) begin
            slot_margin <= 6'd0;
            slot_ok     <= 1'b0;
        end else begin
            slot_margin <= margin_next;
            slot_ok     <= !park_slots_free || (!margin_next[5] && margin_next > 6'd1);
        end

    wire [13:0] park_slot_taken = slot_store[13:0];
    wire [13:0] park_next       = write_chain[14] ? write_chain[13:0] : park_slot_taken;
    wire [4:0]  park_flits      = write_payload_length[8:4] + {4'd0, write_payload_length[3:0] != 4'd0};
    wire [58:0] park_header     = {write_id, write_gen, write_index, write_count, write_context,
                                   write_payload_length, write_source};

    assign record_push = act_park;
    assign record_data = {park_slot_taken, write_index, write_gen, write_id};

    // ========================================================================
    // Output engines
    // ========================================================================

    wire [4:0] normal_count;
    wire [3:0] priority_count;
    wire [3:0] park_count;

    steer_output output_engines (
        .core_clk         (core_clk),
        .core_reset       (reset_output),
        .port_reset       (core_reset),
        .payload_write    (payload_write),
        .payload_address  (payload_address),
        .payload_data     (payload_data),
        .stored_mask      (stored_mask),
        .release_mask     (output_release),
        .normal_push      (normal_push),
        .normal_request   (host_request),
        .priority_push    (priority_push),
        .priority_request (host_request),
        .normal_count     (normal_count),
        .priority_count   (priority_count),
        .park_push        (act_park),
        .park_body        ({park_next, write_buffer, park_slot_taken, park_flits, park_header}),
        .park_count       (park_count),
        .hq_valid         (hq_valid),
        .hq_ready         (hq_ready),
        .hq_data          (hq_data),
        .hq_last          (hq_last),
        .hq_kind          (hq_kind),
        .hq_length        (hq_length),
        .hq_address       (hq_address),
        .hq_context       (hq_context),
        .hq_id            (hq_id),
        .hq_completion    (hq_completion),
        .park_valid       (park_valid),
        .park_ready       (park_ready),
        .park_data        (park_data),
        .park_last        (park_last),
        .park_slot        (park_slot),
        .park_next_slot   (park_next_slot)
    );

    // ========================================================================
    // Match requests and walks
    // ========================================================================

    // Each queue's head passes a register slice, so the port leaves from
    // flip-flops. The slice adds a place beyond the depth that the
    // reservation counts.
    // A request goes straight into the empty slice when the queue is empty,
    // so the slice adds no cycle to a header's match request
    wire        match_head_valid, match_head_take;
    wire [52:0] match_head;
    wire [3:0]  match_count_level;
    wire [52:0] match_request = {write_id, write_gen, write_context, write_source, write_tag};
    wire        match_load    = !match_req_valid || match_req_ready;
    wire        match_bypass  = act_match && !match_head_valid && match_load;

    steer_fifo #(.WIDTH(53), .DEPTH_LOG2(3)) match_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (act_match && !match_bypass), .push_data (match_request),
        .pop (match_head_take), .valid (match_head_valid), .data (match_head), .count (match_count_level)
    );

    steer_slice #(.WIDTH(53)) match_slice (
        .clk (core_clk), .reset (core_reset),
        .in_valid (match_head_valid || match_bypass), .in_data (match_head_valid ? match_head : match_request),
        .in_take (match_head_take),
        .out_valid (match_req_valid),
        .out_data ({match_req_id, match_req_gen, match_req_context, match_req_source, match_req_tag}),
        .out_ready (match_req_ready)
    );

    // A walk request carries the message ID and generation, which park
    // needs to find a broken chain's slots by their headers
    wire        replay_head_valid, replay_head_take;
    wire [31:0] replay_head;
    wire [3:0]  replay_level;
    wire        release_head_valid, release_head_take;
    wire [31:0] release_head;
    wire [3:0]  release_level;
    wire [31:0] walk_request = {write_id, write_entry[7:3], write_chain[13:0]};

    steer_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) replay_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (act_replay), .push_data (walk_request),
        .pop (replay_head_take), .valid (replay_head_valid), .data (replay_head), .count (replay_level)
    );

    steer_slice #(.WIDTH(32)) replay_slice (
        .clk (core_clk), .reset (core_reset),
        .in_valid (replay_head_valid), .in_data (replay_head), .in_take (replay_head_take),
        .out_valid (replay_req_valid), .out_data ({replay_req_tag, replay_req_head_slot}),
        .out_ready (replay_req_ready)
    );

    steer_fifo #(.WIDTH(32), .DEPTH_LOG2(3)) release_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (act_release), .push_data (walk_request),
        .pop (release_head_take), .valid (release_head_valid), .data (release_head), .count (release_level)
    );

    steer_slice #(.WIDTH(32)) release_slice (
        .clk (core_clk), .reset (core_reset),
        .in_valid (release_head_valid), .in_data (release_head), .in_take (release_head_take),
        .out_valid (release_valid), .out_data ({release_tag, release_head_slot}), .out_ready (release_ready)
    );

    // ========================================================================
    // Acknowledgments and message done
    // ========================================================================

    // Packet acknowledgments and message-done messages queue separately,
    // because one operation can push both. A message done goes ahead of any
    // waiting acknowledgment, so that a port going down can drop an
    // acknowledgment whose message done was already sent, but never the
    // reverse. Both record the port state at their push, because a port
    // coming up between the two sends would otherwise take the
    // acknowledgment alone.
    wire [29:0] ack_head, done_head;
    wire        ack_ready_valid, done_ready_valid;
    wire [3:0]  ack_level, done_level;

    wire [1:0]  ack_ports  = write_port == 2'd1 ? 2'b10 : 2'b01;
    wire [1:0]  ports_up   = ack_ports & port_up;
    wire        timed_out  = write_entry[2:0] == STATE_TIMED_OUT;
    wire        act_kept   = act_done && write_actions[ACTION_DONE_BOTH];

    wire send_done = done_ready_valid;
    wire send_ack  = ack_ready_valid && !done_ready_valid;

    steer_fifo #(.WIDTH(30), .DEPTH_LOG2(3)) ack_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (act_ack), .push_data ({ports_up, ack_ports, 2'b01, write_id, write_gen, write_index}),
        .pop (send_ack), .valid (ack_ready_valid), .data (ack_head), .count (ack_level)
    );

    steer_fifo #(.WIDTH(30), .DEPTH_LOG2(3)) done_queue (
        .clk (core_clk), .reset (reset_queues),
        .push (act_done && !act_kept), .push_data ({ports_up, ack_ports, 2'b10, write_id, write_gen, 5'd0, timed_out}),
        .pop (send_done), .valid (done_ready_valid), .data (done_head), .count (done_level)
    );

    wire [29:0] message    = send_done ? done_head : ack_head;
    wire        sending    = send_ack || send_done;
    wire [1:0]  deliver    = message[29:28] & message[27:26] & port_up;

    always @(posedge core_clk) begin
        ack_valid     <= sending && !core_reset ? deliver : 2'b00;
        ack_msg       <= message[25:0];
        ack_discarded <= sending && !core_reset ? message[27:26] & ~deliver : 2'b00;
    end

    // A message done of a replay or a timer completion has no acknowledgment
    // behind it, so the keeper holds it until a port has sent it
    wire [6:0] kept_level;

    steer_keeper keeper (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .port_up      (port_up),
        .port_sending (kept_sending),
        .push         (act_kept),
        .push_message ({write_id, write_gen, timed_out}),
        .count        (kept_level),
        .hand_valid   (kept_valid),
        .hand_message (kept_message),
        .sent_count   (kept_sent)
    );

    // Queue levels for reservation
    assign queue_count[Q_NORMAL]   = {2'd0, normal_count};
    assign queue_count[Q_PRIORITY] = {3'd0, priority_count};
    assign queue_count[Q_PARK]     = {3'd0, park_count};
    assign queue_count[Q_RECORD]   = record_count;
    assign queue_count[Q_ACK]      = {3'd0, ack_level};
    assign queue_count[Q_DONE]     = {3'd0, done_level};
    assign queue_count[Q_MATCH]    = {3'd0, match_count_level};
    assign queue_count[Q_REPLAY]   = {3'd0, replay_level};
    assign queue_count[Q_RELEASE]  = {3'd0, release_level};
    assign queue_count[Q_KEPT]     = kept_level;

    // ========================================================================
    // Inspection capture and open count
    // ========================================================================

    wire was_open = write_state_before == STATE_UNMATCHED || write_state_before == STATE_MATCHING ||
                    write_state_before == STATE_MATCHED;
    wire is_open  = write_entry[2:0] == STATE_UNMATCHED || write_entry[2:0] == STATE_MATCHING ||
                    write_entry[2:0] == STATE_MATCHED;

    always @(posedge core_clk) begin
        if (reset_events) begin
            inspect_done  <= 1'b0;
            inspect_word  <= 232'd0;
            open_messages <= 14'd0;
        end else begin
            if (select_write)
                inspect_done <= 1'b0;
            else if (write_valid && write_kind == KIND_INSPECT) begin
                inspect_done <= 1'b1;
                inspect_word <= {write_outcome == 5'd21, write_source_tag, write_bitmap, write_entry};
            end
            if (write_valid && was_open && !is_open)
                open_messages <= open_messages - 14'd1;
            else if (write_valid && !was_open && is_open)
                open_messages <= open_messages + 14'd1;
        end
    end

    // ========================================================================
    // Statistics
    // ========================================================================

    // Source counters at 0x5080 + 0x40 s, one bit per offset / 4
    wire       packet_kind  = write_kind <= KIND_REPLAY;
    wire [1:0] trace_source = packet_kind ? write_port : 2'd3;
    wire [1:0] count_source = write_kind == KIND_RESULT ? write_port : trace_source;
    reg  [9:0] source_bits;

    always @(*) begin
        source_bits    = 10'd0;
        source_bits[0] = write_kind == KIND_HEADER && write_outcome != 5'd2;
        source_bits[1] = write_outcome == 5'd6 || write_outcome == 5'd12 || write_outcome == 5'd13;
        source_bits[2] = write_outcome == 5'd3 || write_outcome == 5'd4;
        source_bits[3] = write_outcome == 5'd7;
        source_bits[4] = write_outcome == 5'd8 || write_outcome == 5'd9 || write_outcome == 5'd11;
        source_bits[5] = write_outcome == 5'd5;
        source_bits[6] = write_outcome == 5'd10 || (write_outcome == 5'd22 && write_kind != KIND_TIMER);
        source_bits[7] = write_outcome == 5'd2;
        source_bits[8] = write_actions[ACTION_TRUNCATED];
        source_bits[9] = write_outcome == 5'd21;
    end

    always @(posedge core_clk) begin
        trace_valid   <= !reset_events && write_valid;
        trace_entry   <= {write_kind, write_outcome, trace_source, write_id, write_gen,
                          write_kind == KIND_RESULT ? 6'd0 : write_index, write_state_before, write_entry[2:0]};
        source_events <= {count_source == 2'd2 ? source_bits : 10'd0,
                          count_source == 2'd1 ? source_bits : 10'd0,
                          count_source == 2'd0 ? source_bits : 10'd0} & {30{write_valid}};

        global_events[0]  <= write_valid && write_entry[2:0] == STATE_DONE && write_state_before != STATE_DONE;
        global_events[1]  <= write_valid && write_outcome == 5'd18 && write_state_before == STATE_MATCHED;
        global_events[2]  <= write_valid && write_outcome == 5'd18 && write_state_before == STATE_UNMATCHED;
        global_events[3]  <= write_valid && write_outcome == 5'd19;
        global_events[4]  <= write_valid && write_outcome == 5'd17;
        global_events[5]  <= write_corrected;
        global_events[6]  <= write_uncorrectable;
        global_events[7]  <= write_bitmap_corrected;
        global_events[8]  <= write_bitmap_uncorrectable;
        global_events[9]  <= timer_word_error;
        global_events[10] <= write_source_tag_error;

        // Histogram samples: message size, match latency, packets parked
        // and message latency
        sample_valid <= {act_completion, write_valid && write_kind == KIND_RESULT, act_completion, act_completion};
        sample_value <= {17'd0, write_entry[99:93] - 7'd1, 8'd0, match_latency, 18'd0, write_entry[134:129],
                         latency_beyond ? 24'hFFFFFF : {7'd0, message_age, 8'd0}};
    end

endmodule
