// ----------------------------------------------------------------------------
// park_sweep.v  Release of a broken chain's unreachable slots
// ----------------------------------------------------------------------------

module park_sweep (
    input  wire         clock,
    input  wire         reset,

    // Broken walk and its message
    input  wire         break_valid,
    input  wire [17:0]  break_tag,
    input  wire         quiet,
    output wire         blocking,
    output wire         active,

    // Next-table reads
    output wire         read_request,
    output wire [13:0]  read_slot,
    input  wire         read_issue,
    input  wire         read_meets_write,
    input  wire         entry_bad,
    input  wire         entry_written,
    input  wire [14:0]  slot_end,

    // Header probes
    output wire         probe_valid,
    output wire [13:0]  probe_slot,
    input  wire         probe_ready,
    input  wire         probe_done,
    output reg  [17:0]  target,

    // Parks admitted
    input  wire         admit_valid,
    input  wire [17:0]  admit_tag
);

    localparam [2:0] SWEEP_IDLE   = 3'd0,
                     SWEEP_DRAIN  = 3'd1,
                     SWEEP_READ   = 3'd2,
                     SWEEP_WAIT   = 3'd3,
                     SWEEP_PROBE  = 3'd4,
                     SWEEP_RESULT = 3'd5;

    reg  [2:0]  state;
    reg  [14:0] slot;
    reg         stopping;
    reg         admit_seen;
    reg  [2:0]  read_pipe;
    reg  [1:0]  collide_pipe;

    assign blocking     = state == SWEEP_DRAIN;
    assign active       = state != SWEEP_IDLE;
    assign read_request = state == SWEEP_READ;
    assign read_slot    = slot[13:0];
    assign probe_valid  = state == SWEEP_PROBE;
    assign probe_slot   = slot[13:0];

    // A write to the slot chosen in the cycle its read is issued lands in
    // the same EBR cycle as the read, whose data are then undefined. That
    // read is dropped and issued again. The table's address registers show
    // the meeting a cycle after the issue.
    wire collide_now = read_pipe[0] && read_meets_write;

    wire arrives   = read_pipe[2];
    wire collided  = collide_pipe[1];
    wire slot_last = slot + 15'd1 >= slot_end;
    wire stop_seen = stopping || admit_seen;

    always @(posedge clock or posedge reset)
        if (reset) begin
            read_pipe    <= 3'd0;
            collide_pipe <= 2'd0;
            admit_seen   <= 1'b0;
        end else begin
            admit_seen   <= admit_valid && admit_tag == target;
            read_pipe    <= {read_pipe[1:0], read_issue};
            collide_pipe <= {collide_pipe[0], collide_now};
        end

    // ========================================================================
    // Sweep state
    // ========================================================================

    // A park of the broken chain's own message and generation stops the
    // sweep, because its slot would carry the same header as the slots
    // being released. It is seen a cycle after admission, long before its
    // park done can set the slot's written bit.
    always @(posedge clock or posedge reset)
        if (reset) begin
            state    <= SWEEP_IDLE;
            slot     <= 15'd0;
            stopping <= 1'b0;
            target   <= 18'd0;
        end else begin
            stopping <= active && stop_seen;

            case (state)
                SWEEP_IDLE:
                    if (break_valid) begin
                        state    <= SWEEP_DRAIN;
                        target   <= break_tag;
                        stopping <= 1'b0;
                    end

                SWEEP_DRAIN:
                    if (stop_seen)
                        state <= SWEEP_IDLE;
                    else if (quiet) begin
                        state <= slot_end == 15'd0 ? SWEEP_IDLE : SWEEP_READ;
                        slot  <= 15'd0;
                    end

                SWEEP_READ:
                    if (stop_seen)
                        state <= SWEEP_IDLE;
                    else if (read_issue)
                        state <= SWEEP_WAIT;

                SWEEP_WAIT:
                    if (arrives) begin
                        if (collided)
                            state <= SWEEP_READ;
                        else if (!entry_bad && entry_written)
                            state <= SWEEP_PROBE;
                        else if (stop_seen || slot_last)
                            state <= SWEEP_IDLE;
                        else begin
                            state <= SWEEP_READ;
                            slot  <= slot + 15'd1;
                        end
                    end

                SWEEP_PROBE:
                    if (stop_seen)
                        state <= SWEEP_IDLE;
                    else if (probe_ready)
                        state <= SWEEP_RESULT;

                SWEEP_RESULT:
                    if (probe_done) begin
                        if (stop_seen || slot_last)
                            state <= SWEEP_IDLE;
                        else begin
                            state <= SWEEP_READ;
                            slot  <= slot + 15'd1;
                        end
                    end

                default: state <= SWEEP_IDLE;
            endcase
        end

endmodule
