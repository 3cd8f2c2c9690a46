#!/usr/bin/env bash
# Peak stage unit test in Icarus

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${PEAK_BUILD:-$ROOT/build/unit/peak}
RTL=${PEAK_RTL:-$ROOT/rtl/peak.sv}
LIBS="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
FRAMES=${PEAK_FRAMES:-8}

fail() {
    echo "peak: FAIL, $*"
    exit 1
}

# Check the tools and the sources
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

version=$(iverilog -V 2>&1 | head -n 1)
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
echo "peak: $version"
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later needed"

# The clock gates are the kit's cell
SOURCES=(
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$ROOT/rtl/clock_gate.sv"
    "$RTL"
    "$ROOT/tests/unit/peak_tb.sv"
)
for source in "${SOURCES[@]}"; do
    [ -f "$source" ] || fail "$source not found"
done

# Compile
mkdir -p "$BUILD"
rm -f "$BUILD/peak.vvp"
echo "peak: compiling $RTL into $BUILD"
iverilog -g2012 -DFUNCTIONAL -s peak_tb -o "$BUILD/peak.vvp" "${SOURCES[@]}" > "$BUILD/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -v "sorry:" "$BUILD/compile.log"
    fail "compile failed, see $BUILD/compile.log"
fi

# Run two seeds side by side
SEEDS=(1 2)
pids=()
for seed in "${SEEDS[@]}"; do
    echo "peak: running seed $seed, $FRAMES random frames"
    timeout 1200 vvp -n "$BUILD/peak.vvp" +seed="$seed" +frames="$FRAMES" > "$BUILD/seed$seed.log" 2>&1 &
    pids+=($!)
done

# Collect the results in order
passed=0
failed=0
for i in "${!SEEDS[@]}"; do
    seed=${SEEDS[$i]}
    wait "${pids[$i]}"
    status=$?
    log="$BUILD/seed$seed.log"
    echo "peak: run seed $seed"
    grep "^peak:" "$log"
    if [ "$status" -eq 0 ] && grep -q "^peak: PASS (" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "peak: run seed $seed failed with code $status, see $log"
    fi
done

echo "peak: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
