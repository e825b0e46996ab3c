// ----------------------------------------------------------------------------
// stats_tb.v  Self-checking testbench of the statistics unit
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module stats_tb;

    reg          clk = 0;
    reg          reset = 1;
    reg  [191:0] event_pulse = 0;
    reg  [3:0]   sample_valid = 0;
    reg  [95:0]  sample_value = 0;
    reg          trace_valid = 0;
    reg  [2:0]   trace_kind = 0;
    reg  [39:0]  trace_entry = 0;
    reg          reg_valid = 0;
    reg          reg_write = 0;
    reg  [15:0]  reg_address = 0;
    reg  [31:0]  reg_wdata = 0;
    wire [31:0]  reg_rdata;
    wire         reg_rvalid;

    stats dut (
        .clk          (clk),
        .reset        (reset),
        .event_pulse  (event_pulse),
        .sample_valid (sample_valid),
        .sample_value (sample_value),
        .trace_valid  (trace_valid),
        .trace_kind   (trace_kind),
        .trace_entry  (trace_entry),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_address  (reg_address),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_rvalid   (reg_rvalid)
    );

    always #5 clk = ~clk;

    integer expected [0:191];
    integer bin_counts [0:3][0:63];
    integer errors = 0;
    integer i, k, cycle;
    reg [31:0] value;

    task bus_write(input [15:0] address, input [31:0] data);
        begin
            @(negedge clk);
            reg_valid = 1; reg_write = 1; reg_address = address; reg_wdata = data;
            @(negedge clk);
            reg_valid = 0; reg_write = 0;
        end
    endtask

    task bus_read(input [15:0] address, output [31:0] data);
        begin
            @(negedge clk);
            reg_valid = 1; reg_write = 0; reg_address = address;
            @(posedge clk); #1;
            reg_valid = 0;
            repeat (2) begin
                if (reg_rvalid) begin
                    $display("FAIL read data at %h early", address);
                    errors = errors + 1;
                end
                @(posedge clk); #1;
            end
            if (!reg_rvalid) begin
                $display("FAIL no read data at %h", address);
                errors = errors + 1;
            end
            data = reg_rdata;
        end
    endtask

    // Random events and samples while reads run
    reg traffic = 0;
    reg single_sample = 0;
    integer b;
    always @(negedge clk) begin
        event_pulse  = 0;
        sample_valid = 0;
        if (single_sample) begin
            sample_valid[2] = 1;
            sample_value[71:48] = 0;
        end
        if (traffic) begin
            for (k = 0; k < 192; k = k + 1)
                if (($random & 7) == 0 && k != 191) begin
                    event_pulse[k] = 1;
                    expected[k] = expected[k] + 1;
                end
            if ($random & 1) begin
                sample_valid[1] = 1;
                sample_value[47:24] = {$random} % 80;
                b = sample_value[47:24] > 63 ? 63 : sample_value[47:24];
                bin_counts[1][b] = bin_counts[1][b] + 1;
            end
            if ($random & 1) begin
                sample_valid[0] = 1;
                sample_value[23:0] = {$random} % 20000;
                b = (sample_value[23:0] >> 8) > 63 ? 63 : (sample_value[23:0] >> 8);
                bin_counts[0][b] = bin_counts[0][b] + 1;
            end
        end
    end

    initial begin
        for (i = 0; i < 192; i = i + 1) expected[i] = 0;
        for (i = 0; i < 64; i = i + 1) begin bin_counts[0][i] = 0; bin_counts[1][i] = 0; end
        repeat (4) @(posedge clk);
        reset = 0;
        repeat (300) @(posedge clk);

        // Counters under traffic
        traffic = 1;
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            repeat (37) @(posedge clk);
            traffic = 0;
            repeat (20) @(posedge clk);
            for (i = 0; i < 191; i = i + 7) begin
                bus_read(16'h5000 + 4 * i, value);
                if (value != expected[i]) begin
                    $display("FAIL counter %0d read %0d expected %0d", i, value, expected[i]);
                    errors = errors + 1;
                end
            end
            traffic = 1;
        end
        traffic = 0;
        repeat (20) @(posedge clk);

        // Clear on write
        bus_write(16'h5000 + 4 * 14, 0);
        expected[14] = 0;
        repeat (200) @(posedge clk);
        bus_read(16'h5000 + 4 * 14, value);
        if (value != 0) begin
            $display("FAIL counter 14 not cleared: %0d", value);
            errors = errors + 1;
        end
        for (i = 0; i < 191; i = i + 1) begin
            bus_read(16'h5000 + 4 * i, value);
            if (value != expected[i]) begin
                $display("FAIL counter %0d read %0d after counter 14 was cleared, expected %0d", i, value, expected[i]);
                errors = errors + 1;
            end
        end

        // Histograms
        for (i = 0; i < 64; i = i + 1) begin
            bus_read(16'h6400 + 4 * i, value);
            if (value != bin_counts[0][i]) begin
                $display("FAIL histogram 0 bin %0d read %0d expected %0d", i, value, bin_counts[0][i]);
                errors = errors + 1;
            end
            bus_read(16'h6500 + 4 * i, value);
            if (value != bin_counts[1][i]) begin
                $display("FAIL histogram 1 bin %0d read %0d expected %0d", i, value, bin_counts[1][i]);
                errors = errors + 1;
            end
        end

        // Events and samples right after COUNTERS_CLEAR and HISTOGRAM_CLEAR
        // are counted while both clears run, and reads in the clear pass
        // see only them
        bus_write(16'h5FF0, 1);
        bus_write(16'h6004, 1);
        for (i = 0; i < 192; i = i + 1) expected[i] = 0;
        for (i = 0; i < 64; i = i + 1) begin bin_counts[0][i] = 0; bin_counts[1][i] = 0; end
        traffic = 1;
        repeat (60) @(posedge clk);
        traffic = 0;
        repeat (20) @(posedge clk);
        for (i = 190; i >= 0; i = i - 5) begin
            bus_read(16'h5000 + 4 * i, value);
            if (value != expected[i]) begin
                $display("FAIL counter %0d read %0d in the clear pass, expected %0d", i, value, expected[i]);
                errors = errors + 1;
            end
        end
        traffic = 1;
        repeat (100) @(posedge clk);
        traffic = 0;
        repeat (20) @(posedge clk);
        for (i = 0; i < 191; i = i + 1) begin
            bus_read(16'h5000 + 4 * i, value);
            if (value != expected[i]) begin
                $display("FAIL counter %0d read %0d after a clear, expected %0d", i, value, expected[i]);
                errors = errors + 1;
            end
        end
        for (i = 0; i < 64; i = i + 1) begin
            bus_read(16'h6400 + 4 * i, value);
            if (value != bin_counts[0][i]) begin
                $display("FAIL histogram 0 bin %0d read %0d after a clear, expected %0d", i, value, bin_counts[0][i]);
                errors = errors + 1;
            end
            bus_read(16'h6500 + 4 * i, value);
            if (value != bin_counts[1][i]) begin
                $display("FAIL histogram 1 bin %0d read %0d after a clear, expected %0d", i, value, bin_counts[1][i]);
                errors = errors + 1;
            end
        end

        // Histogram shift register and clear
        bus_read(16'h6000, value);
        if (value != 32'h00000108) begin
            $display("FAIL HISTOGRAM_SHIFT reset value %h", value);
            errors = errors + 1;
        end
        bus_write(16'h6000, 32'h00000A03);
        bus_read(16'h6000, value);
        if (value != 32'h00000A03) begin
            $display("FAIL HISTOGRAM_SHIFT read back %h", value);
            errors = errors + 1;
        end
        @(posedge clk);
        single_sample = 1;
        @(posedge clk);
        single_sample = 0;
        repeat (4) @(posedge clk);
        bus_read(16'h6600, value);
        if (value != 1) begin
            $display("FAIL histogram 2 bin 0 read %0d before clear", value);
            errors = errors + 1;
        end
        bus_write(16'h6004, 1);
        repeat (70) @(posedge clk);
        for (i = 0; i < 64; i = i + 1) begin
            bus_read(16'h6400 + 4 * i, value);
            if (value != 0) begin
                $display("FAIL histogram 0 bin %0d read %0d after clear", i, value);
                errors = errors + 1;
            end
            bus_read(16'h6500 + 4 * i, value);
            if (value != 0) begin
                $display("FAIL histogram 1 bin %0d read %0d after clear", i, value);
                errors = errors + 1;
            end
        end
        bus_read(16'h6600, value);
        if (value != 0) begin
            $display("FAIL histogram 2 bin 0 read %0d after clear", value);
            errors = errors + 1;
        end

        // Trace with a message ID filter
        bus_write(16'h7004, 13'd77);
        bus_write(16'h7000, 32'h0000FF05);
        for (i = 0; i < 20; i = i + 1) begin
            @(negedge clk);
            trace_valid = 1;
            trace_kind  = i % 8;
            trace_entry = {10'd0, (i % 2) ? 13'd77 : 13'd5, 17'd0} | i;
        end
        @(negedge clk);
        trace_valid = 0;
        bus_read(16'h7008, value);
        if (value[8:0] != 10) begin
            $display("FAIL trace recorded %0d entries, expected 10", value[8:0]);
            errors = errors + 1;
        end
        bus_write(16'h7010, 3);
        repeat (2) @(posedge clk);
        bus_read(16'h7014, value);
        if (value[29:17] != 77 || value[5:0] != 7) begin
            $display("FAIL trace entry 3 is %h", value);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS stats");
        else
            $display("FAIL stats, %0d errors", errors);
        $finish;
    end

endmodule
