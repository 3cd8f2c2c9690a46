#!/usr/bin/env bash
# Accumulator bank unit test in Icarus

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${ACC_BANK_BUILD:-$ROOT/build/unit}
RTL=${ACC_BANK_RTL:-$ROOT/rtl/acc_bank.sv}
LIBS="${PDK_ROOT:-}/ihp-sg13g2/libs.ref"

fail() {
    echo "acc_bank: FAIL, $*"
    exit 1
}

# Check the tools and the sources
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# Require Icarus 13, because older releases reject the testbench's array
# initializers
version=$(iverilog -V 2>&1 | head -n 1)
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$version")
echo "acc_bank: $version"
[ -n "$major" ] && [ "$major" -ge 13 ] || fail "Icarus Verilog 13 or later needed"

MODELS=(
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$LIBS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$LIBS/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
SOURCES=(
    "${MODELS[@]}"
    "$ROOT/rtl/sram_2p_256x32.sv"
    "$ROOT/rtl/clock_gate.sv"
    "$RTL"
    "$ROOT/tests/unit/acc_bank_tb.sv"
)
for source in "${SOURCES[@]}"; do
    [ -f "$source" ] || fail "$source not found"
done

# Compile
mkdir -p "$BUILD"
rm -f "$BUILD/acc_bank.vvp"
echo "acc_bank: compiling $RTL into $BUILD"
iverilog -g2012 -DFUNCTIONAL -s acc_bank_tb -o "$BUILD/acc_bank.vvp" "${SOURCES[@]}" \
    > "$BUILD/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    cat "$BUILD/compile.log"
    fail "compile failed, see $BUILD/compile.log"
fi

# Run with the kit's model as it is and with colliding reads made unknown,
# side by side
RUNS=("kit 1 0" "collide 2 1")
pids=()
for run in "${RUNS[@]}"; do
    read -r name seed collide <<< "$run"
    echo "acc_bank: running $name, seed $seed"
    timeout 60 vvp -n "$BUILD/acc_bank.vvp" +seed="$seed" +collide="$collide" > "$BUILD/$name.log" 2>&1 &
    pids+=($!)
done

# Collect the results in order
passed=0
failed=0
for i in "${!RUNS[@]}"; do
    read -r name seed collide <<< "${RUNS[$i]}"
    wait "${pids[$i]}"
    status=$?
    log="$BUILD/$name.log"
    echo "acc_bank: run $name"
    grep "^acc_bank:" "$log"
    if [ "$status" -eq 0 ] && grep -q "^acc_bank: PASS (" "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "acc_bank: run $name failed with code $status, see $log"
    fi
done

echo "acc_bank: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || exit 1
