// ----------------------------------------------------------------------------
// port_control.v  Fabric port down, relock and rejoin sequence
// ----------------------------------------------------------------------------

module port_control #(
    parameter [15:0] REGISTER_BASE = 16'h4000,
    parameter        HOST_LINK     = 0,
    parameter        DEAD_CYCLES   = 64,
    parameter        WINDOW_CYCLES = 1024,
    parameter        ALIVE_MIN     = 144,
    parameter        ALIVE_MAX     = 149,
    parameter        LOCK_CYCLES   = 256,
    parameter        LOCK_TIMEOUT  = 65535
) (
    input  wire        core_clk,
    input  wire        core_reset,

    // Clock monitor and PLL
    input  wire        monitor_toggle,
    input  wire        pll_lock,
    output reg         pll_reset,

    // Requests
    input  wire        port_enable,
    input  wire        soft_reset,

    // Link and core halves
    input  wire        core_ready,
    input  wire        rx_pointers_zero,
    input  wire        tx_pointers_zero,
    input  wire        rx_idle,
    input  wire        credits_granted,
    output reg         link_reset,
    output reg         core_hold,
    output reg         freeze,
    output reg         port_up,

    // Status and events
    output wire        clock_alive,
    output wire        pll_locked,
    output wire        port_ready,
    output wire        event_port_down,

    // Register bus
    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_address,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_rvalid
);

    // ========================================================================
    // Clock-activity monitor
    // ========================================================================

    // monitor_toggle is the top bit of a 3-bit counter clocked by the raw
    // forwarded clock pin, a square wave of 85.714 / 8 MHz while the peer
    // drives the clock. 1,024 core cycles then hold 146.3 of its rising
    // edges, and 144 to 149 is within 2%.
    wire toggle_sync;
    reg  toggle_seen;
    reg  [6:0]  quiet;
    reg  [9:0]  window;
    reg  [7:0]  toggles;
    reg  [7:0]  rate;
    reg         rate_good;

    sync_bit toggle_crossing (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (monitor_toggle),
        .q     (toggle_sync)
    );

    localparam integer WINDOW_LAST = WINDOW_CYCLES - 1;

    wire toggled = toggle_sync != toggle_seen;
    wire rising  = toggle_sync && !toggle_seen;
    wire dead    = quiet >= DEAD_CYCLES;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            toggle_seen <= 1'b0;
            quiet       <= DEAD_CYCLES;
            window      <= 10'd0;
            toggles     <= 8'd0;
            rate        <= 8'd0;
            rate_good   <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;

            if (toggled)
                quiet <= 7'd0;
            else if (!dead)
                quiet <= quiet + 1'b1;

            window <= window + 1'b1;
            if (window == WINDOW_LAST[9:0]) begin
                rate_good <= toggles >= ALIVE_MIN && toggles <= ALIVE_MAX;
                rate      <= toggles;
                toggles   <= {7'd0, rising};
            end else if (rising && !(&toggles)) begin
                toggles <= toggles + 1'b1;
            end

            if (dead)
                rate_good <= 1'b0;
        end

    wire alive = rate_good && !dead;

    // ========================================================================
    // Sequence
    // ========================================================================

    wire lock_sync;

    sync_bit lock_crossing (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (pll_lock),
        .q     (lock_sync)
    );

    localparam [2:0] DOWN   = 3'd0,
                     RELOCK = 3'd1,
                     LINK   = 3'd2,
                     UP     = 3'd3,
                     DRAIN  = 3'd4,
                     FREEZE = 3'd5;

    reg  [2:0]  state;
    reg  [16:0] timer;

    wire wanted  = port_enable && !soft_reset;
    wire failure = dead || !lock_sync || !wanted;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            state       <= DOWN;
            timer       <= 17'd0;
            pll_reset   <= 1'b1;
            link_reset  <= 1'b1;
            core_hold   <= 1'b1;
            freeze      <= 1'b1;
            port_up     <= 1'b0;
        end else begin
            timer <= timer + 1'b1;

            case (state)
                // PLL, link half and core half all held
                DOWN: begin
                    if (alive && wanted) begin
                        state     <= RELOCK;
                        timer     <= 17'd0;
                        pll_reset <= 1'b0;
                    end
                end

                // PLL released; LOCK must stay high for LOCK_CYCLES
                RELOCK: begin
                    if (dead || !wanted || timer == LOCK_TIMEOUT) begin
                        state     <= DOWN;
                        pll_reset <= 1'b1;
                    end else if (!lock_sync) begin
                        timer <= 17'd0;
                    end else if (timer == LOCK_CYCLES) begin
                        state      <= LINK;
                        timer      <= 17'd0;
                        link_reset <= 1'b0;
                    end
                end

                // Link half running, core half waits for both pointers at zero
                // and for the core's memories to be initialized
                LINK: begin
                    if (failure) begin
                        state      <= DOWN;
                        pll_reset  <= 1'b1;
                        link_reset <= 1'b1;
                    end else if (timer >= 17'd8 && rx_pointers_zero && tx_pointers_zero && core_ready) begin
                        state     <= UP;
                        core_hold <= 1'b0;
                        freeze    <= 1'b0;
                        port_up   <= 1'b1;
                    end
                end

                // The freeze leads the port-down by one cycle, because the
                // receive link's streams leave registers
                UP: begin
                    if (failure) begin
                        state       <= FREEZE;
                        freeze      <= 1'b1;
                    end
                end

                FREEZE: begin
                    state       <= DRAIN;
                    timer       <= 17'd0;
                    port_up     <= 1'b0;
                end

                // The link half is reset only once the freeze holds the
                // read side's view of the write pointers and the transmit
                // half, seeing the port down, has finished its last message
                // and sends training words. The core meanwhile finishes the
                // packet it is reading. The last link events need 16 cycles
                // to cross before the unread packets are counted.
                DRAIN: begin
                    if (timer >= 17'd8)
                        link_reset <= 1'b1;
                    if (timer >= 17'd16 && rx_idle) begin
                        state     <= DOWN;
                        core_hold <= 1'b1;
                        pll_reset <= 1'b1;
                    end
                end

                default: state <= DOWN;
            endcase
        end

    // Status and events leave registers
    reg alive_status;
    reg ready_status;
    reg down_pulse;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            alive_status <= 1'b0;
            ready_status <= 1'b0;
            down_pulse   <= 1'b0;
        end else begin
            alive_status <= alive;
            ready_status <= port_up && credits_granted;
            down_pulse   <= state == UP && failure;
        end

    assign clock_alive     = alive_status;
    assign pll_locked      = lock_sync;
    assign port_ready      = ready_status;
    assign event_port_down = down_pulse;

    // ========================================================================
    // Registers
    // ========================================================================

    // A fabric port answers its bits of LINK_STATUS and CLOCK_RATE at 0x14;
    // the host link instance answers its bits of HOST_STATUS and
    // HOST_CLOCK_RATE at 0x08.
    localparam [5:0] RATE_OFFSET = HOST_LINK ? 6'd2 : 6'd5;

    wire        selected = reg_valid && !reg_write && reg_address[15:8] == REGISTER_BASE[15:8];
    wire [31:0] status   = HOST_LINK ? {21'd0, lock_sync, alive, 9'd0}
                                     : {17'd0, core_hold, link_reset, 1'b0, port_ready, lock_sync,
                                        alive, 9'd0};

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            reg_rdata  <= 32'd0;
            reg_rvalid <= 1'b0;
        end else begin
            reg_rvalid <= selected;
            reg_rdata  <= 32'd0;
            if (selected && reg_address[7:2] == 6'd0)
                reg_rdata <= status;
            else if (selected && reg_address[7:2] == RATE_OFFSET)
                reg_rdata <= {24'd0, rate};
        end

endmodule
