#!/usr/bin/env bash
# Vote crossbar reset state unit test in Icarus

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${XBAR_BUILD:-$ROOT/build/unit-xbar}
RTL=${XBAR_RTL:-$ROOT/rtl/vote_xbar.sv}
LIBS="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"
PYTHON=${PYTHON:-python3}

fail() {
    echo "xbar_reset: FAIL, $*"
    exit 1
}

# Check the tools and the sources
for tool in iverilog vvp timeout "$PYTHON"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
MODELS=(
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for source in "${MODELS[@]}" "$ROOT/rtl/clock_gate.sv" "$RTL" "$ROOT/tests/unit/xbar_reset_tb.sv"; do
    [ -f "$source" ] || fail "$source not found"
done

# Make the Icarus copy of the RTL, without the concurrent assertion that Icarus cannot parse (the
# four-state check's script, which prints each line it drops)
rm -rf "$BUILD/rtl"
mkdir -p "$BUILD/rtl"
"$PYTHON" "$ROOT/tests/xcheck/prepare_rtl.py" "$BUILD/rtl" "$ROOT/rtl/clock_gate.sv" "$RTL" \
    || fail "cannot prepare the RTL"

# Compile
rm -f "$BUILD/xbar_reset.vvp"
echo "xbar_reset: compiling $RTL into $BUILD"
iverilog -g2012 -DFUNCTIONAL -s xbar_reset_tb -o "$BUILD/xbar_reset.vvp" "${MODELS[@]}" \
    "$BUILD/rtl/clock_gate.sv" "$BUILD/rtl/$(basename "$RTL")" "$ROOT/tests/unit/xbar_reset_tb.sv" \
    > "$BUILD/compile.log" 2>&1 || { cat "$BUILD/compile.log"; fail "compile failed, see $BUILD/compile.log"; }

# Run three seeds
passed=0
failed=0
for seed in 1 2 3; do
    log="$BUILD/seed$seed.log"
    timeout 60 vvp -n "$BUILD/xbar_reset.vvp" +seed="$seed" > "$log" 2>&1
    status=$?
    grep "^xbar_reset:" "$log" | head -n 12
    if [ "$status" -eq 0 ] && grep -q "^xbar_reset: PASS (" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "xbar_reset: seed $seed failed with code $status, see $log"
    fi
done

echo "xbar_reset: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
