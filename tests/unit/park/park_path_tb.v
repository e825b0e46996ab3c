// ----------------------------------------------------------------------------
// park_path_tb.v  Slot data path testbench with the SRAM at the pins
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module park_path_tb;

    parameter SEED = 1;

    localparam CORE_HALF    = 6667;
    localparam SRAM_HALF    = 4167;
    localparam CAPTURE_SKEW = 6250;
    localparam INDICES      = 64;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg core_clock    = 1'b0;
    reg sram_clock    = 1'b0;
    reg capture_clock = 1'b0;
    reg core_reset    = 1'b0;
    reg sram_reset    = 1'b0;
    reg power_reset   = 1'b0;
    reg stop_request  = 1'b0;

    always #(CORE_HALF) core_clock = !core_clock;
    always #(SRAM_HALF) sram_clock = !sram_clock;
    always @(sram_clock) capture_clock <= #(CAPTURE_SKEW) sram_clock;

    // ========================================================================
    // Design
    // ========================================================================

    reg          park_valid = 1'b0;
    wire         park_ready;
    reg  [127:0] park_data;
    reg          park_last;
    reg  [13:0]  park_slot;
    reg  [13:0]  park_next_slot;
    wire         link_valid;
    wire [13:0]  link_slot;
    wire [13:0]  link_next;
    wire         written_valid;
    wire [13:0]  written_slot;
    wire [13:0]  written_next;
    wire         park_done_valid;
    reg          park_done_ready = 1'b0;
    wire [13:0]  park_done_slot;
    wire         park_done_ok;
    reg          read_valid = 1'b0;
    wire         read_ready;
    reg  [13:0]  read_slot;
    wire         return_valid;
    reg          return_ready = 1'b0;
    wire [13:0]  return_slot;
    wire         probe_ready;
    wire         probe_done;
    wire         probe_released;
    reg          table_busy = 1'b0;
    wire         replay_valid;
    reg          replay_ready = 1'b0;
    wire [127:0] replay_data;
    wire         replay_last;
    wire [13:0]  replay_slot;
    wire [5:0]   writes_in_flight;
    wire         frames_idle;
    wire         event_corrected;
    wire         event_uncorrectable;
    wire         sram_stopped;
    wire         sram_up;
    wire         sram_up_next;

    wire [19:0]  sram_addr;
    wire         sram_we_n;
    wire [71:0]  sram_dq_out;
    wire [8:0]   sram_dq_oe;
    wire [71:0]  sram_dq_in;
    wire [19:0]  pin_address;
    wire         pin_write_n;
    wire [71:0]  pin_dq;

    park_path dut (
        .core_clock          (core_clock),
        .core_reset          (core_reset),
        .sram_clock          (sram_clock),
        .sram_power_reset    (power_reset),
        .sram_reset          (sram_reset),
        .sram_stop_request   (stop_request),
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
        .probe_valid         (1'b0),
        .probe_ready         (probe_ready),
        .probe_slot          (14'd0),
        .probe_target        (18'd0),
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

    wire pin_clock;

    // Turnaround commands, which the parts count as writes of an undriven bus
    integer turnaround_commands = 0;

    integer words_seen          = 0;

    always @(posedge sram_clock) begin
        if (dut.controller.turnaround)
            turnaround_commands = turnaround_commands + 1;
        if (dut.controller.grant_write || dut.controller.grant_read)
            words_seen = words_seen + 1;
    end

`ifdef PARK_IO_RING
    // The ring's own SRAM cells and the top-level testbench's SRAM parts,
    // with an assumed 2 ns of pad and board delay on the forwarded clock
    wire        pin_clock_board;
    wire [31:0] low_writes, low_reads, low_unwritten, high_writes, high_reads, high_unwritten;

    assign #2000 pin_clock_board = pin_clock;

    io_sram ring (
        .bus_clk     (sram_clock),
        .capture_clk (capture_clock),
        .pin_clk     (pin_clock),
        .pin_addr    (pin_address),
        .pin_we_n    (pin_write_n),
        .pin_dq      (pin_dq),
        .addr        (sram_addr),
        .we_n        (sram_we_n),
        .dq_out      (sram_dq_out),
        .dq_oe       (sram_dq_oe),
        .dq_in       (sram_dq_in)
    );

    sram_nobl sram_low (
        .clk             (pin_clock_board),
        .address         (pin_address),
        .we_n            (pin_write_n),
        .dq              (pin_dq[35:0]),
        .writes          (low_writes),
        .reads           (low_reads),
        .unwritten_reads (low_unwritten)
    );

    sram_nobl sram_high (
        .clk             (pin_clock_board),
        .address         (pin_address),
        .we_n            (pin_write_n),
        .dq              (pin_dq[71:36]),
        .writes          (high_writes),
        .reads           (high_reads),
        .unwritten_reads (high_unwritten)
    );

    wire [31:0] sram_writes = low_writes - turnaround_commands;
    wire [31:0] sram_reads  = low_reads;
    wire        sram_driving = 1'b0;
    wire [8:0]  ring_enable  = {8'd0, !(&ring.dq_tristate)};
    integer     sram_errors  = 0;

    task flip_bit(input [19:0] word_address, input integer bit_index);
        if (bit_index < 36)
            sram_low.memory[word_address][bit_index] = !sram_low.memory[word_address][bit_index];
        else
            sram_high.memory[word_address][bit_index - 36] = !sram_high.memory[word_address][bit_index - 36];
    endtask
`else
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

    wire [31:0] sram_writes  = sram.writes;
    wire [31:0] sram_reads   = sram.reads;
    wire        sram_driving = sram.drive_enable;
    wire [8:0]  ring_enable  = ring.enable_register;
    wire [31:0] sram_errors  = sram.errors;

    task flip_bit(input [19:0] word_address, input integer bit_index);
        sram.flip_bit(word_address, bit_index);
    endtask
`endif

    // ========================================================================
    // Packet contents
    // ========================================================================

    integer errors = 0;
    integer random_state = SEED;

    function [31:0] mix(input [31:0] a, input [31:0] b);
        reg [31:0] x;
        begin
            x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77;
            x = x ^ (x >> 15);
            x = x * 32'h2C1B3C6D;
            mix = x ^ (x >> 13);
        end
    endfunction

    function [13:0] slot_of(input integer index);
        slot_of = (index * 4421 + 77) % 16384;
    endfunction

    // Payload bytes past the length are the fabric's zero pad
    function [127:0] flit_value(input integer index, input integer version, input integer flit,
                                input [8:0] length);
        reg [31:0]  key;
        reg [127:0] value;
        integer     b;
        begin
            key = mix(index, version);
            if (flit == 0)
                value = {index[12:0], version[4:0], 6'd1, 7'd2, 3'd5, length, key[15:0], 69'd0};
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

    // ========================================================================
    // Scoreboard
    // ========================================================================

    // state: 0 free, 1 parking, 2 stored, 3 reading, 4 lost
    integer   state   [0:INDICES-1];
    integer   version [0:INDICES-1];
    reg [8:0] length  [0:INDICES-1];
    reg       bad     [0:INDICES-1];

    integer park_order   [0:1023];
    integer park_sent    = 0;
    integer park_checked = 0;
    integer read_order   [0:1023];
    integer read_sent    = 0;
    integer replay_next  = 0;
    integer return_next  = 0;

    integer parks_ok      = 0;
    integer parks_lost    = 0;
    integer packets_seen  = 0;
    integer corrected     = 0;
    integer uncorrectable = 0;

    // ------------------------------------------------------------------------
    // Park driver
    // ------------------------------------------------------------------------

    integer park_queue [0:1023];
    integer park_queue_head = 0;
    integer park_queue_tail = 0;
    integer park_index      = -1;
    integer park_flit       = 0;
    integer park_gap        = 0;

    always @(posedge core_clock) begin
        if (park_valid && park_ready) begin
            park_flit = park_flit + 1;
            park_valid <= 1'b0;
            if (park_last)
                park_index = -1;
        end
        if (park_index < 0 && park_queue_head != park_queue_tail) begin
            park_index = park_queue[park_queue_head % 1024];
            park_queue_head = park_queue_head + 1;
            park_flit = 0;
            park_order[park_sent % 1024] = park_index;
            park_sent = park_sent + 1;
        end
        if (park_index >= 0 && !(park_valid && !park_ready)) begin
            if (($random(random_state) & 7) < park_gap)
                park_valid <= 1'b0;
            else begin
                park_valid <= 1'b1;
                park_data  <= flit_value(park_index, version[park_index], park_flit, length[park_index]);
                park_last  <= park_flit == flits_of(length[park_index]) - 1;
                park_slot  <= park_flit == 0 ? slot_of(park_index) : 14'bx;
                park_next_slot <= park_flit == 0 ? slot_of(park_index) ^ 14'h2A5 : 14'bx;
            end
        end
    end

    task queue_park(input integer index, input [8:0] payload_length);
        begin
            state[index]   = 1;
            version[index] = version[index] + 1;
            length[index]  = payload_length;
            bad[index]     = 1'b0;
            park_queue[park_queue_tail % 1024] = index;
            park_queue_tail = park_queue_tail + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Park done
    // ------------------------------------------------------------------------

    integer done_ready_percent = 100;

    always @(posedge core_clock) begin
        if (park_done_valid && park_done_ready) begin
            if (park_checked >= park_sent) begin
                $display("%t park done without a park", $time);
                errors = errors + 1;
            end else if (park_done_slot !== slot_of(park_order[park_checked % 1024])) begin
                $display("%t park done slot %0d, expected %0d", $time, park_done_slot,
                         slot_of(park_order[park_checked % 1024]));
                errors = errors + 1;
            end else if (park_done_ok) begin
                state[park_order[park_checked % 1024]] = 2;
                parks_ok = parks_ok + 1;
            end else begin
                state[park_order[park_checked % 1024]] = 4;
                parks_lost = parks_lost + 1;
            end
            park_checked = park_checked + 1;
        end
        park_done_ready <= ($random(random_state) % 100 + 100) % 100 < done_ready_percent;
    end

    // ------------------------------------------------------------------------
    // Read driver
    // ------------------------------------------------------------------------

    integer read_queue [0:1023];
    integer read_queue_head = 0;
    integer read_queue_tail = 0;

    always @(posedge core_clock) begin
        if (read_valid && read_ready) begin
            read_order[read_sent % 1024] = read_queue[read_queue_head % 1024];
            read_sent = read_sent + 1;
            read_queue_head = read_queue_head + 1;
        end
        if (read_queue_head != read_queue_tail) begin
            read_valid <= 1'b1;
            read_slot  <= slot_of(read_queue[read_queue_head % 1024]);
        end else
            read_valid <= 1'b0;
    end

    task queue_read(input integer index);
        begin
            state[index] = 3;
            read_queue[read_queue_tail % 1024] = index;
            read_queue_tail = read_queue_tail + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Replay and return monitors
    // ------------------------------------------------------------------------

    integer replay_ready_percent = 100;
    integer replay_index = -1;
    integer replay_flit  = 0;

    always @(posedge core_clock) begin
        if (replay_valid && replay_ready) begin
            if (replay_index < 0) begin
                while (replay_next < read_sent && bad[read_order[replay_next % 1024]])
                    replay_next = replay_next + 1;
                if (replay_next >= read_sent) begin
                    $display("%t replay packet without a read", $time);
                    errors = errors + 1;
                end
                replay_index = read_order[replay_next % 1024];
                replay_next = replay_next + 1;
                replay_flit = 0;
            end
            if (replay_slot !== slot_of(replay_index)) begin
                $display("%t replay slot %0d, expected %0d", $time, replay_slot, slot_of(replay_index));
                errors = errors + 1;
            end
            if (replay_data !== flit_value(replay_index, version[replay_index], replay_flit, length[replay_index])) begin
                $display("%t replay index %0d flit %0d data %h, expected %h", $time, replay_index, replay_flit,
                         replay_data, flit_value(replay_index, version[replay_index], replay_flit, length[replay_index]));
                errors = errors + 1;
            end
            if (replay_last !== (replay_flit == flits_of(length[replay_index]) - 1)) begin
                $display("%t replay index %0d flit %0d last %b", $time, replay_index, replay_flit, replay_last);
                errors = errors + 1;
            end
            replay_flit = replay_flit + 1;
            if (replay_last) begin
                state[replay_index] = 0;
                replay_index = -1;
                packets_seen = packets_seen + 1;
            end
        end
        replay_ready <= ($random(random_state) % 100 + 100) % 100 < replay_ready_percent;
    end

    always @(posedge core_clock) begin
        if (return_valid && return_ready) begin
            if (return_next >= read_sent || return_slot !== slot_of(read_order[return_next % 1024])) begin
                $display("%t return slot %0d out of order", $time, return_slot);
                errors = errors + 1;
            end else if (bad[read_order[return_next % 1024]])
                state[read_order[return_next % 1024]] = 0;
            return_next = return_next + 1;
        end
        return_ready <= ($random(random_state) & 3) != 0;
        table_busy   <= ($random(random_state) & 7) == 0;
        if (event_corrected)     corrected = corrected + 1;
        if (event_uncorrectable) uncorrectable = uncorrectable + 1;
    end

    // ------------------------------------------------------------------------
    // Chain links, one per park, from its first flit
    // ------------------------------------------------------------------------

    // A link is always taken. A written bit is set as its park done loads,
    // never in a cycle with a link or a released slot, and the park done
    // shows it next with the next slot of its link.
    integer links_seen   = 0;
    integer written_seen = 0;
    reg        written_due  = 1'b0;
    reg [13:0] written_due_slot;

    always @(posedge core_clock) begin
        if (link_valid) begin
            if (links_seen >= park_sent || link_slot !== slot_of(park_order[links_seen % 1024]) ||
                link_next !== (slot_of(park_order[links_seen % 1024]) ^ 14'h2A5)) begin
                $display("%t link %0d -> %0d unexpected", $time, link_slot, link_next);
                errors = errors + 1;
            end
            links_seen = links_seen + 1;
        end
        if (written_valid && (link_valid || table_busy)) begin
            $display("%t written bit with a link or a released slot in one cycle", $time);
            errors = errors + 1;
        end
        if (written_due && !(park_done_valid && park_done_ok && park_done_slot === written_due_slot)) begin
            $display("%t written bit of slot %0d without its park done", $time, written_due_slot);
            errors = errors + 1;
        end
        if (written_valid && written_next !== (written_slot ^ 14'h2A5)) begin
            $display("%t written bit of slot %0d with next %0d", $time, written_slot, written_next);
            errors = errors + 1;
        end
        if (written_valid)
            written_seen = written_seen + 1;
        written_due      <= written_valid;
        written_due_slot <= written_slot;
    end

    // park_ready is registered from the stage's next state, and a flit is
    // accepted only when the stage is free or moves on in the same cycle
    always @(posedge core_clock)
        if (park_ready && dut.writer.stage_valid && !dut.writer.stage_move) begin
            $display("%t park_ready with the stage held", $time);
            errors = errors + 1;
        end

    // ------------------------------------------------------------------------
    // Pin checks
    // ------------------------------------------------------------------------

    // Both sides driving DQ, or a write command while the stop is in effect
    reg stop_seen = 1'b0;

    always @(pin_dq or sram_driving or ring_enable)
        if (sram_driving && ring_enable != 9'd0) begin
            $display("%t DQ driven by both sides", $time);
            errors = errors + 1;
        end

    always @(posedge sram_clock) begin
        if (sram_stopped)
            stop_seen <= 1'b1;
        if (!stop_request)
            stop_seen <= 1'b0;
        if (stop_seen && (pin_write_n !== 1'b1 || ring_enable !== 9'd0)) begin
            $display("%t SRAM pins not stopped", $time);
            errors = errors + 1;
        end
    end

    // SRAM controls known from the first cycle of the power-up reset, at
    // the controller and at the pins
    reg power_reset_seen = 1'b0;
    reg pins_loaded      = 1'b0;

    always @(posedge sram_clock) begin
        if (power_reset)
            power_reset_seen <= 1'b1;
        pins_loaded <= power_reset_seen;
        if (power_reset_seen && (^sram_addr === 1'bx || sram_we_n === 1'bx || ^sram_dq_oe === 1'bx)) begin
            $display("%t SRAM control output unknown after the power-up reset", $time);
            errors = errors + 1;
        end
        if (pins_loaded && (^pin_address === 1'bx || pin_write_n === 1'bx)) begin
            $display("%t SRAM address or WE_N pin unknown after the power-up reset", $time);
            errors = errors + 1;
        end
    end

    // Bus cycles left idle while a write or a needed read waits, other than
    // turnarounds and the cycle in which a read command starts
    integer bus_gaps        = 0;
    integer bus_words       = 0;
    integer bus_turnarounds = 0;

    always @(posedge sram_clock)
        if (dut.controller.issue_allowed) begin
            if ((dut.controller.write_valid || dut.controller.read_certain) &&
                !dut.controller.grant_write && !dut.controller.grant_read && !dut.controller.turnaround &&
                !dut.controller.command_pop)
                bus_gaps = bus_gaps + 1;
            if (dut.controller.grant_write || dut.controller.grant_read)
                bus_words = bus_words + 1;
            if (dut.controller.turnaround)
                bus_turnarounds = bus_turnarounds + 1;
        end

    // No push into the crossing while the SRAM domain is stopped or in
    // reset, and the status FIFO is never full when pushed
    always @(posedge core_clock)
        if (((dut.write_fifo_valid && dut.write_fifo_ready) || (dut.command_valid && dut.command_ready)) &&
            (sram_reset || sram_stopped || !sram_up)) begin
            $display("%t push into the crossing while the SRAM domain is down", $time);
            errors = errors + 1;
        end

    always @(posedge sram_clock)
        if (dut.status_push && !dut.status_fifo.write_ready) begin
            $display("%t status pushed into a full FIFO", $time);
            errors = errors + 1;
        end

    // Replay reads outstanding when the SRAM domain goes down
    integer reads_interrupted = 0;
    reg     sram_was_up       = 1'b0;

    always @(posedge core_clock) begin
        sram_was_up <= sram_up;
        if (sram_was_up && !sram_up && dut.replayer.issued != dut.replayer.statused)
            reads_interrupted = reads_interrupted + 1;
    end

    always @(posedge core_clock)
        if (errors + sram_errors > 20) begin
            $display("FAIL park_path_tb: stopped after %0d errors", errors + sram_errors);
            $finish;
        end

    // ========================================================================
    // Sequences
    // ========================================================================

    integer i;
    integer k;
    integer lost_at_reset;
    integer first_park = 0;
    integer first_read = 0;

    task wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clock);
    endtask

    task wait_quiet;
        integer guard;
        begin
            guard = 0;
            while ((park_checked != park_sent || park_queue_head != park_queue_tail || park_index >= 0 ||
                    read_queue_head != read_queue_tail || replay_next < read_sent ||
                    return_next != read_sent || !frames_idle || replay_index >= 0) && guard < 20000) begin
                @(posedge core_clock);
                guard = guard + 1;
                if (replay_index < 0)
                    while (replay_next < return_next && bad[read_order[replay_next % 1024]])
                        replay_next = replay_next + 1;
            end
            if (guard >= 20000) begin
                $display("%t time-out: parks %0d/%0d reads %0d replays %0d returns %0d", $time,
                         park_checked, park_sent, read_sent, replay_next, return_next);
                errors = errors + 1;
            end
        end
    endtask

    function [8:0] random_length(input integer dummy);
        integer r;
        begin
            r = ($random(random_state) % 8 + 8) % 8;
            if (r < 3)
                random_length = 256;
            else if (r == 3)
                random_length = (($random(random_state) % 16) + 16) % 16 + 1;
            else
                random_length = (($random(random_state) % 256) + 256) % 256 + 1;
        end
    endfunction

    task check_events(input integer expected_corrected, input integer expected_uncorrectable);
        begin
            if (corrected != expected_corrected || uncorrectable != expected_uncorrectable) begin
                $display("%t ECC events %0d corrected %0d uncorrectable, expected %0d and %0d", $time,
                         corrected, uncorrectable, expected_corrected, expected_uncorrectable);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        #1;
        core_reset  = 1'b1;
        sram_reset  = 1'b1;
        power_reset = 1'b1;
        for (i = 0; i < INDICES; i = i + 1) begin
            state[i]   = 0;
            version[i] = 0;
            length[i]  = 0;
            bad[i]     = 1'b0;
        end
        wait_core(5);
        core_reset = 1'b0;
        repeat (3) @(posedge sram_clock);
        #1 sram_reset = 1'b0;
        power_reset = 1'b0;
        wait_core(20);
        if (!sram_up) begin
            $display("%t crossing not up after reset", $time);
            errors = errors + 1;
        end

        // Park and read back, every length class
        for (i = 0; i < 32; i = i + 1)
            queue_park(i, i == 0 ? 9'd0 : i == 1 ? 9'd1 : i == 2 ? 9'd16 : i == 3 ? 9'd17 : random_length(0));
        wait_quiet;
        for (i = 0; i < 32; i = i + 1)
            if (state[i] != 2) begin
                $display("index %0d not stored", i);
                errors = errors + 1;
            end
        k = 0;
        for (i = 0; i < 32; i = i + 1)
            k = k + 2 + (length[i] + 7) / 8;
        if (sram_writes != k) begin
            $display("%0d SRAM writes for 32 parks, expected 2 + ceil(P / 8) each, %0d", sram_writes, k);
            errors = errors + 1;
        end
        for (i = 0; i < 32; i = i + 1)
            queue_read(i);
        wait_quiet;
        $display("basic: %0d parks, %0d packets replayed, %0d words written", parks_ok, packets_seen, k);

        // Parks and reads at once, with stalls
        replay_ready_percent = 60;
        done_ready_percent   = 50;
        park_gap             = 2;
        for (k = 0; k < 6; k = k + 1) begin
            for (i = 0; i < INDICES; i = i + 1)
                if (state[i] == 0 && ($random(random_state) & 1))
                    queue_park(i, random_length(0));
            wait_core(40);
            for (i = 0; i < INDICES; i = i + 1)
                if (state[i] == 2 && ($random(random_state) & 1))
                    queue_read(i);
            wait_core(200);
        end
        wait_quiet;
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 2)
                queue_read(i);
        wait_quiet;
        $display("mixed: %0d parks, %0d packets replayed", parks_ok, packets_seen);

        // Parks and replays at once with flits back to back: the bus changes
        // direction between packets only, so each park costs at most two
        // turnaround cycles
        replay_ready_percent = 100;
        done_ready_percent   = 100;
        park_gap             = 0;
        for (i = 0; i < INDICES / 2; i = i + 1)
            queue_park(i, random_length(0));
        wait_quiet;
        first_park = turnaround_commands;
        first_read = words_seen;
        for (i = 0; i < INDICES / 2; i = i + 1) begin
            queue_read(i);
            queue_park(i + INDICES / 2, random_length(0));
        end
        wait_quiet;
        k = turnaround_commands - first_park;
        $display("grouping: %0d turnarounds for %0d parks and %0d replays, %0d words", k, INDICES / 2,
                 INDICES / 2, words_seen - first_read);
        if (k > INDICES || k < 2) begin
            $display("turnarounds outside 2 to two per park");
            errors = errors + 1;
        end
        for (i = INDICES / 2; i < INDICES; i = i + 1)
            queue_read(i);
        wait_quiet;

        // Single-bit errors in the length field, the payload and every bit
        // position of a word, and a double-bit error
        replay_ready_percent = 100;
        done_ready_percent   = 100;
        park_gap             = 0;
        queue_park(0, 9'd200);
        queue_park(1, 9'd64);
        queue_park(2, 9'd40);
        queue_park(3, 9'd256);
        queue_park(4, 9'd256);
        queue_park(5, 9'd256);
        wait_quiet;
        for (k = 0; k < 72; k = k + 1)
            flip_bit(slot_of(3 + k / 34) * 64 + k % 34, k);
        flip_bit({slot_of(0), 6'd0}, 24);
        flip_bit({slot_of(0), 6'd9}, 70);
        flip_bit({slot_of(1), 6'd3}, 5);
        flip_bit({slot_of(2), 6'd5}, 7);
        flip_bit({slot_of(2), 6'd5}, 40);
        bad[2] = 1'b1;
        corrected     = 0;
        uncorrectable = 0;
        for (i = 0; i < 6; i = i + 1)
            queue_read(i);
        wait_quiet;
        check_events(75, 1);
        if (state[2] != 0) begin
            $display("bad packet's slot not returned");
            errors = errors + 1;
        end
        $display("ecc: %0d corrected, %0d uncorrectable", corrected, uncorrectable);

        // SRAM-domain reset in mid-parking, with a replay under way
        park_gap             = 1;
        replay_ready_percent = 50;
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 0 && i >= 32)
                queue_park(i, random_length(0));
        wait_quiet;
        for (i = 0; i < 24; i = i + 1)
            if (state[i] == 0)
                queue_park(i, 9'd256);
        for (i = 32; i < 48; i = i + 1)
            if (state[i] == 2)
                queue_read(i);
        wait_core(30);
        stop_request = 1'b1;
        wait (sram_stopped);
        repeat (2) @(posedge sram_clock);
        #1 sram_reset = 1'b1;
        stop_request = 1'b0;
        wait_core(4);
        if (sram_up) begin
            $display("%t crossing still up in SRAM reset", $time);
            errors = errors + 1;
        end
        wait_core(20);
        @(posedge sram_clock);
        #1 sram_reset = 1'b0;
        lost_at_reset = parks_lost;

        // A park and a replay read in the first core cycle after the reset
        @(posedge core_clock);
        k = 0;
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 0 && k == 0) begin
                queue_park(i, 9'd100);
                first_park = i;
                k = 1;
            end
        k = 0;
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 2 && k == 0) begin
                queue_read(i);
                first_read = i;
                k = 1;
            end
        wait_quiet;
        $display("first cycle after the SRAM reset: park %0s, replay %0s",
                 state[first_park] == 4 ? "lost" : state[first_park] == 2 ? "ok" : "missing",
                 state[first_read] == 0 ? "ok" : "missing");
        if ((state[first_park] != 4 && state[first_park] != 2) || state[first_read] != 0)
            errors = errors + 1;
        $display("sram reset: %0d parks lost, %0d ok so far", parks_lost, parks_ok);
        if (parks_lost == 0 || reads_interrupted == 0) begin
            $display("SRAM reset met %0d parks and %0d reads in flight, expected both", parks_lost,
                     reads_interrupted);
            errors = errors + 1;
        end
        for (i = 0; i < INDICES; i = i + 1) begin
            if (state[i] == 2)
                queue_read(i);
            if (state[i] == 4)
                state[i] = 0;
        end
        wait_quiet;

        // Park again after the reset, first cycle out of it included
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 0)
                queue_park(i, random_length(0));
        wait_quiet;
        for (i = 0; i < INDICES; i = i + 1)
            if (state[i] == 2)
                queue_read(i);
        wait_quiet;

        if (sram_errors != 0)
            errors = errors + sram_errors;
        if (bus_gaps != 0) begin
            $display("%0d idle bus cycles with work waiting", bus_gaps);
            errors = errors + 1;
        end
        if (links_seen != park_sent) begin
            $display("%0d links for %0d parks", links_seen, park_sent);
            errors = errors + 1;
        end
        if (written_seen != parks_ok) begin
            $display("%0d written bits for %0d parks done", written_seen, parks_ok);
            errors = errors + 1;
        end
        $display("park_path_tb: %0d parks ok, %0d lost, %0d packets replayed, sram %0d writes %0d reads",
                 parks_ok, parks_lost, packets_seen, sram_writes, sram_reads);
        $display("bus: %0d words issued, %0d turnarounds, %0d idle cycles with work waiting", bus_words,
                 bus_turnarounds, bus_gaps);
        if (errors == 0)
            $display("PASS park_path_tb");
        else
            $display("FAIL park_path_tb: %0d errors", errors);
        $finish;
    end

endmodule
