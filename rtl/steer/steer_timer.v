// ----------------------------------------------------------------------------
// steer_timer.v  Message timer RAM, epoch counter and sweep
// ----------------------------------------------------------------------------

module steer_timer (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        enable,

    input  wire [13:0] timeout,
    output reg  [15:0] epoch,

    // Start or stop a message timer
    input  wire        write_enable,
    input  wire [12:0] write_id,
    input  wire        write_active,

    // Expired entries
    output wire        expiry_valid,
    output wire [12:0] expiry_id,
    input  wire        expiry_ready,

    output reg         word_error
);

    // ========================================================================
    // Epoch counter
    // ========================================================================

    reg [12:0] epoch_cycle;

    always @(posedge core_clk) begin
        if (core_reset) begin
            epoch_cycle <= 13'd0;
            epoch       <= 16'd0;
        end else begin
            epoch_cycle <= epoch_cycle + 13'd1;
            if (epoch_cycle == 13'h1FFF)
                epoch <= epoch + 16'd1;
        end
    end

    // ========================================================================
    // Timer RAM
    // ========================================================================

    // Word {check, active, start epoch}, 20 bits, with the low 14 bits of
    // the epoch. Column i of CHECK_COLUMNS gives the check bits that data
    // bit i enters. Every column is distinct and of weight two or more, so
    // every one- and two-bit error leaves a nonzero syndrome.
    localparam [74:0] CHECK_COLUMNS = {5'b10011, 5'b01110, 5'b01101, 5'b01011, 5'b00111,
                                       5'b11000, 5'b10100, 5'b10010, 5'b10001, 5'b01100,
                                       5'b01010, 5'b01001, 5'b00110, 5'b00101, 5'b00011};

    function [4:0] check_of(input [14:0] data);
        integer i;
        begin
            check_of = 5'd0;
            for (i = 0; i < 15; i = i + 1)
                if (data[i])
                    check_of = check_of ^ CHECK_COLUMNS[5 * i +: 5];
        end
    endfunction

    // Bits 17:0 are held in the bank and check bits 4:3 in one 8,192 x 2
    // block with the same registers. Both register their inputs, so a write
    // is stored a cycle after it is given and a read address is given a
    // cycle ahead. Reads run every cycle, and only those the sweep issues
    // are used.
    wire [14:0] write_data = {write_active, epoch[13:0]};
    wire [19:0] write_word = {check_of(write_data), write_data};
    wire [17:0] read_word;

    reg  [12:0] sweep_address;
    wire        sweep_read;
    wire [12:0] sweep_address_next = sweep_address + {12'd0, sweep_read};

    steer_bank #(
        .SLICES (2),
        .GROUP  (2)
    ) timer_ram (
        .clk           (core_clk),
        .read_address  (sweep_address_next),
        .read_data     (read_word),
        .write_clear   (1'b0),
        .write_enable  (write_enable),
        .write_address (write_id),
        .write_data    (write_word[17:0])
    );

    reg  [12:0] check_read_address;
    reg  [12:0] check_write_address;
    reg         check_write_enable;
    reg  [1:0]  check_write_data;
    reg  [1:0]  check_block;
    reg  [1:0]  check_word;

    // A read of the word written in the same cycle is undefined, and the
    // sweep drops that read as it does for the bank
    (* no_rw_check *)
    reg  [1:0]  check_memory [0:8191];

    always @(posedge core_clk) begin
        check_read_address  <= sweep_address_next;
        check_write_address <= write_id;
        check_write_enable  <= write_enable;
        check_write_data    <= write_word[19:18];
        if (check_write_enable)
            check_memory[check_write_address] <= check_write_data;
        check_block         <= check_memory[check_read_address];
        check_word          <= check_block;
    end

    // ========================================================================
    // Sweep
    // ========================================================================

    // The pending queue has four places. A read is issued only while the
    // queue and the three reads in flight leave a place for its result.
    reg  [2:0]  read_busy;
    reg  [12:0] read_id       [0:2];
    reg  [2:0]  pending_count;
    wire        sweep_room = pending_count + read_busy[0] + read_busy[1] + read_busy[2] < 3'd4;

    assign sweep_read = sweep_room && enable;

    // A write given in the cycle before is stored in the read's cycle, so
    // that read is dropped too. The entry was just started or stopped and
    // cannot be due.
    reg         stored_enable;
    reg  [12:0] stored_id;

    always @(posedge core_clk) begin
        stored_enable <= !core_reset && write_enable;
        stored_id     <= write_id;
    end

    // Cancel on a write after the read
    wire cancel0 = write_enable && write_id == read_id[0];
    wire cancel1 = write_enable && write_id == read_id[1];
    wire cancel2 = write_enable && write_id == read_id[2];

    // The age test is registered a stage after the read word
    wire [19:0] sweep_word = {check_word, read_word};
    wire [13:0] age        = epoch[13:0] - sweep_word[13:0];
    reg         expired;
    reg         word_wrong;

    always @(posedge core_clk) begin
        if (core_reset) begin
            sweep_address   <= 13'd0;
            read_busy       <= 3'b000;
        end else begin
            if (sweep_read)
                sweep_address <= sweep_address + 13'd1;
            read_busy[0]    <= sweep_read && !(write_enable && write_id == sweep_address) &&
                               !(stored_enable && stored_id == sweep_address);
            read_busy[1]    <= read_busy[0] && !cancel0;
            read_busy[2]    <= read_busy[1] && !cancel1;
        end
        read_id[0]        <= sweep_address;
        read_id[1]        <= read_id[0];
        read_id[2]        <= read_id[1];
        expired           <= sweep_word[14] && timeout != 14'd0 && age >= timeout;
        word_wrong        <= check_of(sweep_word[14:0]) != sweep_word[19:15];
    end

    // ========================================================================
    // Pending expiries
    // ========================================================================

    // An entry written after its sweep read has changed its timer, so the
    // queued expiry is cancelled. A word error is treated as an expiry, so
    // the pipeline decides from the entry's state and rewrites the word.
    reg  [12:0] pending_id   [0:3];
    reg  [3:0]  pending_live;
    wire        sweep_hit = read_busy[2] && !cancel2 && (expired || word_wrong);

    // The head moves into a registered offer while the offer is empty, so
    // the issue's acceptance reaches only the offer. Cancelled entries leave
    // the head without a transfer.
    reg         offer_valid;
    reg  [12:0] offer_id;

    assign expiry_valid = offer_valid;
    assign expiry_id    = offer_id;

    wire shift = pending_count != 3'd0 && (!pending_live[0] || !offer_valid);
    wire offer = shift && pending_live[0] && !(write_enable && write_id == pending_id[0]);

    always @(posedge core_clk) begin
        if (core_reset)
            offer_valid <= 1'b0;
        else if (offer)
            offer_valid <= 1'b1;
        else if (expiry_ready || (write_enable && write_id == offer_id))
            offer_valid <= 1'b0;
        if (offer)
            offer_id <= pending_id[0];
    end

    reg [3:0]  live_next;
    reg [2:0]  count_next;
    integer    k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            live_next[k] = pending_live[k] && !(write_enable && write_id == pending_id[k]);
        if (shift)
            live_next = {1'b0, live_next[3:1]};
        count_next = pending_count - {2'b00, shift};
        if (sweep_hit)
            live_next[count_next[1:0]] = 1'b1;
    end

    always @(posedge core_clk) begin
        if (shift) begin
            pending_id[0] <= pending_id[1];
            pending_id[1] <= pending_id[2];
            pending_id[2] <= pending_id[3];
        end
        if (sweep_hit)
            pending_id[count_next[1:0]] <= read_id[2];
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            pending_count <= 3'd0;
            pending_live  <= 4'b0000;
            word_error    <= 1'b0;
        end else begin
            pending_count <= count_next + {2'b00, sweep_hit};
            pending_live  <= live_next;
            word_error    <= read_busy[2] && word_wrong;
        end
    end

endmodule
