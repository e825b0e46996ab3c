#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# admission.sh  Host queue admission limits against link use
# ----------------------------------------------------------------------------
# usage: tests/unit/link/admission.sh BUILD_DIRECTORY [LIMIT...]
set -uo pipefail

build=$1
shift
limits=${*:-"320 400 420"}
delays="0 2000 4000 6000 8000 10000"
here=tests/unit/link
rtl=${RTL:-rtl}
mkdir -p "$build"

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

sources="$rtl/common/async_fifo.v $rtl/common/sync_bit.v $rtl/common/sync_reset.v
         $rtl/common/sync_pulse.v $rtl/common/sync_gray.v $rtl/common/sync_event.v
         $rtl/common/crc32_40.v $rtl/link/host_tx.v"

# One run per limit and phase, all of them side by side
for limit in $limits; do
    for delay in $delays; do
        run="$build/limit${limit}_delay${delay}"
        (iverilog -g2012 -P tb_host_tx.QUEUE_BYTES=$limit -P tb_host_tx.HOST_DELAY=$delay \
                  -I "$here" -I "$rtl/common" -o "$run.vvp" "$here/tb_host_tx.v" $sources \
             && timeout 1200 vvp -n "$run.vvp") > "$run.log" 2>&1 &
        while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-3}" ]; do wait -n; done
    done
done
wait

# Share of words with data and bytes still to be sent at each admission
status=0
printf "%-8s %-8s %-14s %-10s %s\n" limit delay words idle "bytes left"
for limit in $limits; do
    for delay in $delays; do
        run="$build/limit${limit}_delay${delay}"
        share=$(sed -n 's/^back-to-back writes: \([0-9]*\) idle words in \([0-9]*\), \([0-9.]*\)%.*/\3 \1 \2/p' "$run.log")
        left=$(sed -n 's/^back-to-back writes: \([0-9]*\) to \([0-9]*\) bytes still.*/\1 to \2/p' "$run.log")
        if [ -z "$share" ] || [ -z "$left" ]; then
            echo "FAIL limit $limit delay $delay: no result (see $run.log)"
            status=1
            continue
        fi
        read -r percent idle words <<< "$share"
        printf "%-8s %-8s %-14s %-10s %s\n" "$limit" "$((delay / 1000)) ns" "$percent%" \
            "$idle of $words" "$left"

        # The specification's limit keeps every word busy at every phase
        if [ "$limit" = 420 ] && [ "$idle" != 0 ]; then
            echo "FAIL limit 420 delay $delay: $idle idle words"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "PASS admission table"
exit $status
