#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# plant.sh  Planted faults that the free-slot flag checks must catch
# ----------------------------------------------------------------------------
# usage: tests/unit/park/plant.sh BUILD_DIRECTORY [FAULT_NUMBER...]
set -uo pipefail

build=$1
shift
selected=" $* "
mkdir -p "$build"

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "FAIL plant: $tool not found"; exit 1; }
done

# slots # seed # file # original text # planted text # message expected
flag="slots_free      <= free_next_any;"
term="wire free_next_any  = sram_up_next && below_after && (released_after || fill_next < SLOTS);"
late="reg free_late, free_later; always @(posedge core_clk) begin free_late <= sram_up_next && below_after && (released_after || fill_next < SLOTS); free_later <= free_late; end wire free_next_any = free_later;"
faults=(
"16384#1#rtl/park/park.v#$flag#slots_free      <= 1'b0;#slots_free low with a slot free to offer"
"16384#1#rtl/park/park.v#$flag#slots_free      <= 1'b1;#slots_free high with no slot free to offer"
"16384#1#rtl/park/park.v#$term#wire free_next_any  = sram_up_next && (released_after || fill_next < SLOTS);#slots_free high with no slot free to offer"
"16384#1#rtl/park/park.v#$term#wire free_next_any  = below_after && (released_after || fill_next < SLOTS);#slots_free high with no slot free to offer"
"16384#1#rtl/park/park.v#$term#wire free_next_any  = sram_up_next && below_after && released_after;#slots_free low with a slot free to offer"
"512#2#rtl/park/park.v#$term#wire free_next_any  = sram_up_next && below_after && fill_next < SLOTS;#slots_free low with a slot free to offer"
"16384#1#rtl/park/park.v#$term#$late#slots_free low with a slot free to offer"
"16384#1#rtl/park/park.v#(released_after ? next_valid_next : fill_next < SLOTS)#(released_after ? next_valid_next && released_next != 15'd1 : fill_next < SLOTS)#no offer in 8 cycles of slots_free and free_slot_take"
"16384#1#tests/unit/park/park_tb.v#free_low_limit = free_low_limit + 1;#;#slots_free check not exercised"
)

park_files="tests/unit/park/park_tb.v tests/unit/park/sram_nobl_model.v tests/unit/park/park_test_ring.v
            rtl/park/park.v rtl/park/park_path.v rtl/park/park_sram.v rtl/park/park_write.v
            rtl/park/park_replay.v rtl/park/park_sweep.v rtl/park/park_cells.v rtl/common/secded.v
            rtl/common/sync_reset.v rtl/common/sync_bit.v"

caught=0
missed=0
index=0
for fault in "${faults[@]}"; do
    index=$((index + 1))
    IFS='#' read -r slots seed file original planted message <<< "$fault"
    [ "$selected" = "  " ] || [[ "$selected" == *" $index "* ]] || continue
    copy="$build/fault$index"
    rm -rf "$copy"
    for path in $park_files; do
        mkdir -p "$copy/$(dirname "$path")"
        cp "$path" "$copy/$path"
    done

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

    if ! (cd "$copy" && iverilog -g2012 -P park_tb.SLOTS=$slots -o park_tb -s park_tb $park_files) \
            > "$copy/build.log" 2>&1; then
        echo "FAULT $index does not build"
        missed=$((missed + 1))
        continue
    fi
    vvp -n "$copy/park_tb" +seed=$seed > "$copy/run.log" 2>&1

    if grep -q '^PASS park_tb' "$copy/run.log"; then
        echo "MISSED fault $index in $file (park_tb passed)"
        missed=$((missed + 1))
    elif ! grep -q "ERROR $message" "$copy/run.log"; then
        echo "MISSED fault $index in $file (no \"$message\")"
        missed=$((missed + 1))
    else
        echo "CAUGHT fault $index in $file: $(grep -m1 "ERROR $message" "$copy/run.log" | sed 's/^ *//')"
        caught=$((caught + 1))
    fi
done

echo "$caught caught, $missed missed"
[ $missed -eq 0 ]
