// ----------------------------------------------------------------------------
// steer_output.v  Payload store, host queue and park stream output
// ----------------------------------------------------------------------------

module steer_output (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         port_reset,

    // Payload store write from capture
    input  wire         payload_write,
    input  wire [8:0]   payload_address,
    input  wire [127:0] payload_data,
    input  wire [31:0]  stored_mask,
    output reg  [31:0]  release_mask,

    // Host requests {source and tag error, write, completion, overflow
    // empty, write body, completion body}, in order, and matched headers'
    // requests ahead of them
    input  wire         normal_push,
    input  wire [177:0] normal_request,
    input  wire         priority_push,
    input  wire [177:0] priority_request,
    output wire [4:0]   normal_count,
    output wire [3:0]   priority_count,

    // Park requests {next slot, packet, park slot, payload flits, header
    // flit bits 127:69}
    input  wire         park_push,
    input  wire [96:0]  park_body,
    output wire [3:0]   park_count,

    // Host queue
    output reg          hq_valid,
    input  wire         hq_ready,
    output reg  [127:0] hq_data,
    output reg          hq_last,
    output reg  [2:0]   hq_kind,
    output reg  [8:0]   hq_length,
    output reg  [47:0]  hq_address,
    output reg  [2:0]   hq_context,
    output reg  [12:0]  hq_id,
    output reg  [159:0] hq_completion,

    // Park stream
    output wire         park_valid,
    input  wire         park_ready,
    output wire [127:0] park_data,
    output wire         park_last,
    output wire [13:0]  park_slot,
    output wire [13:0]  park_next_slot
);

    // Host queue kinds are the transaction opcodes
    localparam [2:0] KIND_WRITE      = 3'd1,
                     KIND_COMPLETION = 3'd2,
                     KIND_OVERFLOW   = 3'd6;

    // ========================================================================
    // Payload store
    // ========================================================================

    wire         host_read_grant;
    wire         park_read_grant;
    wire [8:0]   host_read_address;
    wire [8:0]   park_read_address;
    wire [127:0] payload_read_data;

    steer_ram #(
        .WIDTH         (128),
        .ADDRESS_WIDTH (9)
    ) payload_ram (
        .clk           (core_clk),
        .write_enable  (payload_write),
        .write_address (payload_address),
        .write_data    (payload_data),
        .read_enable   (host_read_grant || park_read_grant),
        .read_address  (host_read_grant ? host_read_address : park_read_address),
        .read_data     (payload_read_data)
    );

    // ========================================================================
    // Request queues
    // ========================================================================

    // The normal queue is read ahead of its release. The request taken from
    // it stays in its place until its first beat enters the host queue, so
    // a matched header's write that arrives meanwhile can go first and the
    // request is taken again afterwards.
    reg  [177:0] normal_memory [0:15];
    reg  [4:0]   normal_tail;
    reg  [4:0]   normal_read;
    reg  [4:0]   normal_free;
    wire         normal_take;
    wire         normal_return;
    wire         normal_commit;

    wire [177:0] normal_head  = normal_memory[normal_read[3:0]];
    wire         normal_valid = normal_read != normal_tail;

    assign normal_count = normal_tail - normal_free;

    always @(posedge core_clk)
        if (normal_push)
            normal_memory[normal_tail[3:0]] <= normal_request;

    always @(posedge core_clk)
        if (core_reset) begin
            normal_tail <= 5'd0;
            normal_read <= 5'd0;
            normal_free <= 5'd0;
        end else begin
            if (normal_push)
                normal_tail <= normal_tail + 5'd1;
            if (normal_take)
                normal_read <= normal_read + 5'd1;
            else if (normal_return)
                normal_read <= normal_free;
            if (normal_commit)
                normal_free <= normal_read;
        end

    // The priority queue is kept as two pointers too, so taking a request
    // moves a pointer and no count's carry chain waits for the acceptance
    reg  [177:0] priority_memory [0:7];
    reg  [3:0]   priority_tail;
    reg  [3:0]   priority_read;
    wire         priority_take;

    wire [177:0] priority_head  = priority_memory[priority_read[2:0]];
    wire         priority_valid = priority_read != priority_tail;

    assign priority_count = priority_tail - priority_read;

    always @(posedge core_clk)
        if (priority_push)
            priority_memory[priority_tail[2:0]] <= priority_request;

    always @(posedge core_clk)
        if (core_reset) begin
            priority_tail <= 4'd0;
            priority_read <= 4'd0;
        end else begin
            if (priority_push)
                priority_tail <= priority_tail + 4'd1;
            if (priority_take)
                priority_read <= priority_read + 4'd1;
        end

    wire        park_request_valid;
    wire [96:0] park_head;
    wire        park_take;

    steer_fifo #(.WIDTH(97), .DEPTH_LOG2(3)) park_queue (
        .clk (core_clk), .reset (core_reset),
        .push (park_push), .push_data (park_body),
        .pop (park_take), .valid (park_request_valid), .data (park_head), .count (park_count)
    );

    // ========================================================================
    // Host engine
    // ========================================================================

    // Write body {packet, address, length, context, id}. Completion body
    // {context, status, id, gen, cookie, length, written, source, tag}. An
    // overflow-empty transaction takes context and id from the write body.
    reg          request_valid;
    reg          request_committed;
    reg          request_normal;
    reg          request_single;
    reg  [177:0] request;

    wire        request_write    = request[176];
    wire        request_complete = request[175];
    wire        request_overflow = request[174];
    wire        request_flagged  = request[177];
    wire [4:0]  request_packet   = request[173:169];
    wire [8:0]  request_length   = request[120:112];

    // Completion record as sent
    wire [95:0]  completion_body   = request[95:0];
    wire [159:0] completion_record = {4'h2, completion_body[95:93], 1'b0,
                                      completion_body[92:88], request_flagged, 2'b00,
                                      completion_body[87:75], 3'b000,
                                      completion_body[74:70], 3'b000,
                                      completion_body[69:54],
                                      1'b0, completion_body[53:39],
                                      1'b0, completion_body[38:32],
                                      completion_body[31:0],
                                      48'd0};

    // A write's flits are read from the moment its request is taken, before
    // the host queue admits it, at one flit a cycle ahead of park reads. Its
    // beats then follow each other without a gap once the first is offered.
    reg         host_busy;
    reg         host_fetched;
    reg  [3:0]  host_flit;
    reg  [3:0]  host_final;
    reg         host_read_pending;
    reg         host_read_last;
    wire [2:0]  host_beat_count;
    wire        host_beat_valid;
    wire [128:0] host_beat_head;
    wire        host_flush;

    wire host_beat_room  = host_beat_count + {2'b00, host_read_pending} < 3'd4;
    wire host_fetch      = request_valid && request_write && !host_fetched && stored_mask[request_packet];
    wire host_wants_read = host_busy && host_beat_room;

    assign host_read_address = {request_packet, host_flit};

    // Offer and acceptance into the output register
    wire host_load    = !hq_valid || hq_ready;
    wire single       = request_single;
    wire offer_valid  = request_valid && (request_write ? host_beat_valid : single);
    wire accept       = offer_valid && host_load;
    wire accept_last  = accept && (!request_write || host_beat_head[128]);
    wire request_done = accept_last && (request_write ? !request_complete && !request_overflow
                                      : request_complete ? !request_overflow : 1'b1);

    // A matched header's write takes the place of a normal request that has
    // not yet sent its first beat
    wire load     = (!request_valid || request_done) && (priority_valid || normal_valid);
    wire displace = request_valid && !request_committed && request_normal && priority_valid && !accept;

    assign priority_take = (load || displace) && priority_valid;
    assign normal_take   = load && !priority_valid;
    assign normal_return = displace;
    assign normal_commit = accept && !request_committed && request_normal;
    assign host_flush    = displace;

    // Transaction flags {write, complete, overflow}
    wire [2:0] flags_next = priority_take                      ? priority_head[176:174]
                          : normal_take                        ? normal_head[176:174]
                          : accept_last && request_write       ? {1'b0, request[175:174]}
                          : accept_last && request_complete    ? {request[176], 1'b0, request[174]}
                          : accept_last                        ? {request[176:175], 1'b0}
                          :                                      request[176:174];

    always @(posedge core_clk) begin
        if (core_reset) begin
            request_valid     <= 1'b0;
            request_committed <= 1'b0;
            host_busy         <= 1'b0;
            host_fetched      <= 1'b0;
            host_read_pending <= 1'b0;
        end else begin
            if (load || displace) begin
                request_valid     <= 1'b1;
                request_committed <= 1'b0;
                host_busy         <= 1'b0;
                host_fetched      <= 1'b0;
            end else begin
                if (request_done)
                    request_valid <= 1'b0;
                if (accept)
                    request_committed <= 1'b1;
                if (host_fetch) begin
                    host_busy    <= 1'b1;
                    host_fetched <= 1'b1;
                end else if (host_read_grant && host_flit == host_final)
                    host_busy <= 1'b0;
            end
            host_read_pending <= host_read_grant && !displace;
        end

        // Each transaction of a request clears its flag as its last beat
        // is accepted
        request[176:174] <= flags_next;
        request_single   <= !flags_next[2] && (flags_next[1] || flags_next[0]);
        if (load || displace)
            request_normal <= !priority_valid;

        if (host_fetch) begin
            host_flit  <= 4'd0;
            host_final <= request_length[8:4] == 5'd0 ? 4'd0
                        : request_length[7:4] - {3'b000, request_length[3:0] == 4'd0};
        end else if (host_read_grant)
            host_flit <= host_flit + 4'd1;
        if (host_read_grant)
            host_read_last <= host_flit == host_final;
    end

    // The request body loads in four parts, each from its own kept copy of
    // the valid flag, so no take signal drives the whole body
    reg [3:0] valid_part;

    (* keep *)
    always @(posedge core_clk) begin
        if (core_reset)
            valid_part <= 4'b0000;
        else if (load || displace)
            valid_part <= 4'b1111;
        else if (request_done)
            valid_part <= 4'b0000;
    end

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : body
            localparam LOW   = 44 * part;
            localparam WIDTH = part == 3 ? 174 - LOW : 44;

            wire part_load     = (!valid_part[part] || request_done) && (priority_valid || normal_valid);
            wire part_displace = valid_part[part] && !request_committed && request_normal && priority_valid &&
                                 !accept;

            always @(posedge core_clk)
                if ((part_load || part_displace) && priority_valid)
                    request[LOW +: WIDTH] <= priority_head[LOW +: WIDTH];
                else if (part_load)
                    request[LOW +: WIDTH] <= normal_head[LOW +: WIDTH];

            // The completion's error flag loads with the last part
            if (part == 3) begin : flag
                always @(posedge core_clk)
                    if ((part_load || part_displace) && priority_valid)
                        request[177] <= priority_head[177];
                    else if (part_load)
                        request[177] <= normal_head[177];
            end
        end
    endgenerate

    steer_fifo #(.WIDTH(129), .DEPTH_LOG2(2)) host_beat_queue (
        .clk (core_clk), .reset (core_reset || host_flush),
        .push (host_read_pending), .push_data ({host_read_last, payload_read_data}),
        .pop (accept && request_write), .valid (host_beat_valid), .data (host_beat_head),
        .count (host_beat_count)
    );

    // Host queue output register. A beat is accepted into it whenever it
    // is empty or the host queue takes the beat it holds. Three kept copies
    // of the valid flag give each part of the word its own load enable.
    reg  [2:0] valid_copy;
    wire [2:0] load_copy = ~valid_copy | {3{hq_ready}};

    always @(posedge core_clk) begin
        if (port_reset)
            hq_valid <= 1'b0;
        else if (host_load)
            hq_valid <= offer_valid;
    end

    (* keep *)
    always @(posedge core_clk) begin
        if (port_reset)
            valid_copy <= 3'b000;
        else
            valid_copy <= load_copy & {3{offer_valid}} | ~load_copy & valid_copy;
    end

    always @(posedge core_clk) begin
        if (load_copy[0])
            hq_data[63:0] <= host_beat_head[63:0];
        if (load_copy[1]) begin
            hq_data[127:64] <= host_beat_head[127:64];
            hq_last         <= request_write ? host_beat_head[128] : 1'b1;
        end
        if (load_copy[2]) begin
            hq_kind       <= request_write ? KIND_WRITE : request_complete ? KIND_COMPLETION : KIND_OVERFLOW;
            hq_address    <= request[168:121];
            hq_length     <= request[120:112];
            hq_context    <= request_write || !request_complete ? request[111:109] : completion_body[95:93];
            hq_id         <= request_write || !request_complete ? request[108:96] : completion_body[87:75];
        end
        if (host_load)
            hq_completion <= completion_record;
    end

    // ========================================================================
    // Park engine
    // ========================================================================

    // The head of the park queue is staged in registers, so the start
    // decision starts from flip-flops
    reg         staged_valid;
    reg  [13:0] staged_next;
    reg  [4:0]  staged_packet;
    reg  [13:0] staged_slot;
    reg  [4:0]  staged_flits;
    reg  [58:0] staged_header;
    wire        park_start;

    assign park_take = park_request_valid && (!staged_valid || park_start);

    always @(posedge core_clk) begin
        if (core_reset)
            staged_valid <= 1'b0;
        else if (park_take)
            staged_valid <= 1'b1;
        else if (park_start)
            staged_valid <= 1'b0;
        if (park_take)
            {staged_next, staged_packet, staged_slot, staged_flits, staged_header} <= park_head;
    end

    reg         park_busy;
    reg  [4:0]  park_packet;
    reg  [13:0] park_current_slot;
    reg  [13:0] park_current_next;
    reg  [3:0]  park_flit;
    reg  [3:0]  park_final;
    reg         park_read_pending;
    reg         park_read_last;
    wire [2:0]  park_beat_count;

    // A park starts only after the last read of the one before has been
    // queued, because its header flit and that read share the queue's input
    wire park_beat_room  = park_beat_count + {2'b00, park_read_pending} < 3'd4;
    wire park_wants_read = park_busy && park_beat_room;

    assign park_start        = !park_busy && !park_read_pending && staged_valid && park_beat_room &&
                               stored_mask[staged_packet];
    assign park_read_address = {park_packet, park_flit};

    always @(posedge core_clk) begin
        if (core_reset) begin
            park_busy         <= 1'b0;
            park_read_pending <= 1'b0;
        end else begin
            park_read_pending <= park_read_grant;
            if (park_start && staged_flits != 5'd0)
                park_busy <= 1'b1;
            else if (park_read_grant && park_flit == park_final)
                park_busy <= 1'b0;
        end
        if (park_start) begin
            park_packet       <= staged_packet;
            park_current_slot <= staged_slot;
            park_current_next <= staged_next;
            park_flit         <= 4'd0;
            park_final        <= staged_flits[3:0] - 4'd1;
        end else if (park_read_grant)
            park_flit <= park_flit + 4'd1;
        if (park_read_grant)
            park_read_last <= park_flit == park_final;
    end

    wire         park_beat_valid;
    wire         park_beat_take;
    wire [156:0] park_beat_head;

    steer_fifo #(.WIDTH(157), .DEPTH_LOG2(2)) park_beat_queue (
        .clk (core_clk), .reset (core_reset),
        .push (park_read_pending || park_start),
        .push_data (park_read_pending ? {park_current_next, park_read_last, park_current_slot, payload_read_data}
                                      : {staged_next, staged_flits == 5'd0, staged_slot, staged_header, 69'd0}),
        .pop (park_beat_take), .valid (park_beat_valid), .data (park_beat_head),
        .count (park_beat_count)
    );

    steer_slice #(.WIDTH(157)) park_slice (
        .clk (core_clk), .reset (port_reset),
        .in_valid (park_beat_valid), .in_data (park_beat_head), .in_take (park_beat_take),
        .out_valid (park_valid), .out_data ({park_next_slot, park_last, park_slot, park_data}),
        .out_ready (park_ready)
    );

    // ========================================================================
    // Read arbitration and buffer release
    // ========================================================================

    // Host reads go first, so a write is never short of beats. Park reads
    // take the cycles in which the host side has four beats waiting or no
    // write to read.
    assign host_read_grant = host_wants_read;
    assign park_read_grant = park_wants_read && !host_wants_read;

    // A buffer is free once its last flit has been read by a park, or its
    // write's last beat has been accepted, registered. The packets are kept
    // one-hot beside their numbers, so the release decodes nothing. A write
    // sends its last beat at least four cycles after its request is taken,
    // so its mask is decoded from the request register.
    reg [31:0] request_one, park_one, staged_one;

    always @(posedge core_clk) begin
        request_one <= 32'd1 << request_packet;
        if (park_start)
            park_one <= staged_one;
        if (park_take)
            staged_one <= 32'd1 << park_head[82:78];
    end

    always @(posedge core_clk)
        release_mask <= core_reset ? 32'd0
                      : ({32{accept_last && request_write}} & request_one) |
                        ({32{park_read_grant && park_flit == park_final}} & park_one) |
                        ({32{park_start && staged_flits == 5'd0}} & staged_one);

endmodule
