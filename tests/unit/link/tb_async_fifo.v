// ----------------------------------------------------------------------------
// tb_async_fifo.v  Dual-clock FIFO commit, rewind and reset testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_async_fifo;

    parameter RAM_STYLE = "block";

    reg write_clk = 0;
    reg read_clk  = 0;
    reg write_reset = 1;
    reg read_reset  = 1;

    always #5833 write_clk = !write_clk;
    always #6667 read_clk  = !read_clk;

    reg         write_valid = 0;
    reg  [15:0] write_data  = 0;
    reg         write_commit = 0;
    reg         write_rewind = 0;
    reg         read_hold = 0;
    reg         read_ready = 0;
    wire        write_ready, read_valid, write_zero, read_zero;
    wire [15:0] read_data;
    wire [4:0]  write_level, write_read_pointer;

    async_fifo #(
        .WIDTH      (16),
        .ADDR_WIDTH (4),
        .RAM_STYLE  (RAM_STYLE)
    ) dut (
        .write_clk           (write_clk),
        .write_reset         (write_reset),
        .write_valid         (write_valid),
        .write_data          (write_data),
        .write_ready         (write_ready),
        .write_commit        (write_commit),
        .write_rewind        (write_rewind),
        .write_level         (write_level),
        .write_read_pointer  (write_read_pointer),
        .write_pointers_zero (write_zero),
        .read_clk            (read_clk),
        .read_reset          (read_reset),
        .read_hold           (read_hold),
        .read_restart        (1'b0),
        .read_release        (5'd0),
        .read_valid          (read_valid),
        .read_data           (read_data),
        .read_ready          (read_ready),
        .read_pointers_zero  (read_zero)
    );

    // ========================================================================
    // Reference queue of committed words
    // ========================================================================

    reg  [15:0] expected [0:65535];
    reg  [15:0] pending  [0:15];
    integer     head = 0, tail = 0, pending_count = 0;
    integer     errors = 0;
    integer     received = 0;
    integer     ready_percent = 60;
    integer     k;

    always @(posedge read_clk) begin
        if (read_valid && read_ready) begin
            if (head >= tail || read_data !== expected[head]) begin
                $display("ERROR %0t: read %h, expected %h", $time, read_data, expected[head]);
                errors = errors + 1;
            end
            head     = head + 1;
            received = received + 1;
        end
        read_ready <= ($random & 127) < ready_percent;
    end

    // One group of words, then commit or rewind
    reg [15:0] serial = 0;

    task automatic write_group(input integer size, input commit);
        integer written;
        begin
            written = 0;
            pending_count = 0;
            while (written < size) begin
                @(negedge write_clk);
                write_valid  = 1;
                write_data   = serial;
                write_commit = commit && written == size - 1;
                @(posedge write_clk);
                if (write_ready) begin
                    pending[pending_count] = serial;
                    pending_count = pending_count + 1;
                    serial  = serial + 1;
                    written = written + 1;
                end
            end
            @(negedge write_clk);
            write_valid  = 0;
            write_commit = 0;
            if (commit) begin
                for (k = 0; k < pending_count; k = k + 1) begin
                    expected[tail] = pending[k];
                    tail = tail + 1;
                end
            end else begin
                write_rewind = 1;
                @(negedge write_clk);
                write_rewind = 0;
            end
        end
    endtask

    integer group;
    integer start_head;

    initial begin
        repeat (4) @(posedge read_clk);
        write_reset = 0;
        read_reset  = 0;

        // Groups of 1 to 12 words, three in ten rewound
        for (group = 0; group < 400; group = group + 1)
            write_group(1 + ($random & 32'h7fffffff) % 12, ($random & 32'h7fffffff) % 10 >= 3);
        repeat (100) @(posedge read_clk);
        if (head != tail) begin
            $display("ERROR: %0d committed words not read", tail - head);
            errors = errors + 1;
        end

        // Reset both halves with words left inside and the view held
        ready_percent = 0;
        write_group(10, 1);
        write_group(3, 0);
        repeat (20) @(posedge read_clk);
        read_hold = 1;
        @(posedge read_clk);
        write_reset = 1;
        repeat (10) @(posedge read_clk);
        start_head = head;
        ready_percent = 100;
        repeat (40) @(posedge read_clk);
        if (head != tail) begin
            $display("ERROR: held read side read %0d of %0d words", head - start_head, tail - start_head);
            errors = errors + 1;
        end
        read_reset = 1;
        repeat (4) @(posedge read_clk);
        if (!read_zero) begin
            $display("ERROR: read side does not report zero pointers");
            errors = errors + 1;
        end
        read_hold = 0;
        write_reset = 0;
        repeat (4) @(posedge write_clk);
        if (!write_zero) begin
            $display("ERROR: write side does not report zero pointers");
            errors = errors + 1;
        end
        read_reset = 0;

        // Only new words after the reset
        ready_percent = 60;
        for (group = 0; group < 50; group = group + 1)
            write_group(1 + ($random & 32'h7fffffff) % 12, ($random & 32'h7fffffff) % 10 >= 3);
        repeat (100) @(posedge read_clk);
        if (head != tail) begin
            $display("ERROR: %0d committed words not read after the reset", tail - head);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_async_fifo %0s (%0d words)", RAM_STYLE, received);
        else
            $display("FAIL tb_async_fifo %0s: %0d errors", RAM_STYLE, errors);
        $finish;
    end

    initial begin
        #100000000;
        $display("FAIL tb_async_fifo: time-out");
        $finish;
    end

endmodule
