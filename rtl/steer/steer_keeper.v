// ----------------------------------------------------------------------------
// steer_keeper.v  Message dones held until a port has sent them
// ----------------------------------------------------------------------------

module steer_keeper #(
    parameter DEPTH_LOG2 = 6,
    parameter IN_FLIGHT  = 14,
    parameter STALL      = 255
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

    // Positions run modulo 256. Every message from head to tail is held,
    // the ones from head to hand have been handed to the active port.
    reg  [18:0] memory [0:(1<<DEPTH_LOG2)-1];
    reg  [7:0]  tail;
    reg  [7:0]  head;
    reg  [7:0]  hand;

    always @(posedge core_clk)
        if (push)
            memory[tail[DEPTH_LOG2-1:0]] <= push_message;

    // ========================================================================
    // Handed counts
    // ========================================================================

    // Messages handed to each port, in the scale of its sent count. A port
    // left while it stays up keeps the messages it was handed and still
    // sends them, so its sent count maps to positions only through this.
    reg  [7:0] handed_zero;
    reg  [7:0] handed_one;

    // ========================================================================
    // Active port
    // ========================================================================

    // A port can send only while it is up and its transmit link is past
    // training. A port that is up with its receive half unaligned sends
    // training words only.
    reg        live;
    reg        active;
    reg  [7:0] offset;
    reg        left_valid;
    reg        left;
    reg        stalled;

    wire [1:0] able      = port_up & port_sending;
    wire [7:0] sent_zero = sent_count[7:0];
    wire [7:0] sent_one  = sent_count[15:8];
    wire [7:0] sent_now  = active ? sent_one : sent_zero;
    wire [7:0] handed    = active ? handed_one : handed_zero;
    wire       choose    = able == 2'b11 ? left_valid && !left : !able[0];
    wire [7:0] sent_new  = choose ? sent_one : sent_zero;
    wire [7:0] handed_new = choose ? handed_one : handed_zero;

    wire       move      = stalled && able[!active];
    wire       lost      = live && (!able[active] || move);
    wire       start     = !live && able != 2'b00;

    // A message counts as delivered only once its count is 128 to 255
    // cycles old. A port whose clock stops is marked down within about 70
    // cycles, and its last words before the stop may never reach the peer.
    reg  [6:0] age_timer;
    reg  [7:0] aged_first;
    reg  [7:0] aged_second;

    always @(posedge core_clk) begin
        age_timer <= core_reset ? 7'd0 : age_timer + 7'd1;
        if (start) begin
            aged_first  <= sent_new;
            aged_second <= sent_new;
        end else if (age_timer == 7'd127) begin
            aged_first  <= sent_now;
            aged_second <= aged_first;
        end
    end

    // ========================================================================
    // Stall watch
    // ========================================================================

    // The active port is left for the other one once its count has stood
    // still for STALL + 1 cycles with messages handed and not counted
    wire [7:0] in_flight = handed - sent_now;
    reg  [7:0] sent_last;
    reg  [7:0] stall_timer;

    always @(posedge core_clk) begin
        sent_last <= sent_now;
        if (core_reset || !live || in_flight == 8'd0 || sent_now != sent_last) begin
            stall_timer <= 8'd0;
            stalled     <= 1'b0;
        end else if (stall_timer != STALL[7:0])
            stall_timer <= stall_timer + 8'd1;
        else
            stalled <= 1'b1;
    end

    // ========================================================================
    // Handover and release
    // ========================================================================

    // The kept queue has 16 places and the count trails it, so at most
    // IN_FLIGHT messages are handed over and not yet counted. Messages
    // left in the queue of a port that stayed up count against it too.
    wire give = live && able[active] && hand != tail && in_flight < IN_FLIGHT;

    // The aged count of a port that still holds messages from an earlier
    // turn maps before head, and those are never freed again
    wire [7:0] aged_position = aged_second + offset;
    wire [7:0] aged_advance  = aged_position - head;
    wire       aged_valid    = aged_advance <= hand - head;

    wire [7:0] tail_next = tail + {7'd0, push};
    wire [7:0] head_next = live && !lost && aged_valid ? aged_position : head;

    always @(posedge core_clk) begin
        if (core_reset) begin
            tail       <= 8'd0;
            head       <= 8'd0;
            hand       <= 8'd0;
            live       <= 1'b0;
            active     <= 1'b0;
            offset     <= 8'd0;
            left_valid <= 1'b0;
            left       <= 1'b0;
            count      <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            tail  <= tail_next;
            head  <= head_next;
            count <= tail_next - head_next;

            if (lost) begin
                live <= 1'b0;
                hand <= head;
                if (move) begin
                    left_valid <= 1'b1;
                    left       <= active;
                end
            end else if (start) begin
                live   <= 1'b1;
                active <= choose;
                offset <= head - handed_new;
            end else if (give)
                hand <= hand + 8'd1;

            if (left_valid && !able[left])
                left_valid <= 1'b0;
        end
    end

    // A port that is down has an empty kept queue, and a core reset clears
    // every count
    always @(posedge core_clk) begin
        if (core_reset || !port_up[0])
            handed_zero <= sent_zero;
        else if (give && !active)
            handed_zero <= handed_zero + 8'd1;

        if (core_reset || !port_up[1])
            handed_one <= sent_one;
        else if (give && active)
            handed_one <= handed_one + 8'd1;
    end

    always @(posedge core_clk) begin
        hand_valid   <= give && !core_reset ? (active ? 2'b10 : 2'b01) : 2'b00;
        hand_message <= memory[hand[DEPTH_LOG2-1:0]];
    end

endmodule
