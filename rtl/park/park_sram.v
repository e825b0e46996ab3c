// ----------------------------------------------------------------------------
// park_sram.v  NoBL SRAM controller for parked slots
// ----------------------------------------------------------------------------

// A command is issued at the sram_clk edge that loads sram_addr and
// sram_we_n. Write data is loaded into sram_dq_out and sram_dq_oe two edges
// later. Read data is sampled from sram_dq_in READ_LATENCY edges after issue,
// which must equal the I/O ring's output and capture stages plus the parts'
// two-cycle pipeline.

module park_sram #(
    parameter READ_LATENCY = 6
) (
    input  wire         clock,
    input  wire         power_reset,
    input  wire         reset,
    input  wire         crossing_reset,

    input  wire         stop_request,
    output reg          stopped,

    input  wire         core_held,
    output reg          down,
    output reg          cleared,

    input  wire         write_valid,
    input  wire [164:0] write_entry,
    input  wire [1:0]   write_ahead,
    output wire         write_pop,

    input  wire         command_valid,
    input  wire [16:0]  command_entry,
    output wire         command_pop,

    output reg          status_push,
    output reg  [11:0]  status_entry,

    output reg          frame_write,
    output reg  [6:0]   frame_address,
    output reg  [127:0] frame_data,

    output reg  [5:0]   completion_gray,

    output reg  [19:0]  sram_addr,
    output reg          sram_we_n,
    output reg  [71:0]  sram_dq_out,
    output reg  [8:0]   sram_dq_oe,
    input  wire [71:0]  sram_dq_in
);

    localparam LAST_WORD_LIMIT = 6'd33;

    // ========================================================================
    // Crossing handshake and stop request
    // ========================================================================

    wire held_synced;
    wire stop_synced;

    park_sync #(.WIDTH(1), .RESET_VALUE(1)) held_sync (
        .clock    (clock),
        .reset    (reset),
        .clear    (1'b0),
        .data_in  (core_held),
        .data_out (held_synced)
    );

    park_sync #(.WIDTH(1), .RESET_VALUE(0)) stop_sync (
        .clock    (clock),
        .reset    (reset),
        .clear    (1'b0),
        .data_in  (stop_request),
        .data_out (stop_synced)
    );

    // While the core side holds its halves cleared, this side is cleared for
    // four cycles once, and cleared then tells the core side it may restart.
    // The domain reset raises down, which stays up until that sequence.
    reg [1:0] clear_count;

    always @(posedge clock or posedge reset)
        if (reset) begin
            down        <= 1'b1;
            cleared     <= 1'b0;
            clear_count <= 2'd0;
        end else if (!held_synced) begin
            cleared     <= 1'b0;
            clear_count <= 2'd0;
        end else if (!cleared) begin
            down        <= 1'b1;
            clear_count <= clear_count + 2'd1;
            if (clear_count == 2'd3) begin
                down    <= 1'b0;
                cleared <= 1'b1;
            end
        end

    // Issue is allowed from a register of its own, which keeps the widely
    // loaded down off the arbitration path. It follows down exactly and the
    // stop one cycle late, which the stop's six-cycle wait covers.
    reg  issue_allowed;
    wire down_next = held_synced && !cleared ? clear_count != 2'd3 : down;

    always @(posedge clock or posedge reset)
        if (reset)
            issue_allowed <= 1'b0;
        else
            issue_allowed <= !down_next && !stop_synced;

    // Copies of the domain reset for the issue side, the read tag pipeline
    // and the read return, asserted with it and released a cycle later
    (* keep = "true" *) reg reset_issue;
    (* keep = "true" *) reg reset_pipe;
    (* keep = "true" *) reg reset_return;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            reset_issue <= 1'b1;
        else
            reset_issue <= 1'b0;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            reset_pipe <= 1'b1;
        else
            reset_pipe <= 1'b0;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            reset_return <= 1'b1;
        else
            reset_return <= 1'b0;

    // Copies of down for the issue state, the read tag pipeline and the
    // read return, kept apart to share out its load
    (* keep = "true" *) reg down_issue;
    (* keep = "true" *) reg down_pipe;
    (* keep = "true" *) reg down_return;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            down_issue <= 1'b1;
        else
            down_issue <= down_next;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            down_pipe <= 1'b1;
        else
            down_pipe <= down_next;

    (* keep = "true" *)
    always @(posedge clock or posedge reset)
        if (reset)
            down_return <= 1'b1;
        else
            down_return <= down_next;

    // ========================================================================
    // Read command state
    // ========================================================================

    reg        read_active;
    reg        read_probe;
    reg [13:0] read_slot;
    reg [1:0]  read_frame;
    reg [5:0]  read_word;
    reg        read_known;
    reg        read_tag;

    reg        length_valid;
    reg [5:0]  length_last;
    reg        length_tag;

    // The word classes are registers, prepared for both the next word and
    // the same word so that a grant only selects between them.
    reg read_certain;
    reg read_speculative;
    reg read_finished;

    // ========================================================================
    // Write entry fields
    // ========================================================================

    wire [13:0] write_slot   = write_entry[164:151];
    wire [4:0]  write_flit   = write_entry[150:146];
    wire        write_last   = write_ahead[1];
    wire        write_single = write_ahead[0];
    wire [71:0] write_word0  = write_entry[143:72];
    wire [71:0] write_word1  = write_entry[71:0];

    reg  write_half;
    wire write_final = write_half || write_single;

    // ========================================================================
    // Bus arbitration
    // ========================================================================

    // Every cycle is a read, a write or a turnaround, because CE_N and OE_N
    // are tied. A turnaround is a write to word 63 of the slot last
    // addressed with DQ left undriven, since only a write keeps the parts
    // off the bus. One separates every write from a read on either side, so
    // the device's drivers and the parts' never overlap at a turnaround
    // (Clock and Reset Plan, section 6.4). Its word is unused and never read.
    //
    // The bus is open for writes or for reads, or is turning. Every cycle
    // open for writes that writes nothing is a turnaround, and every cycle
    // open for reads that reads nothing is an idle read. Writes and reads go
    // in whole packets to keep turnarounds few: a packet started on the bus
    // continues while its words are ready, and between packets the direction
    // alternates when both wait. A read that only guesses at the packet
    // length yields to a write. The direction is chosen a cycle ahead, so a
    // grant depends only on the open flags and the word at hand.
    reg write_open;
    reg read_open;
    reg turn_to_write;
    reg write_in_packet;
    reg read_started;
    reg prefer_write;

    wire grant_write = issue_allowed && write_open && write_valid;
    wire grant_read  = issue_allowed && read_open && (read_certain || read_speculative);

    assign write_pop   = grant_write && write_final;
    assign command_pop = issue_allowed && command_valid && (!read_active || read_finished);

    // A read command starting in this cycle counts as a read that waits, so
    // the idle cycle between two packets' reads turns the bus only when the
    // writes have the turn.
    wire want_write   = issue_allowed && write_valid;
    wire read_pending = issue_allowed && read_certain || command_pop;
    wire keep_read    = issue_allowed && read_certain && read_started || read_pending && !prefer_write;
    wire packet_end   = grant_write && write_final && write_last;

    wire stay_write = issue_allowed &&
                      (grant_write ? !packet_end || !read_pending : write_in_packet && !read_certain);
    wire go_write   = want_write && !keep_read;

    // A cycle open for reads that reads nothing turns the bus at once when a
    // write waits. It is go_write with no read word at hand, written out
    // flat because it feeds sram_we_n.
    wire turn_now   = issue_allowed && read_open && write_valid && !read_certain && !read_speculative &&
                      !(command_valid && (!read_active || read_finished) && !prefer_write);
    wire turnaround = !read_open && !grant_write || turn_now;

    always @(posedge clock or posedge reset_issue)
        if (reset_issue) begin
            write_open    <= 1'b0;
            read_open     <= 1'b1;
            turn_to_write <= 1'b0;
        end else if (!read_open && !write_open) begin
            write_open <= turn_to_write;
            read_open  <= !turn_to_write;
        end else if (write_open) begin
            write_open    <= stay_write;
            read_open     <= !stay_write && !grant_write;
            turn_to_write <= 1'b0;
        end else begin
            write_open    <= turn_now;
            read_open     <= !go_write;
            turn_to_write <= go_write && !turn_now;
        end

    always @(posedge clock or posedge reset_issue)
        if (reset_issue) begin
            write_in_packet <= 1'b0;
            read_started    <= 1'b0;
            prefer_write    <= 1'b0;
            write_half      <= 1'b0;
        end else if (down_issue) begin
            write_in_packet <= 1'b0;
            read_started    <= 1'b0;
            prefer_write    <= 1'b0;
            write_half      <= 1'b0;
        end else begin
            if (grant_write)
                write_in_packet <= !(write_final && write_last);
            if (command_pop)
                read_started <= 1'b0;
            else if (grant_read)
                read_started <= 1'b1;
            if (grant_write && !write_in_packet)
                prefer_write <= 1'b0;
            else if (grant_read && !read_started)
                prefer_write <= 1'b1;
            if (grant_write)
                write_half <= !write_final;
        end

    // ------------------------------------------------------------------------
    // Read command progress
    // ------------------------------------------------------------------------

    // Once the length is known, distance is the last word minus the next
    // word to issue, negative when the command is finished.
    reg  [6:0] read_distance;

    wire       length_here   = length_valid && length_tag == read_tag;
    wire       known_next    = read_known || length_here;
    wire [5:0] word_one      = read_word + 6'd1;
    wire [6:0] new_hold      = {1'b0, length_last} - {1'b0, read_word};
    wire [6:0] new_advance   = {1'b0, length_last} + {1'b1, ~read_word};
    wire [6:0] distance_hold = read_known ? read_distance : new_hold;
    wire [6:0] distance_one  = read_known ? read_distance - 7'd1 : new_advance;

    wire certain_hold     = known_next ? !distance_hold[6] : read_word[5:2] == 4'd0;
    wire certain_advance  = known_next ? !distance_one[6]  : read_word[5:2] == 4'd0 && read_word[1:0] != 2'd3;
    wire guess_hold       = !known_next && read_word >= 6'd4 && read_word <= LAST_WORD_LIMIT;
    wire guess_advance    = !known_next && read_word >= 6'd3 && read_word <  LAST_WORD_LIMIT;
    wire finished_hold    = known_next && distance_hold[6];
    wire finished_advance = known_next && distance_one[6];

    always @(posedge clock or posedge reset_issue)
        if (reset_issue) begin
            read_active      <= 1'b0;
            read_probe       <= 1'b0;
            read_slot        <= 14'd0;
            read_frame       <= 2'd0;
            read_word        <= 6'd0;
            read_known       <= 1'b0;
            read_distance    <= 7'd0;
            read_tag         <= 1'b0;
            read_certain     <= 1'b0;
            read_speculative <= 1'b0;
            read_finished    <= 1'b0;
        end else if (down_issue) begin
            read_active      <= 1'b0;
            read_known       <= 1'b0;
            read_certain     <= 1'b0;
            read_speculative <= 1'b0;
            read_finished    <= 1'b0;
        end else if (command_pop) begin
            // A probe reads words 0 and 1, so its length is known at once
            read_active      <= 1'b1;
            read_probe       <= command_entry[16];
            read_slot        <= command_entry[15:2];
            read_frame       <= command_entry[1:0];
            read_word        <= 6'd0;
            read_known       <= command_entry[16];
            read_distance    <= 7'd1;
            read_tag         <= !read_tag;
            read_certain     <= 1'b1;
            read_speculative <= 1'b0;
            read_finished    <= 1'b0;
        end else if (read_active && !read_finished) begin
            read_known       <= known_next;
            read_distance    <= grant_read ? distance_one : distance_hold;
            read_word        <= grant_read ? word_one : read_word;
            read_certain     <= grant_read ? certain_advance  : certain_hold;
            read_speculative <= grant_read ? guess_advance    : guess_hold;
            read_finished    <= grant_read ? finished_advance : finished_hold;
        end else begin
            read_active      <= 1'b0;
            read_certain     <= 1'b0;
            read_speculative <= 1'b0;
            read_finished    <= 1'b0;
        end

    // ========================================================================
    // Pin registers
    // ========================================================================

    reg [71:0] write_data_stage1;
    reg [71:0] write_data_stage2;
    reg        write_enable_stage1;
    reg        write_enable_stage2;

    // The address is cleared by the power-up reset only, so it stays put
    // through a reset of this domain. Its initial value is the one the
    // device's global reset gives it, so a four-state simulation starts
    // known even while the reset synchronizer is still unknown.
    initial sram_addr = 20'd0;

    always @(posedge clock or posedge power_reset)
        if (power_reset)
            sram_addr <= 20'd0;
        else if (grant_write)
            sram_addr <= {write_slot, write_flit, write_half};
        else if (grant_read)
            sram_addr <= {read_slot, read_word};
        else if (turnaround)
            sram_addr <= {sram_addr[19:6], 6'd63};

    always @(posedge clock or posedge reset_issue)
        if (reset_issue)
            sram_we_n <= 1'b1;
        else
            sram_we_n <= !(grant_write || turnaround);

    // Write data phase, two edges after the command
    always @(posedge clock) begin
        write_data_stage1 <= write_half ? write_word1 : write_word0;
        write_data_stage2 <= write_data_stage1;
        sram_dq_out       <= write_data_stage2;
    end

    always @(posedge clock or posedge reset_issue)
        if (reset_issue) begin
            write_enable_stage1 <= 1'b0;
            write_enable_stage2 <= 1'b0;
        end else begin
            write_enable_stage1 <= grant_write;
            write_enable_stage2 <= write_enable_stage1;
        end

    // One enable register per byte lane, kept apart to share out the load of
    // the 72 DQ output-enable registers in the ring
    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : lanes
            (* keep = "true" *)
            always @(posedge clock or posedge reset_issue)
                if (reset_issue)
                    sram_dq_oe[lane] <= 1'b0;
                else
                    sram_dq_oe[lane] <= write_enable_stage2;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Completions and stop
    // ------------------------------------------------------------------------

    reg [5:0] completion_count;
    reg [5:0] write_history;
    reg       completion_stage1;
    reg       completion_stage2;

    wire [5:0] completion_next = completion_count + completion_stage2;

    // A park is complete when the data phase of its last word is driven
    always @(posedge clock or posedge crossing_reset)
        if (crossing_reset) begin
            completion_stage1 <= 1'b0;
            completion_stage2 <= 1'b0;
            completion_count  <= 6'd0;
            completion_gray   <= 6'd0;
        end else if (down_issue) begin
            completion_stage1 <= 1'b0;
            completion_stage2 <= 1'b0;
            completion_count  <= 6'd0;
            completion_gray   <= 6'd0;
        end else begin
            completion_stage1 <= grant_write && write_final && write_last;
            completion_stage2 <= completion_stage1;
            completion_count  <= completion_next;
            completion_gray   <= completion_next ^ (completion_next >> 1);
        end

    // Stopped six edges after the last write or turnaround, so the data
    // phase and the ring's output registers have finished, DQ is released and
    // sram_we_n is high. With issue off, a bus open for reads stays so, and
    // no turnaround can follow.
    always @(posedge clock or posedge reset_issue)
        if (reset_issue) begin
            write_history <= 6'd0;
            stopped       <= 1'b0;
        end else begin
            write_history <= {write_history[4:0], grant_write || turnaround};
            stopped       <= stop_synced && !issue_allowed && read_open && write_history == 6'd0;
        end

    // ========================================================================
    // Read return
    // ========================================================================

    localparam TAG_WIDTH = 11;

    // tag = {probe, valid, command tag, frame, word}
    reg [TAG_WIDTH-1:0] tag_pipe [1:READ_LATENCY];
    wire [TAG_WIDTH-1:0] issue_tag = {read_probe, grant_read, read_tag, read_frame, read_word};

    integer stage;
    always @(posedge clock or posedge reset_pipe)
        if (reset_pipe) begin
            for (stage = 1; stage <= READ_LATENCY; stage = stage + 1)
                tag_pipe[stage] <= {TAG_WIDTH{1'b0}};
        end else begin
            tag_pipe[1] <= down_pipe ? {TAG_WIDTH{1'b0}} : issue_tag;
            for (stage = 2; stage <= READ_LATENCY; stage = stage + 1)
                tag_pipe[stage] <= down_pipe ? {TAG_WIDTH{1'b0}} : tag_pipe[stage - 1];
        end

    // ------------------------------------------------------------------------
    // Capture and syndrome
    // ------------------------------------------------------------------------

    reg [71:0]          return_word;
    reg [TAG_WIDTH-1:0] return_tag;

    always @(posedge clock) return_word <= sram_dq_in;

    always @(posedge clock or posedge reset_pipe)
        if (reset_pipe)
            return_tag <= {TAG_WIDTH{1'b0}};
        else
            return_tag <= down_pipe ? {TAG_WIDTH{1'b0}} : tag_pipe[READ_LATENCY];

    // Decoding is split over two stages for sram_clk: the syndrome from the
    // shared SECDED encoder, then the flip. data_position must give the same
    // codeword positions as secded.v (powers of two skipped, from 3).
    function automatic integer data_position(input integer index);
        integer candidate, count;
        begin
            candidate = 2;
            count     = -1;
            while (count < index) begin
                candidate = candidate + 1;
                if ((candidate & (candidate - 1)) != 0)
                    count = count + 1;
            end
            data_position = candidate;
        end
    endfunction

    wire [7:0] expected_check;

    secded_encode #(
        .DATA_WIDTH  (64),
        .CHECK_WIDTH (8)
    ) recompute (
        .data  (return_word[63:0]),
        .check (expected_check)
    );

    reg [63:0]          syndrome_word;
    reg [6:0]           syndrome;
    reg                 syndrome_parity;
    reg [TAG_WIDTH-1:0] syndrome_tag;

    always @(posedge clock) begin
        syndrome_word   <= return_word[63:0];
        syndrome        <= expected_check[6:0] ^ return_word[70:64];
        syndrome_parity <= ^return_word;
    end

    always @(posedge clock or posedge reset_return)
        if (reset_return)
            syndrome_tag <= {TAG_WIDTH{1'b0}};
        else
            syndrome_tag <= down_return ? {TAG_WIDTH{1'b0}} : return_tag;

    wire [63:0] corrected_now;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : correct
            assign corrected_now[bit_index] = syndrome_word[bit_index] ^
                (syndrome_parity && syndrome == data_position(bit_index));
        end
    endgenerate

    reg [63:0]          decoded_word;
    reg                 decoded_single;
    reg                 decoded_double;
    reg [TAG_WIDTH-1:0] decoded_tag;

    always @(posedge clock) begin
        decoded_word   <= corrected_now;
        decoded_single <= syndrome_parity;
        decoded_double <= !syndrome_parity && syndrome != 7'd0;
    end

    always @(posedge clock or posedge reset_return)
        if (reset_return)
            decoded_tag <= {TAG_WIDTH{1'b0}};
        else
            decoded_tag <= down_return ? {TAG_WIDTH{1'b0}} : syndrome_tag;

    // ------------------------------------------------------------------------
    // Packet length from word 0
    // ------------------------------------------------------------------------

    // Word 0 holds packet header bits 127:64, so payload_len is bits 29:21,
    // and the packet's last word is 1 + ceil(payload_len / 8). A last word
    // with an even index fills its flit's upper half, the lower half is zero.
    // An uncorrectable header word gives no length, and the packet is read as
    // the shortest one and reported bad.
    wire       decoded_valid = decoded_tag[9];
    wire       decoded_first = decoded_tag[5:0] == 6'd0;
    // A length above 256 is taken as 256.
    wire [8:0] payload_length = decoded_word[29:21];
    wire [5:0] length_step    = payload_length[2:0] != 3'd0 ? 6'd2 : 6'd1;
    wire [5:0] first_last     = decoded_tag[10]    ? 6'd1  :
                                decoded_double     ? 6'd3  :
                                payload_length[8]  ? 6'd33 :
                                {1'b0, payload_length[7:3]} + length_step;

    always @(posedge clock or posedge reset_return)
        if (reset_return) begin
            length_valid <= 1'b0;
            length_last  <= 6'd0;
            length_tag   <= 1'b0;
        end else begin
            length_valid <= decoded_valid && decoded_first && !down_return;
            length_last  <= first_last;
            length_tag   <= decoded_tag[8];
        end

    // ------------------------------------------------------------------------
    // Flit assembly into the frame RAM
    // ------------------------------------------------------------------------

    // The word is delayed one stage so that its packet's length is a register
    reg [63:0]          aligned_word;
    reg                 aligned_single;
    reg                 aligned_double;
    reg                 aligned_first;
    reg [TAG_WIDTH-1:0] aligned_tag;

    always @(posedge clock) begin
        aligned_word   <= decoded_word;
        aligned_single <= decoded_single;
        aligned_double <= decoded_double;
        aligned_first  <= decoded_first;
    end

    reg [5:0]  packet_last;
    reg        in_packet;
    reg        at_last;

    // packet_last already holds the packet's last word when word 1 decodes
    wire [5:0] decoded_index = decoded_tag[5:0];

    always @(posedge clock or posedge reset_return)
        if (reset_return) begin
            aligned_tag <= {TAG_WIDTH{1'b0}};
            in_packet   <= 1'b0;
            at_last     <= 1'b0;
        end else begin
            aligned_tag <= down_return ? {TAG_WIDTH{1'b0}} : decoded_tag;
            in_packet   <= !down_return && decoded_valid && (decoded_first || decoded_index <= packet_last);
            at_last     <= !down_return && decoded_valid && !decoded_first && decoded_index == packet_last;
        end

    reg [1:0]  packet_frame;
    reg        packet_bad;
    reg [5:0]  packet_corrected;
    reg [63:0] even_word;

    wire       aligned_valid   = aligned_tag[9];
    wire [5:0] aligned_index   = aligned_tag[5:0];
    wire       bad_next        = (aligned_first ? 1'b0 : packet_bad) | aligned_double;
    wire [5:0] corrected_next  = (aligned_first ? 6'd0 : packet_corrected) + aligned_single;

    // Word 0 sets the packet's last word from the length found a stage earlier
    always @(posedge clock or posedge reset_return)
        if (reset_return) begin
            packet_last      <= 6'd0;
            packet_frame     <= 2'd0;
            packet_bad       <= 1'b0;
            packet_corrected <= 6'd0;
            frame_write      <= 1'b0;
            status_push      <= 1'b0;
        end else begin
            frame_write <= !down_return && in_packet && !aligned_first && (aligned_index[0] || at_last);
            status_push <= !down_return && at_last;
            if (decoded_valid && decoded_first)
                packet_last <= first_last;
            if (in_packet) begin
                packet_bad       <= bad_next;
                packet_corrected <= corrected_next;
            end
            if (aligned_valid && aligned_first)
                packet_frame <= aligned_tag[7:6];
        end

    always @(posedge clock) begin
        if (in_packet && !aligned_index[0])
            even_word <= aligned_word;
        frame_address <= {packet_frame, aligned_index[5:1]};
        frame_data    <= aligned_index[0] ? {even_word, aligned_word} : {aligned_word, 64'd0};
        status_entry  <= {bad_next, corrected_next, packet_last[5:1]};
    end

endmodule
