#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Lint and run the link unit testbenches
# ----------------------------------------------------------------------------
# usage: tests/unit/link/run.sh BUILD_DIRECTORY [RTL_DIRECTORY] [TEST...]
set -uo pipefail

build=$1
rtl=${2:-rtl}
shift $(( $# >= 2 ? 2 : 1 ))
tests=${*:-"tb_crc32 tb_async_fifo_block tb_async_fifo_distributed tb_fabric_tx tb_fabric_port tb_host_tx tb_host_tx_reset tb_host_tx_power_reset tb_host_tx_lock_loss tb_host_rx tb_regs"}
here=tests/unit/link
mkdir -p "$build"

for tool in iverilog vvp verilator; do
    command -v $tool > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 1; }
done

common="$rtl/common/async_fifo.v $rtl/common/sync_bit.v $rtl/common/sync_reset.v
        $rtl/common/sync_pulse.v $rtl/common/sync_gray.v $rtl/common/sync_event.v
        $rtl/common/crc32_40.v"
link="$rtl/link/fabric_rx.v $rtl/link/fabric_tx.v $rtl/link/port_control.v
      $rtl/link/host_tx.v $rtl/link/host_rx.v $rtl/core/regs.v"

# Sources and parameters of each testbench
sources() {
    case $1 in
        tb_crc32)                  echo "$rtl/common/crc32_40.v" ;;
        tb_async_fifo_*)           echo "$rtl/common/async_fifo.v" ;;
        tb_fabric_tx)              echo "$common $rtl/link/fabric_tx.v" ;;
        tb_fabric_port)            echo "$common $rtl/link/fabric_rx.v $rtl/link/fabric_tx.v $rtl/link/port_control.v" ;;
        tb_host_tx|tb_host_tx_reset) echo "$common $rtl/link/host_tx.v" ;;
        tb_host_tx_power_reset|tb_host_tx_lock_loss)
                                   echo "$common $rtl/common/reset_copy.v $rtl/io/io_gear_start.v
                                         sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v $rtl/link/host_tx.v" ;;
        tb_host_rx)                echo "$common $rtl/link/host_rx.v" ;;
        tb_regs)                   echo "$rtl/core/regs.v $rtl/common/sync_bit.v" ;;
    esac
}

passed=0
failed=0

# Lint each top, skipped for planted faults
lint_log="$build/lint.log"
if [ "${LINT:-1}" = 1 ]; then
    : > "$lint_log"
    lint_status=0
    for top in fabric_rx fabric_tx port_control host_tx host_rx regs; do
        verilator --lint-only -Wno-DECLFILENAME -I"$rtl/common" $common $link \
            --top-module $top >> "$lint_log" 2>&1 || lint_status=1
    done
    if [ $lint_status -ne 0 ] || grep -q "%Error\|%Warning" "$lint_log"; then
        echo "FAIL lint (see $lint_log)"
        failed=$((failed + 1))
    else
        echo "PASS lint"
        passed=$((passed + 1))
    fi
fi

# Testbenches
for test in $tests; do
    bench=$test
    parameters=()
    case $test in
        tb_async_fifo_*)
            bench=tb_async_fifo
            parameters=(-P "tb_async_fifo.RAM_STYLE=\"${test#tb_async_fifo_}\"") ;;
        tb_host_tx_lock_loss)
            bench=tb_host_tx_power_reset
            parameters=(-P tb_host_tx_power_reset.STOP_PLL=0) ;;
    esac
    log="$build/$test.log"
    if iverilog -g2012 "${parameters[@]}" -I "$here" -I "$rtl/common" -o "$build/$test.vvp" \
            "$here/$bench.v" $(sources $test) > "$log" 2>&1 \
       && timeout 1200 vvp -n "$build/$test.vvp" >> "$log" 2>&1 \
       && grep -q "^PASS $bench" "$log"; then
        echo "PASS $test"
        passed=$((passed + 1))
    else
        echo "FAIL $test (see $log)"
        grep -m 5 "ERROR\|FAIL\|error" "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
