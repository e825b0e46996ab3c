// ----------------------------------------------------------------------------
// steer_keeper.v  Message dones held until a port has sent them
// ----------------------------------------------------------------------------

module steer_keeper #(
    parameter DEPTH_LOG2 = 6,
    parameter IN_FLIGHT  = 14
) (
    input  wire                core_clk,
    input  wire                core_reset,
    input  wire [1:0]          port_up,
    input  wire [1:0]          port_sending,

    // Message dones {id, gen, timed out}
    input  wire                push,
    input  wire [18:0]         push_message,
    output reg  [DEPTH_LOG2:0] count,

    // Handover to the transmit links and their sent counts
    output reg  [1:0]          hand_valid,
    output reg  [18:0]         hand_message,
    input  wire [15:0]         sent_count
);

    // ========================================================================
    // Store
    // ========================================================================

    // Positions run modulo 256. Every message from head to tail is held.
    // Each port that can send is handed every held message in order, and
    // the first port to have sent a message frees it.
    reg  [18:0] memory [0:(1<<DEPTH_LOG2)-1];
    reg  [7:0]  tail;
    reg  [7:0]  head;

    always @(posedge core_clk)
        if (push)
            memory[tail[DEPTH_LOG2-1:0]] <= push_message;

    // A message counts as delivered only once its count is 128 to 255
    // cycles old. A port whose clock stops is marked down within about 70
    // cycles, and its last words before the stop may never reach the peer.
    reg  [6:0] age_timer;
    reg        phase;

    always @(posedge core_clk) begin
        age_timer <= core_reset ? 7'd0 : age_timer + 7'd1;
        phase     <= core_reset ? 1'b0 : !phase;
    end

    // ========================================================================
    // Ports
    // ========================================================================

    // A port can send only while it is up and its transmit link is past
    // training. A port that is up with its receive half unaligned sends
    // training words only.
    wire [1:0] able = port_up & port_sending;

    // Head moves only in phase 1, by an advance found in phase 0
    reg  [7:0] advance;
    wire [7:0] head_next = phase ? head + advance : head;

    wire [1:0] give;
    wire [7:0] free_advance [0:1];
    wire [1:0] free_valid;

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : port

            // The handed count is kept in the scale of the port's sent
            // count. A port that stops sending while it stays up keeps its
            // queued messages and sends them later, so its sent count maps
            // to positions only through this count.
            reg  [7:0] hand;
            reg  [7:0] handed;
            reg        live;
            reg  [7:0] aged_first;
            reg  [7:0] aged_second;
            reg  [7:0] sent_position;
            reg        sent_live;

            wire [7:0] sent      = sent_count[8*p +: 8];
            wire [7:0] in_flight = handed - sent;
            wire       start     = !live && able[p];

            assign give[p] = live && able[p] && phase == p && hand != tail
                             && in_flight < IN_FLIGHT;

            always @(posedge core_clk) begin
                if (start) begin
                    aged_first  <= sent;
                    aged_second <= sent;
                end else if (age_timer == 7'd127) begin
                    aged_first  <= sent;
                    aged_second <= aged_first;
                end
            end

            // Every message before this position has been sent and aged. A
            // port still holding messages of an earlier turn maps before the
            // head, which frees nothing.
            always @(posedge core_clk) begin
                sent_position <= hand - (handed - aged_second);
                sent_live     <= live && able[p];
            end

            assign free_advance[p] = sent_position - head;
            assign free_valid[p]   = sent_live && !free_advance[p][7];

            // A port that is down has an empty kept queue, and a core reset
            // clears every count
            always @(posedge core_clk)
                if (core_reset || !port_up[p])
                    handed <= sent;
                else if (give[p])
                    handed <= handed + 8'd1;

            // A port left behind the head skips the messages already freed
            wire behind = phase && hand - head < advance;

            always @(posedge core_clk)
                if (core_reset) begin
                    live <= 1'b0;
                    hand <= 8'd0;
                end else if (live && !able[p])
                    live <= 1'b0;
                else if (start) begin
                    live <= 1'b1;
                    hand <= head_next;
                end else if (behind)
                    hand <= head_next;
                else if (give[p])
                    hand <= hand + 8'd1;
        end
    endgenerate

    // ========================================================================
    // Release
    // ========================================================================

    wire take_one = free_valid[1] && (!free_valid[0] || free_advance[1] > free_advance[0]);

    always @(posedge core_clk)
        if (core_reset || phase)
            advance <= 8'd0;
        else
            advance <= take_one ? free_advance[1] : free_valid[0] ? free_advance[0] : 8'd0;

    wire [7:0] tail_next = tail + {7'd0, push};

    always @(posedge core_clk)
        if (core_reset) begin
            tail  <= 8'd0;
            head  <= 8'd0;
            count <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            tail  <= tail_next;
            head  <= head_next;
            count <= tail_next - head_next;
        end

    // ========================================================================
    // Handover
    // ========================================================================

    wire [7:0] hand_position = phase ? port[1].hand : port[0].hand;

    always @(posedge core_clk) begin
        hand_valid   <= core_reset ? 2'b00 : give;
        hand_message <= memory[hand_position[DEPTH_LOG2-1:0]];
    end

endmodule
