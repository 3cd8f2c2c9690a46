#!/usr/bin/env bash
# The testbench's run reset_sof_wait in Verilator at 8 and 16 vote lanes, on the RTL and on copies with
# three faults: tests/faults/sof_wait_unseen.patch, whose pop of a px_sof beat ignores the register reset of
# the beat's wait, and sof_wait_entry0.patch and sof_wait_entry1.patch, in which one skid buffer entry
# forgets it. The RTL must pass at both widths, and each copy must fail at both, on a plain frame's
# frame-end record without SETTINGS_RESET. The width is set in a copy of the RTL, since the bench overrides
# no parameter.

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/bench/sof-wait"
PYTHON=${PYTHON:-python3}
LIBS="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
FAULTS=(sof_wait_unseen sof_wait_entry0 sof_wait_entry1)
RUN="+test=reset_sof_wait +seed=7"
PERIOD="+period_ns=7.519"
# A plain frame's frame-end record without SETTINGS_RESET where the register reset met the frame
EXPECTED='frame-end frame=[0-9]+ disks=0 status=0000\), expected 80800000000000[0-9a-f]{2} \(frame-end frame=[0-9]+ disks=0 status=1000\), the register reset met it'
JOBS=${SOF_WAIT_JOBS:-3}

fail() {
    echo "bench-sof-wait: FAIL, $*"
    exit 1
}

for tool in verilator make patch timeout "$PYTHON"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
# The kit's SRAM model, and the project's own model of the clock gate cell, as in the scan shift simulation
MODELS=(
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$ROOT/flow/scan_shift/sg13g2_slgcp_1.v"
)
for model in "${MODELS[@]}"; do
    [ -f "$model" ] || fail "kit model $model not found"
done
for fault in "${FAULTS[@]}"; do
    [ -f "$ROOT/tests/faults/$fault.patch" ] || fail "tests/faults/$fault.patch not found"
done
mapfile -t FILES < <("$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$ROOT/design.json") \
    || fail "cannot read design.json"
[ "${#FILES[@]}" -gt 0 ] || fail "design.json lists no RTL files"

# Copy the RTL for one variant, set its width, apply the fault if one is named, build the bench and run it
variant() {
    local name=$1 lanes=$2 fault=${3:-}
    local dir="$BUILD/$name"
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    for file in "${FILES[@]}"; do
        cp "$ROOT/$file" "$dir/rtl/" || { echo "$name: cannot copy $file"; return 1; }
    done
    sed -i "s/parameter int VOTE_LANES = 8$/parameter int VOTE_LANES = $lanes/" "$dir/rtl/bragg_locator.sv"
    [ "$(grep -c "parameter int VOTE_LANES = $lanes$" "$dir/rtl/bragg_locator.sv")" -eq 1 ] \
        || { echo "$name: VOTE_LANES not set to $lanes"; return 1; }
    if [ -n "$fault" ]; then
        (cd "$dir" && patch -s -p1 --batch --forward -i "$ROOT/tests/faults/$fault.patch") \
            || { echo "$name: the patch does not apply"; return 1; }
    fi
    local sources=()
    for file in "${FILES[@]}"; do
        sources+=("$dir/rtl/$(basename "$file")")
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        -j "$JOBS" --Mdir "$dir/obj" --top-module bragg_locator_tb -o bench \
        "${MODELS[@]}" "${sources[@]}" "$ROOT/tb/bragg_locator_tb.sv" > "$dir/build.log" 2>&1 \
        || { echo "$name: build failed, see $dir/build.log"; return 1; }
    (cd "$ROOT" && timeout 300 "$dir/obj/bench" +verilator+seed+1 $RUN $PERIOD > "$dir/run.log" 2>&1)
    echo $? > "$dir/status"
}

rm -rf "$BUILD"
mkdir -p "$BUILD"
echo "bench-sof-wait: building and running eight variants in $BUILD, four at a time"
variant lanes8 8 & variant lanes16 16 & variant lanes8-${FAULTS[0]} 8 "${FAULTS[0]}" &
variant lanes16-${FAULTS[0]} 16 "${FAULTS[0]}" &
wait
for fault in "${FAULTS[@]:1}"; do
    variant "lanes8-$fault" 8 "$fault" & variant "lanes16-$fault" 16 "$fault" &
done
wait

failed=0
for name in lanes8 lanes16; do
    log="$BUILD/$name/run.log"
    status=$(cat "$BUILD/$name/status" 2>/dev/null || echo none)
    if [ "$status" = 0 ] && [ "$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
        echo "bench-sof-wait: $name passes ($(grep -h '^FIGURE cycles' "$log"))"
    else
        echo "bench-sof-wait: $name does not pass (exit $status), see $log"
        grep -m3 "ERROR" "$log"
        failed=1
    fi
done
for fault in "${FAULTS[@]}"; do
    for name in "lanes8-$fault" "lanes16-$fault"; do
        log="$BUILD/$name/run.log"
        status=$(cat "$BUILD/$name/status" 2>/dev/null || echo none)
        if [ "$status" != none ] && grep -q "BENCH FAIL" "$log" && grep -qE "$EXPECTED" "$log"; then
            echo "bench-sof-wait: $name fails on a plain frame's frame-end record, as it must ($(grep -m1 -oE 'frame-end frame=[0-9]+ disks=0 status=0000' "$log"))"
        else
            echo "bench-sof-wait: $name did not fail as it must (exit $status), see $log"
            failed=1
        fi
    done
done
[ "$failed" -eq 0 ] || fail "see above"
echo "bench-sof-wait: PASS"
