// ----------------------------------------------------------------------------
// reset_port_check.v  Transfers of one internal port around its reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_port_check #(
    parameter         NAME          = "port",
    parameter integer READY_LATENCY = 1,
    parameter integer TAKE_LATENCY  = 0
) (
    input wire clk,
    input wire reset,
    input wire valid,
    input wire ready
);

    integer releases        = 0;
    integer first_transfers = 0;
    integer ready_earliest  = 1000;
    integer ready_latest    = 0;
    integer cycle           = 0;
    integer reset_cycle     = 0;
    reg     tracking        = 1'b0;
    reg     ready_seen      = 1'b0;
    integer offer_wait      = -1;
    integer take_longest    = -1;
    integer offers          = 0;

    // A failure ends the run, and the bench reports the $finish as a failure
    task automatic violation(input string message);
        begin
            $display("reset port check: %0s %0s at %0t", NAME, message, $time);
            $finish;
        end
    endtask

    // Cycle 1 is the first edge at which the receiving side is out of reset
    always @(posedge clk)
        if (reset) begin
            if (valid && ready)
                violation($sformatf("accepted a transfer in cycle %0d of its reset", reset_cycle + 1));
            tracking    <= 1'b1;
            ready_seen  <= 1'b0;
            cycle       <= 0;
            reset_cycle <= reset_cycle + 1;
            offer_wait  =  -2;
        end else if (tracking || offer_wait != -1) begin
            reset_cycle <= 0;
            cycle <= cycle + 1;
            if (cycle == 0) begin
                releases = releases + 1;
                if (valid && ready)
                    first_transfers = first_transfers + 1;
            end
            if (tracking && ready && !ready_seen) begin
                ready_seen <= 1'b1;
                if (cycle + 1 < ready_earliest)
                    ready_earliest = cycle + 1;
                if (cycle + 1 > ready_latest)
                    ready_latest = cycle + 1;
            end
            if (offer_wait == -2 && valid)
                offer_wait = 0;
            if (offer_wait >= 0 && !valid)
                offer_wait = -2;
            if (offer_wait >= 0) begin
                offer_wait = offer_wait + 1;
                if (valid && ready) begin
                    offers = offers + 1;
                    if (offer_wait > take_longest)
                        take_longest = offer_wait;
                    offer_wait = -1;
                end else if (TAKE_LATENCY > 0 && offer_wait == TAKE_LATENCY)
                    violation($sformatf("first offer not taken within %0d cycles", TAKE_LATENCY));
            end
            if (READY_LATENCY > 0 && cycle + 1 == READY_LATENCY && !ready && !ready_seen)
                violation($sformatf("ready still low in cycle %0d after its reset", READY_LATENCY));
            if (cycle + 1 >= 1000 || (ready && READY_LATENCY > 0 && cycle + 1 >= READY_LATENCY))
                tracking <= 1'b0;
        end

    final
        $display("reset port check: %0s, %0d releases, ready from cycle %0d to %0d, %0d transfers in cycle 1, first offer of %0d taken within %0d cycles",
                 NAME, releases, ready_earliest, ready_latest, first_transfers, offers, take_longest);

endmodule
