// ----------------------------------------------------------------------------
// tb_regs.v  Control register block testbench
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_regs;

    reg core_clk = 0;
    reg core_reset = 1;
    reg power_reset = 1;

    always #6667 core_clk = !core_clk;

    reg         reg_valid = 0;
    reg         reg_write = 0;
    reg  [15:0] reg_address = 0;
    reg  [31:0] reg_wdata = 0;
    wire [31:0] reg_rdata;
    wire        reg_rvalid;
    reg  [95:0] unit_rdata = 0;
    reg  [2:0]  unit_rvalid = 0;
    wire [5:0]  soft_reset;
    wire [1:0]  port_enable;
    reg  [3:0]  error_event = 0;
    integer     errors = 0;

    regs #(
        .UNITS (3)
    ) dut (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .power_reset     (power_reset),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_address     (reg_address),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_rvalid      (reg_rvalid),
        .unit_rdata      (unit_rdata),
        .unit_rvalid     (unit_rvalid),
        .domain_reset    ({core_reset, 5'b00000}),
        .status          (16'hA5C3),
        .error_event     (error_event),
        .soft_reset      (soft_reset),
        .port_enable     (port_enable)
    );

    // A unit that answers 0x1000..0x1FFF one cycle after the read, one
    // that answers 0x5000..0x5FFF three cycles after it, and a faulty one
    // that answers 0x6000..0x6FFF four cycles after it, too late
    reg [31:0] late_rdata = 0;
    reg [31:0] later_rdata = 0;
    reg [1:0]  late_rvalid = 0;
    reg [3:0]  faulty_rvalid = 0;

    always @(posedge core_clk) begin
        unit_rdata[63:32] <= reg_valid && !reg_write && reg_address[15:12] == 4'h1
                           ? {16'hBEEF, reg_address} : 32'd0;
        unit_rvalid[1]    <= reg_valid && !reg_write && reg_address[15:12] == 4'h1;
        late_rdata        <= reg_valid && !reg_write && reg_address[15:12] == 4'h5
                           ? {16'hF00D, reg_address} : 32'd0;
        late_rvalid       <= {late_rvalid[0], reg_valid && !reg_write && reg_address[15:12] == 4'h5};
        later_rdata       <= late_rdata;
        unit_rdata[31:0]  <= later_rdata;
        unit_rvalid[0]    <= late_rvalid[1];
        faulty_rvalid     <= {faulty_rvalid[2:0], reg_valid && !reg_write && reg_address[15:12] == 4'h6};
        unit_rvalid[2]    <= faulty_rvalid[2];
        unit_rdata[95:64] <= faulty_rvalid[2] ? 32'h0BAD0BAD : 32'd0;
    end

    task automatic write_register(input [15:0] address, input [31:0] value);
        begin
            @(negedge core_clk);
            reg_valid   = 1;
            reg_write   = 1;
            reg_address = address;
            reg_wdata   = value;
            @(negedge core_clk);
            reg_valid = 0;
            reg_write = 0;
        end
    endtask

    task automatic expect_read(input [15:0] address, input [31:0] value);
        begin
            @(negedge core_clk);
            reg_valid   = 1;
            reg_address = address;
            @(negedge core_clk);
            reg_valid = 0;
            repeat (3) begin
                if (reg_rvalid) begin
                    $display("ERROR: read %h answered early", address);
                    errors = errors + 1;
                end
                @(negedge core_clk);
            end
            if (!reg_rvalid || reg_rdata !== value) begin
                $display("ERROR: read %h gave %h (valid %b), expected %h", address, reg_rdata,
                         reg_rvalid, value);
                errors = errors + 1;
            end
        end
    endtask

    integer n, high;

    initial begin
        repeat (3) @(posedge core_clk);
        core_reset  = 0;
        power_reset = 0;

        // Reset values
        expect_read(16'h0000, 32'h4C4B0001);
        expect_read(16'h0004, 32'd3);
        expect_read(16'h000C, 32'h0000A5C3);

        // Read and write back
        write_register(16'h0004, 32'd1);
        write_register(16'h0014, 32'hCAFE1234);
        expect_read(16'h0004, 32'd1);
        expect_read(16'h0014, 32'hCAFE1234);
        if (port_enable != 2'b01) begin
            $display("ERROR: port enables do not follow CONTROL");
            errors = errors + 1;
        end

        // Error flags are set by events and cleared by writing ones
        @(negedge core_clk);
        error_event = 4'b1010;
        @(negedge core_clk);
        error_event = 4'b0000;
        expect_read(16'h0010, 32'hA);
        write_register(16'h0010, 32'h2);
        expect_read(16'h0010, 32'h8);

        // Other units and unmapped addresses
        expect_read(16'h1234, 32'hBEEF1234);
        expect_read(16'h5678, 32'hF00D5678);
        expect_read(16'h7F00, 32'd0);

        // Bits 1:0 ignored, the rest of the block reads zero and ignores writes
        expect_read(16'h0016, 32'hCAFE1234);
        expect_read(16'h0003, 32'h4C4B0001);
        write_register(16'h0017, 32'h5A5A0000);
        expect_read(16'h0014, 32'h5A5A0000);
        write_register(16'h0015, 32'hCAFE1234);
        expect_read(16'h0014, 32'hCAFE1234);
        expect_read(16'h0F00, 32'd0);
        expect_read(16'h0114, 32'd0);
        expect_read(16'h0814, 32'd0);
        expect_read(16'h001C, 32'd0);
        write_register(16'h0F14, 32'h22222222);
        write_register(16'h0104, 32'd0);
        expect_read(16'h0014, 32'hCAFE1234);
        expect_read(16'h0004, 32'd1);
        if (dut.answers_outside != 0) begin
            $display("ERROR: %0d answers on time reported outside the read window", dut.answers_outside);
            errors = errors + 1;
        end

        // An answer four cycles after the read misses the window. The read
        // returns zero and the check reports the lost answer.
        expect_read(16'h6000, 32'd0);
        repeat (4) @(negedge core_clk);
        if (dut.answers_outside != 1) begin
            $display("ERROR: a late answer was reported %0d times, expected once", dut.answers_outside);
            errors = errors + 1;
        end

        // Soft reset of the core domain lasts its full stretch across a core reset
        write_register(16'h0008, 32'h10);
        high = 0;
        for (n = 0; n < 60; n = n + 1) begin
            @(posedge core_clk);
            core_reset = soft_reset[4];
            if (soft_reset[4])
                high = high + 1;
        end
        if (high != 32) begin
            $display("ERROR: soft reset held %0d cycles, expected 32", high);
            errors = errors + 1;
        end
        expect_read(16'h0004, 32'd3);
        expect_read(16'h0008, 32'd0);
        write_register(16'h0008, 32'h04);
        expect_read(16'h0008, 32'h04);

        if (errors == 0)
            $display("PASS tb_regs");
        else
            $display("FAIL tb_regs: %0d errors", errors);
        $finish;
    end

endmodule
