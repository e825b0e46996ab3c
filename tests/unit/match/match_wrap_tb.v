// ----------------------------------------------------------------------------
// match_wrap_tb.v  Directed match engine case across the ring wrap
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module match_wrap_tb;

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg         match_req_valid = 1'b0;
    wire        match_req_ready;
    reg  [12:0] match_req_id = 13'd0;
    reg  [2:0]  match_req_context = 3'd0;
    reg  [15:0] match_req_source = 16'd0;
    reg  [15:0] match_req_tag = 16'd0;
    wire        match_res_valid;
    wire [12:0] match_res_id;
    wire [4:0]  match_res_gen;
    wire [1:0]  match_res_kind;
    wire [47:0] match_res_address;
    wire [14:0] match_res_length;
    wire [15:0] match_res_cookie;

    reg         post_valid = 1'b0;
    wire        post_ready;
    reg  [2:0]  post_context = 3'd0;
    reg  [15:0] post_source = 16'd0;
    reg  [15:0] post_tag = 16'd0;
    reg  [47:0] post_address = 48'd0;
    reg  [15:0] post_cookie = 16'd0;

    reg         reg_valid = 1'b0;
    reg  [15:0] reg_address = 16'd0;
    wire        event_valid;
    wire [2:0]  event_kind, event_context;
    wire [15:0] event_cookie;
    wire [7:0]  event_count;
    wire [12:0] event_id;
    wire [31:0] reg_rdata;
    wire        reg_rvalid;
    wire [63:0] count_pulse;
    wire        ovf_ret_ready;

    match_engine dut (
        .clk                  (clk),
        .reset                (reset),
        .match_req_valid      (match_req_valid),
        .match_req_ready      (match_req_ready),
        .match_req_id         (match_req_id),
        .match_req_gen        (5'd1),
        .match_req_context    (match_req_context),
        .match_req_source     (match_req_source),
        .match_req_tag        (match_req_tag),
        .match_res_valid      (match_res_valid),
        .match_res_ready      (1'b1),
        .match_res_id         (match_res_id),
        .match_res_gen        (match_res_gen),
        .match_res_kind       (match_res_kind),
        .match_res_address    (match_res_address),
        .match_res_length     (match_res_length),
        .match_res_cookie     (match_res_cookie),
        .post_valid           (post_valid),
        .post_ready           (post_ready),
        .post_context         (post_context),
        .post_source          (post_source),
        .post_tag             (post_tag),
        .post_source_wildcard (1'b0),
        .post_tag_wildcard    (1'b0),
        .post_address         (post_address),
        .post_length          (15'd16384),
        .post_cookie          (post_cookie),
        .ovf_ret_valid        (1'b0),
        .ovf_ret_ready        (ovf_ret_ready),
        .ovf_ret_context      (3'd0),
        .ovf_ret_address      (34'd0),
        .event_valid          (event_valid),
        .event_ready          (1'b1),
        .event_kind           (event_kind),
        .event_context        (event_context),
        .event_cookie         (event_cookie),
        .event_count          (event_count),
        .event_id             (event_id),
        .host_link_up         (!reset),
        .reg_valid            (reg_valid),
        .reg_write            (1'b0),
        .reg_address          (reg_address),
        .reg_wdata            (32'd0),
        .reg_rdata            (reg_rdata),
        .reg_rvalid           (reg_rvalid),
        .count_pulse          (count_pulse)
    );

    // ========================================================================
    // Model: live receives of the context in posting order
    // ========================================================================

    localparam CONTEXT = 3'd2;
    localparam SOURCE  = 16'h5151;

    reg  [15:0] live_tag    [0:1023];
    reg  [15:0] live_cookie [0:1023];
    integer     live = 0;
    integer     credits = 0;
    integer     errors = 0;
    integer     checked = 0;
    integer     moves = 0;
    integer     wrapped_moves = 0;
    integer     seed = 7;

    always @(posedge clk)
        if (event_valid && event_kind == 3'd5 && event_context == CONTEXT)
            credits <= credits + event_count;

    // Compactor moves, and those made while the live range wraps past 511
    always @(posedge clk) begin
        if (dut.do_move)
            moves <= moves + 1;
        if (dut.do_move && dut.compactor_wraps)
            wrapped_moves <= wrapped_moves + 1;
    end

    // First hole against the tail at each move probe
    integer bound_adjacent = 0;
    integer bound_wrapped  = 0;
    integer bound_equal    = 0;

    always @(posedge clk)
        if (dut.probe_move) begin
            if (dut.compactor_first_hole == dut.move_tail)
                bound_equal <= bound_equal + 1;
            if (dut.compactor_first_hole + 9'd1 == dut.move_tail)
                bound_adjacent <= bound_adjacent + 1;
            if (dut.compactor_first_hole == 9'd511 && dut.move_tail == 9'd0)
                bound_wrapped <= bound_wrapped + 1;
        end

    task automatic fail(input [511:0] message);
        begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s", $time, message);
            if (errors > 10) begin
                $display("FAIL match_wrap_tb");
                $finish;
            end
        end
    endtask

    // One post with its credit. Ready leaves a register, so it is sampled
    // at the falling edge and the transfer is the rising edge after it.
    task automatic post(input [15:0] tag);
        begin
            while (credits == 0)
                @(negedge clk);
            @(negedge clk);
            post_valid   = 1'b1;
            post_context = CONTEXT;
            post_source  = SOURCE;
            post_tag     = tag;
            post_cookie  = tag ^ 16'hC000;
            post_address = {32'h00AB_0000, tag};
            while (!post_ready)
                @(negedge clk);
            @(posedge clk);
            #1 post_valid = 1'b0;
            credits = credits - 1;
            live_tag[live]    = tag;
            live_cookie[live] = tag ^ 16'hC000;
            live = live + 1;
        end
    endtask

    // One header, after gap cycles; its result must be the oldest live
    // receive with its tag, or dropped when there is none
    task automatic header(input [15:0] tag, input integer gap);
        integer k, found, wait_cycles;
        begin
            repeat (gap) @(negedge clk);
            found = -1;
            for (k = live - 1; k >= 0; k = k - 1)
                if (live_tag[k] == tag)
                    found = k;
            @(negedge clk);
            match_req_valid   = 1'b1;
            match_req_context = CONTEXT;
            match_req_source  = SOURCE;
            match_req_tag     = tag;
            match_req_id      = tag[12:0];
            while (!match_req_ready)
                @(negedge clk);
            @(posedge clk);
            #1 match_req_valid = 1'b0;
            wait_cycles = 0;
            @(negedge clk);
            while (!match_res_valid && wait_cycles < 200) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!match_res_valid)
                fail("no result");
            else if (match_res_id != tag[12:0])
                fail("result for another header");
            else if (found < 0 && match_res_kind != 2'd2)
                fail("a header without a receive was not dropped");
            else if (found >= 0 && (match_res_kind != 2'd0 || match_res_cookie != live_cookie[found] ||
                                    match_res_address != {32'h00AB_0000, tag})) begin
                fail("result differs from the oldest matching receive");
                $display("    tag %h kind %0d cookie %h, expected cookie %h", tag, match_res_kind,
                         match_res_cookie, live_cookie[found]);
            end else
                checked = checked + 1;
            if (found >= 0) begin
                for (k = found; k < live - 1; k = k + 1) begin
                    live_tag[k]    = live_tag[k + 1];
                    live_cookie[k] = live_cookie[k + 1];
                end
                live = live - 1;
            end
        end
    endtask

    // Register read through the engine's register bus
    task automatic read_register(input [15:0] address, output [31:0] value);
        begin
            @(negedge clk);
            reg_valid   = 1'b1;
            reg_address = address;
            @(negedge clk);
            reg_valid = 1'b0;
            while (!reg_rvalid)
                @(negedge clk);
            value = reg_rdata;
        end
    endtask

    // Once the compactor has had time, every hole has reached the head and
    // been freed, so the ring from head to tail holds exactly the live
    // receives (specification, section 9.3)
    task automatic check_compacted;
        reg [31:0] count, position;
        integer    span;
        begin
            repeat (60000) @(negedge clk);
            read_register(16'h2000 + 16'h40 * CONTEXT, count);
            read_register(16'h2000 + 16'h40 * CONTEXT + 16'h08, position);
            span = (position[24:16] - position[8:0]) & 511;
            $display("match_wrap_tb: head %0d tail %0d, %0d live, model %0d", position[8:0], position[24:16],
                     count[9:0], live);
            if (count[9:0] != live)
                fail("POST_COUNT differs from the live receives");
            if (span != live)
                fail("holes left between head and tail after the compactor ran");
        end
    endtask

    integer    round, k, pick, next_tag;
    reg [31:0] ring_position;

    // The newest receive of a ring that ends at tail_goal is matched, so the
    // first hole lies just before the tail when the compactor moves into it.
    // An emptied ring is topped up and drained first when the tail is too
    // close to its goal for three receives. A full ring takes 512 receives
    // and ends where it starts.
    task automatic hole_before_tail(input [8:0] tail_goal, input full);
        reg [31:0] position;
        integer    count, k;
        begin
            read_register(16'h2000 + 16'h40 * CONTEXT + 16'h08, position);
            count = full ? 512 : (tail_goal - position[24:16]) & 511;
            while (count < 3) begin
                for (k = 0; k < 8; k = k + 1)
                    post(next_tag + k);
                repeat (400) @(posedge clk);
                for (k = 0; k < 8; k = k + 1)
                    header(next_tag + k, 0);
                next_tag = next_tag + 8;
                repeat (4000) @(posedge clk);
                read_register(16'h2000 + 16'h40 * CONTEXT + 16'h08, position);
                count = (tail_goal - position[24:16]) & 511;
            end
            for (k = 0; k < count; k = k + 1)
                post(next_tag + k);
            // A post can wait in its queue behind a long run of posts
            repeat (2000) @(posedge clk);
            header(next_tag + count - 1, 0);
            check_compacted;
            for (k = 0; k < count - 1; k = k + 1)
                header(next_tag + k, k % 3);
            next_tag = next_tag + count;
            check_compacted;
        end
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================

    initial begin
        repeat (20) @(posedge clk);
        reset <= 1'b0;
        repeat (20) @(posedge clk);

        // Fill most of the ring, then match from the head so that the head
        // stands near position 511
        for (k = 0; k < 500; k = k + 1)
            post(k);
        repeat (40) @(posedge clk);
        for (k = 0; k < 470; k = k + 1)
            header(k, 0);

        // New posts take positions 500 to 511, then wrap to 0 onwards
        for (k = 500; k < 560; k = k + 1)
            post(k);
        repeat (40) @(posedge clk);

        // Holes on both sides of the wrap, then headers at every gap while
        // the compactor closes them
        // The ten oldest stay live, so the head stays before the wrap while
        // holes open on both sides of it
        next_tag = 560;
        for (k = 480; k < 490; k = k + 1)
            header(k, k % 3);
        for (k = 505; k < 510; k = k + 1)
            header(k, 0);
        for (k = 515; k < 525; k = k + 1)
            header(k, k % 5);
        for (round = 0; round < 40; round = round + 1) begin
            for (k = 0; k < 6 && live > 10; k = k + 1) begin
                pick = live / 2 + ($random(seed) % 20);
                if (pick < 10) pick = 10;
                if (pick >= live) pick = live - 1;
                header(live_tag[pick], round % 7);
            end
            header(16'hFFF0, 0);
            for (k = 0; k < 6; k = k + 1) begin
                post(next_tag);
                next_tag = next_tag + 1;
            end
            repeat (30) @(posedge clk);
        end

        check_compacted;

        // Holes on both sides of the wrap again, then every receive left in
        // random order, with gaps of 0 to 5 cycles
        for (k = 0; k < 120; k = k + 1) begin
            post(next_tag);
            next_tag = next_tag + 1;
        end
        repeat (40) @(posedge clk);
        for (k = 0; k < 40 && live > 20; k = k + 1) begin
            pick = 10 + ($random(seed) % (live - 20));
            if (pick < 10) pick = 10;
            header(live_tag[pick], k % 4);
        end
        check_compacted;
        while (live > 0) begin
            pick = $random(seed) % live;
            if (pick < 0) pick = -pick;
            header(live_tag[pick], live % 6);
        end
        header(16'h0001, 0);
        repeat (50) @(posedge clk);

        // First hole at 511 with the tail at 0, at 0 with the tail at 1,
        // inside the ring and in a full ring. A hole at the tail itself would
        // make the ring move's >= and > differ.
        hole_before_tail(9'd0, 1'b0);
        hole_before_tail(9'd1, 1'b0);
        read_register(16'h2000 + 16'h40 * CONTEXT + 16'h08, ring_position);
        hole_before_tail(ring_position[24:16] + 9'd40, 1'b0);
        hole_before_tail(9'd0, 1'b1);

        $display("match_wrap_tb: %0d results checked, %0d moves, %0d while the range wrapped",
                 checked, moves, wrapped_moves);
        $display("match_wrap_tb: move probes with the first hole just before the tail %0d, at 511 with the tail at 0 %0d, at the tail %0d",
                 bound_adjacent, bound_wrapped, bound_equal);
        if (wrapped_moves == 0)
            fail("no compactor move while the range wrapped");
        if (bound_adjacent < 4 || bound_wrapped == 0)
            fail("the first hole never stood just before the tail");
        if (bound_equal != 0)
            fail("a move probe found its first hole at the tail");
        if (errors == 0)
            $display("PASS match_wrap_tb");
        else
            $display("FAIL match_wrap_tb");
        $finish;
    end

    initial begin
        #50_000_000;
        $display("FAIL match_wrap_tb: time limit");
        $finish;
    end

endmodule
