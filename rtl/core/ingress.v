// ----------------------------------------------------------------------------
// ingress.v  Core ingress arbiter for headers, data and replays
// ----------------------------------------------------------------------------

module ingress (
    input  wire         core_clk,
    input  wire         core_reset,

    // Port 0 header and data streams
    input  wire         header0_valid,
    input  wire [127:0] header0_data,
    input  wire         header0_last,
    output wire         header0_ready,
    input  wire         data0_valid,
    input  wire [127:0] data0_data,
    input  wire         data0_last,
    output wire         data0_ready,

    // Port 1 header and data streams
    input  wire         header1_valid,
    input  wire [127:0] header1_data,
    input  wire         header1_last,
    output wire         header1_ready,
    input  wire         data1_valid,
    input  wire [127:0] data1_data,
    input  wire         data1_last,
    output wire         data1_ready,

    // Replay stream
    input  wire         replay_valid,
    input  wire [127:0] replay_data,
    input  wire         replay_last,
    input  wire [13:0]  replay_slot,
    output wire         replay_ready,

    // To steer
    output reg          in_valid,
    output wire [127:0] in_data,
    output wire         in_last,
    output wire [1:0]   in_source,
    output wire [13:0]  in_slot,
    input  wire         in_ready,
    input  wire         low_room
);

    // ========================================================================
    // Packet owner
    // ========================================================================

    localparam [2:0] HEADER0 = 3'd0,
                     HEADER1 = 3'd1,
                     DATA0   = 3'd2,
                     DATA1   = 3'd3,
                     REPLAY  = 3'd4;

    reg        busy;
    reg  [2:0] owner;
    reg        started;
    reg  [4:0] ready;

    wire [4:0] offered = {replay_valid, data1_valid, data0_valid, header1_valid, header0_valid};

    // The owner's valid and last flag
    reg source_valid;
    reg source_last;

    always @(*) begin
        case (owner)
            HEADER0: begin source_valid = header0_valid; source_last = header0_last; end
            HEADER1: begin source_valid = header1_valid; source_last = header1_last; end
            DATA0:   begin source_valid = data0_valid;   source_last = data0_last;   end
            DATA1:   begin source_valid = data1_valid;   source_last = data1_last;   end
            default: begin source_valid = replay_valid;  source_last = replay_last;  end
        endcase
    end

    // A flit moves in when the owner offers it while its ready is high. A
    // grant whose packet is withdrawn before its first flit is given up.
    wire take       = |(ready & offered);
    wire packet_end = take && source_last;
    wire withdrawn  = busy && !started && !source_valid;
    wire open_grant = !busy || packet_end || withdrawn;

    // ========================================================================
    // Arbitration
    // ========================================================================

    // Classes H (headers), D (data) and R (replay). Ports alternate within H
    // and within D. After two H grants in a row a waiting D or R packet is
    // granted, and D and R alternate whenever both wait. In the last-flit
    // cycle the owner's valid still shows that flit, not a next packet, so
    // the owner does not compete; alone, it is granted again after one idle
    // cycle. D and R wait only while steer has room for them beside the
    // buffers it keeps for headers, so a header is never queued behind a
    // data packet that waits for a buffer.
    reg        last_header_port;
    reg        last_data_port;
    reg  [1:0] header_history;
    reg        last_low_replay;

    wire [4:0] owner_mask = busy ? 5'b00001 << owner : 5'b00000;
    wire [4:0] waiting    = offered & ~owner_mask & {{3{low_room}}, 2'b11};

    wire header_waits = waiting[0] || waiting[1];
    wire data_waits   = waiting[2] || waiting[3];
    wire replay_waits = waiting[4];

    wire [2:0] header_pick = (waiting[0] && waiting[1]) ? (last_header_port ? HEADER0 : HEADER1)
                           : (waiting[0] ? HEADER0 : HEADER1);
    wire [2:0] data_pick   = (waiting[2] && waiting[3]) ? (last_data_port ? DATA0 : DATA1)
                           : (waiting[2] ? DATA0 : DATA1);

    reg  [2:0] grant;
    reg        grant_valid;

    wire low_waits = data_waits || replay_waits;
    wire low_pick  = replay_waits && (!data_waits || !last_low_replay);

    always @(*) begin
        grant_valid = header_waits || low_waits;
        if (header_waits && !(low_waits && header_history == 2'b11))
            grant = header_pick;
        else if (low_pick)
            grant = REPLAY;
        else
            grant = data_pick;
    end

    wire grant_header = grant == HEADER0 || grant == HEADER1;
    wire grant_data   = grant == DATA0   || grant == DATA1;

    // ========================================================================
    // Output register and skid
    // ========================================================================

    // The readies are registers, so a flit can arrive while steer holds the
    // output. It waits in the skid, and the ready falls until the skid has
    // emptied into the output.
    reg  skid_valid;

    wire output_free = !in_valid || in_ready;
    wire skid_next   = !output_free && (skid_valid || take);
    wire valid_next  = output_free ? skid_valid || take : in_valid;
    wire [2:0] owner_next = open_grant ? grant : owner;

    always @(posedge core_clk) begin
        if (core_reset) begin
            busy             <= 1'b0;
            owner            <= HEADER0;
            started          <= 1'b0;
            ready            <= 5'b00000;
            in_valid         <= 1'b0;
            skid_valid       <= 1'b0;
            last_header_port <= 1'b1;
            last_data_port   <= 1'b1;
            header_history   <= 2'b00;
            last_low_replay  <= 1'b0;
        end else begin
            if (open_grant) begin
                busy    <= grant_valid;
                owner   <= grant;
                started <= 1'b0;
                if (grant_valid) begin
                    header_history <= {header_history[0], grant_header};
                    if (grant_header)
                        last_header_port <= grant[0];
                    if (grant_data)
                        last_data_port <= grant[0];
                    if (!grant_header)
                        last_low_replay <= grant == REPLAY;
                end
            end else if (take) begin
                started <= 1'b1;
            end

            ready <= (open_grant ? (grant_valid ? 5'b00001 << grant : 5'b00000)
                                 : 5'b00001 << owner) & {5{!skid_next}};

            in_valid   <= valid_next;
            skid_valid <= skid_next;
        end
    end

    // Flit path. The output and skid registers are split into three groups,
    // each with its own copies of the owner and the two valid flags, so that
    // no select or enable drives more than about 64 loads.
    localparam FLIT_BITS  = 145;
    localparam GROUP_BITS = 49;

    wire [FLIT_BITS-1:0] flit_out;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : flit_group
            localparam LOW   = group * GROUP_BITS;
            localparam WIDTH = LOW + GROUP_BITS > FLIT_BITS ? FLIT_BITS - LOW : GROUP_BITS;

            reg  [2:0]       owner_copy;
            reg              valid_copy;
            reg              skid_copy;
            reg  [WIDTH-1:0] skid_part;
            reg  [WIDTH-1:0] output_part;
            reg  [WIDTH-1:0] source_part;

            (* keep *)
            always @(posedge core_clk)
                if (core_reset) begin
                    owner_copy <= HEADER0;
                    valid_copy <= 1'b0;
                    skid_copy  <= 1'b0;
                end else begin
                    owner_copy <= owner_next;
                    valid_copy <= valid_next;
                    skid_copy  <= skid_next;
                end

            // The owner's flit {data, last, port, slot}
            always @(*)
                case (owner_copy)
                    HEADER0: source_part = {header0_data, header0_last, 2'd0, 14'd0} >> LOW;
                    HEADER1: source_part = {header1_data, header1_last, 2'd1, 14'd0} >> LOW;
                    DATA0:   source_part = {data0_data,   data0_last,   2'd0, 14'd0} >> LOW;
                    DATA1:   source_part = {data1_data,   data1_last,   2'd1, 14'd0} >> LOW;
                    default: source_part = {replay_data,  replay_last,  2'd2, replay_slot} >> LOW;
                endcase

            always @(posedge core_clk) begin
                if (!skid_copy)
                    skid_part <= source_part;
                if (!valid_copy || in_ready)
                    output_part <= skid_copy ? skid_part : source_part;
            end

            assign flit_out[LOW +: WIDTH] = output_part;
        end
    endgenerate

    assign {in_data, in_last, in_source, in_slot} = flit_out;

    assign header0_ready = ready[0];
    assign header1_ready = ready[1];
    assign data0_ready   = ready[2];
    assign data1_ready   = ready[3];
    assign replay_ready  = ready[4];

endmodule
