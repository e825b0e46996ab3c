#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# plant.sh  Planted faults that the link testbenches must catch
# ----------------------------------------------------------------------------
# usage: tests/unit/link/plant.sh BUILD_DIRECTORY [FAULT_NUMBER...]
set -uo pipefail

build=$1
shift
selected=" $* "
mkdir -p "$build"

# test @ file @ original text @ planted text
faults=(
"tb_crc32@rtl/common/crc32_40.v@32'hEDB88320@32'hEDB88321"
"tb_async_fifo_block@rtl/common/async_fifo.v@write_pointer      <= commit_pointer;@write_pointer      <= write_pointer;"
"tb_async_fifo_distributed@rtl/common/async_fifo.v@if (!read_hold)@if (1'b1)"
"tb_fabric_port@rtl/link/fabric_rx.v@crc_good    = ~crc == end_crc;@crc_good    = 1'b1;"
"tb_fabric_port@rtl/link/fabric_rx.v@end_in_order    <= seq_ahead == 8'd0;@end_in_order    <= seq_ahead != 8'd1;"
"tb_fabric_port@rtl/link/fabric_rx.v@rx_align[lane]     <= 1'b1;@rx_align[lane]     <= lane == 0;"
"tb_fabric_port@rtl/link/fabric_rx.v@DATA_POOL    = 512;@DATA_POOL    = 520;"
"tb_fabric_port@rtl/link/fabric_rx.v@&& (data_loading || !port_freeze);@;"
"tb_fabric_port@rtl/link/port_control.v@timer >= 17'd16 && rx_idle@timer >= 17'd16"
"tb_fabric_tx@rtl/link/fabric_tx.v@retransmit_ready <= choose_next && retransmit_valid;@retransmit_ready <= choose_next && retransmit_valid && !credit_valid;"
"tb_fabric_tx@rtl/link/fabric_tx.v@push = ack_valid && port_up && !core_side_reset && !discarding;@push = ack_valid && !core_side_reset && !discarding;"
"tb_host_tx@rtl/link/host_tx.v@wire        start_allowed = !xoff_seen && up_host;@wire        start_allowed = up_host;"
"tb_host_tx@rtl/link/host_tx.v@readback_next && register_spaced_next && room_for_both_next;@readback_next && room_for_both_next;"
"tb_host_tx@rtl/link/host_tx.v@if (place_in[1]) window = window | {48'd0,  beat_data, 112'd0};@if (place_in[1]) window = window | {56'd0,  beat_data, 104'd0};"
"tb_host_tx@rtl/link/host_tx.v@take_a = a_valid;@take_a = a_valid && !xoff_seen;"
"tb_host_rx@rtl/link/host_rx.v@assign post_tag             = waiting_fields[96:81];@assign post_tag             = waiting_fields[95:80];"
"tb_host_rx@rtl/link/host_rx.v@wire read_drop  = read_go && read_busy;@wire read_drop  = 1'b0;"
"tb_host_rx@rtl/link/host_rx.v@OP_XOFF:     host_xoff <= 1'b1;@OP_XOFF:     host_xoff <= 1'b0;"
"tb_regs@rtl/core/regs.v@stretch[domain]    <= STRETCH_CYCLES;@stretch[domain]    <= 6'd1;"
"tb_host_tx@rtl/link/host_tx.v@wire start_fits_next = !room_less_largest_next[10];@wire start_fits_next = !room_less_largest_next[10] || room_less_largest_next[10:7] == 4'b1111;"
"tb_host_tx@rtl/link/host_tx.v@assign entry_ready = room_for_entry;@assign entry_ready = room_for_entry && !entry_pushed;"
"tb_host_rx@rtl/link/host_rx.v@wire write_go   = is_write && bus_free && !read_waiting;@wire write_go   = is_write && bus_free;"
"tb_fabric_port@rtl/link/fabric_rx.v@wire header_withdraw = port_freeze && header_valid && !header_sending && !header_ready;@wire header_withdraw = 1'b0;"
"tb_host_tx@rtl/link/host_tx.v@front_part <= skid_copy ? skid_part : port_bits[LOW +: WIDTH];@front_part <= port_bits[LOW +: WIDTH];"
"tb_regs@rtl/core/regs.v@rdata <= collected | merged;@rdata <= collected;"
"tb_fabric_tx@rtl/link/fabric_tx.v@end else if (training && !second_word) begin@end else if (training) begin"
"tb_host_rx@rtl/link/host_rx.v@end else if (!host_up) begin@end else if (1'b0) begin"
"tb_host_rx@rtl/link/host_rx.v@host_xoff  <= 1'b0;@host_xoff  <= host_xoff;"
"tb_regs@rtl/core/regs.v@answers_outside <= answers_outside + 1'b1;@answers_outside <= answers_outside;"
"tb_host_tx@rtl/link/host_tx.v@wire [10:0] room_less_largest_next = short_taken ? next_short : next_alone;@wire [10:0] room_less_largest_next = next_alone;"
"tb_host_tx@rtl/link/host_tx.v@wire        a_stale = a_meta[6] && slot_stale[head];@wire        a_stale = 1'b0;"
"tb_host_tx@rtl/link/host_tx.v@notice_stale <= notice_load[42:40] == KIND_POST_CREDIT && !(notice_load[43] && up_core);@notice_stale <= 1'b0;"
"tb_host_tx_reset@rtl/link/host_tx.v@wire       release_now = plan_ends && !plan_training && !link_restart;@wire       release_now = ends_here && !training && !link_restart;"
"tb_host_tx_reset@rtl/link/host_tx.v@bytes_sent       <= repeated_cover ? 4'd0 : plan_bytes - repeated_bytes[3:0];@bytes_sent       <= plan_bytes;"
"tb_host_tx_reset@rtl/common/async_fifo.v@read_pointer <= read_release;@read_pointer <= read_pointer;"
"tb_host_tx_reset@rtl/link/host_tx.v@.reset (gear_reset_late[1]),@.reset (core_reset),"
"tb_host_tx_reset@rtl/link/host_tx.v@down_position <= written_now;@down_position <= down_position;"
"tb_host_tx_reset@rtl/link/host_tx.v@hq_ready   <= !skid_next && (open_next || start_fits_next);@hq_ready   <= open_next || start_fits_next;"
"tb_fabric_tx@rtl/link/fabric_tx.v@else if (queue_level <= 10'd480)@else if (queue_ready)"
"tb_fabric_tx@rtl/link/fabric_tx.v@wire pick_ack        = choose && !pick_retransmit && !pick_credit && !kept_queue_valid && queue_valid;@wire pick_ack        = choose && !pick_retransmit && !pick_credit && queue_valid;"
"tb_fabric_tx@rtl/link/fabric_tx.v@if (second_kept)@if (second_word)"
"tb_host_rx@rtl/link/host_rx.v@transmit_stop <= xoff_next || !up_next;@transmit_stop <= xoff_next;"
"tb_host_tx_power_reset@rtl/link/host_tx.v@.reset (gear_reset_late[1]),@.reset (1'b0),"
"tb_host_tx_lock_loss@rtl/link/host_tx.v@gear_reset_late <= {gear_reset_late[0], gear_reset};@gear_reset_late <= 2'b00;"
)

caught=0
missed=0
index=0
for fault in "${faults[@]}"; do
    index=$((index + 1))
    IFS='@' read -r test file original planted <<< "$fault"
    [ "$selected" = "  " ] || [[ "$selected" == *" $index "* ]] || continue
    copy="$build/fault$index"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"

    # The original text must occur exactly once
    if ! python3 - "$copy/$file" "$original" "$planted" <<'PY'
import sys
path, original, planted = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit("planted text found %d times in %s" % (text.count(original), path))
open(path, "w").write(text.replace(original, planted))
PY
    then
        echo "FAULT $index not planted"
        missed=$((missed + 1))
        continue
    fi

    if LINT=0 tests/unit/link/run.sh "$copy/build" "$copy/rtl" "$test" > "$copy/run.log" 2>&1; then
        echo "MISSED fault $index in $file ($test passed)"
        missed=$((missed + 1))
    else
        echo "CAUGHT fault $index in $file by $test"
        caught=$((caught + 1))
    fi
done

echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
