#!/usr/bin/env bash
# The testbench's run reset_sof_wait on gate-level netlists, with the bench binaries that the sign-off
# command's gatesim check builds (one folder for each netlist, holding obj/bench), from the same four
# starts as that check: three random starts (+verilator+rand+reset+2 with seeds 1 to 3) and all ones
# (+verilator+rand+reset+1). Usage: gatesim_sof_wait.sh GATESIM_FOLDER...

set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RUN="+test=reset_sof_wait +seed=7"
PERIOD="+period_ns=7.519"
STARTS=("seed1:+verilator+rand+reset+2 +verilator+seed+1" "seed2:+verilator+rand+reset+2 +verilator+seed+2"
        "seed3:+verilator+rand+reset+2 +verilator+seed+3" "ones:+verilator+rand+reset+1")

fail() {
    echo "gatesim-sof-wait: FAIL, $*"
    exit 1
}

[ "$#" -gt 0 ] || fail "no gatesim folder given"
for tool in prlimit timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for folder in "$@"; do
    [ -x "$folder/obj/bench" ] || fail "no gate-level bench $folder/obj/bench: run the sign-off run first"
done

# A run passes when its last line is BENCH PASS, leaving out Verilator's closing lines and the lines of
# the sign-off command's probes, which that bench carries, and with no ERROR or BENCH FAIL before it.

# Run the four starts of a netlist side by side, one netlist after the other, from the project root where
# the case files lie
for folder in "$@"; do
    echo "gatesim-sof-wait: running $folder/obj/bench from four starts"
    for start in "${STARTS[@]}"; do
        name=${start%%:*}
        log="$folder/sof_wait.$name.log"
        rm -f "$log" "$log.status"
        (cd "$ROOT" && prlimit --fsize=50000000 --core=0 --stack=1000000000 timeout 900 "$folder/obj/bench" \
            +verilator+seed+1 $RUN $PERIOD ${start#*:} > "$log" 2>&1; echo $? > "$log.status") &
    done
    wait
done

failed=0
for folder in "$@"; do
    for start in "${STARTS[@]}"; do
        name=${start%%:*}
        log="$folder/sof_wait.$name.log"
        status=$(cat "$log.status" 2>/dev/null || echo none)
        if [ "$status" = 0 ] && [ "$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "ERROR\|BENCH FAIL" "$log"; then
            echo "gatesim-sof-wait: $folder from $name passes ($(grep -h '^FIGURE cycles' "$log"))"
        else
            echo "gatesim-sof-wait: $folder from $name does not pass (exit $status), see $log"
            grep -m3 "ERROR" "$log"
            failed=1
        fi
    done
done
[ "$failed" -eq 0 ] || fail "see above"
echo "gatesim-sof-wait: PASS on $# netlists"
