// ----------------------------------------------------------------------------
// steer_capture.v  Packet capture into descriptor and payload stores
// ----------------------------------------------------------------------------

module steer_capture (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         enable,

    // Packet stream from ingress
    input  wire         in_valid,
    input  wire [127:0] in_data,
    input  wire         in_last,
    input  wire [1:0]   in_source,
    input  wire [13:0]  in_slot,
    output reg          in_ready,

    // Packet buffers freed elsewhere
    input  wire [31:0]  release_mask,
    output reg  [31:0]  free_mask,

    // Descriptor {replay slot, source, header flit bits 127:69}
    output reg          descriptor_write,
    output reg  [4:0]   descriptor_packet,
    output wire [74:0]  descriptor_data,

    // Match header {source, tag, message length}
    output reg          match_header_write,
    output wire [46:0]  match_header_data,

    // Payload flits, 16 per packet buffer
    output reg          payload_write,
    output reg  [8:0]   payload_address,
    output wire [127:0] payload_data,

    // Packet wholly stored
    output reg          packet_stored,

    // Room for a data or replay packet beside the buffers kept for headers
    output reg          low_room,

    // Header packets ready for their steering operation
    output reg          header_issue_valid,
    output wire [4:0]   header_issue_packet,
    input  wire         header_issue_ready,

    // Data and replay packets ready for their steering operation
    output reg          issue_valid,
    output wire [4:0]   issue_packet,
    output wire [1:0]   issue_class,
    input  wire         issue_ready
);

    // ========================================================================
    // Input register and buffer allocation
    // ========================================================================

    reg        first_flit;
    reg  [4:0] flit_index;
    reg  [4:0] current_packet;
    reg        header_packet;

    // The next buffer is chosen a cycle ahead from the registered mask. In
    // a cycle that allocates, the choice skips the buffer being taken. The
    // choice is kept one-hot as well, so the mask update decodes nothing.
    reg        next_valid;
    reg  [4:0] next_free;
    reg  [31:0] next_free_mask;

    wire   take     = in_valid && in_ready;
    wire   allocate = take && first_flit;

    // Buffer number of a one-hot mask
    function [4:0] number(input [31:0] one);
        integer b;
        begin
            number = 5'd0;
            for (b = 0; b < 32; b = b + 1)
                number = number | (one[b] ? b[4:0] : 5'd0);
        end
    endfunction

    // Lowest free buffer, one-hot, with and without the one being taken
    wire [31:0] rest_mask  = free_mask & ~next_free_mask;
    wire [31:0] free_first = free_mask & ~(free_mask - 32'd1);
    wire [31:0] rest_first = rest_mask & ~(rest_mask - 32'd1);
    wire [31:0] candidate  = allocate ? rest_first : free_first;
    wire        candidate_valid = allocate ? rest_mask != 32'd0 : free_mask != 32'd0;

    // Ready is registered from the state as it will stand after this cycle
    wire first_flit_next = take ? in_last : first_flit;

    reg         flit_valid;
    reg [127:0] flit;
    reg         flit_last;
    reg [4:0]   flit_number;
    reg [1:0]   flit_source;
    reg [13:0]  flit_slot;

    always @(posedge core_clk) begin
        if (core_reset) begin
            first_flit <= 1'b1;
            flit_index <= 5'd0;
            flit_valid <= 1'b0;
            free_mask  <= 32'hFFFFFFFF;
            next_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            flit_valid <= take;
            free_mask  <= (free_mask & ~(allocate ? next_free_mask : 32'd0)) | release_mask;
            next_valid <= candidate_valid;
            in_ready   <= !port_reset && enable && (!first_flit_next || candidate_valid);
            if (take) begin
                first_flit <= in_last;
                flit_index <= in_last ? 5'd0 : (flit_index == 5'd31 ? 5'd31 : flit_index + 5'd1);
            end
        end
        next_free      <= number(candidate);
        next_free_mask <= candidate;
        if (take) begin
            flit        <= in_data;
            flit_last   <= in_last;
            flit_number <= flit_index;
            flit_source <= in_source;
            flit_slot   <= in_slot;
            if (first_flit)
                current_packet <= next_free;
        end
    end

    // ========================================================================
    // Store
    // ========================================================================

    // Payload flits follow the packet header and, for a header packet, the
    // match header. Flits beyond sixteen belong to a payload length above
    // 256, which the link commits and the descriptor check drops as a
    // protocol error, so they are not stored.
    wire       flit_header_packet = flit_number == 5'd0 ? flit[109:104] == 6'd0 : header_packet;
    wire [4:0] payload_index      = flit_number - (flit_header_packet ? 5'd2 : 5'd1);
    wire       payload_flit       = flit_number >= (flit_header_packet ? 5'd2 : 5'd1) && !payload_index[4];

    wire issue_push = flit_valid && (flit_header_packet ? (flit_number == 5'd1 || (flit_number == 5'd0 && flit_last))
                                                        : flit_number == 5'd0);

    assign descriptor_data   = {flit_slot, flit_source, flit[127:69]};
    assign match_header_data = flit[127:81];
    assign payload_data      = flit;

    always @(posedge core_clk) begin
        if (flit_valid && flit_number == 5'd0)
            header_packet <= flit[109:104] == 6'd0;
    end

    always @(*) begin
        descriptor_packet  = current_packet;
        descriptor_write   = flit_valid && flit_number == 5'd0;
        match_header_write = flit_valid && flit_number == 5'd1 && flit_header_packet;
        payload_write      = flit_valid && payload_flit;
        payload_address    = {current_packet, payload_index[3:0]};
        packet_stored      = flit_valid && flit_last;
    end

    // ========================================================================
    // Buffers kept for headers
    // ========================================================================

    // Data and replay packets are granted only while at least 8 buffers are
    // free. The flag trails the allocations by three cycles and the ingress
    // starts at most one packet a cycle, so they never take the last 4 and a
    // header does not wait for a host write to free a buffer.
    localparam [5:0] LOW_ROOM_FREE = 6'd8;

    function [3:0] ones(input [7:0] bits);
        integer b;
        begin
            ones = 4'd0;
            for (b = 0; b < 8; b = b + 1)
                ones = ones + {3'd0, bits[b]};
        end
    endfunction

    reg [3:0] group_free [0:3];

    always @(posedge core_clk) begin
        group_free[0] <= ones(free_mask[7:0]);
        group_free[1] <= ones(free_mask[15:8]);
        group_free[2] <= ones(free_mask[23:16]);
        group_free[3] <= ones(free_mask[31:24]);
        low_room      <= !core_reset && {2'd0, group_free[0]} + {2'd0, group_free[1]} + {2'd0, group_free[2]} +
                                        {2'd0, group_free[3]} >= LOW_ROOM_FREE;
    end

    // ========================================================================
    // Issue queues
    // ========================================================================

    // Headers queue apart from data and replay packets, so a header never
    // waits behind packets that wait for room in the host queue. Each queue
    // holds at most one entry per buffer, so 32 places cannot overflow.
    reg [4:0] header_queue [0:31];
    reg [5:0] header_head;
    reg [5:0] header_tail;
    reg [6:0] issue_queue  [0:31];
    reg [5:0] issue_head;
    reg [5:0] issue_tail;

    assign header_issue_packet = header_queue[header_head[4:0]];
    assign {issue_class, issue_packet} = issue_queue[issue_head[4:0]];

    // Class 1 data, 2 replay
    wire       push_header = issue_push && flit_source != 2'd2 && flit_header_packet;
    wire       push_other  = issue_push && !push_header;
    wire [1:0] flit_class  = flit_source == 2'd2 ? 2'd2 : 2'd1;

    // The valid flags are registered from the queue levels as they will
    // stand, with the levels compared before the push and pop arrive
    wire       header_pop       = header_issue_valid && header_issue_ready;
    wire       issue_pop        = issue_valid && issue_ready;
    wire [5:0] header_head_next = header_head + {5'd0, header_pop};
    wire [5:0] header_tail_next = header_tail + {5'd0, push_header};
    wire [5:0] issue_head_next  = issue_head + {5'd0, issue_pop};
    wire [5:0] issue_tail_next  = issue_tail + {5'd0, push_other};
    wire [5:0] header_level     = header_tail - header_head;
    wire [5:0] issue_level      = issue_tail - issue_head;
    wire       header_stays     = push_header || header_level > 6'd1 || (header_level == 6'd1 && !header_pop);
    wire       issue_stays      = push_other || issue_level > 6'd1 || (issue_level == 6'd1 && !issue_pop);

    always @(posedge core_clk) begin
        if (push_header)
            header_queue[header_tail[4:0]] <= current_packet;
        if (push_other)
            issue_queue[issue_tail[4:0]] <= {flit_class, current_packet};
        if (core_reset) begin
            header_head        <= 6'd0;
            header_tail        <= 6'd0;
            header_issue_valid <= 1'b0;
            issue_head         <= 6'd0;
            issue_tail         <= 6'd0;
            issue_valid        <= 1'b0;
        end else begin
            header_head        <= header_head_next;
            header_tail        <= header_tail_next;
            header_issue_valid <= header_stays;
            issue_head         <= issue_head_next;
            issue_tail         <= issue_tail_next;
            issue_valid        <= issue_stays;
        end
    end

endmodule
