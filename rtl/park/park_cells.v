// ----------------------------------------------------------------------------
// park_cells.v  Park crossing synchronizer and asynchronous FIFO
// ----------------------------------------------------------------------------

// ============================================================================
// Two-flop synchronizer
// ============================================================================

module park_sync #(
    parameter WIDTH       = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             clear,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    (* async_reg = "true" *) reg [WIDTH-1:0] stage2;

    // The clear acts on the second stage only, so the first stage takes the
    // far register directly with no gate in front of it that could glitch.
    always @(posedge clock or posedge reset)
        if (reset) begin
            stage1 <= {WIDTH{RESET_VALUE[0]}};
            stage2 <= {WIDTH{RESET_VALUE[0]}};
        end else begin
            stage1 <= data_in;
            stage2 <= clear ? {WIDTH{RESET_VALUE[0]}} : stage1;
        end

    assign data_out = stage2;

endmodule

// ============================================================================
// Asynchronous FIFO, gray pointers, LUT RAM
// ============================================================================

// Each side has an asynchronous domain reset and a synchronous clear. The
// clears come from the crossing handshake, which releases one side only after
// the other has been cleared, so both halves restart from zero together. The
// clear also holds the synchronizer of the far pointer at zero, and its first
// stage has sampled that pointer, already zero, by the time the clear ends.

module park_async_fifo #(
    parameter WIDTH         = 16,
    parameter ADDRESS_WIDTH = 4,
    parameter AHEAD_LOW     = 0,
    parameter AHEAD_WIDTH   = 1
) (
    input  wire                     write_clock,
    input  wire                     write_reset,
    input  wire                     write_clear,
    input  wire                     write_valid,
    input  wire [WIDTH-1:0]         write_data,
    output wire                     write_ready,
    output wire                     write_ready_next,

    input  wire                     read_clock,
    input  wire                     read_reset,
    input  wire                     read_clear,
    output wire                     read_valid,
    output wire [WIDTH-1:0]         read_data,
    output reg  [AHEAD_WIDTH-1:0]   read_ahead,
    input  wire                     read_ready
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    reg [WIDTH-1:0]       memory [0:DEPTH-1];
    reg [ADDRESS_WIDTH:0] write_gray;
    reg [ADDRESS_WIDTH:0] read_gray;

    function automatic [ADDRESS_WIDTH:0] to_gray(input [ADDRESS_WIDTH:0] value);
        to_gray = value ^ (value >> 1);
    endfunction


    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [ADDRESS_WIDTH:0] write_binary;
    reg                    write_full;
    wire [ADDRESS_WIDTH:0] read_gray_synced;

    park_sync #(.WIDTH(ADDRESS_WIDTH + 1)) read_pointer_sync (
        .clock    (write_clock),
        .reset    (write_reset),
        .clear    (write_clear),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    // Both outcomes of a push are prepared ahead, so the push itself only
    // selects between them.
    wire                   write_push       = write_valid && !write_full;
    wire [ADDRESS_WIDTH:0] write_binary_one = write_binary + 1'b1;
    wire [ADDRESS_WIDTH:0] write_gray_one   = to_gray(write_binary_one);
    wire [ADDRESS_WIDTH:0] full_pattern     = {~read_gray_synced[ADDRESS_WIDTH:ADDRESS_WIDTH-1],
                                               read_gray_synced[ADDRESS_WIDTH-2:0]};

    // The writer registers its own ready from the full flag of the next cycle
    wire write_full_next = !write_clear &&
                           (write_push ? write_gray_one == full_pattern : write_gray == full_pattern);

    always @(posedge write_clock)
        if (write_push)
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;

    always @(posedge write_clock or posedge write_reset)
        if (write_reset) begin
            write_binary <= 0;
            write_gray   <= 0;
            write_full   <= 1'b0;
        end else begin
            write_full <= write_full_next;
            if (write_clear) begin
                write_binary <= 0;
                write_gray   <= 0;
            end else if (write_push) begin
                write_binary <= write_binary_one;
                write_gray   <= write_gray_one;
            end
        end

    assign write_ready      = !write_full;
    assign write_ready_next = !write_full_next;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg  [ADDRESS_WIDTH:0] read_binary;
    reg                    read_empty;
    wire [ADDRESS_WIDTH:0] write_gray_synced;

    park_sync #(.WIDTH(ADDRESS_WIDTH + 1)) write_pointer_sync (
        .clock    (read_clock),
        .reset    (read_reset),
        .clear    (read_clear),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    wire                   read_pop        = read_ready && !read_empty;
    wire [ADDRESS_WIDTH:0] read_binary_one = read_binary + 1'b1;
    wire [ADDRESS_WIDTH:0] read_gray_one   = to_gray(read_binary_one);

    always @(posedge read_clock or posedge read_reset)
        if (read_reset) begin
            read_binary <= 0;
            read_gray   <= 0;
            read_empty  <= 1'b1;
        end else if (read_clear) begin
            read_binary <= 0;
            read_gray   <= 0;
            read_empty  <= 1'b1;
        end else if (read_pop) begin
            read_binary <= read_binary_one;
            read_gray   <= read_gray_one;
            read_empty  <= read_gray_one == write_gray_synced;
        end else
            read_empty  <= read_gray == write_gray_synced;

    assign read_valid = !read_empty;
    assign read_data  = memory[read_binary[ADDRESS_WIDTH-1:0]];

    // A few bits of the head entry from a register, read a cycle ahead from
    // a copy of their column. An entry is written at least two read clocks
    // before its pointer is seen, so the register holds it by then.
    reg [AHEAD_WIDTH-1:0] ahead_memory [0:DEPTH-1];

    always @(posedge write_clock)
        if (write_push)
            ahead_memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data[AHEAD_LOW +: AHEAD_WIDTH];

    always @(posedge read_clock)
        read_ahead <= ahead_memory[read_pop ? read_binary_one[ADDRESS_WIDTH-1:0] :
                                              read_binary[ADDRESS_WIDTH-1:0]];

endmodule
