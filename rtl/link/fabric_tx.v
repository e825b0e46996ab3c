// ----------------------------------------------------------------------------
// fabric_tx.v  Fabric transmit link and acknowledgment queue
// ----------------------------------------------------------------------------

module fabric_tx #(
    parameter [15:0] REGISTER_BASE = 16'h4000
) (
    // Link half
    input  wire         fab_clk,
    input  wire         fab_reset,
    output reg  [13:0]  tx_word,

    // Messages from the receive link
    input  wire         link_aligned,
    input  wire         retransmit_valid,
    input  wire [25:0]  retransmit_msg,
    output reg          retransmit_ready,
    input  wire         credit_valid,
    input  wire [25:0]  credit_msg,
    output reg          credit_ready,

    // Core half and port control
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         port_link_reset,
    input  wire         port_core_hold,
    input  wire         port_up,
    output wire         pointers_zero,

    // Acknowledgments from steer
    input  wire         ack_valid,
    input  wire [25:0]  ack_msg,

    // Kept message dones {id, gen, timed out} and their sent count
    input  wire         kept_valid,
    input  wire [18:0]  kept_message,
    output reg  [7:0]   kept_sent,
    output wire         kept_sending,

    // Events for the link counters, one pulse each
    output wire         event_ack_sent,
    output wire         event_ack_discarded,
    output wire         event_done_sent,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid
);

    localparam [13:0] TRAIN_WORD = {2{7'b0001111}};

    // ========================================================================
    // Resets
    // ========================================================================

    wire link_reset;
    wire core_side_reset = core_reset || port_core_hold;

    sync_reset link_reset_sync (
        .clk       (fab_clk),
        .reset_in  (fab_reset || port_link_reset),
        .reset_out (link_reset)
    );

    // ========================================================================
    // Acknowledgment queue
    // ========================================================================

    // A push is never stalled. Towards a port that is down, or into a full
    // queue, it is discarded and counted. Once the queue is full every push
    // is discarded until 32 places are free, so a message done and the
    // acknowledgment pushed a few cycles after it are discarded together.
    wire        queue_ready;
    wire        queue_valid;
    wire [25:0] queue_msg;
    wire        queue_take;
    wire [9:0]  queue_level;
    wire        queue_zero;
    reg         discarding;

    wire push = ack_valid && port_up && !core_side_reset && !discarding;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset)
            discarding <= 1'b0;
        else if (push && !queue_ready)
            discarding <= 1'b1;
        else if (queue_level <= 10'd480)
            discarding <= 1'b0;

    async_fifo #(
        .WIDTH      (26),
        .ADDR_WIDTH (9),
        .RAM_STYLE  ("block")
    ) ack_queue (
        .write_clk           (core_clk),
        .write_reset         (core_side_reset),
        .write_valid         (push),
        .write_data          (ack_msg),
        .write_ready         (queue_ready),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (queue_level),
        .write_read_pointer  (),
        .write_pointers_zero (queue_zero),
        .read_clk            (fab_clk),
        .read_reset          (link_reset),
        .read_hold           (1'b0),
        .read_restart        (1'b0),
        .read_release        (10'd0),
        .read_valid          (queue_valid),
        .read_data           (queue_msg),
        .read_ready          (queue_take),
        .read_level          (),
        .read_pointers_zero  ()
    );

    // ========================================================================
    // Kept message-done queue
    // ========================================================================

    // The keeper never hands over more than this queue holds, so a push is
    // refused only while the port is down
    wire        kept_ready_unused;
    wire        kept_queue_valid;
    wire [18:0] kept_queue_message;
    wire        kept_take;
    wire        kept_zero;

    async_fifo #(
        .WIDTH      (19),
        .ADDR_WIDTH (4),
        .RAM_STYLE  ("distributed")
    ) kept_queue (
        .write_clk           (core_clk),
        .write_reset         (core_side_reset),
        .write_valid         (kept_valid && port_up && !core_side_reset),
        .write_data          (kept_message),
        .write_ready         (kept_ready_unused),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (),
        .write_read_pointer  (),
        .write_pointers_zero (kept_zero),
        .read_clk            (fab_clk),
        .read_reset          (link_reset),
        .read_hold           (1'b0),
        .read_valid          (kept_queue_valid),
        .read_data           (kept_queue_message),
        .read_ready          (kept_take),
        .read_restart        (1'b0),
        .read_release        (5'd0),
        .read_level          (),
        .read_pointers_zero  ()
    );

    // ========================================================================
    // Message selection
    // ========================================================================

    // Retransmit request, then credits, then kept message dones, then
    // acknowledgments and message-done messages. A message is chosen every second word, and a message begun
    // is finished before training words are sent, so the peer never sees
    // half a message. The ready of the
    // receive link's messages is a register, set for the choosing word from
    // the valids of the word before it, so the priority is decided a cycle
    // early and a valid that falls meanwhile leaves the word to the queue.
    reg         second_word;
    reg  [12:0] second_half;
    reg         sending_training;
    reg         training;
    reg         sending;

    wire choose          = !training && !second_word;
    wire choose_next     = link_aligned && (training || second_word);
    wire pick_retransmit = retransmit_ready && retransmit_valid;
    wire pick_credit     = credit_ready && credit_valid;
    wire pick_kept       = choose && !pick_retransmit && !pick_credit && kept_queue_valid;
    wire pick_ack        = choose && !pick_retransmit && !pick_credit && !kept_queue_valid && queue_valid;

    assign queue_take = pick_ack;
    assign kept_take  = pick_kept;

    wire [25:0] kept_done = {2'b10, kept_queue_message[18:1], 5'd0, kept_queue_message[0]};

    wire [25:0] message = pick_retransmit ? retransmit_msg
                        : pick_credit     ? credit_msg
                        : pick_kept       ? kept_done
                        : pick_ack        ? queue_msg
                        :                   26'd0;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            training         <= 1'b1;
            sending          <= 1'b0;
            retransmit_ready <= 1'b0;
            credit_ready     <= 1'b0;
        end else begin
            training         <= !link_aligned;
            sending          <= link_aligned;
            retransmit_ready <= choose_next && retransmit_valid;
            credit_ready     <= choose_next && !retransmit_valid && credit_valid;
        end

    // A kept message done is counted once its second word leaves, because
    // a link reset between the two words cuts it
    reg       second_kept;
    reg [7:0] kept_count;

    always @(posedge fab_clk or posedge link_reset)
        if (link_reset) begin
            tx_word          <= TRAIN_WORD;
            second_word      <= 1'b0;
            second_half      <= 13'd0;
            second_kept      <= 1'b0;
            kept_count       <= 8'd0;
            sending_training <= 1'b1;
        end else if (training && !second_word) begin
            tx_word          <= TRAIN_WORD;
            sending_training <= 1'b1;
        end else if (!second_word) begin
            sending_training <= 1'b0;
            tx_word     <= {1'b1, message[25:13]};
            second_half <= message[12:0];
            second_kept <= pick_kept;
            second_word <= 1'b1;
        end else begin
            tx_word     <= {1'b0, second_half};
            second_word <= 1'b0;
            if (second_kept)
                kept_count <= kept_count + 8'd1;
        end

    // Sent count into core_clk
    wire [7:0] kept_count_core;

    sync_gray #(
        .WIDTH (8)
    ) kept_crossing (
        .source_clk        (fab_clk),
        .source_reset      (link_reset),
        .source_count      (kept_count),
        .destination_clk   (core_clk),
        .destination_reset (core_reset),
        .destination_gray  (),
        .destination_count (kept_count_core)
    );

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            kept_sent <= 8'd0;
        else
            kept_sent <= kept_count_core;

    // Sending state into core_clk, from a register of its own so that no
    // gate stands before the synchronizer
    sync_bit sending_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (sending),
        .q     (kept_sending)
    );

    // ========================================================================
    // Events
    // ========================================================================

    wire sent_ack  = pick_ack && queue_msg[25:24] == 2'b01;
    wire sent_done = pick_kept || (pick_ack && queue_msg[25:24] == 2'b10);
    wire ack_sent_core, done_sent_core;

    sync_event ack_crossing (
        .source_clk        (fab_clk),
        .source_reset      (fab_reset),
        .source_event      (sent_ack),
        .destination_clk   (core_clk),
        .destination_reset (core_reset),
        .destination_pulse (ack_sent_core)
    );

    sync_event done_crossing (
        .source_clk        (fab_clk),
        .source_reset      (fab_reset),
        .source_event      (sent_done),
        .destination_clk   (core_clk),
        .destination_reset (core_reset),
        .destination_pulse (done_sent_core)
    );

    // Events and the pointer test leave registers
    reg ack_sent_pulse, done_sent_pulse, ack_discarded_pulse, zero_seen;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            ack_sent_pulse      <= 1'b0;
            done_sent_pulse     <= 1'b0;
            ack_discarded_pulse <= 1'b0;
            zero_seen           <= 1'b0;
        end else begin
            ack_sent_pulse      <= ack_sent_core;
            done_sent_pulse     <= done_sent_core;
            ack_discarded_pulse <= ack_valid && !(push && queue_ready);
            zero_seen           <= queue_zero && kept_zero && kept_sent == 8'd0;
        end

    assign event_ack_sent      = ack_sent_pulse;
    assign event_done_sent     = done_sent_pulse;
    assign event_ack_discarded = ack_discarded_pulse;
    assign pointers_zero       = zero_seen;

    // ========================================================================
    // Registers
    // ========================================================================

    wire training_seen;

    sync_bit training_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (sending_training),
        .q     (training_seen)
    );

    reg [9:0] queue_high;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset)
            queue_high <= 10'd0;
        else if (queue_level > queue_high)
            queue_high <= queue_level;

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
                    6'd0:    reg_rdata <= {19'd0, training_seen, 12'd0};
                    6'd4:    reg_rdata <= {6'd0, queue_high, 6'd0, queue_level};
                    default: reg_rdata <= 32'd0;
                endcase
        end

endmodule
