// ----------------------------------------------------------------------------
// lockyer_top.v  Receive-steering image top level
// ----------------------------------------------------------------------------

module lockyer_top (
    input  wire         ref_clk,
    input  wire         board_reset_n,

    input  wire         fab0_rx_clk,
    input  wire [5:0]   fab0_rx_data,
    output wire         fab0_tx_clk,
    output wire [1:0]   fab0_tx_data,

    input  wire         fab1_rx_clk,
    input  wire [5:0]   fab1_rx_data,
    output wire         fab1_tx_clk,
    output wire [1:0]   fab1_tx_data,

    output wire         host_tx_clk,
    output wire [11:0]  host_tx_data,
    input  wire         host_rx_clk,
    input  wire [2:0]   host_rx_data,

    output wire         sram_clk,
    output wire [19:0]  sram_addr,
    output wire         sram_we_n,
    inout  wire [71:0]  sram_dq
);

    // ========================================================================
    // I/O ring
    // ========================================================================

    wire        board_reset;
    wire        ref_pll_lock;
    wire        core_clk;
    wire        sram_bus_clk;
    wire        power_reset;
    wire        core_reset;

    wire [1:0]  fab_restart;
    wire [1:0]  fab_ready;
    wire [1:0]  fab_pll_lock;
    wire [1:0]  fab_toggle;
    wire [1:0]  fab_clk;
    wire [41:0] fab_rx_word  [0:1];
    wire [5:0]  fab_rx_align [0:1];
    wire [13:0] fab_tx_word  [0:1];

    wire        host_tx_ready;
    wire        host_tx_gear_reset;
    wire        host_tx_link_clk;
    wire [83:0] host_tx_word;
    wire        host_rx_restart;
    wire        host_rx_ready;
    wire        host_rx_pll_lock;
    wire        host_rx_toggle;
    wire        host_rx_link_clk;
    wire [20:0] host_rx_word;
    wire [2:0]  host_rx_align;

    wire [19:0] sram_bus_addr;
    wire        sram_bus_we_n;
    wire [71:0] sram_bus_dq_out;
    wire [8:0]  sram_bus_dq_oe;
    wire [71:0] sram_bus_dq_in;

    io_ring ring (
        .ref_clk            (ref_clk),
        .board_reset_n      (board_reset_n),
        .fab0_rx_clk        (fab0_rx_clk),
        .fab0_rx_data       (fab0_rx_data),
        .fab0_tx_clk        (fab0_tx_clk),
        .fab0_tx_data       (fab0_tx_data),
        .fab1_rx_clk        (fab1_rx_clk),
        .fab1_rx_data       (fab1_rx_data),
        .fab1_tx_clk        (fab1_tx_clk),
        .fab1_tx_data       (fab1_tx_data),
        .host_tx_clk        (host_tx_clk),
        .host_tx_data       (host_tx_data),
        .host_rx_clk        (host_rx_clk),
        .host_rx_data       (host_rx_data),
        .sram_clk           (sram_clk),
        .sram_addr          (sram_addr),
        .sram_we_n          (sram_we_n),
        .sram_dq            (sram_dq),

        .board_reset        (board_reset),
        .ref_pll_reset      (board_reset),
        .ref_pll_lock       (ref_pll_lock),
        .core_clk           (core_clk),
        .power_reset        (power_reset),
        .core_reset         (core_reset),
        .sram_bus_clk       (sram_bus_clk),

        .fab0_restart       (fab_restart[0]),
        .fab0_ready         (fab_ready[0]),
        .fab0_pll_lock      (fab_pll_lock[0]),
        .fab0_rx_clk_toggle (fab_toggle[0]),
        .fab0_clk           (fab_clk[0]),
        .fab0_rx_word       (fab_rx_word[0]),
        .fab0_rx_align      (fab_rx_align[0]),
        .fab0_tx_word       (fab_tx_word[0]),

        .fab1_restart       (fab_restart[1]),
        .fab1_ready         (fab_ready[1]),
        .fab1_pll_lock      (fab_pll_lock[1]),
        .fab1_rx_clk_toggle (fab_toggle[1]),
        .fab1_clk           (fab_clk[1]),
        .fab1_rx_word       (fab_rx_word[1]),
        .fab1_rx_align      (fab_rx_align[1]),
        .fab1_tx_word       (fab_tx_word[1]),

        .host_tx_ready      (host_tx_ready),
        .host_tx_gear_reset (host_tx_gear_reset),
        .host_tx_link_clk   (host_tx_link_clk),
        .host_tx_word       (host_tx_word),

        .host_rx_restart    (host_rx_restart),
        .host_rx_ready      (host_rx_ready),
        .host_rx_pll_lock   (host_rx_pll_lock),
        .host_rx_clk_toggle (host_rx_toggle),
        .host_rx_link_clk   (host_rx_link_clk),
        .host_rx_word       (host_rx_word),
        .host_rx_align      (host_rx_align),

        .sram_bus_addr      (sram_bus_addr),
        .sram_bus_we_n      (sram_bus_we_n),
        .sram_bus_dq_out    (sram_bus_dq_out),
        .sram_bus_dq_oe     (sram_bus_dq_oe),
        .sram_bus_dq_in     (sram_bus_dq_in)
    );

    // ========================================================================
    // Register bus
    // ========================================================================

    localparam UNITS = 14;

    wire                reg_valid;
    wire                reg_write;
    wire [15:0]         reg_address;
    wire [31:0]         reg_wdata;
    wire [31:0]         reg_rdata;
    wire                reg_rvalid;
    wire [32*UNITS-1:0] unit_rdata;
    wire [UNITS-1:0]    unit_rvalid;

    wire [5:0]          soft_reset;
    wire [1:0]          port_enable;
    wire [5:0]          domain_reset;
    wire [15:0]         status;
    wire [5:0]          error_event;

    // ========================================================================
    // Core and host transmit resets
    // ========================================================================

    // The reset controller inside regs and the host transmit gearing run
    // from this power reset alone, so a core soft reset ends by itself.
    sync_reset power_reset_sync (
        .clk       (core_clk),
        .reset_in  (board_reset || !ref_pll_lock),
        .reset_out (power_reset)
    );

    sync_reset core_reset_sync (
        .clk       (core_clk),
        .reset_in  (power_reset || soft_reset[4]),
        .reset_out (core_reset)
    );

    // One reset register per unit, so that no reset net crosses the die
    wire [14:0] core_reset_copy;

    genvar r;
    generate
        for (r = 0; r < 15; r = r + 1) begin : core_reset_local
            reset_copy copy (
                .clk       (core_clk),
                .reset_in  (core_reset),
                .reset_out (core_reset_copy[r])
            );
        end
    endgenerate

    wire host_tx_reset;

    sync_reset host_tx_reset_sync (
        .clk       (host_tx_link_clk),
        .reset_in  (core_reset || soft_reset[2] || !host_tx_ready),
        .reset_out (host_tx_reset)
    );

    // ========================================================================
    // Fabric ports
    // ========================================================================

    wire [1:0]   port_up;
    wire [1:0]   link_reset;
    wire [1:0]   clock_alive;
    wire [1:0]   ack_valid;
    wire [25:0]  ack_msg;
    wire [1:0]   ack_discarded;
    wire [1:0]   kept_valid;
    wire [18:0]  kept_message;
    wire [15:0]  kept_sent;
    wire [1:0]   kept_sending;
    wire         table_ready;

    wire [1:0]   header_valid, header_last, header_ready;
    wire [127:0] header_data [0:1];
    wire [1:0]   data_valid, data_last, data_ready;
    wire [127:0] data_data [0:1];

    wire [11:0]  link_events [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : fabric
            wire        aligned;
            wire        retransmit_valid, retransmit_ready;
            wire [25:0] retransmit_msg;
            wire        credit_valid, credit_ready;
            wire [25:0] credit_msg;
            wire        core_hold, freeze;
            wire        rx_idle, rx_zero, tx_zero, credits_granted;
            wire        pll_reset;

            assign fab_restart[p] = pll_reset;

            // Link half reset, released on the port's own clock
            wire fab_reset;

            sync_reset fab_reset_sync (
                .clk       (fab_clk[p]),
                .reset_in  (core_reset),
                .reset_out (fab_reset)
            );

            port_control #(
                .REGISTER_BASE (16'h4000 + 16'h0100 * p)
            ) control (
                .core_clk         (core_clk),
                .core_reset       (core_reset_copy[0 + p]),
                .monitor_toggle   (fab_toggle[p]),
                .pll_lock         (fab_ready[p]),
                .pll_reset        (pll_reset),
                .port_enable      (port_enable[p]),
                .soft_reset       (soft_reset[p]),
                .core_ready       (table_ready),
                .rx_pointers_zero (rx_zero),
                .tx_pointers_zero (tx_zero),
                .rx_idle          (rx_idle),
                .credits_granted  (credits_granted),
                .link_reset       (link_reset[p]),
                .core_hold        (core_hold),
                .freeze           (freeze),
                .port_up          (port_up[p]),
                .clock_alive      (clock_alive[p]),
                .pll_locked       (),
                .port_ready       (),
                .event_port_down  (link_events[p][7]),
                .reg_valid        (reg_valid),
                .reg_write        (reg_write),
                .reg_address      (reg_address),
                .reg_wdata        (reg_wdata),
                .reg_rdata        (unit_rdata[32*(3*p) +: 32]),
                .reg_rvalid       (unit_rvalid[3*p])
            );

            fabric_rx #(
                .REGISTER_BASE (16'h4000 + 16'h0100 * p)
            ) receive (
                .fab_clk                  (fab_clk[p]),
                .fab_reset                (fab_reset),
                .rx_word                  (fab_rx_word[p]),
                .rx_align                 (fab_rx_align[p]),
                .link_aligned             (aligned),
                .retransmit_valid         (retransmit_valid),
                .retransmit_msg           (retransmit_msg),
                .retransmit_ready         (retransmit_ready),
                .credit_valid             (credit_valid),
                .credit_msg               (credit_msg),
                .credit_ready             (credit_ready),
                .core_clk                 (core_clk),
                .core_reset               (core_reset_copy[3 + p]),
                .port_link_reset          (link_reset[p]),
                .port_core_hold           (core_hold),
                .port_freeze              (freeze),
                .port_up                  (port_up[p]),
                .core_idle                (rx_idle),
                .pointers_zero            (rx_zero),
                .credits_granted          (credits_granted),
                .event_committed          (link_events[p][0]),
                .event_crc_error          (link_events[p][1]),
                .event_framing_error      (link_events[p][2]),
                .event_sequence_discard   (link_events[p][3]),
                .event_control_error      (link_events[p][4]),
                .event_retransmit_request (link_events[p][5]),
                .event_credit_overrun     (link_events[p][6]),
                .event_unread_dropped     (link_events[p][8]),
                .header_valid             (header_valid[p]),
                .header_data              (header_data[p]),
                .header_last              (header_last[p]),
                .header_ready             (header_ready[p]),
                .data_valid               (data_valid[p]),
                .data_data                (data_data[p]),
                .data_last                (data_last[p]),
                .data_ready               (data_ready[p]),
                .reg_valid                (reg_valid),
                .reg_write                (reg_write),
                .reg_address              (reg_address),
                .reg_wdata                (reg_wdata),
                .reg_rdata                (unit_rdata[32*(3*p+1) +: 32]),
                .reg_rvalid               (unit_rvalid[3*p+1])
            );

            wire ack_lost;

            fabric_tx #(
                .REGISTER_BASE (16'h4000 + 16'h0100 * p)
            ) transmit (
                .fab_clk             (fab_clk[p]),
                .fab_reset           (fab_reset),
                .tx_word             (fab_tx_word[p]),
                .link_aligned        (aligned),
                .retransmit_valid    (retransmit_valid),
                .retransmit_msg      (retransmit_msg),
                .retransmit_ready    (retransmit_ready),
                .credit_valid        (credit_valid),
                .credit_msg          (credit_msg),
                .credit_ready        (credit_ready),
                .core_clk            (core_clk),
                .core_reset          (core_reset_copy[5 + p]),
                .port_link_reset     (link_reset[p]),
                .port_core_hold      (core_hold),
                .port_up             (port_up[p]),
                .pointers_zero       (tx_zero),
                .ack_valid           (ack_valid[p]),
                .ack_msg             (ack_msg),
                .kept_valid          (kept_valid[p]),
                .kept_message        (kept_message),
                .kept_sent           (kept_sent[8*p +: 8]),
                .kept_sending        (kept_sending[p]),
                .event_ack_sent      (link_events[p][9]),
                .event_ack_discarded (ack_lost),
                .event_done_sent     (link_events[p][11]),
                .reg_valid           (reg_valid),
                .reg_write           (reg_write),
                .reg_address         (reg_address),
                .reg_wdata           (reg_wdata),
                .reg_rdata           (unit_rdata[32*(3*p+2) +: 32]),
                .reg_rvalid          (unit_rvalid[3*p+2])
            );

            assign link_events[p][10] = ack_lost || ack_discarded[p];
        end
    endgenerate

    // ========================================================================
    // Host receive
    // ========================================================================

    wire        host_rx_reset;
    wire        host_rx_link_reset;
    wire        host_rx_alive;
    wire        host_transmit_stop;
    wire        host_link_up;
    wire        host_link_up_match;
    wire        host_link_up_transmit;
    wire        host_xoff_seen;

    wire        post_valid, post_ready;
    wire [2:0]  post_context;
    wire [15:0] post_source, post_tag;
    wire        post_source_wildcard, post_tag_wildcard;
    wire [47:0] post_address;
    wire [14:0] post_length;
    wire [15:0] post_cookie;
    wire        ovf_ret_valid, ovf_ret_ready;
    wire [2:0]  ovf_ret_context;
    wire [47:14] ovf_ret_address;

    wire        register_data_valid, register_data_ready;
    wire [15:0] register_data_address;
    wire [31:0] register_data_value;

    wire [3:0]  host_events;

    port_control #(
        .REGISTER_BASE (16'h4200),
        .HOST_LINK     (1)
    ) host_control (
        .core_clk         (core_clk),
        .core_reset       (core_reset_copy[2]),
        .monitor_toggle   (host_rx_toggle),
        .pll_lock         (host_rx_ready),
        .pll_reset        (host_rx_restart),
        .port_enable      (1'b1),
        .soft_reset       (soft_reset[3]),
        .core_ready       (1'b1),
        .rx_pointers_zero (1'b1),
        .tx_pointers_zero (1'b1),
        .rx_idle          (1'b1),
        .credits_granted  (1'b1),
        .link_reset       (host_rx_link_reset),
        .core_hold        (),
        .freeze           (),
        .port_up          (),
        .clock_alive      (host_rx_alive),
        .pll_locked       (),
        .port_ready       (),
        .event_port_down  (),
        .reg_valid        (reg_valid),
        .reg_write        (reg_write),
        .reg_address      (reg_address),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (unit_rdata[32*6 +: 32]),
        .reg_rvalid       (unit_rvalid[6])
    );

    sync_reset host_rx_reset_sync (
        .clk       (host_rx_link_clk),
        .reset_in  (core_reset || host_rx_link_reset || !host_rx_ready),
        .reset_out (host_rx_reset)
    );

    host_rx receive_host (
        .host_rx_clk           (host_rx_link_clk),
        .host_rx_reset         (host_rx_reset),
        .rx_word               (host_rx_word),
        .rx_align              (host_rx_align),
        .host_xoff             (),
        .host_up               (),
        .transmit_stop         (host_transmit_stop),
        .host_tx_reset         (host_tx_reset),
        .core_clk              (core_clk),
        .core_reset            (core_reset_copy[7]),
        .post_valid            (post_valid),
        .post_ready            (post_ready),
        .post_context          (post_context),
        .post_source           (post_source),
        .post_tag              (post_tag),
        .post_source_wildcard  (post_source_wildcard),
        .post_tag_wildcard     (post_tag_wildcard),
        .post_address          (post_address),
        .post_length           (post_length),
        .post_cookie           (post_cookie),
        .ovf_ret_valid         (ovf_ret_valid),
        .ovf_ret_ready         (ovf_ret_ready),
        .ovf_ret_context       (ovf_ret_context),
        .ovf_ret_address       (ovf_ret_address),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_address           (reg_address),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (reg_rdata),
        .reg_rvalid            (reg_rvalid),
        .register_data_valid   (register_data_valid),
        .register_data_ready   (register_data_ready),
        .register_data_address (register_data_address),
        .register_data_value   (register_data_value),
        .own_rdata             (unit_rdata[32*7 +: 32]),
        .own_rvalid            (unit_rvalid[7]),
        .status_host_up        (host_link_up),
        .status_xoff           (host_xoff_seen),
        .event_command_error   (host_events[0]),
        .event_register_read   (host_events[1]),
        .event_link_restart    (host_events[2]),
        .event_xoff_cycle      (host_events[3])
    );

    // The match engine and host_tx each take their own registered copy of
    // the host link's up state, so both still change in the same cycle and
    // host_tx's copy can sit beside its queue, across the device from host_rx
    copy_register link_up_match (
        .clk (core_clk), .d (host_link_up), .q (host_link_up_match)
    );

    copy_register link_up_transmit (
        .clk (core_clk), .d (host_link_up), .q (host_link_up_transmit)
    );

    // ========================================================================
    // Ingress
    // ========================================================================

    wire         replay_valid, replay_ready, replay_last;
    wire [127:0] replay_data;
    wire [13:0]  replay_slot;

    wire         in_valid, in_ready, in_last, in_low_room;
    wire [127:0] in_data;
    wire [1:0]   in_source;
    wire [13:0]  in_slot;

    ingress arbiter (
        .core_clk      (core_clk),
        .core_reset    (core_reset_copy[8]),
        .header0_valid (header_valid[0]),
        .header0_data  (header_data[0]),
        .header0_last  (header_last[0]),
        .header0_ready (header_ready[0]),
        .data0_valid   (data_valid[0]),
        .data0_data    (data_data[0]),
        .data0_last    (data_last[0]),
        .data0_ready   (data_ready[0]),
        .header1_valid (header_valid[1]),
        .header1_data  (header_data[1]),
        .header1_last  (header_last[1]),
        .header1_ready (header_ready[1]),
        .data1_valid   (data_valid[1]),
        .data1_data    (data_data[1]),
        .data1_last    (data_last[1]),
        .data1_ready   (data_ready[1]),
        .replay_valid  (replay_valid),
        .replay_data   (replay_data),
        .replay_last   (replay_last),
        .replay_slot   (replay_slot),
        .replay_ready  (replay_ready),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_last       (in_last),
        .in_source     (in_source),
        .in_slot       (in_slot),
        .in_ready      (in_ready),
        .low_room      (in_low_room)
    );

    // ========================================================================
    // Steering table
    // ========================================================================

    wire        match_req_valid, match_req_ready;
    wire [12:0] match_req_id;
    wire [4:0]  match_req_gen;
    wire [2:0]  match_req_context;
    wire [15:0] match_req_source, match_req_tag;
    wire        match_res_valid, match_res_ready;
    wire [12:0] match_res_id;
    wire [4:0]  match_res_gen;
    wire [1:0]  match_res_kind;
    wire [47:0] match_res_address;
    wire [14:0] match_res_length;
    wire [15:0] match_res_cookie;

    wire         park_valid, park_ready, park_last;
    wire [127:0] park_data;
    wire [13:0]  park_slot, park_next_slot;
    wire         free_slot_valid, free_slot_take, park_slots_free;
    wire         sram_up;
    wire [13:0]  free_slot;
    wire         park_done_valid, park_done_ready, park_done_ok;
    wire [13:0]  park_done_slot;
    wire         replay_req_valid, replay_req_ready;
    wire [13:0]  replay_req_head_slot;
    wire [17:0]  replay_req_tag;
    wire         release_valid, release_ready;
    wire [13:0]  release_head_slot;
    wire [17:0]  release_tag;

    wire         hq_valid, hq_ready, hq_last;
    wire [127:0] hq_data;
    wire [2:0]   hq_kind;
    wire [8:0]   hq_length;
    wire [47:0]  hq_address;
    wire [2:0]   hq_context;
    wire [12:0]  hq_id;
    wire [159:0] hq_completion;

    wire         trace_valid;
    wire [39:0]  trace_entry;
    wire [29:0]  source_events;
    wire [10:0]  global_events;
    wire [3:0]   sample_valid;
    wire [95:0]  sample_value;

    // The match engine sends the overflow ring empty transaction, because it
    // owns the ring and its context.
    steer #(
        .OVERFLOW_EMPTY_TRANSACTION (0)
    ) steering (
        .core_clk             (core_clk),
        .core_reset           (core_reset_copy[9]),
        .table_ready          (table_ready),
        .port_up              (port_up),
        .in_valid             (in_valid),
        .in_data              (in_data),
        .in_last              (in_last),
        .in_source            (in_source),
        .in_slot              (in_slot),
        .in_ready             (in_ready),
        .in_low_room          (in_low_room),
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
        .park_valid           (park_valid),
        .park_ready           (park_ready),
        .park_data            (park_data),
        .park_last            (park_last),
        .park_slot            (park_slot),
        .park_next_slot       (park_next_slot),
        .free_slot_valid      (free_slot_valid),
        .free_slot            (free_slot),
        .free_slot_take       (free_slot_take),
        .park_slots_free      (park_slots_free),
        .park_sram_up         (sram_up),
        .park_done_valid      (park_done_valid),
        .park_done_ready      (park_done_ready),
        .park_done_slot       (park_done_slot),
        .park_done_ok         (park_done_ok),
        .replay_req_valid     (replay_req_valid),
        .replay_req_ready     (replay_req_ready),
        .replay_req_head_slot (replay_req_head_slot),
        .replay_req_tag       (replay_req_tag),
        .release_valid        (release_valid),
        .release_ready        (release_ready),
        .release_head_slot    (release_head_slot),
        .release_tag          (release_tag),
        .hq_valid             (hq_valid),
        .hq_ready             (hq_ready),
        .hq_data              (hq_data),
        .hq_last              (hq_last),
        .hq_kind              (hq_kind),
        .hq_length            (hq_length),
        .hq_address           (hq_address),
        .hq_context           (hq_context),
        .hq_id                (hq_id),
        .hq_completion        (hq_completion),
        .ack_valid            (ack_valid),
        .ack_msg              (ack_msg),
        .ack_discarded        (ack_discarded),
        .kept_valid           (kept_valid),
        .kept_message         (kept_message),
        .kept_sent            (kept_sent),
        .kept_sending         (kept_sending),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (unit_rdata[32*8 +: 32]),
        .reg_rvalid           (unit_rvalid[8]),
        .trace_valid          (trace_valid),
        .trace_entry          (trace_entry),
        .source_events        (source_events),
        .global_events        (global_events),
        .sample_valid         (sample_valid),
        .sample_value         (sample_value)
    );

    // ========================================================================
    // Match engine
    // ========================================================================

    wire        event_valid, event_ready;
    wire [2:0]  event_kind, event_context;
    wire [15:0] event_cookie;
    wire [7:0]  event_count;
    wire [12:0] event_id;
    wire [63:0] context_events;

    match_engine matcher (
        .clk                  (core_clk),
        .reset                (core_reset_copy[10]),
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
        .post_context         (post_context),
        .post_source          (post_source),
        .post_tag             (post_tag),
        .post_source_wildcard (post_source_wildcard),
        .post_tag_wildcard    (post_tag_wildcard),
        .post_address         (post_address),
        .post_length          (post_length),
        .post_cookie          (post_cookie),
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
        .host_link_up         (host_link_up_match),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (unit_rdata[32*9 +: 32]),
        .reg_rvalid           (unit_rvalid[9]),
        .count_pulse          (context_events)
    );

    // ========================================================================
    // Park and replay
    // ========================================================================

    wire       sram_in_reset;
    wire [5:0] park_events;

    // The request is synchronized into sram_clk, so it leaves a register.
    // The stretched soft reset is a counter test that can glitch.
    reg  sram_reset_request;
    wire sram_power_reset;

    always @(posedge core_clk or posedge core_reset)
        if (core_reset)
            sram_reset_request <= 1'b1;
        else
            sram_reset_request <= soft_reset[5];

    sync_reset sram_power_reset_sync (
        .clk       (sram_bus_clk),
        .reset_in  (board_reset),
        .reset_out (sram_power_reset)
    );

    park parking (
        .core_clk             (core_clk),
        .core_reset           (core_reset_copy[11]),
        .sram_clk             (sram_bus_clk),
        .power_reset          (sram_power_reset),
        .sram_reset_request   (sram_reset_request),
        .sram_in_reset        (sram_in_reset),
        .sram_up              (sram_up),
        .free_slot_valid      (free_slot_valid),
        .free_slot            (free_slot),
        .free_slot_take       (free_slot_take),
        .slots_free           (park_slots_free),
        .park_valid           (park_valid),
        .park_ready           (park_ready),
        .park_data            (park_data),
        .park_last            (park_last),
        .park_slot            (park_slot),
        .park_next_slot       (park_next_slot),
        .park_done_valid      (park_done_valid),
        .park_done_ready      (park_done_ready),
        .park_done_slot       (park_done_slot),
        .park_done_ok         (park_done_ok),
        .replay_req_valid     (replay_req_valid),
        .replay_req_ready     (replay_req_ready),
        .replay_req_head_slot (replay_req_head_slot),
        .replay_req_tag       (replay_req_tag),
        .release_valid        (release_valid),
        .release_ready        (release_ready),
        .release_head_slot    (release_head_slot),
        .release_tag          (release_tag),
        .replay_valid         (replay_valid),
        .replay_ready         (replay_ready),
        .replay_data          (replay_data),
        .replay_last          (replay_last),
        .replay_slot          (replay_slot),
        .event_replay_skipped (park_events[0]),
        .event_parked_freed   (park_events[1]),
        .event_corrected      (park_events[2]),
        .event_uncorrectable  (park_events[3]),
        .event_next_error     (park_events[4]),
        .event_next_released  (park_events[5]),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_address          (reg_address),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (unit_rdata[32*10 +: 32]),
        .reg_rvalid           (unit_rvalid[10]),
        .sram_addr            (sram_bus_addr),
        .sram_we_n            (sram_bus_we_n),
        .sram_dq_out          (sram_bus_dq_out),
        .sram_dq_oe           (sram_bus_dq_oe),
        .sram_dq_in           (sram_bus_dq_in)
    );

    // ========================================================================
    // Host transmit
    // ========================================================================

    host_tx transmit_host (
        .host_tx_clk           (host_tx_link_clk),
        .host_tx_reset         (host_tx_reset),
        .gear_reset            (host_tx_gear_reset),
        .tx_word               (host_tx_word),
        .host_stop             (host_transmit_stop),
        .core_clk              (core_clk),
        .core_reset            (core_reset_copy[12]),
        .host_link_up          (host_link_up_transmit),
        .hq_valid              (hq_valid),
        .hq_ready              (hq_ready),
        .hq_data               (hq_data),
        .hq_last               (hq_last),
        .hq_kind               (hq_kind),
        .hq_length             (hq_length),
        .hq_address            (hq_address),
        .hq_context            (hq_context),
        .hq_id                 (hq_id),
        .hq_completion         (hq_completion),
        .event_valid           (event_valid),
        .event_ready           (event_ready),
        .event_kind            (event_kind),
        .event_context         (event_context),
        .event_cookie          (event_cookie),
        .event_count           (event_count),
        .event_id              (event_id),
        .register_data_valid   (register_data_valid),
        .register_data_ready   (register_data_ready),
        .register_data_address (register_data_address),
        .register_data_value   (register_data_value),
        .reg_valid             (reg_valid),
        .reg_write             (reg_write),
        .reg_address           (reg_address),
        .reg_wdata             (reg_wdata),
        .reg_rdata             (unit_rdata[32*11 +: 32]),
        .reg_rvalid            (unit_rvalid[11])
    );

    // ========================================================================
    // Statistics
    // ========================================================================

    // Counter k is the register at 0x5000 + 4 k
    wire [191:0] event_pulse;

    generate
        for (p = 0; p < 2; p = p + 1) begin : link_counters
            assign event_pulse[16*p +: 16] = {4'd0, link_events[p]};
        end
        for (p = 0; p < 3; p = p + 1) begin : source_counters
            assign event_pulse[32 + 16*p +: 16] = {6'd0, source_events[10*p +: 10]};
        end
        for (p = 0; p < 8; p = p + 1) begin : context_counters
            assign event_pulse[128 + 8*p +: 8] = context_events[8*p +: 8];
        end
    endgenerate

    assign event_pulse[127:80] = {
        27'd0,
        park_events[5],                     // NEXT_RELEASED
        park_events[4],                     // NEXT_ERRORS
        global_events[10],                  // SOURCE_TAG_PARITY
        host_events[2],                     // HOST_LINK_RESTARTS
        host_events[1],                     // REGISTER_READS
        host_events[0],                     // HOST_COMMAND_ERRORS
        host_events[3],                     // HOST_XOFF_CYCLES
        global_events[9],                   // TIMER_PARITY
        park_events[3],                     // SRAM_UNCORRECTABLE
        park_events[2],                     // SRAM_CORRECTED
        global_events[8],                   // BITMAP_UNCORRECTABLE
        global_events[7],                   // BITMAP_CORRECTED
        global_events[6],                   // TABLE_UNCORRECTABLE
        global_events[5],                   // TABLE_CORRECTED
        park_events[1],                     // PARKED_FREED
        park_events[0],                     // REPLAY_SKIPPED
        global_events[4],                   // PARK_LOST
        global_events[3],                   // TIMEOUTS_MATCHING
        global_events[2],                   // TIMEOUTS_UNMATCHED
        global_events[1],                   // TIMEOUTS_MATCHED
        global_events[0]                    // MESSAGES_COMPLETE
    };

    localparam [191:0] COUNTERS_USED = {
        {8{8'h7F}},                         // contexts, 7 each
        {27'd0, 21'h1FFFFF},                // global
        {3{16'h03FF}},                      // steering sources, 10 each
        {2{16'h0FFF}}                       // fabric links, 12 each
    };

    stats #(
        .USED (COUNTERS_USED)
    ) statistics (
        .clk          (core_clk),
        .reset        (core_reset_copy[13]),
        .event_pulse  (event_pulse),
        .sample_valid (sample_valid),
        .sample_value (sample_value),
        .trace_valid  (trace_valid),
        .trace_kind   (trace_entry[39:37]),
        .trace_entry  (trace_entry),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_address  (reg_address),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (unit_rdata[32*12 +: 32]),
        .reg_rvalid   (unit_rvalid[12])
    );

    // ========================================================================
    // Control registers
    // ========================================================================

    assign unit_rdata[32*13 +: 32] = 32'd0;
    assign unit_rvalid[13]         = 1'b0;

    assign domain_reset = {sram_in_reset, core_reset, host_rx_reset, host_tx_reset,
                           link_reset[1] || core_reset, link_reset[0] || core_reset};

    // PLL lock bits
    wire [3:0] pll_lock      = {host_rx_pll_lock, ref_pll_lock, fab_pll_lock[1], fab_pll_lock[0]};
    wire [3:0] pll_lock_seen;

    generate
        for (p = 0; p < 4; p = p + 1) begin : lock_crossing
            sync_bit lock_sync (
                .clk   (core_clk),
                .reset (core_reset),
                .d     (pll_lock[p]),
                .q     (pll_lock_seen[p])
            );
        end
    endgenerate

    assign status = {
        pll_lock_seen,
        1'b0, host_rx_alive, clock_alive[1], clock_alive[0],
        2'b00, host_xoff_seen, sram_up, table_ready, host_link_up, port_up[1], port_up[0]
    };

    assign error_event = {park_events[4], global_events[10], park_events[3], global_events[9], global_events[8],
                          global_events[6]};

    regs #(
        .UNITS (UNITS)
    ) control_registers (
        .core_clk     (core_clk),
        .core_reset   (core_reset_copy[14]),
        .power_reset  (power_reset),
        .reg_valid    (reg_valid),
        .reg_write    (reg_write),
        .reg_address  (reg_address),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_rvalid   (reg_rvalid),
        .unit_rdata   (unit_rdata),
        .unit_rvalid  (unit_rvalid),
        .domain_reset (domain_reset),
        .status       (status),
        .error_event  (error_event),
        .soft_reset   (soft_reset),
        .port_enable  (port_enable)
    );

endmodule
