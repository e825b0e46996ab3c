// ----------------------------------------------------------------------------
// stats.v  Event counters, histograms and trace buffer
// ----------------------------------------------------------------------------

module stats #(
    parameter COUNTERS = 192,
    parameter [COUNTERS-1:0] USED = {COUNTERS{1'b1}}
) (
    input  wire                clk,
    input  wire                reset,

    input  wire [COUNTERS-1:0] event_pulse,

    input  wire [3:0]          sample_valid,
    input  wire [95:0]         sample_value,

    input  wire                trace_valid,
    input  wire [2:0]          trace_kind,
    input  wire [39:0]         trace_entry,

    input  wire                reg_valid,
    input  wire                reg_write,
    input  wire [15:0]         reg_address,
    input  wire [31:0]         reg_wdata,
    output reg  [31:0]         reg_rdata,
    output reg                 reg_rvalid
);

    localparam INDEX_WIDTH = 8;

    // ========================================================================
    // Register decode
    // ========================================================================

    wire [3:0]  unit        = reg_address[15:12];
    wire [9:0]  word        = reg_address[11:2];
    wire        counter_hit = reg_valid && unit == 4'h5 && word < COUNTERS;
    wire        clear_all   = reg_valid && reg_write && reg_address[15:2] == 14'h17FC && reg_wdata[0];
    wire        counter_wc  = counter_hit && reg_write;

    // ========================================================================
    // Event counters
    // ========================================================================

    // Each event first counts in a local 8-bit pre-counter. A sweep adds one
    // pre-counter per cycle into the RAM, so every pre-counter is emptied at
    // least once per COUNTERS cycles and cannot overflow. A read adds the
    // pending pre-count of the counter it reads. Register reads take the RAM
    // port in place of the sweep, which then waits.
    //
    // A clear empties every pre-counter at once and restarts the sweep at
    // counter 0. Until the sweep has passed every counter, each flush writes
    // its pre-count over the old RAM value, and a read of a counter not yet
    // passed takes zero for the RAM value, so events keep counting while the
    // clear runs.
    wire [8*COUNTERS-1:0]  pending;
    reg  [INDEX_WIDTH-1:0] sweep;
    reg                    clearing;

    wire                   read_steal  = counter_hit && !reg_write;
    wire                   port_steal  = counter_hit;
    wire [INDEX_WIDTH-1:0] port_index  = counter_hit ? word[INDEX_WIDTH-1:0] : sweep;
    wire                   clear_flush = clearing && !port_steal && !clear_all;
    wire                   fresh_read  = clearing && read_steal && word[INDEX_WIDTH-1:0] >= sweep;

    // The sweep position and the index of a read have a copy for each group
    // of 16 pre-counters, so that no copy drives more than about 64 loads.
    // A read takes its pre-count a cycle after the request, which includes
    // the events of the request's cycle; the sweep flushes none of them,
    // because it waits in that cycle.
    localparam GROUPS = (COUNTERS + 15) / 16;

    wire [INDEX_WIDTH-1:0] sweep_next = clear_all ? 0 : port_steal ? sweep
                                      : (sweep == COUNTERS - 1) ? 0 : sweep + 1'b1;
    wire [8*GROUPS-1:0]    group_pending;
    wire [8*GROUPS-1:0]    group_read;

    genvar n;
    generate
        for (n = 0; n < GROUPS; n = n + 1) begin : sweep_group
            reg [INDEX_WIDTH-1:0] position;
            reg [3:0]             read_position;

            (* keep *)
            always @(posedge clk) begin
                if (reset)
                    position <= 0;
                else
                    position <= sweep_next;
                read_position <= port_index[3:0];
            end

            wire [8*16-1:0] group_counts = pending >> (128 * n);
            assign group_pending[8*n +: 8] = group_counts[8*position[3:0] +: 8];
            assign group_read[8*n +: 8]    = group_counts[8*read_position +: 8];
        end
    endgenerate

    // One-hot copy of the sweep position, a flip-flop beside each
    // pre-counter, so that no pre-counter compares the position
    reg [COUNTERS-1:0] sweep_here;

    always @(posedge clk)
        if (reset || clear_all)
            sweep_here <= {{(COUNTERS-1){1'b0}}, 1'b1};
        else if (!port_steal)
            sweep_here <= {sweep_here[COUNTERS-2:0], sweep_here[COUNTERS-1]};

    // A counter that no unit drives has no pre-counter
    generate
        for (n = 0; n < COUNTERS; n = n + 1) begin : precount
            if (USED[n]) begin : live
                reg [7:0] count;
                always @(posedge clk) begin
                    if (reset || clear_all || (counter_wc && word == n))
                        count <= 8'd0;
                    else if (!port_steal && sweep_here[n])
                        count <= {7'd0, event_pulse[n]};
                    else
                        count <= count + {7'd0, event_pulse[n]};
                end
                assign pending[8*n +: 8] = count;
            end else begin : tied
                assign pending[8*n +: 8] = 8'd0;
            end
        end
    endgenerate

    // Sweep and clear sequencing
    always @(posedge clk) begin
        if (reset) begin
            sweep    <= 0;
            clearing <= 1'b1;
        end else begin
            sweep <= sweep_next;

            if (clear_all)
                clearing <= 1'b1;
            else if (clear_flush && sweep == COUNTERS - 1)
                clearing <= 1'b0;
        end
    end

    // Counter pipeline: the port is read, the RAM output is registered, then
    // the sum is written back. An operation takes the values written back
    // by the two before it, which its RAM read missed, unless it starts
    // from zero.
    reg  [31:0]            counter_ram [0:255];
    reg  [31:0]            counter_q;
    reg  [31:0]            counter_data;

    reg                    first_flush, first_zero, first_read, first_clear, first_fresh;
    reg  [INDEX_WIDTH-1:0] first_index;
    reg  [7:0]             first_count;
    reg                    second_flush, second_zero, second_read, second_clear;
    reg  [INDEX_WIDTH-1:0] second_index;
    reg  [7:0]             second_count;
    reg                    take_recent, take_earlier;
    reg                    recent_valid, earlier_valid;
    reg  [INDEX_WIDTH-1:0] recent_index, earlier_index;
    reg  [31:0]            recent_data, earlier_data;

    wire [31:0] counter_base = take_recent ? recent_data : take_earlier ? earlier_data : counter_data;
    wire [32:0] counter_sum  = {1'b0, counter_base} + {25'd0, second_count};
    wire [31:0] counter_new  = counter_sum[32] ? 32'hFFFFFFFF : counter_sum[31:0];

    wire                   write_enable = second_zero || (second_flush && (second_count != 8'd0 || second_clear));
    wire [INDEX_WIDTH-1:0] write_index  = second_index;
    wire [31:0]            write_data   = second_zero ? 32'd0 : counter_new;
    wire [31:0]            read_value   = counter_new;

    always @(posedge clk) begin
        if (reset) begin
            first_flush  <= 1'b0;
            first_zero   <= 1'b0;
            first_read   <= 1'b0;
            first_clear  <= 1'b0;
            second_flush <= 1'b0;
            second_zero  <= 1'b0;
            second_read  <= 1'b0;
            second_clear <= 1'b0;
            recent_valid <= 1'b0;
            earlier_valid <= 1'b0;
        end else begin
            first_flush  <= !port_steal && !clear_all;
            first_zero   <= counter_wc;
            first_read   <= read_steal;
            first_clear  <= clear_flush;
            second_flush <= first_flush;
            second_zero  <= first_zero;
            second_read  <= first_read;
            second_clear <= first_clear;
            recent_valid <= write_enable;
            earlier_valid <= recent_valid;
        end

        first_index  <= port_index;
        first_fresh  <= clear_flush || fresh_read;
        first_count  <= group_pending[8*sweep[7:4] +: 8];
        second_index <= first_index;
        second_count <= first_read ? group_read[8*first_index[7:4] +: 8] : first_count;

        recent_index  <= write_index;
        recent_data   <= write_data;
        earlier_index <= recent_index;
        earlier_data  <= recent_data;

        // Write-back forwarding
        take_recent  <= write_enable && write_index == first_index && !first_fresh;
        take_earlier <= recent_valid && recent_index == first_index && !first_fresh;

        if (write_enable)
            counter_ram[write_index] <= write_data;
        counter_q    <= counter_ram[port_index];
        counter_data <= first_fresh ? 32'd0 : counter_q;
    end

    // ========================================================================
    // Histograms
    // ========================================================================

    reg  [4:0] latency_shift;
    reg  [4:0] match_shift;

    wire histogram_hit = reg_valid && unit == 4'h6;
    wire shift_write   = histogram_hit && reg_write && reg_address[11:2] == 10'h000;
    wire hclear_write  = histogram_hit && reg_write && reg_address[11:2] == 10'h001 && reg_wdata[0];
    wire bin_read      = histogram_hit && !reg_write && reg_address[11:10] == 2'b01;
    wire [1:0] bin_histogram = reg_address[9:8];
    wire [5:0] bin_read_index = reg_address[7:2];
    wire       bins_clear     = reset || hclear_write;

    always @(posedge clk) begin
        if (reset) begin
            latency_shift <= 5'd8;
            match_shift   <= 5'd1;
        end else if (shift_write) begin
            latency_shift <= reg_wdata[4:0];
            match_shift   <= reg_wdata[12:8];
        end
    end

    wire [127:0] histogram_read;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : histogram
            wire [23:0] value   = sample_value[24*h +: 24];
            wire [4:0]  shift   = (h == 0) ? latency_shift : (h == 2) ? match_shift : 5'd0;
            wire [23:0] shifted = value >> shift;

            // Sample input register
            reg         sample_seen;
            reg  [5:0]  bin;

            always @(posedge clk) begin
                sample_seen <= sample_valid[h] && !reset;
                bin         <= (shifted > 24'd63) ? 6'd63 : shifted[5:0];
            end

            reg  [31:0] bin_counts [0:63];
            reg  [31:0] bin_q;
            reg  [31:0] bin_data;
            reg  [5:0]  stage_bin, count_bin;
            reg         stage_valid, count_valid;
            reg  [5:0]  write_bin;
            reg  [31:0] write_value;
            reg         write_valid;

            wire        own_read   = bin_read && bin_histogram == h;

            // A sample that meets a register read waits one cycle in a skid
            reg         skid_valid;
            reg  [5:0]  skid_bin;
            wire        offered    = sample_seen || skid_valid;
            wire [5:0]  offer_bin  = skid_valid ? skid_bin : bin;
            wire        take       = offered && !own_read;
            wire [5:0]  read_index = own_read ? bin_read_index : offer_bin;

            always @(posedge clk) begin
                if (reset) begin
                    skid_valid <= 1'b0;
                end else if (own_read || skid_valid) begin
                    skid_valid <= own_read ? offered : sample_seen;
                    skid_bin   <= own_read ? offer_bin : bin;
                end
            end

            // A clear marks every bin stale at once, and a stale bin is read
            // as zero until a sample writes it. Samples in flight at the
            // clear are dropped, so no count from before it is written back.
            reg  [63:0] stale;
            reg         stale_q;

            always @(posedge clk) begin
                if (bins_clear)
                    stale <= {64{1'b1}};
                else if (write_valid)
                    stale[write_bin] <= 1'b0;
                stale_q <= stale[read_index];
            end

            // The RAM read of a sample misses the three writes that follow
            // it, so it takes the newest of them that is of its bin. The
            // bins are compared a cycle ahead, when the writes are one
            // stage younger.
            reg  [5:0]  written_bin;
            reg  [31:0] written_value, older_value;
            reg         written_valid;
            reg         take_write, take_written, take_older;
            wire [31:0] base = take_write   ? write_value   :
                               take_written ? written_value :
                               take_older   ? older_value   : bin_data;
            wire [32:0] increment = {1'b0, base} + 33'd1;

            always @(posedge clk) begin
                if (bins_clear) begin
                    stage_valid   <= 1'b0;
                    count_valid   <= 1'b0;
                    write_valid   <= 1'b0;
                    written_valid <= 1'b0;
                end else begin
                    stage_valid   <= take;
                    count_valid   <= stage_valid;
                    write_valid   <= count_valid;
                    written_valid <= write_valid;
                end
                stage_bin     <= offer_bin;
                count_bin     <= stage_bin;
                written_bin   <= write_bin;
                written_value <= write_value;
                older_value   <= written_value;
                take_write    <= count_valid && count_bin == stage_bin;
                take_written  <= write_valid && write_bin == stage_bin;
                take_older    <= written_valid && written_bin == stage_bin;
                write_bin     <= count_bin;
                write_value   <= increment[32] ? 32'hFFFFFFFF : increment[31:0];

                if (write_valid)
                    bin_counts[write_bin] <= write_value;
                bin_q    <= bin_counts[read_index];
                bin_data <= stale_q ? 32'd0 : bin_q;
            end

            assign histogram_read[32*h +: 32] = bin_data;
        end
    endgenerate

    // ========================================================================
    // Trace buffer
    // ========================================================================

    reg        trace_enable;
    reg        trace_stop_full;
    reg        trace_filter_on;
    reg  [7:0] trace_mask;
    reg  [12:0] trace_filter;
    reg  [8:0] trace_next;
    reg        trace_wrapped;
    reg        trace_stopped;
    reg  [8:0] trace_read_index;
    reg  [23:0] cycle_count;

    wire trace_hit    = reg_valid && unit == 4'h7;
    wire [9:0] trace_word = reg_address[11:2];
    wire trace_record = trace_valid && trace_enable && !trace_stopped && trace_mask[trace_kind] &&
                        (!trace_filter_on || trace_entry[29:17] == trace_filter);

    reg  [63:0] trace_ram [0:511];
    reg  [63:0] trace_q;

    always @(posedge clk) begin
        if (reset) begin
            trace_enable     <= 1'b0;
            trace_stop_full  <= 1'b0;
            trace_filter_on  <= 1'b0;
            trace_mask       <= 8'hFF;
            trace_filter     <= 13'd0;
            trace_next       <= 9'd0;
            trace_wrapped    <= 1'b0;
            trace_stopped    <= 1'b0;
            trace_read_index <= 9'd0;
            cycle_count      <= 24'd0;
        end else begin
            cycle_count <= cycle_count + 1'b1;

            if (trace_hit && reg_write && trace_word == 10'h000) begin
                trace_enable    <= reg_wdata[0];
                trace_stop_full <= reg_wdata[1];
                trace_filter_on <= reg_wdata[2];
                trace_mask      <= reg_wdata[15:8];
            end
            if (trace_hit && reg_write && trace_word == 10'h001)
                trace_filter <= reg_wdata[12:0];
            if (trace_hit && reg_write && trace_word == 10'h004)
                trace_read_index <= reg_wdata[8:0];

            if (trace_hit && reg_write && trace_word == 10'h003 && reg_wdata[0]) begin
                trace_next    <= 9'd0;
                trace_wrapped <= 1'b0;
                trace_stopped <= 1'b0;
            end else if (trace_record) begin
                trace_next <= trace_next + 1'b1;
                if (trace_next == 9'd511) begin
                    trace_wrapped <= 1'b1;
                    if (trace_stop_full)
                        trace_stopped <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (trace_record)
            trace_ram[trace_next] <= {cycle_count, trace_entry};
        trace_q <= trace_ram[trace_read_index];
    end

    // ========================================================================
    // Read data
    // ========================================================================

    // Every read is answered three cycles after the request, when the
    // counter sum and the registered RAM outputs are ready
    reg        read_bin;
    reg  [1:0] read_histogram;
    reg        read_trace_low;
    reg        read_trace_high;
    reg [31:0] read_plain;
    reg        late_bin;
    reg  [1:0] late_histogram;
    reg        late_trace_low;
    reg        late_trace_high;
    reg [31:0] late_plain;
    reg  [1:0] read_valid;

    wire plain_read = reg_valid && !reg_write;

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 2'b00;
            reg_rvalid <= 1'b0;
        end else begin
            read_valid <= {read_valid[0], plain_read && (unit == 4'h5 || unit == 4'h6 || unit == 4'h7)};
            reg_rvalid <= read_valid[1];
        end
        read_bin        <= bin_read;
        read_histogram  <= bin_histogram;
        read_trace_low  <= plain_read && trace_hit && trace_word == 10'h005;
        read_trace_high <= plain_read && trace_hit && trace_word == 10'h006;

        read_plain <= 32'd0;
        if (plain_read && histogram_hit && reg_address[11:2] == 10'h000)
            read_plain <= {19'd0, match_shift, 3'd0, latency_shift};
        if (plain_read && trace_hit) begin
            case (trace_word)
                10'h000: read_plain <= {16'd0, trace_mask, 5'd0, trace_filter_on, trace_stop_full, trace_enable};
                10'h001: read_plain <= {19'd0, trace_filter};
                10'h002: read_plain <= {14'd0, trace_stopped, trace_wrapped, 7'd0, trace_next};
                10'h004: read_plain <= {23'd0, trace_read_index};
                default: read_plain <= 32'd0;
            endcase
        end

        late_bin        <= read_bin;
        late_histogram  <= read_histogram;
        late_trace_low  <= read_trace_low;
        late_trace_high <= read_trace_high;
        late_plain      <= read_plain;
    end

    always @(posedge clk) begin
        if (reset)
            reg_rdata <= 32'd0;
        else if (second_read)
            reg_rdata <= read_value;
        else if (late_bin)
            reg_rdata <= histogram_read[32*late_histogram +: 32];
        else if (late_trace_low)
            reg_rdata <= trace_q[31:0];
        else if (late_trace_high)
            reg_rdata <= trace_q[63:32];
        else
            reg_rdata <= late_plain;
    end

endmodule
