// ----------------------------------------------------------------------------
// park.v  Park and replay manager, next table and free slots
// ----------------------------------------------------------------------------

module park #(
    parameter [15:0] REGISTER_BASE = 16'h3000,
    parameter        SLOTS         = 16384
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         sram_clk,
    input  wire         power_reset,
    input  wire         sram_reset_request,
    output wire         sram_in_reset,
    output wire         sram_up,

    // Free slot offer
    output reg          free_slot_valid,
    output reg  [13:0]  free_slot,
    input  wire         free_slot_take,

    // Park requests and results
    input  wire         park_valid,
    output wire         park_ready,
    input  wire [127:0] park_data,
    input  wire         park_last,
    input  wire [13:0]  park_slot,
    input  wire [13:0]  park_next_slot,
    output wire         park_done_valid,
    input  wire         park_done_ready,
    output wire [13:0]  park_done_slot,
    output wire         park_done_ok,

    // Chain requests
    input  wire         replay_req_valid,
    output reg          replay_req_ready,
    input  wire [13:0]  replay_req_head_slot,
    input  wire         release_valid,
    output reg          release_ready,
    input  wire [13:0]  release_head_slot,

    // Replay stream
    output wire         replay_valid,
    input  wire         replay_ready,
    output wire [127:0] replay_data,
    output wire         replay_last,
    output wire [13:0]  replay_slot,

    // Events
    output reg          event_replay_skipped,
    output reg          event_parked_freed,
    output wire         event_corrected,
    output wire         event_uncorrectable,

    // Register bus
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output reg          reg_rvalid,

    // SRAM bus, sram_clk
    output wire [19:0]  sram_addr,
    output wire         sram_we_n,
    output wire [71:0]  sram_dq_out,
    output wire [8:0]   sram_dq_oe,
    input  wire [71:0]  sram_dq_in
);

    // ========================================================================
    // SRAM domain reset after the synchronous stop
    // ========================================================================

    // The stop is requested first, and the domain enters reset only once the
    // pins have stopped. The hold flop keeps it in reset, although the reset
    // clears the stop logic, until the request is withdrawn.
    wire sram_stopped;
    wire request_seen;
    reg  stopped_hold;
    wire sram_reset;

    sync_bit request_sync (
        .clk   (sram_clk),
        .reset (power_reset),
        .d     (sram_reset_request),
        .q     (request_seen)
    );

    always @(posedge sram_clk or posedge power_reset)
        if (power_reset)
            stopped_hold <= 1'b0;
        else if (!request_seen)
            stopped_hold <= 1'b0;
        else if (sram_stopped)
            stopped_hold <= 1'b1;

    sync_reset sram_reset_sync (
        .clk       (sram_clk),
        .reset_in  (power_reset || stopped_hold),
        .reset_out (sram_reset)
    );

    assign sram_in_reset = sram_reset;

    // ========================================================================
    // Core reset copies
    // ========================================================================

    // The table, the free slots, the walker and the registers each take a
    // copy of core_reset, asserted with it and released a cycle later
    (* keep = "true" *) reg reset_table;
    (* keep = "true" *) reg reset_slots;
    (* keep = "true" *) reg reset_walk;
    (* keep = "true" *) reg reset_registers;

    (* keep = "true" *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            reset_table <= 1'b1;
        else
            reset_table <= 1'b0;

    (* keep = "true" *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            reset_slots <= 1'b1;
        else
            reset_slots <= 1'b0;

    (* keep = "true" *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            reset_walk <= 1'b1;
        else
            reset_walk <= 1'b0;

    (* keep = "true" *)
    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            reset_registers <= 1'b1;
        else
            reset_registers <= 1'b0;

    // ========================================================================
    // Slot data path
    // ========================================================================

    wire        sram_up_next;
    wire        link_valid;
    wire [13:0] link_slot, link_next;
    wire        written_valid;
    wire [13:0] written_slot;
    wire        read_valid;
    wire        read_ready;
    wire [13:0] read_slot;
    wire        return_valid;
    reg         return_ready;
    wire [13:0] return_slot;
    wire [5:0]  writes_in_flight;
    wire        frames_idle;

    park_path path (
        .core_clock          (core_clk),
        .core_reset          (core_reset),
        .sram_clock          (sram_clk),
        .sram_power_reset    (power_reset),
        .sram_reset          (sram_reset),
        .sram_stop_request   (sram_reset_request),
        .sram_stopped        (sram_stopped),
        .sram_up             (sram_up),
        .sram_up_next        (sram_up_next),
        .park_valid          (park_valid),
        .park_ready          (park_ready),
        .park_data           (park_data),
        .park_last           (park_last),
        .park_slot           (park_slot),
        .park_next_slot      (park_next_slot),
        .link_valid          (link_valid),
        .link_slot           (link_slot),
        .link_next           (link_next),
        .written_valid       (written_valid),
        .written_slot        (written_slot),
        .park_done_valid     (park_done_valid),
        .park_done_ready     (park_done_ready),
        .park_done_slot      (park_done_slot),
        .park_done_ok        (park_done_ok),
        .read_valid          (read_valid),
        .read_ready          (read_ready),
        .read_slot           (read_slot),
        .return_valid        (return_valid),
        .return_ready        (return_ready),
        .return_slot         (return_slot),
        .replay_valid        (replay_valid),
        .replay_ready        (replay_ready),
        .replay_data         (replay_data),
        .replay_last         (replay_last),
        .replay_slot         (replay_slot),
        .writes_in_flight    (writes_in_flight),
        .frames_idle         (frames_idle),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .sram_addr           (sram_addr),
        .sram_we_n           (sram_we_n),
        .sram_dq_out         (sram_dq_out),
        .sram_dq_oe          (sram_dq_oe),
        .sram_dq_in          (sram_dq_in)
    );

    // ========================================================================
    // Next table and written bits
    // ========================================================================

    // One write and one read per cycle, chosen a cycle ahead of the block
    // RAMs. The table is three groups of five EBRs (next bits 4:0, 9:5, and
    // 13:10 with the written bit), and each group has its own address and
    // enable registers. Read data are registered at the EBRs, so a read
    // returns three cycles after its address is chosen. Nothing reads an
    // entry within three cycles of its write, so the ports never collide.
    reg         next_write;
    reg  [13:0] next_write_slot;
    reg  [13:0] next_write_value;
    reg         written_write;
    reg  [13:0] written_write_slot;
    reg         written_write_value;
    reg  [13:0] read_address;

    wire [13:0] next_q;
    wire        written_q;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : table_group
            localparam LOW   = 5 * group;
            localparam WIDTH = group == 2 ? 4 : 5;

            (* no_rw_check *)
            reg [WIDTH-1:0] next_bits [0:SLOTS-1];

            reg             write_enable;
            reg [13:0]      write_slot;
            reg [WIDTH-1:0] write_value;
            reg [13:0]      read_entry;
            reg [WIDTH-1:0] read_data;
            reg [WIDTH-1:0] read_held;

            (* keep = "true" *)
            always @(posedge core_clk or posedge reset_table)
                if (reset_table)
                    write_enable <= 1'b0;
                else
                    write_enable <= next_write;

            (* keep = "true" *)
            always @(posedge core_clk) begin
                write_slot  <= next_write_slot;
                write_value <= next_write_value[LOW +: WIDTH];
                read_entry  <= read_address;
            end

            always @(posedge core_clk) begin
                if (write_enable)
                    next_bits[write_slot] <= write_value;
                read_data <= next_bits[read_entry];
                read_held <= read_data;
            end

            assign next_q[LOW +: WIDTH] = read_held;
        end
    endgenerate

    // Written bits, placed with the third group
    (* no_rw_check *)
    reg         written_ram [0:SLOTS-1];
    reg         written_enable;
    reg  [13:0] written_address;
    reg         written_value;
    reg  [13:0] written_read_slot;
    reg         written_data;
    reg         written_held;

    always @(posedge core_clk or posedge reset_table)
        if (reset_table)
            written_enable <= 1'b0;
        else
            written_enable <= written_write;

    (* keep = "true" *)
    always @(posedge core_clk)
        written_read_slot <= read_address;

    always @(posedge core_clk) begin
        written_address <= written_write_slot;
        written_value   <= written_write_value;
        if (written_enable)
            written_ram[written_address] <= written_value;
        written_data <= written_ram[written_read_slot];
        written_held <= written_data;
    end

    assign written_q = written_held;

    // ========================================================================
    // Free slots
    // ========================================================================

    // The offer is registered from the free list's next state, so the slot
    // offered is always the one a take removes. Released slots are offered
    // only while the next one down the list is known.
    reg  [13:0] free_head;
    reg  [13:0] free_next;
    reg         free_next_valid;
    reg  [14:0] released_count;
    reg         free_released;
    reg         released_single;
    reg  [14:0] fill_pointer;
    reg  [14:0] slots_in_use;
    reg  [14:0] slots_high_water;
    reg  [14:0] slot_limit;

    wire take = free_slot_valid && free_slot_take;
    wire push;
    wire [13:0] push_slot;
    wire prefetch_arrives;
    wire limit_write;

    reg  [13:0] head_next;
    reg  [13:0] free_next_next;
    reg         next_valid_next;
    reg  [14:0] released_next;
    reg  [14:0] fill_next;
    reg  [13:0] push_value;

    always @(*) begin
        head_next       = free_head;
        free_next_next  = free_next;
        next_valid_next = free_next_valid;
        released_next   = released_count;
        fill_next       = fill_pointer;
        push_value      = free_head;

        if (take && !free_released)
            fill_next = fill_pointer + 15'd1;

        // A take and a push together: the pushed slot becomes the head in
        // place of the one taken
        if (take && push) begin
            head_next = push_slot;
            if (free_released) begin
                push_value = free_next;
            end else begin
                free_next_next  = free_head;
                next_valid_next = 1'b1;
                released_next   = 15'd1;
            end
        end else if (take) begin
            if (free_released) begin
                head_next       = free_next;
                next_valid_next = 1'b0;
                released_next   = released_count - 15'd1;
            end
        end else if (push) begin
            head_next       = push_slot;
            free_next_next  = free_head;
            next_valid_next = 1'b1;
            released_next   = released_count + 15'd1;
        end else if (prefetch_arrives && !free_next_valid) begin
            free_next_next  = next_q;
            next_valid_next = 1'b1;
        end
    end

    // Offer of the next cycle
    wire released_after = push || (free_released && !(take && released_single));
    wire below_same     = slots_in_use < slot_limit;
    wire below_plus     = slots_in_use + 15'd1 < slot_limit;
    wire below_minus    = slots_in_use - 15'd1 < slot_limit;
    wire below_after    = take && !push ? below_plus : push && !take ? below_minus : below_same;
    wire offer_next     = sram_up_next && !limit_write && below_after &&
                          (released_after ? next_valid_next : fill_next < SLOTS);

    always @(posedge core_clk or posedge reset_slots)
        if (reset_slots) begin
            free_head       <= 14'd0;
            free_next       <= 14'd0;
            free_next_valid <= 1'b0;
            released_count  <= 15'd0;
            free_released   <= 1'b0;
            released_single <= 1'b0;
            fill_pointer    <= 15'd0;
            slots_in_use    <= 15'd0;
            free_slot_valid <= 1'b0;
            free_slot       <= 14'd0;
        end else begin
            free_head       <= head_next;
            free_next       <= free_next_next;
            free_next_valid <= next_valid_next;
            released_count  <= released_next;
            free_released   <= released_next != 15'd0;
            released_single <= released_next == 15'd1;
            fill_pointer    <= fill_next;
            slots_in_use    <= slots_in_use + {14'd0, take} - {14'd0, push};
            free_slot_valid <= offer_next;
            free_slot       <= released_after ? head_next : fill_next[13:0];
        end

    // ========================================================================
    // Chain requests
    // ========================================================================

    // A request waits in its own register while the walker is busy, and
    // the ready flags are registered from those. A release goes first.
    reg         release_waiting;
    reg  [13:0] release_waiting_slot;
    reg         replay_waiting;
    reg  [13:0] replay_waiting_slot;

    localparam [1:0] WALK_IDLE = 2'd0,
                     WALK_WAIT = 2'd1,
                     WALK_HOLD = 2'd2;

    reg  [1:0]  walk_state;

    wire release_in  = release_valid && release_ready;
    wire replay_in   = replay_req_valid && replay_req_ready;
    wire walk_idle   = walk_state == WALK_IDLE;
    wire start_release = walk_idle && (release_waiting || release_in);
    wire start_replay  = walk_idle && !start_release && (replay_waiting || replay_in);

    wire [13:0] release_start_slot = release_waiting ? release_waiting_slot : release_head_slot;
    wire [13:0] replay_start_slot  = replay_waiting ? replay_waiting_slot : replay_req_head_slot;
    wire [13:0] start_slot         = start_release ? release_start_slot : replay_start_slot;

    wire release_waiting_next = release_waiting ? !start_release : release_in && !start_release;
    wire replay_waiting_next  = replay_waiting ? !start_replay : replay_in && !start_replay;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk) begin
            release_waiting  <= 1'b0;
            replay_waiting   <= 1'b0;
            release_ready    <= 1'b0;
            replay_req_ready <= 1'b0;
        end else begin
            release_waiting  <= release_waiting_next;
            replay_waiting   <= replay_waiting_next;
            release_ready    <= !release_waiting_next;
            replay_req_ready <= !replay_waiting_next;
        end

    always @(posedge core_clk) begin
        if (release_in && !start_release)
            release_waiting_slot <= release_head_slot;
        if (replay_in && !start_replay)
            replay_waiting_slot <= replay_req_head_slot;
    end

    // ========================================================================
    // Chain walker
    // ========================================================================

    reg         walk_replay;
    reg  [13:0] walk_slot;
    reg  [13:0] walk_next_held;
    reg         walk_written_held;
    reg  [2:0]  walk_read_pipe;

    // The entry of the current slot arrives from the table, or was held
    // while its read or release waited
    wire walk_arrives   = walk_read_pipe[2];
    wire walk_current   = (walk_state == WALK_WAIT && walk_arrives) || walk_state == WALK_HOLD;
    wire walk_from_held = walk_state == WALK_HOLD;

    wire [13:0] current_next    = walk_from_held ? walk_next_held : next_q;
    wire        current_written = walk_from_held ? walk_written_held : written_q;

    // The walker either hands a written slot to the data path or frees the
    // slot itself
    wire walk_to_read = walk_current && walk_replay && current_written;
    wire walk_to_free = walk_current && !(walk_replay && current_written);
    wire walk_free_done;
    wire walk_step    = (walk_to_read && read_ready) || walk_free_done;
    wire walk_end     = current_next == walk_slot;

    assign read_valid = walk_to_read;
    assign read_slot  = walk_slot;

    wire        walk_issue      = start_release || start_replay || (walk_step && !walk_end);
    wire [13:0] walk_issue_slot = walk_idle ? start_slot : current_next;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk) begin
            walk_state           <= WALK_IDLE;
            walk_replay          <= 1'b0;
            walk_slot            <= 14'd0;
            walk_next_held       <= 14'd0;
            walk_written_held    <= 1'b0;
            walk_read_pipe       <= 3'd0;
            event_replay_skipped <= 1'b0;
            event_parked_freed   <= 1'b0;
        end else begin
            walk_read_pipe       <= {walk_read_pipe[1:0], walk_issue};
            event_replay_skipped <= walk_free_done && walk_replay;
            event_parked_freed   <= walk_free_done && !walk_replay && current_written;

            case (walk_state)
                WALK_IDLE:
                    if (start_release || start_replay) begin
                        walk_state  <= WALK_WAIT;
                        walk_replay <= start_replay;
                        walk_slot   <= start_slot;
                    end

                WALK_WAIT, WALK_HOLD:
                    if (walk_step) begin
                        if (walk_end) begin
                            walk_state <= WALK_IDLE;
                        end else begin
                            walk_state <= WALK_WAIT;
                            walk_slot  <= current_next;
                        end
                    end else if (walk_current) begin
                        walk_state        <= WALK_HOLD;
                        walk_next_held    <= current_next;
                        walk_written_held <= current_written;
                    end

                default: walk_state <= WALK_IDLE;
            endcase
        end

    // ========================================================================
    // Slots returned by the data path
    // ========================================================================

    // Two entries, so that the ready can be a register at one return a
    // cycle
    reg  [13:0] return_first;
    reg  [13:0] return_second;
    reg  [1:0]  return_count;

    wire return_in   = return_valid && return_ready;
    wire push_return = return_count != 2'd0 && !link_valid;

    wire [1:0] return_count_next = return_count + {1'b0, return_in} - {1'b0, push_return};

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk) begin
            return_count <= 2'd0;
            return_ready <= 1'b0;
        end else begin
            return_count <= return_count_next;
            return_ready <= return_count_next != 2'd2;
        end

    // The free entry takes return_slot in every cycle, and the count says
    // whether it holds a return
    wire [1:0] return_kept = return_count - {1'b0, push_return};

    always @(posedge core_clk) begin
        if (return_kept == 2'd0)
            return_first <= return_slot;
        else if (push_return)
            return_first <= return_second;
        if (return_kept == 2'd1)
            return_second <= return_slot;
    end

    // Slot freed by the walker, held until the free list takes it
    reg         walk_free_valid;
    reg  [13:0] walk_free_slot;

    assign walk_free_done = walk_to_free && !walk_free_valid;

    wire push_walk = walk_free_valid && return_count == 2'd0 && !link_valid;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk) begin
            walk_free_valid <= 1'b0;
            walk_free_slot  <= 14'd0;
        end else if (walk_free_done) begin
            walk_free_valid <= 1'b1;
            walk_free_slot  <= walk_slot;
        end else if (push_walk)
            walk_free_valid <= 1'b0;

    // ========================================================================
    // Port arbitration
    // ========================================================================

    // A chain link has the write port first, then a returned slot, then a
    // slot freed by the walker. A done entry's written bit goes to the
    // written EBR whenever no link is written.
    assign push      = push_return || push_walk;
    assign push_slot = return_count != 2'd0 ? return_first : walk_free_slot;

    always @(*) begin
        next_write          = link_valid || push;
        next_write_slot     = link_valid ? link_slot : push_slot;
        next_write_value    = link_valid ? link_next : push_value;
        written_write       = link_valid || written_valid;
        written_write_slot  = link_valid ? link_slot : written_slot;
        written_write_value = !link_valid;
    end

    // The walker's reads go first, and the free-list prefetch takes idle
    // read cycles. A take or push moves the head, which drops the prefetch
    // in flight.
    reg  [2:0] prefetch_pipe;

    wire prefetch_issue = !walk_issue && free_released && !free_next_valid && prefetch_pipe == 3'd0;

    assign prefetch_arrives = prefetch_pipe[2];

    always @(*)
        read_address = walk_issue ? walk_issue_slot : free_head;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk)
            prefetch_pipe <= 3'd0;
        else
            prefetch_pipe <= {prefetch_pipe[1:0], prefetch_issue} & {3{!(take || push)}};

    // ========================================================================
    // Registers
    // ========================================================================

    // Read data are ORed with the other units' in the register block, so
    // they stay zero unless this unit answers.
    wire       own   = reg_valid && reg_address[15:12] == REGISTER_BASE[15:12];
    wire [9:0] index = reg_address[11:2];

    // No slot is offered in the cycle after a SLOT_LIMIT write, so the
    // offer always meets the limit in force
    assign limit_write = own && reg_write && index == 10'd0;

    always @(posedge core_clk or posedge reset_registers)
        if (reset_registers) begin
            slot_limit       <= SLOTS;
            slots_high_water <= 15'd0;
            reg_rvalid       <= 1'b0;
            reg_rdata        <= 32'd0;
        end else begin
            if (limit_write)
                slot_limit <= (reg_wdata[14:0] > SLOTS) ? SLOTS : reg_wdata[14:0];

            if (own && reg_write && index == 10'd2)
                slots_high_water <= 15'd0;
            else if (slots_in_use > slots_high_water)
                slots_high_water <= slots_in_use;

            reg_rvalid <= own && !reg_write;
            reg_rdata  <= 32'd0;
            if (own && !reg_write)
                case (index)
                    10'd0:   reg_rdata <= {17'd0, slot_limit};
                    10'd1:   reg_rdata <= {17'd0, slots_in_use};
                    10'd2:   reg_rdata <= {17'd0, slots_high_water};
                    10'd3:   reg_rdata <= {17'd0, fill_pointer};
                    10'd4:   reg_rdata <= {22'd0, !sram_up, walk_state != WALK_IDLE && walk_replay,
                                           2'd0, writes_in_flight};
                    default: reg_rdata <= 32'd0;
                endcase
        end

endmodule
