// ----------------------------------------------------------------------------
// host_rx.v  Host receive link, command decode and register master
// ----------------------------------------------------------------------------

module host_rx #(
    parameter [15:0] REGISTER_BASE = 16'h4200,
    parameter        SETTLE_CYCLES = 4
) (
    // Link half
    input  wire         host_rx_clk,
    input  wire         host_rx_reset,
    input  wire [20:0]  rx_word,
    output reg  [2:0]   rx_align,
    output reg          host_xoff,
    output reg          host_up,
    output reg          transmit_stop,
    input  wire         host_tx_reset,

    // Core half
    input  wire         core_clk,
    input  wire         core_reset,

    // Posted receives
    output wire         post_valid,
    input  wire         post_ready,
    output wire [2:0]   post_context,
    output wire [15:0]  post_source,
    output wire [15:0]  post_tag,
    output wire         post_source_wildcard,
    output wire         post_tag_wildcard,
    output wire [47:0]  post_address,
    output wire [14:0]  post_length,
    output wire [15:0]  post_cookie,

    // Overflow slot returns
    output wire         ovf_ret_valid,
    input  wire         ovf_ret_ready,
    output wire [2:0]   ovf_ret_context,
    output wire [47:14] ovf_ret_address,

    // Register bus master
    output reg          reg_valid,
    output reg          reg_write,
    output reg  [15:0]  reg_address,
    output reg  [31:0]  reg_wdata,
    input  wire [31:0]  reg_rdata,
    input  wire         reg_rvalid,

    // Register read data to the host transmit link
    output reg          register_data_valid,
    input  wire         register_data_ready,
    output reg  [15:0]  register_data_address,
    output reg  [31:0]  register_data_value,

    // Own registers on the same bus
    output reg  [31:0]  own_rdata,
    output reg          own_rvalid,

    // Status and events
    output wire         status_host_up,
    output wire         status_xoff,
    output wire         event_command_error,
    output wire         event_register_read,
    output wire         event_link_restart,
    output wire         event_xoff_cycle
);

    localparam [6:0]  TRAIN_SYMBOL = 7'b0001111;
    localparam [20:0] TRAIN_WORD   = {3{TRAIN_SYMBOL}};

    localparam [3:0] OP_IDLE     = 4'd0,
                     OP_XOFF     = 4'd1,
                     OP_XON      = 4'd2,
                     OP_POST     = 4'd3,
                     OP_WRITE    = 4'd4,
                     OP_READ     = 4'd5,
                     OP_OVERFLOW = 4'd6;

    localparam [1:0] KIND_POST     = 2'd0,
                     KIND_WRITE    = 2'd1,
                     KIND_READ     = 2'd2,
                     KIND_OVERFLOW = 2'd3;

    // ========================================================================
    // Resets
    // ========================================================================

    // A reset of either domain resets both halves of the command and error
    // crossings
    wire link_reset;
    wire core_side_reset;

    sync_reset link_reset_sync (
        .clk       (host_rx_clk),
        .reset_in  (host_rx_reset || core_reset),
        .reset_out (link_reset)
    );

    sync_reset core_reset_sync (
        .clk       (core_clk),
        .reset_in  (core_reset || host_rx_reset),
        .reset_out (core_side_reset)
    );

    // ========================================================================
    // Word alignment
    // ========================================================================

    reg  [20:0] word;
    reg  [2:0]  lane_aligned;
    reg  [4:0]  lane_matches [0:2];
    reg  [3:0]  lane_settle  [0:2];
    integer     lane;

    always @(posedge host_rx_clk)
        word <= rx_word;

    always @(posedge host_rx_clk or posedge link_reset)
        if (link_reset) begin
            lane_aligned <= 3'b0;
            rx_align     <= 3'b0;
            for (lane = 0; lane < 3; lane = lane + 1) begin
                lane_matches[lane] <= 5'd0;
                lane_settle[lane]  <= 4'd0;
            end
        end else begin
            rx_align <= 3'b0;
            for (lane = 0; lane < 3; lane = lane + 1)
                if (!lane_aligned[lane]) begin
                    if (lane_settle[lane] != 0) begin
                        lane_settle[lane] <= lane_settle[lane] - 1'b1;
                    end else if (word[7 * lane +: 7] == TRAIN_SYMBOL) begin
                        lane_matches[lane] <= lane_matches[lane] + 1'b1;
                        if (lane_matches[lane] == 5'd15)
                            lane_aligned[lane] <= 1'b1;
                    end else begin
                        lane_matches[lane] <= 5'd0;
                        lane_settle[lane]  <= SETTLE_CYCLES - 1;
                        rx_align[lane]     <= 1'b1;
                    end
                end
        end

    wire aligned = &lane_aligned;

    // ========================================================================
    // Host link up
    // ========================================================================

    // The link is up once host_tx is out of reset, the lanes are aligned and
    // 16 training words have arrived since the link last went down.
    wire       transmit_in_reset;
    reg  [4:0] training_words;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) transmit_reset_sync (
        .clk   (host_rx_clk),
        .reset (host_tx_reset),
        .d     (1'b0),
        .q     (transmit_in_reset)
    );

    always @(posedge host_rx_clk or posedge link_reset)
        if (link_reset) begin
            training_words <= 5'd0;
            host_up        <= 1'b0;
        end else if (transmit_in_reset) begin
            training_words <= 5'd0;
            host_up        <= 1'b0;
        end else begin
            if (aligned && word == TRAIN_WORD && training_words != 5'd16)
                training_words <= training_words + 1'b1;
            host_up <= aligned && training_words == 5'd16;
        end

    // ========================================================================
    // Command decode
    // ========================================================================

    reg  [115:0] fields;
    reg  [2:0]   words_left;
    reg  [1:0]   kind;
    reg          command_done;
    reg  [117:0] command;
    reg          malformed;
    wire         command_ready;

    wire first = host_up && word[20];
    wire more  = host_up && !word[20];

    always @(posedge host_rx_clk or posedge link_reset)
        if (link_reset) begin
            fields       <= 116'd0;
            words_left   <= 3'd0;
            kind         <= KIND_POST;
            command_done <= 1'b0;
            command      <= 118'd0;
            host_xoff    <= 1'b0;
            malformed    <= 1'b0;
        end else begin
            command_done <= 1'b0;
            malformed    <= 1'b0;

            if (first) begin
                // A new command cuts the one in progress
                if (words_left != 3'd0)
                    malformed <= 1'b1;
                fields     <= {100'd0, word[15:0]};
                words_left <= 3'd0;
                case (word[19:16])
                    OP_IDLE:     ;
                    OP_XOFF:     host_xoff <= 1'b1;
                    OP_XON:      host_xoff <= 1'b0;
                    OP_POST:     begin kind <= KIND_POST;     words_left <= 3'd5; end
                    OP_WRITE:    begin kind <= KIND_WRITE;    words_left <= 3'd2; end
                    OP_OVERFLOW: begin kind <= KIND_OVERFLOW; words_left <= 3'd2; end
                    OP_READ: begin
                        command_done <= 1'b1;
                        command      <= {KIND_READ, 100'd0, word[15:0]};
                    end
                    default: malformed <= 1'b1;
                endcase
            end else if (more && words_left != 3'd0) begin
                fields     <= {fields[95:0], word[19:0]};
                words_left <= words_left - 1'b1;
                if (words_left == 3'd1) begin
                    command_done <= 1'b1;
                    command      <= {kind, fields[95:0], word[19:0]};
                end
            end else if (more && word != TRAIN_WORD) begin
                malformed <= 1'b1;
            end else if (!host_up) begin
                // A command cut by the link going down is dropped uncounted,
                // so the host's last training words after link up cannot
                // complete it. Back-pressure ends with the link.
                words_left <= 3'd0;
                host_xoff  <= 1'b0;
            end
        end

    // XOFF as host_tx takes it, also asserted while the link is down. A
    // host_rx reset ends XOFF and the link together, and host_tx sees the
    // link go down several core cycles after it would see XOFF end, so XOFF
    // alone would let a transaction start in between.
    wire decoded_xoff = first && word[19:16] == OP_XOFF;
    wire decoded_xon  = first && word[19:16] == OP_XON;
    wire up_next      = !transmit_in_reset && aligned && training_words == 5'd16;
    wire xoff_next    = host_up && (decoded_xoff || (host_xoff && !decoded_xon));

    always @(posedge host_rx_clk or posedge link_reset)
        if (link_reset)
            transmit_stop <= 1'b1;
        else
            transmit_stop <= xoff_next || !up_next;

    // ========================================================================
    // Command crossing
    // ========================================================================

    wire         queue_valid;
    wire [117:0] queue_command;
    wire         queue_take;

    async_fifo #(
        .WIDTH      (118),
        .ADDR_WIDTH (4),
        .RAM_STYLE  ("distributed")
    ) commands (
        .write_clk           (host_rx_clk),
        .write_reset         (link_reset),
        .write_valid         (command_done),
        .write_data          (command),
        .write_ready         (command_ready),
        .write_commit        (1'b1),
        .write_rewind        (1'b0),
        .write_level         (),
        .write_read_pointer  (),
        .write_pointers_zero (),
        .read_clk            (core_clk),
        .read_reset          (core_side_reset),
        .read_hold           (1'b0),
        .read_restart        (1'b0),
        .read_release        (5'd0),
        .read_valid          (queue_valid),
        .read_data           (queue_command),
        .read_ready          (queue_take),
        .read_level          (),
        .read_pointers_zero  ()
    );

    // A command that finds the crossing full is lost and counted
    wire command_error = malformed || (command_done && !command_ready);

    // ========================================================================
    // Dispatch
    // ========================================================================

    wire [1:0]   head_kind = queue_command[117:116];
    wire [115:0] head      = queue_command[115:0];

    wire is_post   = queue_valid && head_kind == KIND_POST;
    wire is_write  = queue_valid && head_kind == KIND_WRITE;
    wire is_read   = queue_valid && head_kind == KIND_READ;
    wire is_return = queue_valid && head_kind == KIND_OVERFLOW;

    // Posts and slot returns wait in an output register. A register access
    // waits until that register is empty, so commands keep their order, and
    // a write also waits for an outstanding read, whose data the register
    // block collects over two cycles.
    reg          post_waiting;
    reg          return_waiting;
    reg  [115:0] waiting_fields;

    wire waiting_taken = (post_waiting && post_ready) || (return_waiting && ovf_ret_ready);
    wire waiting_free  = (!post_waiting && !return_waiting) || waiting_taken;
    wire bus_free      = !post_waiting && !return_waiting;

    // One register read outstanding; a read that finds one outstanding is
    // dropped and counted as a command error
    reg  read_waiting;
    wire read_busy  = read_waiting || register_data_valid;
    wire write_go   = is_write && bus_free && !read_waiting;
    wire read_go    = is_read && bus_free;
    wire read_issue = read_go && !read_busy;
    wire read_drop  = read_go && read_busy;
    wire load       = (is_post || is_return) && waiting_free;

    assign queue_take = load || write_go || read_go;

    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            post_waiting   <= 1'b0;
            return_waiting <= 1'b0;
        end else if (waiting_free) begin
            post_waiting   <= is_post;
            return_waiting <= is_return;
        end

    always @(posedge core_clk)
        if (load)
            waiting_fields <= head;

    // Post fields, big-endian in command order
    assign post_valid           = post_waiting;
    assign post_context         = waiting_fields[115:113];
    assign post_source          = waiting_fields[112:97];
    assign post_tag             = waiting_fields[96:81];
    assign post_source_wildcard = waiting_fields[80];
    assign post_tag_wildcard    = waiting_fields[79];
    assign post_address         = waiting_fields[78:31];
    assign post_length          = waiting_fields[30:16];
    assign post_cookie          = waiting_fields[15:0];

    assign ovf_ret_valid   = return_waiting;
    assign ovf_ret_context = waiting_fields[55:53];
    assign ovf_ret_address = waiting_fields[52:19];

    // Register bus
    always @(posedge core_clk or posedge core_side_reset)
        if (core_side_reset) begin
            reg_valid             <= 1'b0;
            reg_write             <= 1'b0;
            reg_address           <= 16'd0;
            reg_wdata             <= 32'd0;
            read_waiting          <= 1'b0;
            register_data_valid   <= 1'b0;
            register_data_address <= 16'd0;
            register_data_value   <= 32'd0;
        end else begin
            reg_valid <= write_go || read_issue;
            reg_write <= write_go;
            if (write_go) begin
                reg_address <= head[55:40];
                reg_wdata   <= head[39:8];
            end else if (read_issue) begin
                reg_address <= head[15:0];
            end

            if (read_issue)
                read_waiting <= 1'b1;
            if (read_waiting && reg_rvalid) begin
                read_waiting          <= 1'b0;
                register_data_valid   <= 1'b1;
                register_data_address <= reg_address;
                register_data_value   <= reg_rdata;
            end else if (register_data_valid && register_data_ready) begin
                register_data_valid <= 1'b0;
            end
        end

    // ========================================================================
    // Events and status
    // ========================================================================

    wire link_error;
    wire up_seen;
    wire xoff_seen;
    reg  up_before;

    sync_event error_crossing (
        .source_clk        (host_rx_clk),
        .source_reset      (link_reset),
        .source_event      (command_error),
        .destination_clk   (core_clk),
        .destination_reset (core_side_reset),
        .destination_pulse (link_error)
    );

    sync_bit up_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (host_up),
        .q     (up_seen)
    );

    sync_bit xoff_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (host_xoff),
        .q     (xoff_seen)
    );

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            up_before <= 1'b0;
        else
            up_before <= up_seen;

    // Link errors and dropped reads can meet in one cycle, so they queue
    reg [3:0] errors_pending;
    reg       command_error_pulse;
    reg       register_read_pulse;
    reg       link_restart_pulse;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            errors_pending      <= 4'd0;
            command_error_pulse <= 1'b0;
            register_read_pulse <= 1'b0;
            link_restart_pulse  <= 1'b0;
        end else begin
            errors_pending      <= errors_pending + link_error + read_drop - (errors_pending != 4'd0);
            command_error_pulse <= errors_pending != 4'd0;
            register_read_pulse <= register_data_valid && register_data_ready;
            link_restart_pulse  <= up_before && !up_seen;
        end

    assign event_command_error = command_error_pulse;
    assign event_register_read = register_read_pulse;
    assign event_link_restart  = link_restart_pulse;
    assign event_xoff_cycle    = xoff_seen;
    assign status_host_up      = up_seen;
    assign status_xoff         = xoff_seen;

    // ========================================================================
    // Registers
    // ========================================================================

    wire [2:0] lanes_seen;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : lane_crossing
            sync_bit lane_sync (
                .clk   (core_clk),
                .reset (core_reset),
                .d     (lane_aligned[g]),
                .q     (lanes_seen[g])
            );
        end
    endgenerate

    wire selected = reg_valid && !reg_write && reg_address[15:8] == REGISTER_BASE[15:8];

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            own_rdata  <= 32'd0;
            own_rvalid <= 1'b0;
        end else begin
            own_rvalid <= selected;
            own_rdata  <= 32'd0;
            if (selected && reg_address[7:2] == 6'd0)
                own_rdata <= {19'd0, xoff_seen, up_seen, 2'b00, &lanes_seen, 5'd0, lanes_seen};
        end

endmodule
