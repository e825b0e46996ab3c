// ----------------------------------------------------------------------------
// sram_nobl.v  Pipelined no-bus-latency 1M x 36 SRAM at its pins
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// The board delays of the Clock and Reset Plan, section 6.2, are lumped into
// the read timing (clock to pad, flights, tCO and tDOH): read data is valid
// at the device from 7.2 ns after a clock pin edge to 5.3 ns after the next.
module sram_nobl #(
    parameter real T_CO  = 7.2,
    parameter real T_DOH = 5.3,
    parameter      SEED  = 32'h5EED_0001
) (
    input  wire        clk,
    input  wire [19:0] address,
    input  wire        we_n,
    inout  wire [35:0] dq,
    output reg  [31:0] writes,
    output reg  [31:0] reads,
    output reg  [31:0] unwritten_reads
);

    reg [35:0] memory  [0:1048575];
    reg        written [0:1048575];

    // Contents before any write are a fixed pseudo-random pattern
    integer i;
    reg [31:0] pattern;
    initial begin
        pattern = SEED;
        for (i = 0; i < 1048576; i = i + 1) begin
            pattern = pattern ^ (pattern << 13);
            pattern = pattern ^ (pattern >> 17);
            pattern = pattern ^ (pattern << 5);
            memory[i]  = {pattern[3:0], pattern};
            written[i] = 1'b0;
        end
        writes          = 0;
        reads           = 0;
        unwritten_reads = 0;
    end

    // The clock pin rises half a period after address and data launch
    wire [19:0] address_before = address;
    wire        we_n_before    = we_n;
    wire [35:0] dq_before      = dq;

    // Error injection by the bench: the next write of word corrupt_word of a
    // slot stores its data with corrupt_mask flipped
    reg [35:0] corrupt_mask  = 36'd0;
    reg [5:0]  corrupt_word  = 6'd0;
    reg        corrupt_armed = 1'b0;
    reg [31:0] corrupted     = 32'd0;

    // Command pipeline
    reg [19:0] address_1, address_2;
    reg        read_1 = 1'b0, write_1 = 1'b0, write_2 = 1'b0;
    reg [35:0] drive_data;
    reg        drive = 1'b0;
    wire [35:0] read_value = (write_2 && address_2 == address_1) ? dq_before : memory[address_1];

    always @(posedge clk) begin
        address_1 <= address_before;
        read_1    <= we_n_before;
        write_1   <= !we_n_before;
        address_2 <= address_1;
        write_2   <= write_1;

        // Write data phase of the command two edges back
        if (write_2) begin
            if (corrupt_armed && address_2[5:0] == corrupt_word) begin
                memory[address_2] <= dq_before ^ corrupt_mask;
                corrupt_armed     <= 1'b0;
                corrupted         <= corrupted + 1;
            end else begin
                memory[address_2] <= dq_before;
            end
            written[address_2] <= 1'b1;
            writes <= writes + 1;
        end

        // Read data of the command one edge back, valid for the next edge.
        // Output hold ends T_DOH after this edge and new data is valid T_CO
        // after it; in between the bus carries a pattern that no capture
        // may use.
        if (read_1) begin
            reads <= reads + 1;
            if (!written[address_1] && !(write_2 && address_2 == address_1))
                unwritten_reads <= unwritten_reads + 1;
            drive      <= #(T_DOH) 1'b1;
            drive_data <= #(T_DOH) ~read_value;
            drive_data <= #(T_CO) read_value;
        end else begin
            drive <= #(T_DOH) 1'b0;
        end
    end

    assign dq = drive ? drive_data : 36'bz;

endmodule
