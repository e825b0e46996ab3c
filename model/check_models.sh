#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_models.sh  Run the steering protocol model checks
# ----------------------------------------------------------------------------
set -u -o pipefail

build=${1:?usage: check_models.sh BUILD_DIRECTORY [THREADS] [SECONDS]}
threads=${2:-3}
limit=${3:-300}
models=$(cd "$(dirname "$0")" && pwd)

# Checks: name, model file, constant overrides
checks=(
    "protocol_two_generations steer_protocol.m PORT_LOSSES=0 SRAM_LOSSES=0"
    "protocol_retransmission  steer_protocol.m GENERATIONS=1 SENDS=5 PORT_DEPTH=2 HOLD_DEPTH=2"
    "pipeline_forwarding      steer_pipeline.m"
    "pipeline_timer           steer_pipeline.m SWEEPS=1 NEXT_SENDS=1"
    "pipeline_slots           steer_pipeline.m OTHER_SENDS=1"
)

# Tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "model: $tool is not installed (rumur is the Debian package rumur)" >&2
        exit 1
    fi
done

mkdir -p "$build"
passed=0
failed=0

for check in "${checks[@]}"; do
    read -r name model overrides <<<"$check"
    source="$build/$name.m"
    log="$build/$name.log"
    status=""

    # Constants of this check, each replacing exactly one declaration
    cp "$models/$model" "$source"
    for override in $overrides; do
        constant=${override%%=*}
        value=${override#*=}
        if [ "$(grep -cE "^  $constant +: [0-9]+;" "$source")" != 1 ]; then
            status="constant $constant not found"
            break
        fi
        sed -i -E "s/^(  $constant +: )[0-9]+;/\1$value;/" "$source"
    done

    # Generate, compile, run
    if [ -z "$status" ] && ! rumur --threads "$threads" --deadlock-detection stuck \
            --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1; then
        status="rumur failed, see $build/$name.rumur.log"
    fi
    if [ -z "$status" ] && ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            >"$build/$name.cc.log" 2>&1; then
        status="compile failed, see $build/$name.cc.log"
    fi
    if [ -z "$status" ]; then
        timeout "$limit" "$build/$name" >"$log" 2>&1
        code=$?
        if [ "$code" = 124 ]; then
            status="ran past $limit s"
        elif [ "$code" != 0 ] || ! grep -q "No error found" "$log"; then
            status="failed: $(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')"
        fi
    fi

    # Result
    if [ -z "$status" ]; then
        figures=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$log" | sed 's/^[[:space:]]*//')
        if [ -z "$figures" ]; then
            status="no state count in $log"
        fi
    fi
    if [ -z "$status" ]; then
        printf 'model %-26s pass  %s\n' "$name" "$figures"
        passed=$((passed + 1))
    else
        printf 'model %-26s FAIL  %s\n' "$name" "$status"
        failed=$((failed + 1))
    fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" = 0 ]
