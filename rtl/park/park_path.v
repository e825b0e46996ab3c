// ----------------------------------------------------------------------------
// park_path.v  Slot data path between core_clk and sram_clk
// ----------------------------------------------------------------------------

module park_path #(
    parameter READ_LATENCY = 6
) (
    input  wire         core_clock,
    input  wire         core_reset,
    input  wire         sram_clock,
    input  wire         sram_power_reset,
    input  wire         sram_reset,

    input  wire         sram_stop_request,
    output wire         sram_stopped,
    output reg          sram_up,
    output wire         sram_up_next,

    input  wire         park_valid,
    output wire         park_ready,
    input  wire [127:0] park_data,
    input  wire         park_last,
    input  wire [13:0]  park_slot,
    input  wire [13:0]  park_next_slot,

    output wire         link_valid,
    output wire [13:0]  link_slot,
    output wire [13:0]  link_next,

    output wire         written_valid,
    output wire [13:0]  written_slot,
    output wire [13:0]  written_next,
    input  wire         table_busy,

    output wire         park_done_valid,
    input  wire         park_done_ready,
    output wire [13:0]  park_done_slot,
    output wire         park_done_ok,

    input  wire         read_valid,
    output wire         read_ready,
    input  wire [13:0]  read_slot,

    input  wire         probe_valid,
    output wire         probe_ready,
    input  wire [13:0]  probe_slot,
    input  wire [17:0]  probe_target,
    output wire         probe_done,
    output wire         probe_released,

    output wire         return_valid,
    input  wire         return_ready,
    output wire [13:0]  return_slot,

    output wire         replay_valid,
    input  wire         replay_ready,
    output wire [127:0] replay_data,
    output wire         replay_last,
    output wire [13:0]  replay_slot,

    output wire [5:0]   writes_in_flight,
    output wire         frames_idle,
    output wire         event_corrected,
    output wire         event_uncorrectable,

    output wire [19:0]  sram_addr,
    output wire         sram_we_n,
    output wire [71:0]  sram_dq_out,
    output wire [8:0]   sram_dq_oe,
    input  wire [71:0]  sram_dq_in
);

    // ========================================================================
    // Crossing handshake, core half
    // ========================================================================

    // The core halves of the crossings are held cleared from the time the
    // SRAM side is seen down until that side reports it has cleared its own
    // halves while this side was held. The core side is up exactly while it
    // is not held.
    wire sram_down;
    wire sram_cleared;
    wire down_synced;
    wire cleared_synced;
    reg  held;

    park_sync #(.WIDTH(1), .RESET_VALUE(1)) down_sync (
        .clock    (core_clock),
        .reset    (core_reset),
        .clear    (1'b0),
        .data_in  (sram_down),
        .data_out (down_synced)
    );

    park_sync #(.WIDTH(1), .RESET_VALUE(0)) cleared_sync (
        .clock    (core_clock),
        .reset    (core_reset),
        .clear    (1'b0),
        .data_in  (sram_cleared),
        .data_out (cleared_synced)
    );

    wire held_next = held ? !(cleared_synced && !down_synced) : down_synced;

    assign sram_up_next = !held_next;

    // The output and its copies for the writer and the replayer are kept
    // apart
    (* keep = "true" *) reg write_up;
    (* keep = "true" *) reg replay_up;

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            held <= 1'b1;
        else
            held <= held_next;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            sram_up <= 1'b0;
        else
            sram_up <= sram_up_next;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            write_up <= 1'b0;
        else
            write_up <= sram_up_next;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            replay_up <= 1'b0;
        else
            replay_up <= sram_up_next;

    // Nothing is pushed towards the SRAM side once its stop is requested,
    // so no push can meet the domain reset that follows. Pushes stop one
    // cycle after the synchronizer, because the writer registers park_ready
    // from it, and so also restart one cycle later. sram_up falls in that
    // same cycle when the stop ends with the domain reset.
    wire stopping;
    reg  stopping_late;

    park_sync #(.WIDTH(1), .RESET_VALUE(0)) stop_sync (
        .clock    (core_clock),
        .reset    (core_reset),
        .clear    (1'b0),
        .data_in  (sram_stop_request),
        .data_out (stopping)
    );

    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            stopping_late <= 1'b0;
        else
            stopping_late <= stopping;

    // Copies of core_reset for the writer's stage, its pending queue and the
    // replayer, asserted with it and released a cycle later
    (* keep = "true" *) reg write_reset;
    (* keep = "true" *) reg queue_reset;
    (* keep = "true" *) reg replay_reset;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            write_reset <= 1'b1;
        else
            write_reset <= 1'b0;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            queue_reset <= 1'b1;
        else
            queue_reset <= 1'b0;

    (* keep = "true" *)
    always @(posedge core_clock or posedge core_reset)
        if (core_reset)
            replay_reset <= 1'b1;
        else
            replay_reset <= 1'b0;

    // ========================================================================
    // Crossings
    // ========================================================================

    // Each half of a crossing is reset at once with either domain, and
    // released on its own clock. The handshake above clears the halves only
    // after two synchronizer stages, and until then a far pointer that jumps
    // to zero would be read as entries or completions that never happened.
    wire core_crossing_reset;
    wire sram_crossing_reset;

    sync_reset core_crossing_reset_sync (
        .clk       (core_clock),
        .reset_in  (core_reset || sram_reset),
        .reset_out (core_crossing_reset)
    );

    sync_reset sram_crossing_reset_sync (
        .clk       (sram_clock),
        .reset_in  (sram_reset || core_reset),
        .reset_out (sram_crossing_reset)
    );

    wire         write_fifo_valid;
    wire [164:0] write_fifo_entry;
    wire         write_fifo_ready;
    wire         write_fifo_ready_next;
    wire         write_pop_valid;
    wire [164:0] write_pop_entry;
    wire         write_pop;

    wire         command_valid;
    wire [16:0]  command_entry;
    wire         command_ready;
    wire         command_pop_valid;
    wire [16:0]  command_pop_entry;
    wire         command_pop;

    wire         status_push;
    wire [11:0]  status_entry;
    wire         status_valid;
    wire [11:0]  status_pop_entry;
    wire         status_pop;

    wire [5:0]   completion_gray;

    wire [1:0]   write_pop_ahead;

    // The last and single bits of the head entry come from a register
    park_async_fifo #(.WIDTH(165), .ADDRESS_WIDTH(4), .AHEAD_LOW(144), .AHEAD_WIDTH(2)) write_fifo (
        .write_clock      (core_clock),
        .write_reset      (core_crossing_reset),
        .write_clear      (held),
        .write_valid      (write_fifo_valid),
        .write_data       (write_fifo_entry),
        .write_ready      (write_fifo_ready),
        .write_ready_next (write_fifo_ready_next),
        .read_clock       (sram_clock),
        .read_reset       (sram_crossing_reset),
        .read_clear       (sram_down),
        .read_valid       (write_pop_valid),
        .read_data        (write_pop_entry),
        .read_ahead       (write_pop_ahead),
        .read_ready       (write_pop)
    );

    park_async_fifo #(.WIDTH(17), .ADDRESS_WIDTH(3)) command_fifo (
        .write_clock      (core_clock),
        .write_reset      (core_crossing_reset),
        .write_clear      (held),
        .write_valid      (command_valid),
        .write_data       (command_entry),
        .write_ready      (command_ready),
        .write_ready_next (),
        .read_clock       (sram_clock),
        .read_reset       (sram_crossing_reset),
        .read_clear       (sram_down),
        .read_valid       (command_pop_valid),
        .read_data        (command_pop_entry),
        .read_ahead       (),
        .read_ready       (command_pop)
    );

    // Never full: at most four read commands are outstanding.
    park_async_fifo #(.WIDTH(12), .ADDRESS_WIDTH(3)) status_fifo (
        .write_clock      (sram_clock),
        .write_reset      (sram_crossing_reset),
        .write_clear      (sram_down),
        .write_valid      (status_push),
        .write_data       (status_entry),
        .write_ready      (),
        .write_ready_next (),
        .read_clock       (core_clock),
        .read_reset       (core_crossing_reset),
        .read_clear       (held),
        .read_valid       (status_valid),
        .read_data        (status_pop_entry),
        .read_ahead       (),
        .read_ready       (status_pop)
    );

    // ------------------------------------------------------------------------
    // Frame RAM
    // ------------------------------------------------------------------------

    wire         frame_write;
    wire [6:0]   frame_write_address;
    wire [127:0] frame_write_data;
    wire [6:0]   frame_read_address;
    reg  [127:0] frame_read_data;

    reg [127:0] frame_memory [0:127];

    always @(posedge sram_clock)
        if (frame_write)
            frame_memory[frame_write_address] <= frame_write_data;

    // Read in every cycle, so the EBR's enable is no logic. The replayer
    // takes the data only in the cycle after a fetch.
    always @(posedge core_clock)
        frame_read_data <= frame_memory[frame_read_address];

    // ========================================================================
    // Core side
    // ========================================================================

    park_write writer (
        .clock            (core_clock),
        .reset            (write_reset),
        .queue_reset      (queue_reset),
        .crossing_reset   (core_crossing_reset),
        .sram_up          (write_up),
        .sram_up_next     (sram_up_next),
        .stopping         (stopping),
        .stopping_late    (stopping_late),
        .crossing_clear   (held),
        .table_busy       (table_busy),
        .park_valid       (park_valid),
        .park_ready       (park_ready),
        .park_data        (park_data),
        .park_last        (park_last),
        .park_slot        (park_slot),
        .park_next_slot   (park_next_slot),
        .link_valid       (link_valid),
        .link_slot        (link_slot),
        .link_next        (link_next),
        .written_valid    (written_valid),
        .written_slot     (written_slot),
        .written_next     (written_next),
        .fifo_valid       (write_fifo_valid),
        .fifo_entry       (write_fifo_entry),
        .fifo_ready       (write_fifo_ready),
        .fifo_ready_next  (write_fifo_ready_next),
        .completion_gray  (completion_gray),
        .park_done_valid  (park_done_valid),
        .park_done_ready  (park_done_ready),
        .park_done_slot   (park_done_slot),
        .park_done_ok     (park_done_ok),
        .writes_in_flight (writes_in_flight)
    );

    park_replay replayer (
        .clock               (core_clock),
        .reset               (replay_reset),
        .sram_up             (replay_up),
        .stopping            (stopping_late),
        .read_valid          (read_valid),
        .read_ready          (read_ready),
        .read_slot           (read_slot),
        .probe_valid         (probe_valid),
        .probe_ready         (probe_ready),
        .probe_slot          (probe_slot),
        .probe_target        (probe_target),
        .probe_done          (probe_done),
        .probe_released      (probe_released),
        .command_valid       (command_valid),
        .command_entry       (command_entry),
        .command_ready       (command_ready),
        .status_valid        (status_valid),
        .status_entry        (status_pop_entry),
        .status_pop          (status_pop),
        .frame_address       (frame_read_address),
        .frame_data          (frame_read_data),
        .replay_valid        (replay_valid),
        .replay_ready        (replay_ready),
        .replay_data         (replay_data),
        .replay_last         (replay_last),
        .replay_slot         (replay_slot),
        .return_valid        (return_valid),
        .return_ready        (return_ready),
        .return_slot         (return_slot),
        .frames_idle         (frames_idle),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable)
    );

    // ========================================================================
    // SRAM side
    // ========================================================================

    park_sram #(.READ_LATENCY(READ_LATENCY)) controller (
        .clock           (sram_clock),
        .power_reset     (sram_power_reset),
        .reset           (sram_reset),
        .crossing_reset  (sram_crossing_reset),
        .stop_request    (sram_stop_request),
        .stopped         (sram_stopped),
        .core_held       (held),
        .down            (sram_down),
        .cleared         (sram_cleared),
        .write_valid     (write_pop_valid),
        .write_entry     (write_pop_entry),
        .write_ahead     (write_pop_ahead),
        .write_pop       (write_pop),
        .command_valid   (command_pop_valid),
        .command_entry   (command_pop_entry),
        .command_pop     (command_pop),
        .status_push     (status_push),
        .status_entry    (status_entry),
        .frame_write     (frame_write),
        .frame_address   (frame_write_address),
        .frame_data      (frame_write_data),
        .completion_gray (completion_gray),
        .sram_addr       (sram_addr),
        .sram_we_n       (sram_we_n),
        .sram_dq_out     (sram_dq_out),
        .sram_dq_oe      (sram_dq_oe),
        .sram_dq_in      (sram_dq_in)
    );

endmodule
