// ----------------------------------------------------------------------------
// async_fifo.v  Dual-clock FIFO with gray pointers and write commit
// ----------------------------------------------------------------------------

// Words written are invisible to the read side until write_commit. A plain
// FIFO ties write_commit high. write_commit includes the word pushed in the
// same cycle; write_rewind drops every word since the last commit and wins
// over a push or a commit in the same cycle.
//
// Each side has its own reset. The pointer synchronizers are never reset, so
// write_pointers_zero and read_pointers_zero show what the other side really
// holds. read_hold freezes the read side's view of the write pointer, so a
// reset of the write side cannot make old words reappear while the reader
// finishes a packet.
//
// With RELEASE set, the write side sees read_release instead of the read
// pointer, so a word read stays stored until the reader releases it, and
// read_restart empties the read side and reads again from read_release.
// read_release may jump by several words, so the pointer sent to the write
// side steps towards it one word per cycle to keep its Gray code to one bit.

module async_fifo #(
    parameter WIDTH      = 32,
    parameter ADDR_WIDTH = 4,
    parameter RAM_STYLE  = "block",
    parameter RELEASE    = 0
) (
    // Write side
    input  wire                  write_clk,
    input  wire                  write_reset,
    input  wire                  write_valid,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  write_ready,
    input  wire                  write_commit,
    input  wire                  write_rewind,
    output wire [ADDR_WIDTH:0]   write_level,
    output wire [ADDR_WIDTH:0]   write_read_pointer,
    output wire                  write_pointers_zero,

    // Read side
    input  wire                  read_clk,
    input  wire                  read_reset,
    input  wire                  read_hold,
    input  wire                  read_restart,
    input  wire [ADDR_WIDTH:0]   read_release,
    output reg                   read_valid,
    output wire [WIDTH-1:0]      read_data,
    input  wire                  read_ready,
    output wire [ADDR_WIDTH:0]   read_level,
    output wire                  read_pointers_zero
);

    localparam DEPTH = 1 << ADDR_WIDTH;

    function automatic [ADDR_WIDTH:0] to_gray(input [ADDR_WIDTH:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic [ADDR_WIDTH:0] from_gray(input [ADDR_WIDTH:0] value);
        integer i;
        begin
            from_gray[ADDR_WIDTH] = value[ADDR_WIDTH];
            for (i = ADDR_WIDTH - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ value[i];
        end
    endfunction

    // ========================================================================
    // Write side
    // ========================================================================

    reg  [ADDR_WIDTH:0] write_pointer;
    reg  [ADDR_WIDTH:0] commit_pointer;
    reg  [ADDR_WIDTH:0] commit_gray;
    reg  [ADDR_WIDTH:0] read_pointer;
    reg  [ADDR_WIDTH:0] read_gray;

    (* async_reg = "true" *) reg [ADDR_WIDTH:0] read_gray_meta   = 0;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] read_gray_stable = 0;

    always @(posedge write_clk) begin
        read_gray_meta   <= read_gray;
        read_gray_stable <= read_gray_meta;
    end

    // The read pointer is decoded a cycle late and write_ready is a register,
    // which only makes the FIFO look fuller than it is.
    reg  [ADDR_WIDTH:0] read_pointer_seen = 0;
    reg  [ADDR_WIDTH:0] write_pointer_next;
    reg                 ready;

    wire [ADDR_WIDTH:0] read_pointer_now = from_gray(read_gray_stable);

    always @(posedge write_clk)
        read_pointer_seen <= read_pointer_now;

    assign write_level         = write_pointer - read_pointer_seen;
    assign write_ready         = ready;
    assign write_read_pointer  = read_pointer_seen;
    assign write_pointers_zero = write_pointer == 0 && commit_pointer == 0 && read_gray_stable == 0;

    wire                push       = write_valid && ready && !write_rewind;
    wire [ADDR_WIDTH:0] write_next = push ? write_pointer_next : write_pointer;

    // The three possible next pointers and their full tests are formed in
    // parallel, so push and rewind only pick among them
    wire [ADDR_WIDTH:0] level_hold   = write_pointer - read_pointer_seen;
    wire [ADDR_WIDTH:0] level_push   = write_pointer_next - read_pointer_seen;
    wire [ADDR_WIDTH:0] level_rewind = commit_pointer - read_pointer_seen;

    // Pointer update
    always @(posedge write_clk or posedge write_reset)
        if (write_reset) begin
            write_pointer      <= 0;
            write_pointer_next <= 1;
            commit_pointer     <= 0;
            commit_gray        <= 0;
            ready              <= 1'b1;
        end else begin
            if (write_rewind) begin
                write_pointer      <= commit_pointer;
                write_pointer_next <= commit_pointer + 1'b1;
                ready              <= level_rewind != DEPTH;
            end else if (push) begin
                write_pointer      <= write_pointer_next;
                write_pointer_next <= write_pointer_next + 1'b1;
                ready              <= level_push != DEPTH;
            end else begin
                ready              <= level_hold != DEPTH;
            end
            if (write_commit && !write_rewind) begin
                commit_pointer <= write_next;
                commit_gray    <= to_gray(write_next);
            end
        end

    // ========================================================================
    // Read side
    // ========================================================================

    reg  [ADDR_WIDTH:0] write_visible;
    reg  [ADDR_WIDTH:0] release_step;

    (* async_reg = "true" *) reg [ADDR_WIDTH:0] write_gray_meta   = 0;
    (* async_reg = "true" *) reg [ADDR_WIDTH:0] write_gray_stable = 0;

    always @(posedge read_clk) begin
        write_gray_meta   <= commit_gray;
        write_gray_stable <= write_gray_meta;
    end

    wire empty = read_pointer == write_visible;
    wire issue;

    // Pointer update
    always @(posedge read_clk or posedge read_reset)
        if (read_reset) begin
            read_pointer  <= 0;
            read_gray     <= 0;
            write_visible <= 0;
            release_step  <= 0;
        end else begin
            if (!read_hold)
                write_visible <= from_gray(write_gray_stable);

            if (read_restart)
                read_pointer <= read_release;
            else if (issue)
                read_pointer <= read_pointer + 1'b1;

            if (RELEASE != 0) begin
                if (release_step != read_release) begin
                    release_step <= release_step + 1'b1;
                    read_gray    <= to_gray(release_step + 1'b1);
                end
            end else if (issue) begin
                read_gray <= to_gray(read_pointer + 1'b1);
            end
        end

    // ========================================================================
    // Storage
    // ========================================================================

    wire [ADDR_WIDTH-1:0] write_address = write_pointer[ADDR_WIDTH-1:0];
    wire [ADDR_WIDTH-1:0] read_address  = read_pointer[ADDR_WIDTH-1:0];

    generate
        /* verilator lint_off WIDTHEXPAND */
        if (RAM_STYLE == "distributed") begin : lut_ram
        /* verilator lint_on WIDTHEXPAND */
            // LUT RAM read into the output register
            (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];
            reg [WIDTH-1:0] data;

            assign issue = !empty && !read_restart && (!read_valid || read_ready);

            always @(posedge write_clk)
                if (push)
                    memory[write_address] <= write_data;

            always @(posedge read_clk)
                if (issue)
                    data <= memory[read_address];

            always @(posedge read_clk or posedge read_reset)
                if (read_reset)
                    read_valid <= 1'b0;
                else
                    read_valid <= !read_restart && (issue || (read_valid && !read_ready));

            assign read_data          = data;
            assign read_level         = write_visible - read_pointer + read_valid;
            assign read_pointers_zero = read_pointer == 0 && write_gray_stable == 0 && !read_valid;
        end else begin : block_ram
            // EBR output, then a fabric register, because the EBR's own
            // clock-to-output leaves no time for logic behind it
            (* ram_style = "block" *) reg [WIDTH-1:0] memory [0:DEPTH-1];
            reg [WIDTH-1:0] ram_data;
            reg [WIDTH-1:0] data;
            reg             ram_valid;

            wire move = ram_valid && (!read_valid || read_ready);
            assign issue = !empty && !read_restart && (!ram_valid || move);

            always @(posedge write_clk)
                if (push)
                    memory[write_address] <= write_data;

            always @(posedge read_clk)
                if (issue)
                    ram_data <= memory[read_address];

            always @(posedge read_clk)
                if (move)
                    data <= ram_data;

            always @(posedge read_clk or posedge read_reset)
                if (read_reset) begin
                    ram_valid  <= 1'b0;
                    read_valid <= 1'b0;
                end else if (read_restart) begin
                    ram_valid  <= 1'b0;
                    read_valid <= 1'b0;
                end else begin
                    ram_valid  <= issue || (ram_valid && !move);
                    read_valid <= move || (read_valid && !read_ready);
                end

            assign read_data          = data;
            assign read_level         = write_visible - read_pointer + ram_valid + read_valid;
            assign read_pointers_zero = read_pointer == 0 && write_gray_stable == 0 && !ram_valid && !read_valid;
        end
    endgenerate

endmodule
