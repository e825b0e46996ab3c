// ----------------------------------------------------------------------------
// match_select.v  Ordered select over a 512-bit match vector
// ----------------------------------------------------------------------------

// Two stages. The group stage masks the pick of the scan two cycles ahead and
// finds the first bit of each octet and each 64-bit group, for all bits and
// for the bits at or after the ring start. The start is decoded into a
// thermometer over the two cycles in which the banks read the rows. The final stage picks the first
// group, preferring bits at or after the start, so the oldest receive wins.
// The pick is kept as octet and bit lines, which mask the next scan of the
// same context in its group stage; that loop is two cycles long. The final
// stage also tells whether the pick is the position a compactor move is
// taking away, how it lies against the compactor's probe bounds, and the row
// half of the positions before it, each worked out group by group so that
// none adds depth.

module match_select (
    input  wire         clk,

    // Scan start in the cycle row 0 is read, group stage two cycles later
    input  wire [8:0]   start,
    input  wire [511:0] vector_all,

    // Final stage, loads the pick when asserted
    input  wire         load,
    input  wire         lines_enable,
    input  wire         record_enable,
    input  wire [7:0]   record_group,
    input  wire [2:0]   record_octet,
    input  wire [2:0]   record_bit,

    // Bounds of the compactor's probe, steady while it is in flight
    input  wire [8:0]   range_low,
    input  wire [8:0]   range_tail,
    input  wire [8:0]   range_skip,

    // Pick, registered, with its bank decoded as one-hot lines
    output reg          found,
    output reg  [8:0]   position,
    output reg  [15:0]  position_high_hot,
    output reg  [15:0]  position_low_hot,
    output reg          picked_record,

    // Pick at or after the low bound, before the tail, at the skip position,
    // and the row half of the two positions before it
    output reg          at_or_above_low,
    output reg          below_tail,
    output reg          at_skip,
    output reg          half_less_one,
    output reg          half_less_two
);

    reg [63:0] mask_octet;
    reg [7:0]  mask_bit;

    // ========================================================================
    // Helpers
    // ========================================================================

    function [7:0] first_one_hot(input [7:0] value);
        integer i;
        reg     seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                first_one_hot[i] = value[i] & ~seen;
                seen             = seen | value[i];
            end
        end
    endfunction

    function [2:0] first_index(input [7:0] value);
        integer i;
        begin
            first_index = 3'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (value[i])
                    first_index = i[2:0];
        end
    endfunction

    // Value of the first flagged entry, as a tree of 2:1 muxes
    function [2:0] first_value(input [7:0] flag, input [23:0] value);
        reg [2:0] pair0, pair1, pair2, pair3, quad0, quad1;
        begin
            pair0       = flag[0] ? value[2:0]   : value[5:3];
            pair1       = flag[2] ? value[8:6]   : value[11:9];
            pair2       = flag[4] ? value[14:12] : value[17:15];
            pair3       = flag[6] ? value[20:18] : value[23:21];
            quad0       = (flag[0] | flag[1]) ? pair0 : pair1;
            quad1       = (flag[4] | flag[5]) ? pair2 : pair3;
            first_value = (|flag[3:0]) ? quad0 : quad1;
        end
    endfunction

    // ========================================================================
    // Start thermometer
    // ========================================================================

    reg [7:0]   group_after_start;
    reg [7:0]   group_at_start;
    reg [63:0]  offset_at_or_after_start;
    reg [511:0] at_or_after_start;

    // Thermometers as shifts of three-bit fields, so no compare takes a
    // carry chain
    wire [7:0] octet_after_start     = 8'hFE << start[5:3];
    wire [7:0] octet_at_start        = 8'h01 << start[5:3];
    wire [7:0] bit_at_or_after_start = 8'hFF << start[2:0];

    integer t;
    always @(posedge clk) begin
        group_after_start <= 8'hFE << start[8:6];
        group_at_start    <= 8'h01 << start[8:6];
        for (t = 0; t < 64; t = t + 1)
            offset_at_or_after_start[t] <= octet_after_start[t / 8]
                                         | (octet_at_start[t / 8] & bit_at_or_after_start[t % 8]);
        for (t = 0; t < 512; t = t + 1)
            at_or_after_start[t] <= group_after_start[t / 64]
                                  | (group_at_start[t / 64] & offset_at_or_after_start[t % 64]);
    end

    // ========================================================================
    // Group stage
    // ========================================================================

    wire [511:0] masked_all;
    wire [511:0] masked_high;

    genvar p;
    generate
        for (p = 0; p < 512; p = p + 1) begin : mask
            wire hit = mask_octet[p / 8] & mask_bit[p % 8];
            assign masked_all[p]  = vector_all[p] & ~hit;
            assign masked_high[p] = vector_all[p] & at_or_after_start[p] & ~hit;
        end
    endgenerate

    // The octet summaries are kept as nets, so the mapper builds each octet
    // and each group as its own shallow tree instead of sharing logic between
    // the two vectors at the cost of depth
    (* keep *) wire [63:0]  octet_any_all, octet_any_high;
    (* keep *) wire [191:0] octet_first_all, octet_first_high;

    generate
        for (p = 0; p < 64; p = p + 1) begin : octets
            assign octet_any_all[p]             = |masked_all[p * 8 +: 8];
            assign octet_any_high[p]            = |masked_high[p * 8 +: 8];
            assign octet_first_all[p * 3 +: 3]  = first_index(masked_all[p * 8 +: 8]);
            assign octet_first_high[p * 3 +: 3] = first_index(masked_high[p * 8 +: 8]);
        end
    endgenerate

    reg [7:0] group_any_all;
    reg [7:0] group_any_high;
    reg [7:0] octet_select_all  [0:7];
    reg [7:0] octet_select_high [0:7];
    reg [2:0] octet_all         [0:7];
    reg [2:0] octet_high        [0:7];
    reg [2:0] bit_all           [0:7];
    reg [2:0] bit_high          [0:7];

    integer g;
    always @(posedge clk) begin
        for (g = 0; g < 8; g = g + 1) begin
            group_any_all[g]     <= |octet_any_all[g * 8 +: 8];
            group_any_high[g]    <= |octet_any_high[g * 8 +: 8];
            octet_select_all[g]  <= first_one_hot(octet_any_all[g * 8 +: 8]);
            octet_select_high[g] <= first_one_hot(octet_any_high[g * 8 +: 8]);
            octet_all[g]         <= first_index(octet_any_all[g * 8 +: 8]);
            octet_high[g]        <= first_index(octet_any_high[g * 8 +: 8]);
            bit_all[g]           <= first_value(octet_any_all[g * 8 +: 8], octet_first_all[g * 24 +: 24]);
            bit_high[g]          <= first_value(octet_any_high[g * 8 +: 8], octet_first_high[g * 24 +: 24]);
        end
    end

    // ========================================================================
    // Final stage
    // ========================================================================

    wire [7:0] group_select_all  = first_one_hot(group_any_all);
    wire [7:0] group_select_high = first_one_hot(group_any_high);
    wire       use_high          = |group_any_high;

    reg [23:0] octet_values_all, octet_values_high, bit_values_all, bit_values_high;
    reg [63:0] octet_lines;
    reg [7:0]  record_here_all, record_here_high;
    reg [7:0]  above_low_all, above_low_high, before_tail_all, before_tail_high;
    reg [7:0]  skip_all, skip_high, half_one_all, half_one_high, half_two_all, half_two_high;

    integer f;
    always @* begin
        for (f = 0; f < 8; f = f + 1) begin
            octet_values_all[f * 3 +: 3]  = octet_all[f];
            octet_values_high[f * 3 +: 3] = octet_high[f];
            bit_values_all[f * 3 +: 3]    = bit_all[f];
            bit_values_high[f * 3 +: 3]   = bit_high[f];
            octet_lines[f * 8 +: 8]       = use_high ? {8{group_select_high[f]}} & octet_select_high[f]
                                                     : {8{group_select_all[f]}}  & octet_select_all[f];
            record_here_all[f]  = record_group[f] & (octet_all[f] == record_octet)
                                & (bit_all[f] == record_bit);
            record_here_high[f] = record_group[f] & (octet_high[f] == record_octet)
                                & (bit_high[f] == record_bit);
            above_low_all[f]    = (f > range_low[8:6])
                                | ((f == range_low[8:6]) & ({octet_all[f], bit_all[f]} >= range_low[5:0]));
            above_low_high[f]   = (f > range_low[8:6])
                                | ((f == range_low[8:6]) & ({octet_high[f], bit_high[f]} >= range_low[5:0]));
            before_tail_all[f]  = (f < range_tail[8:6])
                                | ((f == range_tail[8:6]) & ({octet_all[f], bit_all[f]} < range_tail[5:0]));
            before_tail_high[f] = (f < range_tail[8:6])
                                | ((f == range_tail[8:6]) & ({octet_high[f], bit_high[f]} < range_tail[5:0]));
            skip_all[f]         = (f == range_skip[8:6]) & ({octet_all[f], bit_all[f]} == range_skip[5:0]);
            skip_high[f]        = (f == range_skip[8:6]) & ({octet_high[f], bit_high[f]} == range_skip[5:0]);
            half_one_all[f]     = (f >= 4) ^ ((f % 4 == 0) & ({octet_all[f], bit_all[f]} == 6'd0));
            half_one_high[f]    = (f >= 4) ^ ((f % 4 == 0) & ({octet_high[f], bit_high[f]} == 6'd0));
            half_two_all[f]     = (f >= 4) ^ ((f % 4 == 0) & ({octet_all[f], bit_all[f]} < 6'd2));
            half_two_high[f]    = (f >= 4) ^ ((f % 4 == 0) & ({octet_high[f], bit_high[f]} < 6'd2));
        end
    end

    // Kept as nets, so that the decodes after them stay one LUT deep
    (* keep *) wire [2:0] bit_in_octet  = use_high ? first_value(group_any_high, bit_values_high)
                                                   : first_value(group_any_all, bit_values_all);
    (* keep *) wire [8:0] pick_position = use_high
        ? {first_index(group_any_high), first_value(group_any_high, octet_values_high), bit_in_octet}
        : {first_index(group_any_all),  first_value(group_any_all, octet_values_all),   bit_in_octet};

    // Pick equal to the record position. Only the record's group can hold
    // it, so the first group's one-hot line selects its compare.
    wire picks_record = record_enable & (use_high ? |(group_select_high & record_here_high)
                                                  : |(group_select_all & record_here_all));

    // Pick against the probe bounds, each group's candidate compared from its
    // registers and chosen as the pick is, so no compare follows the pick
    wire picks_above_low   = use_high ? |(group_select_high & above_low_high)
                                      : |(group_select_all & above_low_all);
    wire picks_before_tail = use_high ? |(group_select_high & before_tail_high)
                                      : |(group_select_all & before_tail_all);
    wire picks_skip        = use_high ? |(group_select_high & skip_high)
                                      : |(group_select_all & skip_all);
    wire picks_half_one    = use_high ? |(group_select_high & half_one_high)
                                      : |(group_select_all & half_one_all);
    wire picks_half_two    = use_high ? |(group_select_high & half_two_high)
                                      : |(group_select_all & half_two_all);

    always @(posedge clk)
        if (load) begin
            found             <= |group_any_all;
            position          <= pick_position;
            position_high_hot <= 16'd1 << pick_position[7:4];
            position_low_hot  <= 16'd1 << pick_position[3:0];
            picked_record     <= picks_record;
            at_or_above_low   <= picks_above_low;
            below_tail        <= picks_before_tail;
            at_skip           <= picks_skip;
            half_less_one     <= picks_half_one;
            half_less_two     <= picks_half_two;
            mask_octet        <= lines_enable ? octet_lines : 64'd0;
            mask_bit          <= 8'd1 << bit_in_octet;
        end

endmodule
