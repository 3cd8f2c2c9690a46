#!/usr/bin/env bash
# Four-state reset check in Icarus

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE="$ROOT/tests/xcheck"
BUILD="$ROOT/build/xcheck"
RTL_ROOT=${XCHECK_RTL_ROOT:-$ROOT}
PYTHON=${PYTHON:-python3}
LIBS="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"

fail() {
    echo "xcheck: FAIL, $*"
    exit 1
}

# Check the tools and the kit models
for tool in iverilog vvp timeout "$PYTHON"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

MODELS=(
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${MODELS[@]}"; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# List the RTL files of the design
mapfile -t FILES < <("$PYTHON" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$ROOT/design.json") \
    || fail "cannot read design.json"
[ "${#FILES[@]}" -gt 0 ] || fail "design.json lists no RTL files"
SOURCES=()
for file in "${FILES[@]}"; do
    SOURCES+=("$RTL_ROOT/$file")
done
echo "xcheck: RTL from $RTL_ROOT, ${#FILES[@]} files"

# Make the Icarus copy of the RTL
rm -rf "$BUILD/rtl"
mkdir -p "$BUILD/rtl"
"$PYTHON" "$HERE/prepare_rtl.py" "$BUILD/rtl" "${SOURCES[@]}" || fail "cannot prepare the RTL"
PREPARED=()
for file in "${FILES[@]}"; do
    PREPARED+=("$BUILD/rtl/$(basename "$file")")
done

# Compile
echo "xcheck: compiling"
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$BUILD/xcheck.vvp" \
    "${MODELS[@]}" "${PREPARED[@]}" "$HERE/xcheck_tb.sv" > "$BUILD/compile.log" 2>&1
status=$?
grep -i "error" "$BUILD/compile.log"
[ "$status" -eq 0 ] || fail "compile failed, see $BUILD/compile.log"

# Simulate with the reset fall in either cfg_clk phase
for phase in 0 1; do
    log="$BUILD/phase$phase.log"
    echo "xcheck: simulating phase $phase"
    timeout 60 vvp -n "$BUILD/xcheck.vvp" +phase="$phase" > "$log" 2>&1
    status=$?
    grep "^xcheck:" "$log"
    [ "$status" -eq 0 ] || fail "simulation of phase $phase ended with code $status, see $log"
    grep -q "^xcheck: PASS phase $phase$" "$log" || fail "no PASS line for phase $phase, see $log"
done

echo "xcheck: PASS"
