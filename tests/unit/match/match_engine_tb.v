// ----------------------------------------------------------------------------
// match_engine_tb.v  Self-checking unit testbench of the match engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module match_engine_tb;

    // ========================================================================
    // Reference model records
    // ========================================================================

    typedef struct packed {
        logic [2:0]  context_index;
        logic [31:0] commit_edge;
        logic        row_high;
        logic [15:0] source;
        logic [15:0] tag;
        logic        source_wildcard;
        logic        tag_wildcard;
        logic [47:0] address;
        logic [14:0] length;
        logic [15:0] cookie;
    } receive_t;

    typedef struct packed {
        logic [12:0] id;
        logic [4:0]  gen;
        logic [2:0]  context_index;
        logic [15:0] source;
        logic [15:0] tag;
        logic        matched;
        logic [47:0] address;
        logic [14:0] length;
        logic [15:0] cookie;
    } header_t;

    typedef struct packed {
        logic [12:0] id;
        logic [4:0]  gen;
        logic [1:0]  kind;
        logic [47:0] address;
        logic [14:0] length;
        logic [15:0] cookie;
    } result_t;

    // ========================================================================
    // Clock, reset and device
    // ========================================================================

    reg clk = 1'b0;
    reg reset = 1'b1;
    always #5 clk = ~clk;

    reg         match_req_valid = 1'b0;
    wire        match_req_ready;
    reg  [12:0] match_req_id = 13'd0;
    reg  [4:0]  match_req_gen = 5'd0;
    reg  [2:0]  match_req_context = 3'd0;
    reg  [15:0] match_req_source = 16'd0;
    reg  [15:0] match_req_tag = 16'd0;
    wire        match_res_valid;
    reg         match_res_ready = 1'b1;
    wire [12:0] match_res_id;
    wire [4:0]  match_res_gen;
    wire [1:0]  match_res_kind;
    wire [47:0] match_res_address;
    wire [14:0] match_res_length;
    wire [15:0] match_res_cookie;

    reg         post_valid = 1'b0;
    wire        post_ready;
    receive_t   post_data;
    reg         ovf_ret_valid = 1'b0;
    wire        ovf_ret_ready;
    reg  [2:0]  ovf_ret_context = 3'd0;
    reg  [47:14] ovf_ret_address = 34'd0;

    wire        event_valid;
    reg         event_ready = 1'b1;
    wire [2:0]  event_kind, event_context;
    wire [15:0] event_cookie;
    wire [7:0]  event_count;
    wire [12:0] event_id;
    reg         host_link_up = 1'b0;

    reg         reg_valid = 1'b0;
    reg         reg_write = 1'b0;
    reg  [15:0] reg_address = 16'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire        reg_rvalid;
    wire [63:0] count_pulse;

    match_engine dut (
        .clk                  (clk),
        .reset                (reset),
        .match_req_valid      (match_req_valid),
        .match_req_ready      (match_req_ready),
        .match_req_id         (match_req_id),
        .match_req_gen        (match_req_gen),
        .match_req_context    (match_req_context),
        .match_req_source     (match_req_source),
        .match_req_tag        (match_req_tag),
        .match_res_valid      (match_res_valid),
        .match_res_ready      (match_res_ready),
        .match_res_id         (match_res_id),
        .match_res_gen        (match_res_gen),
        .match_res_kind       (match_res_kind),
        .match_res_address    (match_res_address),
        .match_res_length     (match_res_length),
        .match_res_cookie     (match_res_cookie),
        .post_valid           (post_valid),
        .post_ready           (post_ready),
        .post_context         (post_data.context_index),
        .post_source          (post_data.source),
        .post_tag             (post_data.tag),
        .post_source_wildcard (post_data.source_wildcard),
        .post_tag_wildcard    (post_data.tag_wildcard),
        .post_address         (post_data.address),
        .post_length          (post_data.length),
        .post_cookie          (post_data.cookie),
        .ovf_ret_valid        (ovf_ret_valid),
        .ovf_ret_ready        (ovf_ret_ready),
        .ovf_ret_context      (ovf_ret_context),
        .ovf_ret_address      (ovf_ret_address),
        .event_valid          (event_valid),
        .event_ready          (event_ready),
        .event_kind           (event_kind),
        .event_context        (event_context),
        .event_cookie         (event_cookie),
        .event_count          (event_count),
        .event_id             (event_id),
        .host_link_up         (host_link_up),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .reg_rvalid           (reg_rvalid),
        .count_pulse          (count_pulse)
    );

    // ========================================================================
    // Model state
    // ========================================================================

    integer   edge_count = 0;
    integer   errors = 0;

    // Icarus keeps queues of vectors only, so records are copied out to read
    logic [$bits(receive_t)-1:0] pending [$];   // in a context queue
    logic [$bits(receive_t)-1:0] rings [$];     // posting order, all contexts
    logic [$bits(header_t)-1:0]  taken [$];     // taken, not yet issued
    logic [$bits(header_t)-1:0]  issued [$];    // not yet past the pick stage
    logic [$bits(result_t)-1:0]  expected [$];
    logic [18:0] expected_refusals [$];
    logic [15:0] expected_overflow_events [$];

    integer   live_count [0:7];
    integer   credits [0:7];
    integer   refused_count [0:7];
    integer   matched_count;
    integer   unexpected_count;
    integer   dropped_count;

    // Overflow rings
    logic [47:14] slot_address [0:7][0:63];
    integer   slot_capacity [0:7];
    integer   slot_take [0:7];
    integer   slot_fill [0:7];
    integer   slot_count [0:7];
    integer   returns_refused;
    integer   moves = 0, advances = 0, translations = 0, conflicts = 0;

    // Stimulus queues
    logic [$bits(receive_t)-1:0] post_queue [$];
    logic [$bits(header_t)-1:0]  header_queue [$];
    integer   header_gap = 0;
    integer   header_wait = 0;
    logic [36:0] return_queue [$];
    integer   stall_percent = 0;

    integer i;
    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            live_count[i]    = 0;
            credits[i]       = 0;
            refused_count[i] = 0;
            slot_capacity[i] = 0;
            slot_take[i]     = 0;
            slot_fill[i]     = 0;
            slot_count[i]    = 0;
        end
        matched_count    = 0;
        unexpected_count = 0;
        dropped_count    = 0;
        returns_refused  = 0;
    end

    task automatic fail(input [1023:0] message);
        begin
            errors = errors + 1;
            $display("ERROR at edge %0d: %0s", edge_count, message);
            if (errors > 20) begin
                $display("FAIL match_engine_tb");
                $finish;
            end
        end
    endtask

    function automatic logic key_matches(receive_t rec, logic [15:0] source, logic [15:0] tag);
        key_matches = (rec.source_wildcard | rec.source == source)
                    & (rec.tag_wildcard | rec.tag == tag);
    endfunction

    // ========================================================================
    // Monitor and model, sampled at each rising edge before the device updates
    // ========================================================================

    integer   index, found_index, context_index, in_flight;
    receive_t rec;
    header_t  header;
    result_t  outcome;

    integer   slot_count_before [0:7];

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
        for (index = 0; index < 8; index = index + 1)
            slot_count_before[index] = slot_count[index];

        // Post accepted, into its context queue at the next edge
        if (post_valid && post_ready)
            pending.push_back(post_data);
        if (dut.queue_drop)
            fail("post sent without credit");

        // Post leaves its queue: into the ring at the next edge, or refused
        if (dut.post_take) begin
            found_index = -1;
            for (index = 0; index < pending.size() && found_index < 0; index = index + 1) begin
                rec = pending[index];
                if (rec.context_index == dut.post_choice)
                    found_index = index;
            end
            if (found_index < 0)
                fail("post left a queue the model holds empty");
            else begin
                rec = pending[found_index];
                pending.delete(found_index);
                if (dut.post_refuse) begin
                    // Headers past issue but short of the pick stage still
                    // count their receive as live in the engine
                    in_flight = 0;
                    for (index = 0; index < issued.size(); index = index + 1) begin
                        header = issued[index];
                        if (header.matched && header.context_index == rec.context_index)
                            in_flight = in_flight + 1;
                    end
                    if (live_count[rec.context_index] + in_flight != 512)
                        fail("post refused with fewer than 512 receives live");
                    expected_refusals.push_back({rec.context_index, rec.cookie});
                    refused_count[rec.context_index] = refused_count[rec.context_index] + 1;
                end else begin
                    rec.commit_edge = edge_count + 1;
                    rec.row_high    = dut.post_tail[8];
                    rings.push_back(rec);
                    live_count[rec.context_index] = live_count[rec.context_index] + 1;
                end
            end
        end

        // Header issued at the edge after it was taken. The rows are read at
        // this edge and the next, so a receive committed at the next edge is
        // seen only in row 1.
        if (dut.accept) begin
            if (taken.size() == 0)
                fail("header issued with none taken");
            else begin
                header = taken.pop_front();
                found_index = -1;
                for (index = 0; index < rings.size() && found_index < 0; index = index + 1) begin
                    rec = rings[index];
                    if (rec.context_index == header.context_index
                        && (rec.commit_edge <= edge_count
                            || (rec.commit_edge == edge_count + 1 && rec.row_high))
                        && key_matches(rec, header.source, header.tag))
                        found_index = index;
                end
                if (found_index >= 0) begin
                    rec = rings[found_index];
                    header.matched = 1'b1;
                    header.address = rec.address;
                    header.length  = rec.length;
                    header.cookie  = rec.cookie;
                    rings.delete(found_index);
                    live_count[header.context_index] = live_count[header.context_index] - 1;
                end
                issued.push_back(header);
            end
        end
        if (taken.size() != 0 && !dut.accept)
            fail("header taken but not issued at the next edge");

        // Header taken
        if (match_req_valid && match_req_ready) begin
            header.id            = match_req_id;
            header.gen           = match_req_gen;
            header.context_index = match_req_context;
            header.source        = match_req_source;
            header.tag           = match_req_tag;
            header.matched       = 1'b0;
            header.address       = 48'd0;
            header.length        = 15'd0;
            header.cookie        = 16'd0;
            taken.push_back(header);
        end

        // Pick stage: unmatched headers take an overflow slot
        if (dut.pick_active && !dut.pick_probe) begin
            if (issued.size() == 0)
                fail("pick stage with no header issued");
            else begin
                header = issued.pop_front();
                outcome.id  = header.id;
                outcome.gen = header.gen;
                context_index = header.context_index;
                if (header.matched) begin
                    outcome.kind    = 2'd0;
                    outcome.address = header.address;
                    outcome.length  = header.length;
                    outcome.cookie  = header.cookie;
                    matched_count   = matched_count + 1;
                end else if (slot_count_before[context_index] != 0) begin
                    outcome.kind    = 2'd1;
                    outcome.address = {slot_address[context_index][slot_take[context_index]], 14'd0};
                    outcome.length  = 15'd16384;
                    outcome.cookie  = slot_take[context_index];
                    slot_take[context_index] = (slot_take[context_index] + 1) % slot_capacity[context_index];
                    slot_count[context_index] = slot_count[context_index] - 1;
                    unexpected_count = unexpected_count + 1;
                end else begin
                    outcome.kind    = 2'd2;
                    outcome.address = 48'd0;
                    outcome.length  = 15'd0;
                    outcome.cookie  = 16'd0;
                    expected_overflow_events.push_back({header.context_index, header.id});
                    dropped_count = dropped_count + 1;
                end
                expected.push_back(outcome);
            end
        end

        // Overflow slot return, checked against the level before this edge
        if (ovf_ret_valid && ovf_ret_ready) begin
            if (slot_count_before[ovf_ret_context] == slot_capacity[ovf_ret_context]) begin
                returns_refused = returns_refused + 1;
                if (!dut.ovf_refuse)
                    fail("overflow return taken beyond capacity");
            end else begin
                slot_address[ovf_ret_context][slot_fill[ovf_ret_context]] = ovf_ret_address;
                slot_fill[ovf_ret_context] = (slot_fill[ovf_ret_context] + 1) % slot_capacity[ovf_ret_context];
                slot_count[ovf_ret_context] = slot_count[ovf_ret_context] + 1;
            end
        end

        // Result
        if (match_res_valid && match_res_ready) begin
            if (expected.size() == 0)
                fail("result with none expected");
            else begin
                outcome = expected.pop_front();
                if ({match_res_id, match_res_gen, match_res_kind, match_res_address,
                     match_res_length, match_res_cookie} !== outcome) begin
                    fail("result differs from the model");
                    $display("    got id %h kind %0d address %h length %0d cookie %h",
                             match_res_id, match_res_kind, match_res_address,
                             match_res_length, match_res_cookie);
                    $display("    expected id %h kind %0d address %h length %0d cookie %h",
                             outcome.id, outcome.kind, outcome.address,
                             outcome.length, outcome.cookie);
                end
            end
        end

        // Events to the host queue
        if (event_valid && event_ready) begin
            case (event_kind)
                3'd5: credits[event_context] = credits[event_context] + event_count;
                3'd4: begin
                    if (expected_refusals.size() == 0
                        || expected_refusals[0] !== {event_context, event_cookie})
                        fail("post refused event differs from the model");
                    else
                        void'(expected_refusals.pop_front());
                end
                3'd6: begin
                    if (expected_overflow_events.size() == 0
                        || expected_overflow_events[0] !== {event_context, event_id})
                        fail("overflow ring empty event differs from the model");
                    else
                        void'(expected_overflow_events.pop_front());
                end
                default: fail("event of an unknown kind");
            endcase
        end

        // Compactor activity
        if (dut.do_move)
            moves = moves + 1;
        if (dut.do_advance)
            advances = advances + 1;
        if (dut.scan_hit && dut.select_record)
            translations = translations + 1;
        if (dut.decide && !dut.pick_hole && !dut.compactor_advance && dut.move_conflict)
            conflicts = conflicts + 1;

        // Internal checks
        for (index = 0; index < 8; index = index + 1)
            if (dut.live[index] > 10'd512 || dut.occupied[index] > 10'd512
                || dut.live[index] > dut.occupied[index])
                fail("ring counters out of range");
    end

    // ========================================================================
    // Drivers
    // ========================================================================

    // Posts go out in order, each only with a credit of its context
    receive_t next_post;
    always @(posedge clk) begin
        if (post_valid && post_ready) begin
            void'(post_queue.pop_front());
            credits[post_data.context_index] = credits[post_data.context_index] - 1;
        end
        #1;
        post_valid = 1'b0;
        if (!reset && post_queue.size() != 0) begin
            next_post = post_queue[0];
            if (credits[next_post.context_index] > 0) begin
                post_valid = 1'b1;
                post_data  = next_post;
            end
        end
    end

    header_t next_header;
    always @(posedge clk) begin
        if (match_req_valid && match_req_ready) begin
            void'(header_queue.pop_front());
            header_wait = header_gap;
        end else if (header_wait > 0)
            header_wait = header_wait - 1;
        #1;
        match_req_valid = 1'b0;
        if (!reset && header_queue.size() != 0 && header_wait == 0) begin
            next_header       = header_queue[0];
            match_req_valid   = 1'b1;
            match_req_id      = next_header.id;
            match_req_gen     = next_header.gen;
            match_req_context = next_header.context_index;
            match_req_source  = next_header.source;
            match_req_tag     = next_header.tag;
        end
    end

    logic [36:0] next_return;
    always @(posedge clk) begin
        if (ovf_ret_valid && ovf_ret_ready)
            void'(return_queue.pop_front());
        #1;
        ovf_ret_valid = 1'b0;
        if (!reset && return_queue.size() != 0) begin
            next_return     = return_queue[0];
            ovf_ret_valid   = 1'b1;
            ovf_ret_context = next_return[36:34];
            ovf_ret_address = next_return[33:0];
        end
    end

    always @(posedge clk) begin
        #1;
        match_res_ready = ($urandom % 100) >= stall_percent;
        event_ready     = ($urandom % 100) >= stall_percent;
    end

    // ========================================================================
    // Test helpers
    // ========================================================================

    integer cookie_next = 1;
    integer id_next = 1;

    task automatic post(input [2:0] context_index, input [15:0] source, input [15:0] tag,
                        input source_wildcard, input tag_wildcard);
        receive_t p;
        begin
            p.context_index   = context_index;
            p.commit_edge     = 0;
            p.row_high        = 1'b0;
            p.source          = source;
            p.tag             = tag;
            p.source_wildcard = source_wildcard;
            p.tag_wildcard    = tag_wildcard;
            p.address         = {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
            p.length          = $urandom;
            p.cookie          = cookie_next;
            cookie_next       = (cookie_next + 1) & 16'hFFFF;
            post_queue.push_back(p);
        end
    endtask

    task automatic header_to(input [2:0] context_index, input [15:0] source, input [15:0] tag);
        header_t h;
        begin
            h.id            = id_next;
            h.gen           = id_next;
            h.context_index = context_index;
            h.source        = source;
            h.tag           = tag;
            h.matched       = 1'b0;
            h.address       = 48'd0;
            h.length        = 15'd0;
            h.cookie        = 16'd0;
            id_next         = (id_next + 1) & 13'h1FFF;
            header_queue.push_back(h);
        end
    endtask

    task automatic register_write(input [15:0] address, input [31:0] data);
        begin
            @(posedge clk);
            #1;
            reg_valid   = 1'b1;
            reg_write   = 1'b1;
            reg_address = address;
            reg_wdata   = data;
            @(posedge clk);
            #1;
            reg_valid = 1'b0;
            reg_write = 1'b0;
        end
    endtask

    task automatic register_read(input [15:0] address, output [31:0] data);
        begin
            @(posedge clk);
            #1;
            reg_valid   = 1'b1;
            reg_write   = 1'b0;
            reg_address = address;
            @(posedge clk);
            #1;
            reg_valid = 1'b0;
            if (!reg_rvalid)
                fail("register read without rvalid");
            data = reg_rdata;
        end
    endtask

    task automatic set_capacity(input [2:0] context_index, input integer capacity);
        begin
            register_write(16'h2000 + 16'h40 * context_index + 16'h0C, capacity);
            slot_capacity[context_index] = (capacity > 64) ? 64 : capacity;
            slot_take[context_index]  = 0;
            slot_fill[context_index]  = 0;
            slot_count[context_index] = 0;
        end
    endtask

    task automatic return_slot(input [2:0] context_index, input [47:14] address);
        return_queue.push_back({context_index, address});
    endtask

    // Wait until every queue, the pipeline and the post queues are empty
    task automatic drain(input integer limit);
        integer waited;
        integer busy;
        begin
            waited = 0;
            busy   = 1;
            while (busy && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
                busy = post_queue.size() != 0 || header_queue.size() != 0
                    || return_queue.size() != 0 || pending.size() != 0
                    || expected.size() != 0 || issued.size() != 0 || taken.size() != 0
                    || expected_refusals.size() != 0
                    || expected_overflow_events.size() != 0
                    || dut.headers_in_engine != 0 || event_valid;
            end
            repeat (20) @(posedge clk);
            if (busy)
                fail("traffic did not drain in time");
        end
    endtask

    task automatic check_live(input [2:0] context_index);
        reg [31:0] value;
        begin
            register_read(16'h2000 + 16'h40 * context_index, value);
            if (value != live_count[context_index]) begin
                fail("POST_COUNT differs from the model");
                $display("    context %0d POST_COUNT %0d model %0d",
                         context_index, value, live_count[context_index]);
            end
        end
    endtask

    // Consume every live receive of one context with wildcard-matching headers
    task automatic empty_context(input [2:0] context_index);
        integer count, j;
        begin
            count = live_count[context_index];
            for (j = 0; j < count; j = j + 1)
                header_to(context_index, 16'h0000, 16'h0000);
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    integer     test_cycles;
    integer     j, k, start_edge;
    reg [31:0]  value;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("match_engine_tb.vcd");
            $dumpvars(0, match_engine_tb);
        end

        repeat (5) @(posedge clk);
        #1 reset = 1'b0;
        host_link_up = 1'b1;
        repeat (40) @(posedge clk);
        for (j = 0; j < 8; j = j + 1)
            if (credits[j] != 16)
                fail("post credits after link up differ from 16");

        // Ordered matching with wildcards -----------------------------------
        $display("test: ordered matching with wildcards");
        post(3'd1, 16'h0010, 16'h0001, 1'b0, 1'b0);
        post(3'd1, 16'h0010, 16'h0002, 1'b0, 1'b0);
        post(3'd1, 16'h0000, 16'h0002, 1'b1, 1'b0);
        post(3'd1, 16'h0020, 16'h0000, 1'b0, 1'b1);
        post(3'd1, 16'h0000, 16'h0000, 1'b1, 1'b1);
        post(3'd1, 16'h0010, 16'h0001, 1'b0, 1'b0);
        drain(2000);
        header_to(3'd1, 16'h0010, 16'h0002);   // second receive, older than the wildcard
        header_to(3'd1, 16'h0033, 16'h0002);   // source wildcard
        header_to(3'd1, 16'h0020, 16'h0077);   // tag wildcard
        header_to(3'd1, 16'h0010, 16'h0001);   // first receive
        header_to(3'd1, 16'h0010, 16'h0001);   // both wildcards, older than the last
        header_to(3'd1, 16'h0010, 16'h0001);   // last receive
        header_to(3'd1, 16'h0010, 16'h0001);   // nothing left: dropped
        drain(2000);
        check_live(3'd1);

        // Back-to-back headers to one context, picks in flight --------------
        $display("test: in-flight masking at full header rate");
        for (j = 0; j < 40; j = j + 1)
            post(3'd2, j[15:0], 16'h0005, j % 3 == 0, 1'b0);
        drain(4000);
        for (j = 0; j < 30; j = j + 1)
            header_to(3'd2, 16'h0000, 16'h0005);
        for (j = 0; j < 12; j = j + 1)
            header_to(3'd2, j[15:0], 16'h0005);
        drain(4000);
        check_live(3'd2);
        empty_context(3'd2);
        drain(4000);

        // Refusal at 512 live -------------------------------------------------
        $display("test: refusal at 512 live");
        for (j = 0; j < 515; j = j + 1)
            post(3'd3, 16'h0100, j[15:0], 1'b0, 1'b0);
        drain(20000);
        check_live(3'd3);
        if (refused_count[3] != 3)
            fail("three posts beyond 512 were not refused");
        register_read(16'h2000 + 16'h40 * 3 + 16'h08, value);
        $display("    ring position head %0d tail %0d", value[8:0], value[24:16]);
        empty_context(3'd3);
        drain(20000);

        // Overflow ring and empty ring --------------------------------------
        $display("test: overflow ring and empty ring");
        set_capacity(3'd4, 4);
        return_slot(3'd4, 34'h1_0000_0001);
        return_slot(3'd4, 34'h1_0000_0002);
        return_slot(3'd4, 34'h1_0000_0003);
        drain(2000);
        for (j = 0; j < 5; j = j + 1)
            header_to(3'd4, 16'h0001, 16'h0001);
        drain(2000);
        for (j = 0; j < 6; j = j + 1)
            return_slot(3'd4, 34'h2_0000_0000 + j);
        drain(2000);
        if (returns_refused != 2)
            fail("returns beyond capacity were not refused");
        for (j = 0; j < 5; j = j + 1)
            header_to(3'd4, 16'h0001, 16'h0001);
        drain(2000);
        register_read(16'h2000 + 16'h40 * 4 + 16'h10, value);
        if (value != slot_count[4])
            fail("OVERFLOW_COUNT differs from the model");
        register_read(16'h2000 + 16'h40 * 4 + 16'h14, value);
        if (value[31:22] != 10'd0 || value[15:6] != 10'd0)
            fail("OVERFLOW_POSITION has reserved bits set");
        if (((value[21:16] - value[5:0]) & 6'h3F) != slot_count[4][5:0])
            fail("OVERFLOW_POSITION does not hold OVERFLOW_COUNT slots between take and fill");

        // Compaction under steady traffic to one context ---------------------
        // With the compactor off, a long-lived receive is left at the head
        // and the 511 behind it are matched away. A new post then waits for
        // room; with a header to the context every 4 cycles and the
        // compactor on, it must enter.
        $display("test: compaction under steady traffic");
        register_write(16'h2200, 32'd0);
        post(3'd5, 16'hBEEF, 16'hBEEF, 1'b0, 1'b0);
        for (j = 0; j < 511; j = j + 1)
            post(3'd5, 16'h0001, j[15:0], 1'b0, 1'b0);
        drain(20000);
        for (j = 0; j < 511; j = j + 1)
            header_to(3'd5, 16'h0001, j[15:0]);
        drain(20000);
        register_read(16'h2000 + 16'h40 * 5 + 16'h08, value);
        if (value[8:0] != 9'd0 || value[24:16] != 9'd0 || dut.occupied[5] != 10'd512)
            fail("ring not left full of holes with the compactor off");
        post(3'd5, 16'h0002, 16'h0002, 1'b0, 1'b0);
        repeat (200) @(posedge clk);
        register_read(16'h2000 + 16'h40 * 5 + 16'h04, value);
        if (value != 32'd1)
            fail("post did not wait for room");
        header_gap = 3;
        for (j = 0; j < 100; j = j + 1)
            header_to(3'd5, 16'h0003, 16'h0003);
        repeat (20) @(posedge clk);
        register_write(16'h2200, 32'd1);
        start_edge = edge_count;
        while (live_count[5] != 2 && edge_count - start_edge < 2000)
            @(posedge clk);
        if (live_count[5] != 2)
            fail("waiting post did not enter under steady traffic");
        $display("    waiting post entered %0d cycles after the compactor was enabled",
                 edge_count - start_edge);
        drain(20000);
        start_edge = edge_count;
        for (j = 0; j < 300; j = j + 1) begin
            post(3'd5, 16'h0002, 16'h0002, 1'b0, 1'b0);
            header_to(3'd5, 16'h0002, 16'h0002);
            header_to(3'd5, 16'h0003, 16'h0003);
        end
        drain(20000);
        $display("    300 posts and 600 headers in %0d cycles", edge_count - start_edge);
        if (refused_count[5] != 0)
            fail("a post was refused during compaction");
        check_live(3'd5);
        header_gap = 0;
        header_to(3'd5, 16'hBEEF, 16'hBEEF);
        drain(2000);
        check_live(3'd5);

        // Scans meeting a compactor move ------------------------------------
        // A receive with 30 holes behind it is moved while headers for it
        // arrive at every offset from the start of the compactor's work, so
        // some are issued between the move's live probe and its commit.
        $display("test: scans meeting a compactor move");
        for (k = 0; k < 24; k = k + 1) begin
            register_write(16'h2200, 32'd0);
            post(3'd7, 16'h0070, 16'h0100, 1'b0, 1'b0);
            for (j = 0; j < 30; j = j + 1)
                post(3'd7, 16'h0070, 16'h0200, 1'b0, 1'b0);
            post(3'd7, 16'h0070, 16'h0101, 1'b0, 1'b0);
            drain(4000);
            for (j = 0; j < 30; j = j + 1)
                header_to(3'd7, 16'h0070, 16'h0200);
            drain(4000);
            register_write(16'h2200, 32'd1);
            repeat (k) @(posedge clk);
            header_to(3'd7, 16'h0070, 16'h0100);
            header_to(3'd7, 16'h0071, 16'h0100);
            header_to(3'd7, 16'h0070, 16'h0100);
            header_to(3'd7, 16'h0070, 16'h0101);
            drain(4000);
            check_live(3'd7);
        end
        if (translations == 0 || conflicts == 0)
            fail("no scan met a compactor move");

        // Post rate of one context -------------------------------------------
        // The driver sends a post in every cycle in which the context holds a
        // credit, faster than the host link's one post per 5.25 core cycles.
        // The engine must take one post every four cycles without a drop.
        $display("test: post rate of one context");
        drain(4000);
        start_edge = edge_count;
        for (j = 0; j < 400; j = j + 1)
            post(3'd0, 16'h0400, j[15:0], 1'b0, 1'b0);
        while (live_count[0] != 400 && edge_count - start_edge < 4000)
            @(posedge clk);
        $display("    400 posts of one context entered in %0d cycles", edge_count - start_edge);
        if (live_count[0] != 400 || edge_count - start_edge > 400 * 4 + 60)
            fail("posts of one context entered slower than one in four cycles");
        for (j = 0; j < 400; j = j + 1)
            header_to(3'd0, 16'h0400, j[15:0]);
        drain(20000);

        // Random traffic -----------------------------------------------------
        $display("test: random traffic on eight contexts with stalls");
        for (j = 0; j < 8; j = j + 1)
            set_capacity(j[2:0], 8 + j);
        stall_percent = 20;
        for (k = 0; k < 40; k = k + 1) begin
            for (j = 0; j < 60; j = j + 1) begin
                post($urandom % 8, $urandom % 4, $urandom % 4,
                     ($urandom % 5) == 0, ($urandom % 5) == 0);
                header_to($urandom % 8, $urandom % 4, $urandom % 4);
                if (($urandom % 4) == 0)
                    return_slot($urandom % 8, {$urandom, $urandom});
            end
            header_gap = ($urandom % 3 == 0) ? $urandom % 6 : 0;
            drain(40000);
        end
        stall_percent = 0;
        for (j = 0; j < 8; j = j + 1)
            check_live(j[2:0]);

        // Random traffic to a nearly full context ---------------------------
        $display("test: random traffic to a nearly full ring");
        for (j = 0; j < 500; j = j + 1)
            post(3'd6, 16'h0007, $urandom % 8, 1'b0, 1'b0);
        drain(20000);
        // Holes left in the middle of long runs are compacted one receive
        // move at a time, so the posts of this test wait long; the limit
        // is wide and the cycle count is printed.
        start_edge = edge_count;
        for (k = 0; k < 6; k = k + 1) begin
            for (j = 0; j < 40; j = j + 1) begin
                post(3'd6, 16'h0007, $urandom % 8, ($urandom % 8) == 0, 1'b0);
                header_to(3'd6, 16'h0007, $urandom % 8);
            end
            drain(400000);
        end
        $display("    240 posts and headers in %0d cycles, %0d compactor moves in all",
                 edge_count - start_edge, moves);
        check_live(3'd6);

        $display("matched %0d, unexpected %0d, dropped %0d",
                 matched_count, unexpected_count, dropped_count);
        $display("compactor moves %0d, head advances %0d, translated picks %0d, moves deferred %0d",
                 moves, advances, translations, conflicts);
        if (errors == 0)
            $display("PASS match_engine_tb");
        else
            $display("FAIL match_engine_tb");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("ERROR: time-out");
        $display("FAIL match_engine_tb");
        $finish;
    end

endmodule
