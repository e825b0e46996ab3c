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
    // Active port
    // ========================================================================

    // The active port keeps its messages in order, so a sent count maps to
    // a position by a fixed offset taken when the port becomes active.
    reg        live;
    reg        active;
    reg  [7:0] offset;

    wire [7:0] sent_zero = sent_count[7:0];
    wire [7:0] sent_one  = sent_count[15:8];
    wire [7:0] sent_now  = active ? sent_one : sent_zero;
    wire       choose    = !port_up[0];
    wire [7:0] sent_new  = choose ? sent_one : sent_zero;

    wire       lost      = live && !port_up[active];
    wire       start     = !live && port_up != 2'b00;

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
    // Handover and release
    // ========================================================================

    wire [7:0] fresh_position = sent_now + offset;
    wire [7:0] aged_position  = aged_second + offset;
    wire [7:0] in_flight      = hand - fresh_position;

    // The kept queue has 16 places and the count trails it, so at most
    // IN_FLIGHT messages are handed over and not yet counted
    wire give = live && port_up[active] && hand != tail && in_flight < IN_FLIGHT;

    wire [7:0] tail_next = tail + {7'd0, push};
    wire [7:0] head_next = live && !lost ? aged_position : head;

    always @(posedge core_clk) begin
        if (core_reset) begin
            tail   <= 8'd0;
            head   <= 8'd0;
            hand   <= 8'd0;
            live   <= 1'b0;
            active <= 1'b0;
            offset <= 8'd0;
            count  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            tail  <= tail_next;
            head  <= head_next;
            count <= tail_next - head_next;

            if (lost) begin
                live <= 1'b0;
                hand <= head;
            end else if (start) begin
                live   <= 1'b1;
                active <= choose;
                offset <= head - sent_new;
            end else if (give)
                hand <= hand + 8'd1;
        end
    end

    always @(posedge core_clk) begin
        hand_valid   <= give && !core_reset ? (active ? 2'b10 : 2'b01) : 2'b00;
        hand_message <= memory[hand[DEPTH_LOG2-1:0]];
    end

endmodule
