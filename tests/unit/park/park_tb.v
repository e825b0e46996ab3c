// ----------------------------------------------------------------------------
// park_tb.v  Park unit testbench against a model of chains
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module park_tb;

    parameter SEED   = 1;
    parameter SLOTS  = 16384;
    parameter CHAINS = 12;
    parameter ROUNDS = 10;

    localparam CORE_HALF    = 6667;
    localparam SRAM_HALF    = 4167;
    localparam CAPTURE_SKEW = 6250;
    localparam MAX_CHAIN    = 64;
    localparam REQUESTS     = 8;

    // Slot states of the model
    localparam S_NEW       = 0,
               S_HELD      = 1,
               S_PARKING   = 2,
               S_OK        = 3,
               S_LOST      = 4,
               S_RETURNING = 5,
               S_FREE      = 6,
               S_KEPT      = 7;

    // Register offsets
    localparam [15:0] SLOT_LIMIT       = 16'h3000,
                      SLOTS_IN_USE     = 16'h3004,
                      SLOTS_HIGH_WATER = 16'h3008,
                      FILL_POINTER     = 16'h300C,
                      PARK_STATUS      = 16'h3010;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg core_clock         = 1'b0;
    reg sram_clock         = 1'b0;
    reg capture_clock      = 1'b0;
    reg core_reset         = 1'b0;
    reg power_reset        = 1'b0;
    reg sram_reset_request = 1'b0;

    always #(CORE_HALF) core_clock = !core_clock;
    always #(SRAM_HALF) sram_clock = !sram_clock;
    always @(sram_clock) capture_clock <= #(CAPTURE_SKEW) sram_clock;

    // ========================================================================
    // Design
    // ========================================================================

    wire         sram_in_reset;
    wire         sram_up;
    wire         free_slot_valid;
    wire [13:0]  free_slot;
    reg          free_slot_take = 1'b0;
    wire         slots_free;
    reg          park_valid     = 1'b0;
    wire         park_ready;
    reg  [127:0] park_data      = 128'd0;
    reg          park_last      = 1'b0;
    reg  [13:0]  park_slot      = 14'd0;
    reg  [13:0]  park_next_slot = 14'd0;
    wire         park_done_valid;
    reg          park_done_ready = 1'b0;
    wire [13:0]  park_done_slot;
    wire         park_done_ok;
    reg          replay_req_valid     = 1'b0;
    wire         replay_req_ready;
    reg  [13:0]  replay_req_head_slot = 14'd0;
    reg  [17:0]  replay_req_tag       = 18'd0;
    reg          release_valid        = 1'b0;
    wire         release_ready;
    reg  [13:0]  release_head_slot    = 14'd0;
    reg  [17:0]  release_tag          = 18'd0;
    wire         replay_valid;
    reg          replay_ready = 1'b0;
    wire [127:0] replay_data;
    wire         replay_last;
    wire [13:0]  replay_slot;
    wire         event_replay_skipped;
    wire         event_parked_freed;
    wire         event_corrected;
    wire         event_uncorrectable;
    wire         event_next_error;
    wire         event_next_released;
    reg          reg_valid   = 1'b0;
    reg          reg_write   = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_wdata   = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_rvalid;

    wire [19:0]  sram_addr;
    wire         sram_we_n;
    wire [71:0]  sram_dq_out;
    wire [8:0]   sram_dq_oe;
    wire [71:0]  sram_dq_in;
    wire         pin_clock;
    wire [19:0]  pin_address;
    wire         pin_write_n;
    wire [71:0]  pin_dq;

    park #(.SLOTS(SLOTS)) dut (
        .core_clk             (core_clock),
        .core_reset           (core_reset),
        .sram_clk             (sram_clock),
        .power_reset          (power_reset),
        .sram_reset_request   (sram_reset_request),
        .sram_in_reset        (sram_in_reset),
        .sram_up              (sram_up),
        .free_slot_valid      (free_slot_valid),
        .free_slot            (free_slot),
        .free_slot_take       (free_slot_take),
        .slots_free           (slots_free),
        .park_valid           (park_valid),
        .park_ready           (park_ready),
        .park_data            (park_data),
        .park_last            (park_last),
        .park_slot            (park_slot),
        .park_next_slot       (park_next_slot),
        .park_done_valid      (park_done_valid),
        .park_done_ready      (park_done_ready),
        .park_done_slot       (park_done_slot),
        .park_done_ok         (park_done_ok),
        .replay_req_valid     (replay_req_valid),
        .replay_req_ready     (replay_req_ready),
        .replay_req_head_slot (replay_req_head_slot),
        .replay_req_tag       (replay_req_tag),
        .release_valid        (release_valid),
        .release_ready        (release_ready),
        .release_head_slot    (release_head_slot),
        .release_tag          (release_tag),
        .replay_valid         (replay_valid),
        .replay_ready         (replay_ready),
        .replay_data          (replay_data),
        .replay_last          (replay_last),
        .replay_slot          (replay_slot),
        .event_replay_skipped (event_replay_skipped),
        .event_parked_freed   (event_parked_freed),
        .event_corrected      (event_corrected),
        .event_uncorrectable  (event_uncorrectable),
        .event_next_error     (event_next_error),
        .event_next_released  (event_next_released),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .reg_rvalid           (reg_rvalid),
        .sram_addr            (sram_addr),
        .sram_we_n            (sram_we_n),
        .sram_dq_out          (sram_dq_out),
        .sram_dq_oe           (sram_dq_oe),
        .sram_dq_in           (sram_dq_in)
    );

    park_test_ring ring (
        .sram_clock    (sram_clock),
        .capture_clock (capture_clock),
        .sram_addr     (sram_addr),
        .sram_we_n     (sram_we_n),
        .sram_dq_out   (sram_dq_out),
        .sram_dq_oe    (sram_dq_oe),
        .sram_dq_in    (sram_dq_in),
        .pin_clock     (pin_clock),
        .pin_address   (pin_address),
        .pin_write_n   (pin_write_n),
        .pin_dq        (pin_dq)
    );

    sram_nobl_model sram (
        .clock   (pin_clock),
        .address (pin_address),
        .write_n (pin_write_n),
        .dq      (pin_dq)
    );

    // ========================================================================
    // Packet contents
    // ========================================================================

    integer errors       = 0;
    integer random_state = SEED;

    function integer chance(input integer percent);
        chance = (($random(random_state) % 100) + 100) % 100 < percent;
    endfunction

    function integer pick(input integer count);
        pick = (($random(random_state) % count) + count) % count;
    endfunction

    function [31:0] mix(input [31:0] a, input [31:0] b);
        reg [31:0] x;
        begin
            x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            mix = x ^ (x >> 13);
        end
    endfunction

    // Message ID and generation of each park, those of its chain
    reg [17:0] serial_tag [0:65535];

    // A data packet: header flit, then payload zero-padded to the flit
    function [127:0] flit_value(input integer serial, input integer flit, input [8:0] length);
        reg [31:0]  key;
        reg [127:0] value;
        integer     b;
        begin
            key = mix(serial, 32'h51ED);
            if (flit == 0)
                value = {serial_tag[serial % 65536], 6'd1 + key[21:16] % 6'd63, 7'd64, key[24:22],
                         length, key[31:16], 69'd0};
            else begin
                value = {mix(key, flit * 4), mix(key, flit * 4 + 1),
                         mix(key, flit * 4 + 2), mix(key, flit * 4 + 3)};
                for (b = 0; b < 16; b = b + 1)
                    if ((flit - 1) * 16 + b >= length)
                        value[127 - 8 * b -: 8] = 8'd0;
            end
            flit_value = value;
        end
    endfunction

    function integer flits_of(input [8:0] length);
        flits_of = 1 + (length + 15) / 16;
    endfunction

    function integer words_of(input [8:0] length);
        words_of = 2 + (length + 7) / 8;
    endfunction

    function [8:0] random_length(input integer dummy);
        integer r;
        begin
            r = pick(10);
            if (r < 3)
                random_length = 256;
            else if (r == 3)
                random_length = pick(9);
            else if (r == 4)
                random_length = 9 + pick(8);
            else
                random_length = pick(257);
        end
    endfunction

    // ========================================================================
    // Model
    // ========================================================================

    reg [2:0] slot_state   [0:16383];
    integer   slot_serial  [0:16383];
    reg [8:0] slot_length  [0:16383];
    reg       slot_exposed [0:16383];
    reg       slot_double  [0:16383];

    integer chain_slot   [0:CHAINS*MAX_CHAIN-1];
    integer chain_count  [0:CHAINS-1];
    integer chain_flight [0:CHAINS-1];
    reg     chain_closed [0:CHAINS-1];
    reg [17:0] chain_tag [0:CHAINS-1];
    reg [17:0] tag_next  = 18'h15A3;

    // A slot whose next-table entry was made bad, and whether the sweep is
    // to release the slots behind it
    integer bad_slot      = -1;
    reg     sweep_expected = 1'b1;

    // A chain opened with a given tag instead of a new one
    reg        tag_forced       = 1'b0;
    reg [17:0] tag_forced_value = 18'd0;

    integer live       = 0;
    integer returning  = 0;
    integer confirmed  = 0;
    integer fill       = 0;
    integer limit      = SLOTS;
    integer serial_next = 1;

    // Bounds of SLOTS_HIGH_WATER since it was last cleared
    integer high_low   = 0;
    integer high_high  = 0;

    // Stop and reset of the SRAM domain
    reg     stop_active     = 1'b0;
    integer reset_cycles    = 0;
    integer up_cycles       = 0;

    // Expected events
    integer expect_skipped       = 0;
    integer expect_freed         = 0;
    integer expect_corrected     = 0;
    integer expect_uncorrectable = 0;
    integer expect_next_errors   = 0;
    integer expect_next_released = 0;
    integer seen_next_errors     = 0;
    integer seen_next_released   = 0;
    integer seen_skipped         = 0;
    integer seen_freed           = 0;
    integer seen_corrected       = 0;
    integer seen_uncorrectable   = 0;

    // Figures
    integer parks_ok       = 0;
    integer parks_lost     = 0;
    integer packets_seen   = 0;
    integer replays_done   = 0;
    integer releases_done  = 0;
    integer takes_released = 0;
    integer takes_new      = 0;
    integer replays_across_reset = 0;
    integer replays_after_reset  = 0;

    task fail(input [8*80-1:0] message);
        begin
            $display("%t ERROR %0s", $time, message);
            errors = errors + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected replays, one list per request in walk order
    // ------------------------------------------------------------------------

    integer expect_slot   [0:REQUESTS*MAX_CHAIN-1];
    integer expect_serial [0:REQUESTS*MAX_CHAIN-1];
    reg [8:0] expect_length [0:REQUESTS*MAX_CHAIN-1];
    integer expect_count  [0:REQUESTS-1];
    integer expect_next   [0:REQUESTS-1];
    integer request_head  = 0;
    integer request_tail  = 0;

    // Packet being received on the replay stream
    integer replay_request = -1;
    integer replay_entry   = 0;
    integer replay_flit    = 0;

    // ========================================================================
    // Steer stand-in
    // ========================================================================

    reg     engine_on     = 1'b0;
    integer pool [0:3];
    integer pool_count    = 0;
    integer pool_target   = 0;
    integer take_percent  = 100;

    // Parks waiting to be sent, by chain and length
    integer park_queue_chain  [0:4095];
    reg [8:0] park_queue_length [0:4095];
    integer park_queue_head   = 0;
    integer park_queue_tail   = 0;

    integer current_chain  = -1;
    integer current_slot   = 0;
    integer current_serial = 0;
    reg [8:0] current_length = 0;
    integer current_flit   = 0;
    integer park_gap       = 0;

    // Chain requests: kind 1 replay, 2 release
    integer chain_queue_chain [0:255];
    integer chain_queue_kind  [0:255];
    integer chain_queue_head  = 0;
    integer chain_queue_tail  = 0;

    integer done_ready_percent   = 100;
    integer replay_ready_percent = 100;

    // Register command, one at a time
    reg        command_pending = 1'b0;
    reg        command_write   = 1'b0;
    reg [15:0] command_address = 16'd0;
    reg [31:0] command_data    = 32'd0;
    reg        command_done    = 1'b0;
    reg [31:0] command_result  = 32'd0;
    reg        answer_due      = 1'b0;
    reg [15:0] answer_address  = 16'd0;
    integer    answer_low      = 0;
    integer    answer_high     = 0;
    reg        answer_exact    = 1'b0;
    reg [31:0] answer_value    = 32'd0;
    reg [31:0] answer_mask     = 32'd0;

    // ------------------------------------------------------------------------
    // Bookkeeping of one handshake each
    // ------------------------------------------------------------------------

    task model_take(input integer slot);
        begin
            if (slot >= SLOTS)
                fail("offered slot beyond the slot count");
            else if (slot_state[slot] == S_NEW) begin
                if (slot != fill)
                    fail("new slot offered out of fill-pointer order");
                if (confirmed != 0)
                    fail("fill-pointer slot offered while released slots are free");
                fill = fill + 1;
                takes_new = takes_new + 1;
            end else if (slot_state[slot] == S_FREE) begin
                confirmed = confirmed - 1;
                takes_released = takes_released + 1;
            end else if (slot_state[slot] == S_RETURNING) begin
                returning = returning - 1;
                takes_released = takes_released + 1;
            end else
                fail("offered slot is in use");
            if (live >= limit)
                fail("slot offered with SLOTS_IN_USE at SLOT_LIMIT");
            if (reset_cycles >= 4)
                fail("slot offered while the SRAM domain is in reset");
            slot_state[slot]   = S_HELD;
            slot_exposed[slot] = stop_active;
            slot_double[slot]  = 1'b0;
            live = live + 1;
            pool[pool_count] = slot;
            pool_count = pool_count + 1;
        end
    endtask

    task model_first_flit(input integer chain, input integer slot);
        begin
            if (slot_state[slot] != S_HELD)
                fail("park of a slot not held");
            slot_state[slot] = S_PARKING;
            if (stop_active)
                slot_exposed[slot] = 1'b1;
            chain_slot[chain * MAX_CHAIN + chain_count[chain]] = slot;
            chain_count[chain]  = chain_count[chain] + 1;
            chain_flight[chain] = chain_flight[chain] + 1;
        end
    endtask

    integer done_chain;

    task model_done(input integer slot, input reg ok);
        integer c, i;
        begin
            done_chain = -1;
            for (c = 0; c < CHAINS; c = c + 1)
                for (i = 0; i < chain_count[c]; i = i + 1)
                    if (chain_slot[c * MAX_CHAIN + i] == slot)
                        done_chain = c;
            if (slot_state[slot] != S_PARKING || done_chain < 0)
                fail("park done for a slot not parking");
            else begin
                chain_flight[done_chain] = chain_flight[done_chain] - 1;
                if (ok) begin
                    slot_state[slot] = S_OK;
                    parks_ok = parks_ok + 1;
                end else begin
                    slot_state[slot] = S_LOST;
                    parks_lost = parks_lost + 1;
                    if (!slot_exposed[slot] && !stop_active)
                        fail("park reported lost without an SRAM reset");
                end
            end
        end
    endtask

    // The chain is walked from its head, the slot parked last, to the slot
    // that points to itself.
    // A bad entry ends the walk at its own slot, which is freed unread.
    // The sweep releases the written slots behind it, and the others stay
    // in use.
    task model_chain_request(input integer chain, input integer kind);
        integer i, slot, r;
        reg     broken;
        begin
            r = request_tail % REQUESTS;
            expect_count[r] = 0;
            expect_next[r]  = 0;
            broken = 1'b0;
            for (i = chain_count[chain] - 1; i >= 0; i = i - 1) begin
                slot = chain_slot[chain * MAX_CHAIN + i];
                if (slot_state[slot] != S_OK && slot_state[slot] != S_LOST)
                    fail("chain request over a slot still parking");
                if (slot == bad_slot) begin
                    broken   = 1'b1;
                    bad_slot = -1;
                    expect_next_errors = expect_next_errors + 1;
                    slot_state[slot]   = S_RETURNING;
                    live      = live - 1;
                    returning = returning + 1;
                end else if (broken) begin
                    if (slot_state[slot] == S_OK && sweep_expected) begin
                        expect_next_released = expect_next_released + 1;
                        slot_state[slot] = S_RETURNING;
                        live      = live - 1;
                        returning = returning + 1;
                    end else
                        slot_state[slot] = S_KEPT;
                end else begin
                    model_walk_slot(slot, kind, r);
                    live      = live - 1;
                    returning = returning + 1;
                end
            end
            if (kind == 1)
                request_tail = request_tail + 1;
            chain_count[chain]  = 0;
            chain_closed[chain] = 1'b0;
            if (kind == 1)
                replays_done = replays_done + 1;
            else
                releases_done = releases_done + 1;
        end
    endtask

    task model_walk_slot(input integer slot, input integer kind, input integer r);
        begin
                if (kind == 1 && slot_state[slot] == S_OK && !slot_double[slot]) begin
                    expect_slot[r * MAX_CHAIN + expect_count[r]]   = slot;
                    expect_serial[r * MAX_CHAIN + expect_count[r]] = slot_serial[slot];
                    expect_length[r * MAX_CHAIN + expect_count[r]] = slot_length[slot];
                    expect_count[r] = expect_count[r] + 1;
                end
                if (kind == 1 && slot_state[slot] == S_OK && slot_double[slot])
                    expect_uncorrectable = expect_uncorrectable + 1;
                if (kind == 1 && slot_state[slot] == S_LOST)
                    expect_skipped = expect_skipped + 1;
                if (kind == 2 && slot_state[slot] == S_OK)
                    expect_freed = expect_freed + 1;
                slot_state[slot] = S_RETURNING;
        end
    endtask

    // Packets of one request arrive in walk order. A slot may be offered
    // again before its packet leaves the stream, so requests are searched in
    // order for the one whose next packet has this slot.
    task model_replay_flit;
        integer r, n, e;
        reg [127:0] expected;
        begin
            if (replay_request < 0) begin
                for (n = request_head; n < request_tail && replay_request < 0; n = n + 1) begin
                    r = n % REQUESTS;
                    if (expect_next[r] < expect_count[r] &&
                        expect_slot[r * MAX_CHAIN + expect_next[r]] == replay_slot)
                        replay_request = r;
                end
                if (replay_request < 0) begin
                    $display("%t replay of slot %0d not expected next in any chain", $time, replay_slot);
                    fail("replayed packet out of chain order or not parked");
                end else begin
                    replay_entry = replay_request * MAX_CHAIN + expect_next[replay_request];
                    replay_flit  = 0;
                end
            end
            if (replay_request >= 0) begin
                e = replay_entry;
                expected = flit_value(expect_serial[e], replay_flit, expect_length[e]);
                if (replay_data !== expected) begin
                    $display("%t slot %0d flit %0d: %h, expected %h", $time, expect_slot[e], replay_flit,
                             replay_data, expected);
                    fail("replayed flit differs");
                end
                if (replay_last !== (replay_flit == flits_of(expect_length[e]) - 1))
                    fail("replay_last misplaced");
                replay_flit = replay_flit + 1;
                if (replay_last || replay_flit >= flits_of(expect_length[e])) begin
                    expect_next[replay_request] = expect_next[replay_request] + 1;
                    packets_seen   = packets_seen + 1;
                    replay_request = -1;
                    while (request_head < request_tail &&
                           expect_next[request_head % REQUESTS] >= expect_count[request_head % REQUESTS])
                        request_head = request_head + 1;
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Register answers
    // ------------------------------------------------------------------------

    // Units' read data are ORed in the register block, so park must drive
    // zero in every cycle that does not answer one of its own reads.
    task snapshot_read(input [15:0] address);
        begin
            answer_due     = 1'b1;
            answer_address = address;
            answer_exact   = 1'b1;
            answer_mask    = 32'hFFFFFFFF;
            answer_value   = 32'd0;
            answer_low     = 0;
            answer_high    = 0;
            if (address[15:12] == 4'h3)
                case (address[11:2])
                    10'h000: answer_value = limit;
                    10'h001: begin
                        answer_exact = 1'b0;
                        answer_low   = live;
                        answer_high  = live + returning;
                    end
                    10'h002: begin
                        answer_exact = 1'b0;
                        answer_low   = high_low;
                        answer_high  = high_high;
                    end
                    10'h003: answer_value = fill;
                    10'h004: begin
                        answer_mask  = 32'hFFFFF800 | (reset_cycles >= 4 || up_cycles >= 8 ? 32'h200 : 32'h0);
                        answer_value = reset_cycles >= 4 ? 32'h200 : 32'h0;
                    end
                    default: answer_value = 32'd0;
                endcase
        end
    endtask

    task check_answer;
        begin
            if (answer_exact && (reg_rdata & answer_mask) !== (answer_value & answer_mask)) begin
                $display("%t read of %h: %h, expected %h under mask %h", $time, answer_address,
                         reg_rdata, answer_value, answer_mask);
                fail("register read value");
            end
            if (!answer_exact && (reg_rdata[31:15] !== 17'd0 ||
                                  reg_rdata[14:0] < answer_low || reg_rdata[14:0] > answer_high)) begin
                $display("%t read of %h: %0d, expected %0d to %0d", $time, answer_address,
                         reg_rdata, answer_low, answer_high);
                fail("register read out of bounds");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Engine, one pass per core cycle
    // ------------------------------------------------------------------------

    always @(posedge core_clock) if (engine_on) begin : engine
        integer c;
        reg     answered;

        // Register answer from the previous cycle
        answered = 1'b0;
        if (answer_due) begin
            answered = 1'b1;
            if (reg_rvalid !== 1'b1 && answer_address[15:12] == 4'h3 && answer_address[11:2] <= 10'h004)
                fail("no reg_rvalid for a park register read");
            check_answer;
            command_result = reg_rdata;
            command_done   = 1'b1;
            answer_due     = 1'b0;
        end
        if (!answered && reg_rdata !== 32'd0)
            fail("reg_rdata not zero outside a park read answer");

        // Register access seen by the design in this cycle
        if (reg_valid && !reg_write)
            snapshot_read(reg_address);
        if (reg_valid && reg_write)
            command_done = 1'b1;

        // High water bounds, over the cycles since the clear
        if (reg_valid && reg_write && reg_address[15:12] == 4'h3 && reg_address[11:2] == 10'h002) begin
            high_low   = 0;
            high_high  = live + returning;
        end else begin
            if (live > high_low)
                high_low = live;
            if (live + returning > high_high)
                high_high = live + returning;
        end

        // SRAM domain state as seen by the core
        reset_cycles = sram_in_reset ? reset_cycles + 1 : 0;
        up_cycles    = sram_up && !sram_in_reset && !stop_active ? up_cycles + 1 : 0;

        // Slot taken
        if (free_slot_valid === 1'b1 && free_slot_take)
            model_take(free_slot);
        if (free_slot_valid !== 1'b0 && free_slot_valid !== 1'b1)
            fail("free_slot_valid unknown");

        // SLOT_LIMIT applies from the cycle after the write
        if (reg_valid && reg_write && reg_address[15:12] == 4'h3 && reg_address[11:2] == 10'h000)
            limit = reg_wdata[14:0] > SLOTS ? SLOTS : reg_wdata[14:0];

        // Park flit accepted
        if (park_valid && park_ready) begin
            if (current_flit == 0)
                model_first_flit(park_queue_chain[park_queue_head % 4096], current_slot);
            current_flit = current_flit + 1;
            if (park_last) begin
                current_chain   = -1;
                park_queue_head = park_queue_head + 1;
            end
        end

        // Park done
        if (park_done_valid && park_done_ready)
            model_done(park_done_slot, park_done_ok);

        // Chain requests
        if ((replay_req_valid && replay_req_ready) || (release_valid && release_ready)) begin
            model_chain_request(chain_queue_chain[chain_queue_head % 256], replay_req_valid ? 1 : 2);
            chain_queue_head = chain_queue_head + 1;
        end

        // Replay stream
        if (replay_valid && replay_ready)
            model_replay_flit;
        while (request_head < request_tail && replay_request < 0 &&
               expect_next[request_head % REQUESTS] >= expect_count[request_head % REQUESTS])
            request_head = request_head + 1;

        // Events
        seen_skipped       = seen_skipped + event_replay_skipped;
        seen_freed         = seen_freed + event_parked_freed;
        seen_corrected     = seen_corrected + event_corrected;
        seen_uncorrectable = seen_uncorrectable + event_uncorrectable;
        seen_next_errors   = seen_next_errors + event_next_error;
        seen_next_released = seen_next_released + event_next_released;

        // --------------------------------------------------------------------
        // Drive the next cycle
        // --------------------------------------------------------------------

        // Register command
        reg_valid <= 1'b0;
        if (command_pending) begin
            reg_valid       <= 1'b1;
            reg_write       <= command_write;
            reg_address     <= command_address;
            reg_wdata       <= command_data;
            command_pending  = 1'b0;
        end

        // Slot takes keep the pool topped up
        free_slot_take <= pool_count < pool_target && chance(take_percent);

        // Park stream
        if (!(park_valid && !park_ready)) begin
            park_valid <= 1'b0;
            if (current_chain < 0 && park_queue_head != park_queue_tail && pool_count > 0 &&
                !chain_closed[park_queue_chain[park_queue_head % 4096]]) begin
                current_chain  = park_queue_chain[park_queue_head % 4096];
                current_length = park_queue_length[park_queue_head % 4096];
                current_slot   = pool[0];
                pool[0] = pool[1];
                pool[1] = pool[2];
                pool[2] = pool[3];
                pool_count     = pool_count - 1;
                current_serial = serial_next;
                serial_next    = serial_next + 1;
                current_flit   = 0;
                if (chain_count[current_chain] == 0) begin
                    chain_tag[current_chain] = tag_forced ? tag_forced_value : tag_next;
                    tag_next = tag_next + 18'd1;
                end
                serial_tag[current_serial % 65536] = chain_tag[current_chain];
                slot_serial[current_slot] = current_serial;
                slot_length[current_slot] = current_length;
            end
            if (current_chain >= 0 && !chance(park_gap)) begin
                park_valid <= 1'b1;
                park_data  <= flit_value(current_serial, current_flit, current_length);
                park_last  <= current_flit == flits_of(current_length) - 1;
                if (current_flit == 0) begin
                    park_slot      <= current_slot;
                    park_next_slot <= chain_count[current_chain] == 0 ? current_slot :
                                      chain_slot[current_chain * MAX_CHAIN + chain_count[current_chain] - 1];
                end else begin
                    park_slot      <= $random(random_state);
                    park_next_slot <= $random(random_state);
                end
            end
        end

        // Replay or release once the chain has no park in flight
        if (!((replay_req_valid && !replay_req_ready) || (release_valid && !release_ready))) begin
            replay_req_valid <= 1'b0;
            release_valid    <= 1'b0;
            if (chain_queue_head != chain_queue_tail) begin
                c = chain_queue_chain[chain_queue_head % 256];
                if (chain_flight[c] == 0 && !(current_chain == c) &&
                    request_tail - request_head < REQUESTS - 1) begin
                    if (chain_queue_kind[chain_queue_head % 256] == 1) begin
                        replay_req_valid     <= 1'b1;
                        replay_req_head_slot <= chain_slot[c * MAX_CHAIN + chain_count[c] - 1];
                        replay_req_tag       <= chain_tag[c];
                    end else begin
                        release_valid     <= 1'b1;
                        release_head_slot <= chain_slot[c * MAX_CHAIN + chain_count[c] - 1];
                        release_tag       <= chain_tag[c];
                    end
                end
            end
        end

        park_done_ready <= chance(done_ready_percent);
        replay_ready    <= chance(replay_ready_percent);
    end

    // ------------------------------------------------------------------------
    // Free-slot flag against the model
    // ------------------------------------------------------------------------

    // Sampled at the falling edge, after the engine has booked the rising
    // edge's handshakes. A returned slot leaves SLOTS_IN_USE and joins the
    // released chain at a time the model does not know, so while slots are
    // returning the flag must be high only if it would be with none of them
    // back, and low only if it would be with all of them back. The slots
    // behind a bad entry of the released chain are held the same way until
    // the model keeps them.
    // slots_free is a register, so it can show the condition one cycle late
    // (a SLOT_LIMIT write reaches it in the next cycle). The values of this
    // cycle and the last are both accepted, and no older one.
    reg     free_cut_pending = 1'b0;
    reg     free_must_before = 1'b0;
    reg     free_may_before  = 1'b0;
    integer free_checked     = 0;
    integer free_exact       = 0;
    integer free_high        = 0;
    integer free_high_chain  = 0;
    integer free_low_reset   = 0;
    integer free_low_limit   = 0;
    integer free_low_empty   = 0;
    integer free_errors      = 0;

    // An offer follows slots_free and takes
    integer take_run          = 0;
    integer offer_gap         = 0;
    integer offer_gap_longest = 0;
    integer offer_windows     = 0;
    integer offer_errors      = 0;

    always @(negedge core_clock) if (!core_reset) begin : free_flag
        integer in_use_low, in_use_high, released_low, released_high;
        reg     up, must, may;

        in_use_low    = live;
        in_use_high   = live + returning + (free_cut_pending ? confirmed : 0);
        released_low  = free_cut_pending ? 0 : confirmed;
        released_high = confirmed + returning;
        up   = sram_up === 1'b1;
        must = up && in_use_high < limit && (released_low > 0 || fill < SLOTS);
        may  = up && in_use_low < limit && (released_high > 0 || fill < SLOTS);

        free_checked = free_checked + 1;
        if (must == may && free_must_before == free_may_before && must == free_must_before)
            free_exact = free_exact + 1;
        if (must && free_must_before)
            free_high = free_high + 1;
        if (must && free_must_before && fill >= SLOTS)
            free_high_chain = free_high_chain + 1;
        if (!may && !free_may_before) begin
            if (!up)
                free_low_reset = free_low_reset + 1;
            if (up && in_use_low >= limit)
                free_low_limit = free_low_limit + 1;
            if (up && released_high == 0 && fill >= SLOTS)
                free_low_empty = free_low_empty + 1;
        end

        if (slots_free !== 1'b0 && slots_free !== 1'b1) begin
            free_errors = free_errors + 1;
            fail("slots_free unknown");
        end else if (slots_free ? !may && !free_may_before : must && free_must_before) begin
            free_errors = free_errors + 1;
            $display("%t slots_free %b: SRAM up %b, in use %0d to %0d, limit %0d, released %0d to %0d, fill %0d",
                     $time, slots_free, up, in_use_low, in_use_high, limit, released_low, released_high, fill);
            fail(slots_free ? "slots_free high with no slot free to offer" :
                              "slots_free low with a slot free to offer");
        end
        free_must_before = must;
        free_may_before  = may;

        // Released slots are offered one in five cycles, so eight cycles of
        // slots_free and takes without an offer are a stall, reported once
        if (slots_free === 1'b1 && free_slot_take === 1'b1) begin
            take_run  = take_run + 1;
            offer_gap = free_slot_valid === 1'b1 ? 0 : offer_gap + 1;
        end else begin
            take_run  = 0;
            offer_gap = 0;
        end
        if (take_run >= 8)
            offer_windows = offer_windows + 1;
        if (offer_gap > offer_gap_longest)
            offer_gap_longest = offer_gap;
        if (offer_gap == 8) begin
            offer_errors = offer_errors + 1;
            fail("no offer in 8 cycles of slots_free and free_slot_take");
        end
    end

    // ------------------------------------------------------------------------
    // Pins while the SRAM domain is in reset
    // ------------------------------------------------------------------------

    always @(posedge sram_clock)
        if (sram_in_reset && !power_reset && (pin_write_n !== 1'b1 || ring.enable_register !== 9'd0))
            fail("SRAM pins not stopped in the SRAM reset");

    // SRAM controls known from the first cycle of the power-up reset
    reg power_reset_seen = 1'b0;

    always @(posedge sram_clock) begin
        if (power_reset)
            power_reset_seen <= 1'b1;
        if (power_reset_seen && (^sram_addr === 1'bx || sram_we_n === 1'bx || ^sram_dq_oe === 1'bx))
            fail("SRAM control output unknown after the power-up reset");
    end

    // Bus contention at the pins: the device's DQ drivers on while the parts
    // drive, at any time
    always @(ring.enable_register or sram.drive_enable)
        if (ring.enable_register != 9'd0 && sram.drive_enable === 1'b1)
            fail("DQ driven by the device and the SRAM at once");

    // park_ready is registered from the writer stage's next state, and a
    // flit is accepted only when the stage is free or moves on
    always @(posedge core_clock)
        if (park_ready && dut.path.writer.stage_valid && !dut.path.writer.stage_move)
            fail("park_ready with the writer stage held");

    // The next table's ports never meet on one entry in a cycle that reads
    // for the walker or the prefetch. A sweep read that meets a write is
    // counted, since the sweep must drop it.
    reg     table_read_issued = 1'b0;
    reg     sweep_read_issued = 1'b0;
    integer sweep_collisions  = 0;

    always @(posedge core_clock) begin
        table_read_issued <= dut.walk_issue || dut.prefetch_issue;
        sweep_read_issued <= dut.sweep_issue;
    end

    always @(posedge core_clock) begin
        if (table_read_issued && ((dut.table_group[0].write_enable &&
             dut.table_group[0].write_slot == dut.table_group[0].read_entry) ||
            (dut.table_group[2].write_enable &&
             dut.table_group[2].write_slot == dut.table_group[2].read_entry)))
            fail("next table read and write of one entry in one cycle");
        if (sweep_read_issued && dut.table_group[1].write_enable &&
            dut.table_group[1].write_slot == dut.table_group[1].read_entry)
            sweep_collisions = sweep_collisions + 1;
    end

    // Sweep reads that meet a write. While armed, the sweep is shown a
    // write of the slot in the cycle that it issues the slot's read, once
    // per slot, and the data that the read returns are corrupted, as the
    // EBR may do. The sweep must drop that read and read the slot again.
    reg        collide_armed = 1'b0;
    reg        collide_mark  [0:16383];
    integer    collide_slot;
    integer    collisions_made = 0;
    reg [3:0]  collide_due     = 4'd0;

    always @(negedge core_clock)
        if (collide_armed && dut.sweep.read_pipe[0] && !collide_mark[dut.sweep_read_slot]) begin
            collide_slot = dut.sweep_read_slot;
            collide_mark[collide_slot] = 1'b1;
            force dut.sweep.collide_now = 1'b1;
            collide_due     = 4'b0001;
            collisions_made = collisions_made + 1;
            @(posedge core_clock);
            #1;
            release dut.sweep.collide_now;
        end

    always @(posedge core_clock) begin
        #1;
        if (collide_due[1]) begin
            dut.table_group[2].read_held = dut.table_group[2].read_held ^ 6'h10;
            dut.table_group[2].read_odd  = !dut.table_group[2].read_odd;
        end
        collide_due = collide_due << 1;
    end

    // Cycles in which the queue of returned slots holds two
    integer return_pairs = 0;

    always @(posedge core_clock)
        if (dut.return_count == 2'd2)
            return_pairs = return_pairs + 1;

    // Probe round trips, from the frame taken to the slot judged
    integer probe_started = 0;
    integer probe_count   = 0;
    integer probe_total   = 0;
    integer probe_longest = 0;
    integer probe_shortest = 1000000;
    integer core_cycle    = 0;

    // One probe at a time, which bounds the sweep's share of the SRAM
    integer probes_out = 0;

    always @(posedge core_clock) begin
        core_cycle = core_cycle + 1;
        probes_out = probes_out + (dut.probe_valid && dut.probe_ready) - dut.probe_done;
        if (probes_out > 1)
            fail("more than one probe in flight");
        if (dut.probe_valid && dut.probe_ready)
            probe_started = core_cycle;
        if (dut.probe_done) begin
            probe_count = probe_count + 1;
            probe_total = probe_total + core_cycle - probe_started;
            if (core_cycle - probe_started > probe_longest)
                probe_longest = core_cycle - probe_started;
            if (core_cycle - probe_started < probe_shortest)
                probe_shortest = core_cycle - probe_started;
        end
    end

    // Length of each sweep against the slots it visits
    integer sweep_started = 0;
    reg     sweep_was     = 1'b0;

    always @(posedge core_clock) begin
        sweep_was <= dut.sweep_active;
        if (dut.sweep_active && !sweep_was)
            sweep_started = core_cycle;
        if (!dut.sweep_active && sweep_was)
            $display("sweep: %0d core cycles, fill pointer %0d", core_cycle - sweep_started, dut.fill_pointer);
    end

    // Coverage only: replay reads outstanding when the SRAM side goes down
    integer reads_interrupted = 0;
    reg     sram_was_up       = 1'b0;

    always @(posedge core_clock) begin
        sram_was_up <= sram_up;
        if (sram_was_up && !sram_up && dut.path.replayer.issued != dut.path.replayer.statused)
            reads_interrupted = reads_interrupted + 1;
    end

    initial begin
        #(200_000_000_000);
        fail("simulation time-out");
        $display("FAIL park_tb: time-out");
        $finish;
    end

    always @(posedge core_clock)
        if (errors > 20) begin
            $display("FAIL park_tb: stopped after %0d errors", errors);
            $finish;
        end

    // ========================================================================
    // Sequence helpers
    // ========================================================================

    task wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clock);
    endtask

    task register_access(input reg write, input [15:0] address, input [31:0] data);
        integer guard;
        begin
            @(posedge core_clock);
            command_done    = 1'b0;
            command_write   = write;
            command_address = address;
            command_data    = data;
            command_pending = 1'b1;
            guard = 0;
            while (!command_done && guard < 10) begin
                @(posedge core_clock);
                guard = guard + 1;
            end
            if (!command_done)
                fail("register access not answered");
        end
    endtask

    task read_register(input [15:0] address);
        register_access(1'b0, address, 32'd0);
    endtask

    task write_register(input [15:0] address, input [31:0] data);
        register_access(1'b1, address, data);
    endtask

    task queue_park(input integer chain, input [8:0] length);
        begin
            park_queue_chain[park_queue_tail % 4096]  = chain;
            park_queue_length[park_queue_tail % 4096] = length;
            park_queue_tail = park_queue_tail + 1;
        end
    endtask

    task queue_chain(input integer chain, input integer kind);
        begin
            chain_closed[chain] = 1'b1;
            chain_queue_chain[chain_queue_tail % 256] = chain;
            chain_queue_kind[chain_queue_tail % 256]  = kind;
            chain_queue_tail = chain_queue_tail + 1;
        end
    endtask

    // Every queued park, request and replay finished
    task wait_idle(input integer limit_cycles);
        integer guard;
        begin
            guard = 0;
            while ((park_queue_head != park_queue_tail || current_chain >= 0 ||
                    chain_queue_head != chain_queue_tail || request_head != request_tail ||
                    replay_request >= 0 || any_flight(0)) && guard < limit_cycles) begin
                @(posedge core_clock);
                guard = guard + 1;
            end
            if (guard >= limit_cycles) begin
                $display("%t idle time-out: parks %0d/%0d, requests %0d/%0d, replays %0d/%0d", $time,
                         park_queue_head, park_queue_tail, chain_queue_head, chain_queue_tail,
                         request_head, request_tail);
                fail("traffic did not finish");
            end
        end
    endtask

    function integer any_flight(input integer dummy);
        integer c;
        begin
            any_flight = 0;
            for (c = 0; c < CHAINS; c = c + 1)
                if (chain_flight[c] != 0)
                    any_flight = 1;
        end
    endfunction

    // Returned slots are confirmed free once SLOTS_IN_USE counts only the
    // live ones, and the events are then complete.
    task settle;
        integer guard;
        begin
            wait_idle(200000);
            guard = 0;
            read_register(PARK_STATUS);
            while (command_result[10] && guard < 2000) begin
                wait_core(20);
                read_register(PARK_STATUS);
                guard = guard + 1;
            end
            if (command_result[10])
                fail("sweep still active");
            confirm_returns;
            wait_core(20);
            if (seen_skipped != expect_skipped || seen_freed != expect_freed ||
                seen_corrected != expect_corrected || seen_uncorrectable != expect_uncorrectable ||
                seen_next_errors != expect_next_errors || seen_next_released != expect_next_released) begin
                $display("%t events skipped %0d/%0d freed %0d/%0d corrected %0d/%0d uncorrectable %0d/%0d",
                         $time, seen_skipped, expect_skipped, seen_freed, expect_freed,
                         seen_corrected, expect_corrected, seen_uncorrectable, expect_uncorrectable);
                $display("%t events next errors %0d/%0d released %0d/%0d", $time, seen_next_errors,
                         expect_next_errors, seen_next_released, expect_next_released);
                fail("event counts");
            end
            read_register(FILL_POINTER);
            read_register(PARK_STATUS);
            if (command_result[8:0] !== 9'd0)
                fail("PARK_STATUS shows work after the traffic finished");
        end
    endtask

    task confirm_returns;
        integer guard, s;
        begin
            guard = 0;
            read_register(SLOTS_IN_USE);
            while (command_result != live && guard < 200) begin
                wait_core(20);
                read_register(SLOTS_IN_USE);
                guard = guard + 1;
            end
            if (command_result != live) begin
                $display("%t SLOTS_IN_USE %0d, %0d slots live", $time, command_result, live);
                fail("returned slots not counted free");
            end
            for (s = 0; s < SLOTS; s = s + 1)
                if (slot_state[s] == S_RETURNING) begin
                    slot_state[s] = S_FREE;
                    returning = returning - 1;
                    confirmed = confirmed + 1;
                end
        end
    endtask

    // One bit of a slot's next-table entry, {parity, written, next[13:0]},
    // held in groups of bits 4:0, 9:5 and 15:10
    task flip_entry(input integer slot, input integer bit_index);
        begin
            if (bit_index < 5)
                dut.table_group[0].next_bits[slot] = dut.table_group[0].next_bits[slot] ^ (5'd1 << bit_index);
            else if (bit_index < 10)
                dut.table_group[1].next_bits[slot] = dut.table_group[1].next_bits[slot] ^ (5'd1 << (bit_index - 5));
            else
                dut.table_group[2].next_bits[slot] = dut.table_group[2].next_bits[slot] ^ (6'd1 << (bit_index - 10));
        end
    endtask

    // A bad entry at a position of a chain, 0 being its head, then a
    // replay (1) or release (2) of the chain
    task break_chain(input integer chain, input integer position, input integer bit_index, input integer kind);
        begin
            bad_slot = chain_slot[chain * MAX_CHAIN + chain_count[chain] - 1 - position];
            flip_entry(bad_slot, bit_index);
            queue_chain(chain, kind);
        end
    endtask

    // Parks of one chain, taken one slot at a time
    task park_chain(input integer chain, input integer packets);
        integer i;
        begin
            for (i = 0; i < packets; i = i + 1)
                queue_park(chain, random_length(0));
        end
    endtask

    // SRAM-domain reset: the request is held for at least the 32 cycles
    // of a soft reset and until the domain is in reset.
    task sram_reset(input integer hold);
        integer guard;
        begin
            @(posedge core_clock);
            stop_active        = 1'b1;
            sram_reset_request <= 1'b1;
            for (guard = 0; guard < 16384; guard = guard + 1)
                if (slot_state[guard] == S_HELD || slot_state[guard] == S_PARKING)
                    slot_exposed[guard] = 1'b1;
            guard = 0;
            while (!sram_in_reset && guard < 200) begin
                @(posedge core_clock);
                guard = guard + 1;
            end
            if (!sram_in_reset)
                fail("SRAM domain not in reset after the request");
            if (request_head != request_tail || replay_request >= 0)
                replays_across_reset = replays_across_reset + 1;
            wait_core(hold < 32 ? 32 : hold);
            read_register(PARK_STATUS);
            if (command_result[9] !== 1'b1)
                fail("PARK_STATUS does not show the SRAM stopped");
            sram_reset_request <= 1'b0;

            // A replay request and a park presented in the first core cycle
            // after the domain leaves reset
            wait (!sram_in_reset);
            after_reset;
            guard = 0;
            while (!sram_up && guard < 200) begin
                @(posedge core_clock);
                guard = guard + 1;
            end
            if (!sram_up)
                fail("SRAM side not up after the reset");
            stop_active = 1'b0;
        end
    endtask

    task after_reset;
        integer c, i, n;
        begin
            c = -1;
            for (i = 0; i < CHAINS; i = i + 1)
                if (c < 0 && chain_count[i] > 0 && chain_flight[i] == 0 && !chain_closed[i] &&
                    !queued_for(i) && current_chain != i)
                    c = i;
            if (c >= 0 && chain_queue_head == chain_queue_tail) begin
                queue_chain(c, 1);
                replays_after_reset = replays_after_reset + 1;
            end
            open_chain(n);
            if (n >= 0)
                queue_park(n, 9'd96);
        end
    endtask

    task open_chain(output integer chain);
        integer c;
        begin
            chain = -1;
            for (c = 0; c < CHAINS; c = c + 1)
                if (chain < 0 && chain_count[c] == 0 && !chain_closed[c] && !queued_for(c))
                    chain = c;
        end
    endtask

    function integer queued_for(input integer chain);
        integer n;
        begin
            queued_for = 0;
            for (n = park_queue_head; n < park_queue_tail; n = n + 1)
                if (park_queue_chain[n % 4096] == chain)
                    queued_for = 1;
        end
    endfunction

    // One random step of traffic over every chain
    task random_traffic(input integer steps, input integer request_percent);
        integer step, c;
        begin
            for (step = 0; step < steps; step = step + 1) begin
                c = pick(CHAINS);
                if (!chain_closed[c]) begin
                    if (chain_count[c] > 0 && chance(request_percent))
                        queue_chain(c, chance(75) ? 1 : 2);
                    else if (chain_count[c] + pending_parks(c) < MAX_CHAIN &&
                             park_queue_tail - park_queue_head < 6)
                        queue_park(c, random_length(0));
                end
                wait_core(pick(12));
            end
        end
    endtask

    function integer pending_parks(input integer chain);
        integer n;
        begin
            pending_parks = 0;
            for (n = park_queue_head; n < park_queue_tail; n = n + 1)
                if (park_queue_chain[n % 4096] == chain)
                    pending_parks = pending_parks + 1;
        end
    endfunction

    // Parks still queued land in chains reopened by the requests, so
    // requests are repeated until every chain is empty.
    task close_all(input integer kind);
        integer c, guard;
        begin
            guard = 0;
            while ((park_queue_head != park_queue_tail || current_chain >= 0 || any_chain(0) ||
                    chain_queue_head != chain_queue_tail) && guard < 20000) begin
                for (c = 0; c < CHAINS; c = c + 1)
                    if (chain_count[c] > 0 && !chain_closed[c])
                        queue_chain(c, kind);
                wait_core(10);
                guard = guard + 1;
            end
            settle;
        end
    endtask

    function integer any_chain(input integer dummy);
        integer c;
        begin
            any_chain = 0;
            for (c = 0; c < CHAINS; c = c + 1)
                if (chain_count[c] != 0)
                    any_chain = 1;
        end
    endfunction

    // ========================================================================
    // Sequences
    // ========================================================================

    integer i, c, n, s, round, hold, guard;
    integer before_fill;
    integer before_takes;

    initial begin
        if (!$value$plusargs("seed=%d", random_state))
            random_state = SEED;
        for (i = 0; i < 16384; i = i + 1) begin
            collide_mark[i] = 1'b0;
            slot_state[i]   = S_NEW;
            slot_exposed[i] = 1'b0;
            slot_double[i]  = 1'b0;
        end
        for (c = 0; c < CHAINS; c = c + 1) begin
            chain_count[c]  = 0;
            chain_flight[c] = 0;
            chain_closed[c] = 1'b0;
        end
        #1;
        power_reset = 1'b1;
        core_reset  = 1'b1;

        wait_core(4);
        power_reset = 1'b0;
        wait_core(2);
        core_reset = 1'b0;
        guard = 0;
        while (!sram_up && guard < 200) begin
            @(posedge core_clock);
            guard = guard + 1;
        end
        if (!sram_up)
            fail("SRAM side not up after the power reset");
        engine_on = 1'b1;

        // --------------------------------------------------------------------
        // Registers after reset, holes and other units
        // --------------------------------------------------------------------

        wait_core(10);
        read_register(SLOT_LIMIT);
        if (command_result != SLOTS)
            fail("SLOT_LIMIT reset value");
        read_register(SLOTS_IN_USE);
        read_register(SLOTS_HIGH_WATER);
        read_register(FILL_POINTER);
        read_register(PARK_STATUS);
        read_register(16'h3014);
        read_register(16'h3FFC);
        read_register(16'h3104);
        read_register(16'h0000);
        read_register(16'h1000);
        read_register(16'h4004);
        read_register(16'h3001);
        write_register(16'h3020, 32'h5);
        read_register(SLOT_LIMIT);

        // --------------------------------------------------------------------
        // One packet, then a chain of every length class
        // --------------------------------------------------------------------

        pool_target = 1;
        queue_park(0, 9'd40);
        wait_idle(2000);
        queue_chain(0, 1);
        settle;
        if (packets_seen != 1)
            fail("single park and replay");

        queue_park(1, 9'd0);
        queue_park(1, 9'd1);
        queue_park(1, 9'd8);
        queue_park(1, 9'd9);
        queue_park(1, 9'd16);
        queue_park(1, 9'd17);
        queue_park(1, 9'd255);
        queue_park(1, 9'd256);
        wait_idle(5000);
        queue_chain(1, 1);
        settle;
        $display("chain: %0d packets replayed, fill pointer %0d", packets_seen, fill);

        // Release of a whole chain, then released slots before the fill pointer
        park_chain(2, 5);
        park_chain(3, 3);
        wait_idle(5000);
        queue_chain(2, 2);
        settle;
        before_fill = fill;
        park_chain(4, confirmed);
        wait_idle(5000);
        if (fill != before_fill || confirmed != 0)
            fail("fill pointer moved while released slots were free");
        park_chain(4, 6);
        wait_idle(5000);
        queue_chain(4, 1);
        queue_chain(3, 1);
        settle;
        $display("release: %0d freed, fill pointer %0d, %0d released slots taken", seen_freed, fill,
                 takes_released);

        // --------------------------------------------------------------------
        // SLOT_LIMIT and the park-full outcome
        // --------------------------------------------------------------------

        park_chain(5, 4);
        wait_idle(5000);
        write_register(SLOT_LIMIT, live + 3);
        park_chain(6, 6);
        wait_core(300);
        if (live != limit || park_queue_tail == park_queue_head)
            fail("parks below SLOT_LIMIT");
        read_register(SLOTS_IN_USE);
        if (command_result != limit)
            fail("SLOTS_IN_USE at SLOT_LIMIT");
        for (i = 0; i < 100; i = i + 1) begin
            @(posedge core_clock);
            if (free_slot_valid)
                fail("slot offered at SLOT_LIMIT");
        end

        // A limit below SLOTS_IN_USE takes effect as slots are released
        write_register(SLOT_LIMIT, live - 5);
        wait_core(5);
        queue_chain(5, 2);
        while (chain_queue_head != chain_queue_tail)
            wait_core(1);
        confirm_returns;
        for (i = 0; i < 50; i = i + 1) begin
            @(posedge core_clock);
            if (free_slot_valid)
                fail("slot offered above a lowered SLOT_LIMIT");
        end
        if (live != limit + 1)
            fail("slots in use after the release under a lowered SLOT_LIMIT");
        write_register(SLOT_LIMIT, 0);
        wait_core(5);
        if (free_slot_valid)
            fail("slot offered with SLOT_LIMIT 0");
        write_register(SLOT_LIMIT, SLOTS);
        wait_idle(5000);
        queue_chain(6, 1);
        settle;
        read_register(SLOTS_HIGH_WATER);
        write_register(SLOTS_HIGH_WATER, 32'd0);
        read_register(SLOTS_HIGH_WATER);
        if (command_result > live + returning)
            fail("SLOTS_HIGH_WATER not cleared");
        $display("limit: %0d parks, %0d packets replayed", parks_ok, packets_seen);

        // --------------------------------------------------------------------
        // ECC: single-bit errors corrected, a double-bit error drops its packet
        // --------------------------------------------------------------------

        queue_park(7, 9'd200);
        queue_park(7, 9'd64);
        queue_park(7, 9'd100);
        wait_idle(5000);
        s = chain_slot[7 * MAX_CHAIN + 0];
        sram.flip_bit(s * 64 + 0, 24);
        sram.flip_bit(s * 64 + 9, 70);
        s = chain_slot[7 * MAX_CHAIN + 1];
        sram.flip_bit(s * 64 + 5, 3);
        sram.flip_bit(s * 64 + 5, 44);
        slot_double[s] = 1'b1;
        s = chain_slot[7 * MAX_CHAIN + 2];
        sram.flip_bit(s * 64 + 3, 66);
        expect_corrected = expect_corrected + 3;
        queue_chain(7, 1);
        settle;
        $display("ecc: %0d corrected, %0d uncorrectable", seen_corrected, seen_uncorrectable);

        // --------------------------------------------------------------------
        // Next-table errors
        // --------------------------------------------------------------------

        // A next bit in a replayed chain, the parity bit of a released
        // chain's head and a written bit: each walk ends at the bad entry,
        // and the sweep releases the written slots behind it
        n = packets_seen;
        park_chain(8, 6);
        wait_idle(5000);
        break_chain(8, 2, 3, 1);
        settle;
        if (packets_seen != n + 2)
            fail("replay past a bad next-table entry");
        park_chain(9, 4);
        wait_idle(5000);
        break_chain(9, 0, 15, 2);
        settle;
        n = packets_seen;
        park_chain(10, 5);
        wait_idle(5000);
        break_chain(10, 1, 14, 1);
        settle;
        if (packets_seen != n + 1)
            fail("replay past a bad written bit");

        // A slot taken from the fill pointer and held for a park keeps its
        // entry from before the last core reset. Made to read as written,
        // with the header of the chain that breaks, it must stay held.
        park_chain(8, 4);
        wait_idle(5000);
        guard = 0;
        while (!(pool_count > 0 && pool[0] >= dut.linked_end) && guard < 100) begin
            queue_park(7, 9'd8);
            wait_idle(5000);
            guard = guard + 1;
        end
        if (!(pool_count > 0 && pool[0] >= dut.linked_end))
            fail("no slot from the fill pointer held");
        s = pool[0];
        i = chain_slot[8 * MAX_CHAIN + 2];
        sram.memory[s * 64]     = sram.memory[i * 64];
        sram.memory[s * 64 + 1] = sram.memory[i * 64 + 1];
        dut.table_group[0].next_bits[s] = s[4:0];
        dut.table_group[1].next_bits[s] = s[9:5];
        dut.table_group[2].next_bits[s] = {^{1'b1, s[13:0]}, 1'b1, s[13:10]};
        break_chain(8, 0, 15, 1);
        settle;
        if (pool_count == 0 || pool[0] != s || slot_state[s] != S_HELD)
            fail("held slot lost by the sweep");
        queue_chain(7, 1);
        settle;

        // Every sweep read of the next one meets a write
        park_chain(9, 6);
        wait_idle(5000);
        collide_armed = 1'b1;
        break_chain(9, 0, 12, 2);
        settle;
        collide_armed = 1'b0;
        if (collisions_made == 0)
            fail("no sweep read met a write");
        $display("next table: %0d bad entries, %0d slots released by the sweep, %0d sweep reads met a write",
                 seen_next_errors, seen_next_released, collisions_made);

        // A bad entry in the released list, second from its head: the head
        // is handed out, the list is cut after the bad entry's slot, and the
        // slots behind it stay in use
        pool_target = 0;
        wait_core(20);
        s = dut.free_next;
        if (!dut.free_next_valid || dut.released_count < 4)
            fail("released list too short for the cut");
        flip_entry(s, 7);
        free_cut_pending = 1'b1;
        expect_next_errors = expect_next_errors + 1;
        n = seen_next_errors;
        pool_target = 2;
        guard = 0;
        while (seen_next_errors == n && guard < 200) begin
            @(posedge core_clock);
            guard = guard + 1;
        end
        if (seen_next_errors == n)
            fail("bad entry in the released list not found");
        c = 0;
        for (i = 0; i < SLOTS; i = i + 1)
            if (slot_state[i] == S_FREE && i != s) begin
                slot_state[i] = S_KEPT;
                confirmed = confirmed - 1;
                live      = live + 1;
                c         = c + 1;
            end
        free_cut_pending = 1'b0;
        park_chain(11, 4);
        wait_idle(5000);
        queue_chain(11, 1);
        settle;
        $display("next table: released list cut, %0d slots kept", c);

        // A park of the broken chain's message and generation stops the
        // sweep before it starts. The replayed head, too long for the
        // output buffer, holds its frame, so the sweep waits.
        park_chain(8, 4);
        queue_park(8, 9'd256);
        wait_idle(5000);
        replay_ready_percent = 0;
        sweep_expected = 1'b0;
        break_chain(8, 1, 5, 1);
        while (chain_queue_head != chain_queue_tail)
            wait_core(1);
        wait_core(30);
        if (!dut.sweep_blocking)
            fail("sweep not waiting for the broken walk's frames");
        tag_forced       = 1'b1;
        tag_forced_value = chain_tag[8];
        queue_park(9, 9'd40);
        guard = 0;
        while ((park_queue_head != park_queue_tail || current_chain >= 0 || chain_flight[9] != 0) &&
               guard < 2000) begin
            @(posedge core_clock);
            guard = guard + 1;
        end
        tag_forced = 1'b0;
        wait_core(5);
        if (dut.sweep_active)
            fail("sweep not stopped by a park of its message");
        replay_ready_percent = 100;
        settle;
        sweep_expected = 1'b1;
        queue_chain(9, 1);
        settle;

        // A bad entry while other chains park and replay, so that the sweep
        // shares the table and the frames with them
        park_chain(11, 8);
        wait_idle(5000);
        break_chain(11, 4, 9, 1);
        pool_target          = 2;
        take_percent         = 70;
        park_gap             = 20;
        done_ready_percent   = 60;
        replay_ready_percent = 70;
        random_traffic(300, 10);
        close_all(1);
        $display("next table: %0d bad entries, %0d slots released by the sweep, %0d sweep reads met a write",
                 seen_next_errors, seen_next_released, sweep_collisions);
        $display("next table: %0d probes, %0d core cycles each on average, %0d to %0d", probe_count,
                 probe_count == 0 ? 0 : probe_total / probe_count, probe_shortest, probe_longest);

        // --------------------------------------------------------------------
        // Returned slots queued behind chain links
        // --------------------------------------------------------------------

        // Uncorrectable packets leave their frames in consecutive cycles
        // once the long head ahead of them has been sent, while another
        // chain's one-flit parks keep the write port busy with links
        pool_target          = 4;
        take_percent         = 100;
        park_gap             = 0;
        done_ready_percent   = 100;
        round = 0;
        while (return_pairs == 0 && round < 20) begin
            for (i = 0; i < 3; i = i + 1)
                queue_park(0, 9'd0);
            queue_park(0, 9'd256);
            wait_idle(5000);
            for (i = 0; i < 3; i = i + 1) begin
                s = chain_slot[0 * MAX_CHAIN + i];
                sram.flip_bit(s * 64 + 1, 7);
                sram.flip_bit(s * 64 + 1, 50);
                slot_double[s] = 1'b1;
            end
            replay_ready_percent = 0;
            queue_chain(0, 1);
            wait_core(40 + pick(20));
            for (i = 0; i < 12; i = i + 1)
                queue_park(1, 9'd0);
            wait_core(pick(8));
            replay_ready_percent = 100;
            wait_idle(5000);
            queue_chain(1, 2);
            settle;
            round = round + 1;
        end
        if (return_pairs == 0)
            fail("queue of returned slots never held two");
        $display("returns: the queue held two slots in %0d cycles, %0d rounds", return_pairs, round);

        // --------------------------------------------------------------------
        // Released chain emptied by takes back to back
        // --------------------------------------------------------------------

        // One-flit parks use up the pool faster than released slots are
        // offered, so the takes stay high between offers until the chain is
        // empty and the fill pointer takes over
        close_all(2);
        for (i = 0; i < 48; i = i + 1)
            queue_park(0, 9'd0);
        wait_idle(5000);
        queue_chain(0, 2);
        settle;
        n = confirmed;
        before_takes = takes_released;
        before_fill  = fill;
        for (i = 0; i < n + 16; i = i + 1)
            queue_park(1 + i % (CHAINS - 1), 9'd0);
        wait_idle(20000);
        if (confirmed != 0 || takes_released - before_takes != n || fill == before_fill)
            fail("released chain not emptied by the takes");
        $display("released chain: %0d slots taken back to back, then %0d from the fill pointer, %0d cycles in 8-cycle windows",
                 takes_released - before_takes, fill - before_fill, offer_windows);
        close_all(2);

        // --------------------------------------------------------------------
        // Random traffic over interleaved chains
        // --------------------------------------------------------------------

        pool_target          = 2;
        take_percent         = 70;
        park_gap             = 20;
        done_ready_percent   = 60;
        replay_ready_percent = 70;
        for (round = 0; round < ROUNDS; round = round + 1) begin
            // A low SLOT_LIMIT in the middle rounds keeps parks waiting for
            // slots that replays return
            if (round == ROUNDS / 2)
                write_register(SLOT_LIMIT, 20);
            if (round == ROUNDS / 2 + 2)
                write_register(SLOT_LIMIT, SLOTS);
            random_traffic(300, 4 + pick(12));
            if (round % 2 == 1) begin
                read_register(SLOTS_IN_USE);
                read_register(SLOTS_HIGH_WATER);
                read_register(FILL_POINTER);
            end
        end
        close_all(1);
        $display("random: %0d parks, %0d packets replayed, %0d replays, %0d releases, fill %0d",
                 parks_ok, packets_seen, replays_done, releases_done, fill);

        // --------------------------------------------------------------------
        // SRAM-domain resets in mid-parking, replays waiting
        // --------------------------------------------------------------------

        park_gap = 0;
        for (round = 0; round < 4; round = round + 1) begin
            park_chain(0, 6);
            park_chain(1, 6);
            park_chain(CHAINS - 1, 3);
            wait_idle(5000);
            queue_chain(0, 1);
            queue_chain(1, 1);
            for (c = 2; c < CHAINS - 1; c = c + 1)
                park_chain(c, 2 + pick(4));
            while (chain_queue_head != chain_queue_tail)
                wait_core(1);
            wait_core(pick(40));
            hold = round == 3 ? 400 : 32 + pick(100);
            sram_reset(hold);
            random_traffic(60, 10);
            close_all(round % 2 == 0 ? 1 : 2);
        end
        $display("sram reset: %0d parks lost, %0d skipped in replays, %0d packets replayed",
                 parks_lost, seen_skipped, packets_seen);
        $display("sram reset: %0d resets met a replay, %0d replays requested as the reset ended",
                 replays_across_reset, replays_after_reset);
        $display("sram reset: %0d replay reads interrupted", reads_interrupted);
        if (parks_lost == 0 || replays_across_reset == 0 || replays_after_reset < 4 || reads_interrupted == 0)
            fail("SRAM resets did not meet parks and replays");

        // --------------------------------------------------------------------
        // Every slot in use: no offer until a chain is released
        // --------------------------------------------------------------------

        // Small configurations only, since the chains hold at most
        // CHAINS x (MAX_CHAIN - 1) slots
        if (SLOTS <= CHAINS * (MAX_CHAIN - 1)) begin
            pool_target  = 2;
            take_percent = 100;
            n = SLOTS - live + pool_count;
            for (i = 0; i < n; i = i + 1)
                queue_park(i % CHAINS, pick(3) == 0 ? 9'd256 : 9'd0);
            wait_idle(100000);
            for (i = 0; i < 50; i = i + 1) begin
                @(posedge core_clock);
                if (free_slot_valid && live >= SLOTS)
                    fail("slot offered with every slot in use");
            end
            read_register(FILL_POINTER);
            $display("full: %0d slots live, fill pointer %0d", live, fill);

            // One chain released and taken again with the fill pointer at
            // the end, so that only the released chain holds free slots
            queue_chain(0, 2);
            settle;
            n = confirmed + pool_count;
            for (i = 0; i < n; i = i + 1)
                queue_park(0, 9'd0);
            wait_idle(100000);
            if (confirmed != 0 || fill != SLOTS)
                fail("released chain not emptied with the fill pointer at the end");
            $display("full: %0d released slots taken again, fill pointer %0d", n, fill);
            close_all(2);
        end

        // --------------------------------------------------------------------
        // End
        // --------------------------------------------------------------------

        pool_target = 0;
        wait_core(10);
        close_all(1);
        read_register(SLOTS_IN_USE);
        if (command_result != live)
            fail("slots left in use at the end");
        if (sram.errors != 0)
            errors = errors + sram.errors;

        // Every term of the free-slot flag exercised
        $display("slots_free: %0d cycles checked, %0d fixed by the model, %0d high (%0d with the fill pointer at the end)",
                 free_checked, free_exact, free_high, free_high_chain);
        $display("slots_free: low %0d cycles in SRAM reset, %0d at SLOT_LIMIT, %0d with no slot free",
                 free_low_reset, free_low_limit, free_low_empty);
        $display("slots_free: %0d disagreements, %0d cycles in 8-cycle windows of takes, longest without an offer %0d, %0d stalls",
                 free_errors, offer_windows, offer_gap_longest, offer_errors);
        if (free_high == 0 || free_low_reset == 0 || free_low_limit == 0 || offer_windows == 0 ||
            (SLOTS <= CHAINS * (MAX_CHAIN - 1) && (free_low_empty == 0 || free_high_chain == 0)))
            fail("slots_free check not exercised");
        $display("park_tb: %0d parks ok, %0d lost, %0d packets replayed, %0d replays, %0d releases",
                 parks_ok, parks_lost, packets_seen, replays_done, releases_done);
        $display("slots: fill pointer %0d, %0d taken from the fill pointer, %0d released slots taken",
                 fill, takes_new, takes_released);
        $display("sram: %0d writes, %0d reads, %0d turnaround cycles", sram.writes, sram.reads,
                 sram.turnarounds);
        if (errors == 0)
            $display("PASS park_tb");
        else
            $display("FAIL park_tb: %0d errors", errors);
        $finish;
    end

endmodule
