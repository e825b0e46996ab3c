// ----------------------------------------------------------------------------
// ingress_back_to_back_tb.v  Idle cycles between back-to-back ingress packets
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module ingress_back_to_back_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = !clk;

    // Data streams of ports 0 and 1, packets of two flits
    localparam FLITS = 6;

    integer data0_count = 0, data1_count = 0;
    integer data0_read = 0, data1_read = 0;

    wire data0_valid = !reset && data0_read < data0_count;
    wire data1_valid = !reset && data1_read < data1_count;
    wire data0_last  = data0_read % 2 == 1;
    wire data1_last  = data1_read % 2 == 1;
    wire data0_ready, data1_ready;

    wire         in_valid, in_last;
    wire [127:0] in_data;
    wire [1:0]   in_source;
    wire [13:0]  in_slot;
    wire         header0_ready, header1_ready, replay_ready;

    ingress dut (
        .core_clk (clk), .core_reset (reset),
        .header0_valid (1'b0), .header0_data (128'h0), .header0_last (1'b0), .header0_ready (header0_ready),
        .data0_valid   (data0_valid), .data0_data (128'h0), .data0_last (data0_last), .data0_ready (data0_ready),
        .header1_valid (1'b0), .header1_data (128'h0), .header1_last (1'b0), .header1_ready (header1_ready),
        .data1_valid   (data1_valid), .data1_data (128'h1), .data1_last (data1_last), .data1_ready (data1_ready),
        .replay_valid  (1'b0), .replay_data  (128'h0), .replay_last  (1'b0), .replay_slot   (14'd0),
        .replay_ready  (replay_ready),
        .in_valid (in_valid), .in_data (in_data), .in_last (in_last), .in_source (in_source), .in_slot (in_slot),
        .in_ready (1'b1), .low_room (1'b1)
    );

    // Flits taken and the cycles they span
    integer cycle = 0, taken = 0, first = -1, last = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (data0_valid && data0_ready)
            data0_read <= data0_read + 1;
        if (data1_valid && data1_ready)
            data1_read <= data1_read + 1;
        if ((data0_valid && data0_ready) || (data1_valid && data1_ready)) begin
            if (first < 0)
                first = cycle;
            last  = cycle;
            taken = taken + 1;
        end
    end

    integer errors = 0;

    task expect_span(input integer flits, input integer span, input [8*40-1:0] what);
        begin
            if (taken != flits || last - first + 1 != span) begin
                $display("ERROR %0s: %0d flits in %0d cycles, expected %0d in %0d", what, taken,
                         last - first + 1, flits, span);
                errors = errors + 1;
            end
        end
    endtask

    task restart;
        begin
            @(posedge clk);
            taken = 0;
            first = -1;
            last  = -1;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        reset <= 1'b0;
        repeat (5) @(posedge clk);

        // A lone source gets one idle cycle between its packets
        restart;
        data0_count = FLITS;
        repeat (40) @(posedge clk);
        expect_span(FLITS, FLITS + FLITS / 2 - 1, "one source alone");

        // With the other port waiting too, the grants alternate without idle cycles
        restart;
        data0_count = data0_count + FLITS;
        data1_count = data1_count + FLITS;
        repeat (40) @(posedge clk);
        expect_span(2 * FLITS, 2 * FLITS, "both ports waiting");

        if (errors == 0)
            $display("PASS ingress_back_to_back_tb");
        else
            $display("FAIL ingress_back_to_back_tb, %0d errors", errors);
        $finish;
    end

endmodule
