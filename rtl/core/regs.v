// ----------------------------------------------------------------------------
// regs.v  Control registers and register read-data return
// ----------------------------------------------------------------------------

module regs #(
    parameter        UNITS          = 8,
    parameter [31:0] IDENTIFIER     = 32'h4C4B0001,
    parameter        STRETCH_CYCLES = 32
) (
    input  wire                core_clk,
    input  wire                core_reset,
    input  wire                power_reset,

    // Register bus from the host receive link
    input  wire                reg_valid,
    input  wire                reg_write,
    input  wire [15:0]         reg_address,
    input  wire [31:0]         reg_wdata,
    output wire [31:0]         reg_rdata,
    output reg                 reg_rvalid,

    // Read data of the other units
    input  wire [32*UNITS-1:0] unit_rdata,
    input  wire [UNITS-1:0]    unit_rvalid,

    // Status from the other units
    input  wire [5:0]          domain_reset,
    input  wire [15:0]         status,
    input  wire [5:0]          error_event,

    // Controls
    output wire [5:0]          soft_reset,
    output reg  [1:0]          port_enable
);

    localparam [11:0] IDENT_REGISTER       = 12'h000,
                      CONTROL_REGISTER     = 12'h004,
                      SOFT_RESET_REGISTER  = 12'h008,
                      STATUS_REGISTER      = 12'h00C,
                      ERROR_FLAGS_REGISTER = 12'h010,
                      SCRATCH_REGISTER     = 12'h014,
                      CYCLE_COUNT_REGISTER = 12'h018;

    // Whole 4 KB block decoded, bits 1:0 ignored
    wire        own_space = reg_address[15:12] == 4'h0;
    wire [11:0] offset    = {reg_address[11:2], 2'b00};
    wire        writing   = reg_valid && reg_write && own_space;

    // ========================================================================
    // Soft resets
    // ========================================================================

    // Bit order: fab0, fab1, host_tx, host_rx, core, sram. Each write of a
    // one holds its reset for STRETCH_CYCLES core cycles, so a slow or
    // stopped domain still sees it through its synchronizer. The stretch
    // counters are cleared only by power_reset, so a core reset issued here
    // runs its full length.
    reg [5:0] stretch [0:5];
    reg [5:0] stretching;
    integer   domain;

    always @(posedge core_clk or posedge power_reset)
        if (power_reset) begin
            stretching <= 6'd0;
            for (domain = 0; domain < 6; domain = domain + 1)
                stretch[domain] <= 6'd0;
        end else begin
            for (domain = 0; domain < 6; domain = domain + 1)
                if (writing && offset == SOFT_RESET_REGISTER && reg_wdata[domain]) begin
                    stretch[domain]    <= STRETCH_CYCLES;
                    stretching[domain] <= 1'b1;
                end else if (stretch[domain] != 6'd0) begin
                    stretch[domain]    <= stretch[domain] - 1'b1;
                    stretching[domain] <= stretch[domain] != 6'd1;
                end
        end

    assign soft_reset = stretching;

    // Each domain's reset as seen from the core
    wire [5:0] reset_seen;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : reset_crossing
            sync_bit #(
                .RESET_VALUE (1'b1)
            ) reset_sync (
                .clk   (core_clk),
                .reset (power_reset),
                .d     (domain_reset[g]),
                .q     (reset_seen[g])
            );
        end
    endgenerate

    // ========================================================================
    // Control registers
    // ========================================================================

    reg [31:0] scratch;
    reg [5:0]  error_flags;
    reg [31:0] cycle_count;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            port_enable <= 2'b11;
            scratch     <= 32'd0;
            error_flags <= 6'd0;
            cycle_count <= 32'd0;
        end else begin
            cycle_count <= cycle_count + 1'b1;
            if (writing && offset == CONTROL_REGISTER)
                port_enable <= reg_wdata[1:0];
            if (writing && offset == SCRATCH_REGISTER)
                scratch <= reg_wdata;

            // A new error wins over a clear in the same cycle
            if (writing && offset == ERROR_FLAGS_REGISTER)
                error_flags <= (error_flags & ~reg_wdata[5:0]) | error_event;
            else
                error_flags <= error_flags | error_event;
        end

    // ========================================================================
    // Read data
    // ========================================================================

    // Every read is answered four cycles later. Units answer one cycle
    // after the request, or three for the statistics unit, and drive zero
    // otherwise. The host receive link issues no write while a read waits,
    // so every cycle of data collected belongs to the read.
    reg [31:0] own_rdata;
    reg [31:0] own_pick;

    always @* begin
        own_pick = 32'd0;
        case (offset)
            IDENT_REGISTER:       own_pick = IDENTIFIER;
            CONTROL_REGISTER:     own_pick = {30'd0, port_enable};
            SOFT_RESET_REGISTER:  own_pick = {26'd0, reset_seen | soft_reset};
            STATUS_REGISTER:      own_pick = {16'd0, status};
            ERROR_FLAGS_REGISTER: own_pick = {26'd0, error_flags};
            SCRATCH_REGISTER:     own_pick = scratch;
            CYCLE_COUNT_REGISTER: own_pick = cycle_count;
            default: ;
        endcase
    end

    reg [2:0] read_stage;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            own_rdata  <= 32'd0;
            read_stage <= 3'b000;
            reg_rvalid <= 1'b0;
        end else begin
            read_stage <= {read_stage[1:0], reg_valid && !reg_write};
            reg_rvalid <= read_stage[2];
            own_rdata  <= reg_valid && !reg_write && own_space ? own_pick : 32'd0;
        end

    // Units drive zero unless addressed, so their data are ORed
    reg [31:0] merged;
    integer    index;

    always @* begin
        merged = own_rdata;
        for (index = 0; index < UNITS; index = index + 1)
            merged = merged | unit_rdata[32 * index +: 32];
    end

    // Answers collected over three cycles
    reg [31:0] collected;
    reg [31:0] rdata;

    always @(posedge core_clk) begin
        if (read_stage[0])
            collected <= merged;
        else if (read_stage[1])
            collected <= collected | merged;
        if (read_stage[2])
            rdata <= collected | merged;
    end

    assign reg_rdata = rdata;

    // ========================================================================
    // Answer window check
    // ========================================================================

    // Simulation only. The collection above ignores unit_rvalid and relies
    // on every unit answering one to three cycles after the request. An
    // answer outside that window would be lost without a trace, so each one
    // is counted and reported as an error.
`ifndef SYNTHESIS
    reg [31:0] answers_outside;

    always @(posedge core_clk)
        if (core_reset) begin
            answers_outside <= 32'd0;
        end else if (|unit_rvalid && read_stage == 3'b000) begin
            answers_outside <= answers_outside + 1'b1;
            $error("regs: register answer of units %b outside the read window", unit_rvalid);
        end
`endif

endmodule
