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

    // Free slot offer, and whether a free slot is there to be offered
    output reg          free_slot_valid,
    output reg  [13:0]  free_slot,
    input  wire         free_slot_take,
    output reg          slots_free,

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
    input  wire [17:0]  replay_req_tag,
    input  wire         release_valid,
    output reg          release_ready,
    input  wire [13:0]  release_head_slot,
    input  wire [17:0]  release_tag,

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
    output reg          event_next_error,
    output reg          event_next_released,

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
    wire [13:0] written_next;
    wire        table_busy;
    wire        read_valid;
    wire        read_ready;
    wire [13:0] read_slot;
    wire        probe_valid;
    wire        probe_ready;
    wire [13:0] probe_slot;
    wire [17:0] probe_target;
    wire        probe_done;
    wire        probe_released;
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
        .written_next        (written_next),
        .table_busy          (table_busy),
        .park_done_valid     (park_done_valid),
        .park_done_ready     (park_done_ready),
        .park_done_slot      (park_done_slot),
        .park_done_ok        (park_done_ok),
        .read_valid          (read_valid),
        .read_ready          (read_ready),
        .read_slot           (read_slot),
        .probe_valid         (probe_valid),
        .probe_ready         (probe_ready),
        .probe_slot          (probe_slot),
        .probe_target        (probe_target),
        .probe_done          (probe_done),
        .probe_released      (probe_released),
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
    // Next table
    // ========================================================================

    // An entry is {parity, written, next[13:0]} with even parity, and each
    // of its 16 bits has an EBR of its own, so one upset changes at most one
    // bit of an entry. Every write stores the whole entry. One write and one
    // read per cycle, chosen a cycle ahead of the block RAMs. The table is
    // three groups (bits 4:0, 9:5 and 15:10), and each group has its own
    // address and enable registers. Read data are registered at the EBRs,
    // so a read returns three cycles after its address is chosen. The walker
    // and the prefetch never read an entry within three cycles of its write,
    // so their ports never collide, and the sweep drops a read that does.
    reg         entry_write;
    reg  [13:0] entry_write_slot;
    reg  [13:0] entry_write_next;
    reg         entry_write_written;
    reg  [13:0] read_address;

    wire [15:0] entry_write_value = {^{entry_write_written, entry_write_next}, entry_write_written,
                                     entry_write_next};
    wire [15:0] entry_q;
    wire [2:0]  entry_odd;

    genvar group;
    generate
        for (group = 0; group < 3; group = group + 1) begin : table_group
            localparam LOW   = 5 * group;
            localparam WIDTH = group == 2 ? 6 : 5;

            (* no_rw_check *)
            reg [WIDTH-1:0] next_bits [0:SLOTS-1];

            reg             write_enable;
            reg [13:0]      write_slot;
            reg [WIDTH-1:0] write_value;
            reg [13:0]      read_entry;
            reg [WIDTH-1:0] read_data;
            reg [WIDTH-1:0] read_held;
            reg             read_odd;

            (* keep = "true" *)
            always @(posedge core_clk or posedge reset_table)
                if (reset_table)
                    write_enable <= 1'b0;
                else
                    write_enable <= entry_write;

            (* keep = "true" *)
            always @(posedge core_clk) begin
                write_slot  <= entry_write_slot;
                write_value <= entry_write_value[LOW +: WIDTH];
                read_entry  <= read_address;
            end

            always @(posedge core_clk) begin
                if (write_enable)
                    next_bits[write_slot] <= write_value;
                read_data <= next_bits[read_entry];
                read_held <= read_data;
                read_odd  <= ^read_data;
            end

            assign entry_q[LOW +: WIDTH] = read_held;
            assign entry_odd[group]      = read_odd;
        end
    endgenerate

    wire [13:0] next_q    = entry_q[13:0];
    wire        written_q = entry_q[14];
    wire        bad_q     = ^entry_odd;

    // ========================================================================
    // Free slots
    // ========================================================================

    // The offer is registered from the free list's next state, so the slot
    // offered is always the one a take removes. Released slots are offered
    // only while the next one down the list is known, so after each take of
    // a released slot the offer waits for the prefetch, one offer in five
    // cycles. slots_free says that a slot is free to be offered, whether or
    // not the offer is up yet, and steer holds back data packets on it.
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

    // A bad entry met by the prefetch cuts the list after its head. The
    // slots behind it stay counted in use until a core reset, because no
    // pointer that can be trusted leads to them.
    wire        free_cut  = prefetch_arrives && !free_next_valid && !take && !push && bad_q;
    wire [14:0] free_lost = released_count - 15'd1;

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
            if (bad_q)
                released_next = 15'd1;
        end
    end

    // Offer of the next cycle
    wire released_after = push || (free_released && !(take && released_single));
    wire below_same     = slots_in_use < slot_limit;
    wire below_plus     = slots_in_use + 15'd1 < slot_limit;
    wire below_minus    = slots_in_use - 15'd1 < slot_limit;
    wire below_after    = take && !push ? below_plus : push && !take ? below_minus : below_same;
    wire free_next_any  = sram_up_next && below_after && (released_after || fill_next < SLOTS);
    wire offer_next     = sram_up_next && !limit_write && !free_cut && below_after &&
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
            slots_free      <= 1'b0;
        end else begin
            free_head       <= head_next;
            free_next       <= free_next_next;
            free_next_valid <= next_valid_next;
            released_count  <= released_next;
            free_released   <= released_next != 15'd0;
            released_single <= released_next == 15'd1;
            fill_pointer    <= fill_next;
            slots_in_use    <= slots_in_use + {14'd0, take} - {14'd0, push} + (free_cut ? free_lost : 15'd0);
            free_slot_valid <= offer_next;
            slots_free      <= free_next_any;
            free_slot       <= released_after ? head_next : fill_next[13:0];
        end

    // ========================================================================
    // Chain requests
    // ========================================================================

    // A request waits in its own register while the walker is busy, and
    // the ready flags are registered from those. A release goes first.
    reg         release_waiting;
    reg  [13:0] release_waiting_slot;
    reg  [17:0] release_waiting_tag;
    reg         replay_waiting;
    reg  [13:0] replay_waiting_slot;
    reg  [17:0] replay_waiting_tag;
    wire        sweep_blocking;

    localparam [1:0] WALK_IDLE = 2'd0,
                     WALK_WAIT = 2'd1,
                     WALK_HOLD = 2'd2;

    reg  [1:0]  walk_state;

    wire release_in  = release_valid && release_ready;
    wire replay_in   = replay_req_valid && replay_req_ready;
    wire walk_idle   = walk_state == WALK_IDLE;
    wire walk_open   = walk_idle && !sweep_blocking;
    wire start_release = walk_open && (release_waiting || release_in);
    wire start_replay  = walk_open && !start_release && (replay_waiting || replay_in);

    wire [13:0] release_start_slot = release_waiting ? release_waiting_slot : release_head_slot;
    wire [13:0] replay_start_slot  = replay_waiting ? replay_waiting_slot : replay_req_head_slot;
    wire [13:0] start_slot         = start_release ? release_start_slot : replay_start_slot;
    wire [17:0] release_start_tag  = release_waiting ? release_waiting_tag : release_tag;
    wire [17:0] replay_start_tag   = replay_waiting ? replay_waiting_tag : replay_req_tag;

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
        if (release_in && !start_release) begin
            release_waiting_slot <= release_head_slot;
            release_waiting_tag  <= release_tag;
        end
        if (replay_in && !start_replay) begin
            replay_waiting_slot <= replay_req_head_slot;
            replay_waiting_tag  <= replay_req_tag;
        end
    end

    // ========================================================================
    // Chain walker
    // ========================================================================

    reg         walk_replay;
    reg  [13:0] walk_slot;
    reg  [17:0] walk_tag;
    reg  [13:0] walk_next_held;
    reg         walk_written_held;
    reg         walk_bad_held;
    reg  [2:0]  walk_read_pipe;

    // The tag is loaded in every idle cycle, so that it takes no start
    // enable, and holds the started walk's
    always @(posedge core_clk)
        if (walk_idle)
            walk_tag <= release_waiting || release_in ? release_start_tag : replay_start_tag;

    // The entry of the current slot arrives from the table, or was held
    // while its read or release waited
    wire walk_arrives   = walk_read_pipe[2];
    wire walk_current   = (walk_state == WALK_WAIT && walk_arrives) || walk_state == WALK_HOLD;
    wire walk_from_held = walk_state == WALK_HOLD;

    wire [13:0] current_next    = walk_from_held ? walk_next_held : next_q;
    wire        current_written = walk_from_held ? walk_written_held : written_q;
    wire        current_bad     = walk_from_held ? walk_bad_held : bad_q;

    // The walker either hands a written slot to the data path or frees the
    // slot itself. A bad entry ends the walk at its own slot, which is freed
    // unread, and the sweep releases the slots behind it.
    wire walk_to_read = walk_current && walk_replay && current_written && !current_bad;
    wire walk_to_free = walk_current && !walk_to_read;
    wire walk_free_done;
    wire walk_step    = (walk_to_read && read_ready) || walk_free_done;
    wire walk_end     = current_bad || current_next == walk_slot;
    wire walk_break   = walk_free_done && current_bad;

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
            walk_bad_held        <= 1'b0;
            walk_read_pipe       <= 3'd0;
            event_replay_skipped <= 1'b0;
            event_parked_freed   <= 1'b0;
        end else begin
            walk_read_pipe       <= {walk_read_pipe[1:0], walk_issue};
            event_replay_skipped <= walk_free_done && walk_replay && !current_bad;
            event_parked_freed   <= walk_free_done && !walk_replay && current_written && !current_bad;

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
                        walk_bad_held     <= current_bad;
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
    // slot freed by the walker, then a park done's written bit. A released
    // slot's written bit is cleared, so that the sweep sees only slots that
    // hold a parked packet.
    assign push       = push_return || push_walk;
    assign push_slot  = return_count != 2'd0 ? return_first : walk_free_slot;
    assign table_busy = return_count != 2'd0 || walk_free_valid;

    always @(*) begin
        entry_write         = link_valid || written_valid || push;
        entry_write_slot    = link_valid ? link_slot : written_valid ? written_slot : push_slot;
        entry_write_next    = link_valid ? link_next : written_valid ? written_next : push_value;
        entry_write_written = !link_valid && written_valid;
    end

    // The walker's reads go first, the free-list prefetch takes idle read
    // cycles, and the sweep the cycles left. A take or push moves the head,
    // which drops the prefetch in flight.
    reg  [2:0] prefetch_pipe;

    wire        sweep_read_request;
    wire [13:0] sweep_read_slot;

    wire prefetch_issue = !walk_issue && free_released && !free_next_valid && prefetch_pipe == 3'd0;
    wire sweep_issue    = !walk_issue && !prefetch_issue && sweep_read_request;

    assign prefetch_arrives = prefetch_pipe[2];

    always @(*)
        read_address = walk_issue ? walk_issue_slot : sweep_issue ? sweep_read_slot : free_head;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk)
            prefetch_pipe <= 3'd0;
        else
            prefetch_pipe <= {prefetch_pipe[1:0], prefetch_issue} & {3{!(take || push)}};

    // ========================================================================
    // Sweep of a broken chain
    // ========================================================================

    // The sweep starts once every slot that the broken walk freed or read
    // is back in the table, and new walks wait until then. It releases each
    // slot below the fill pointer whose entry is good and written and whose
    // header names the broken chain's message and generation.
    reg  park_first;
    wire sweep_active;
    wire sweep_quiet = walk_idle && !walk_free_valid && return_count == 2'd0 && frames_idle;

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk)
            park_first <= 1'b1;
        else if (park_valid && park_ready)
            park_first <= park_last;

    // A sweep read issued in the cycle before meets a write of its entry
    wire sweep_meets_write = table_group[1].write_enable &&
                             table_group[1].write_slot == table_group[1].read_entry;

    // Slots that steer has taken from the fill pointer but not yet linked
    // keep their entries from before the last core reset. Steer links its
    // slots in the order it takes them, so every slot below the highest one
    // linked since the reset holds an entry written since, and the sweep
    // stops there.
    reg [14:0] linked_end;

    always @(posedge core_clk or posedge reset_slots)
        if (reset_slots)
            linked_end <= 15'd0;
        else if (link_valid && {1'b0, link_slot} >= linked_end)
            linked_end <= {1'b0, link_slot} + 15'd1;

    park_sweep sweep (
        .clock            (core_clk),
        .reset            (reset_walk),
        .break_valid      (walk_break),
        .break_tag        (walk_tag),
        .quiet            (sweep_quiet),
        .blocking         (sweep_blocking),
        .active           (sweep_active),
        .read_request     (sweep_read_request),
        .read_slot        (sweep_read_slot),
        .read_issue       (sweep_issue),
        .read_meets_write (sweep_meets_write),
        .entry_bad        (bad_q),
        .entry_written    (written_q),
        .slot_end         (linked_end),
        .probe_valid      (probe_valid),
        .probe_slot       (probe_slot),
        .probe_ready      (probe_ready),
        .probe_done       (probe_done),
        .target           (probe_target),
        .admit_valid      (park_valid && park_ready && park_first),
        .admit_tag        (park_data[127:110])
    );

    // Bad entries met by a walk or by the prefetch. A walk that ends on a
    // held entry can meet a prefetch's in one cycle, so one is carried over.
    reg  [1:0] next_errors_owed;
    wire [2:0] next_errors_due = {2'd0, walk_break} + {2'd0, free_cut} + {1'b0, next_errors_owed};

    always @(posedge core_clk or posedge reset_walk)
        if (reset_walk) begin
            next_errors_owed    <= 2'd0;
            event_next_error    <= 1'b0;
            event_next_released <= 1'b0;
        end else begin
            next_errors_owed    <= next_errors_due == 3'd0 ? 2'd0 : next_errors_due[1:0] - 2'd1;
            event_next_error    <= next_errors_due != 3'd0;
            event_next_released <= probe_released;
        end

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
                    10'd4:   reg_rdata <= {21'd0, sweep_active, !sram_up, walk_state != WALK_IDLE && walk_replay,
                                           2'd0, writes_in_flight};
                    default: reg_rdata <= 32'd0;
                endcase
        end

endmodule
