#!/bin/sh
# Usage: run.sh RUN_DIR PASS_LINE "TESTBENCH_FILES" NETLIST...
# with SIMULATE, GATE_FILES and, for a scan run, TRACE="TOP CHAINS" in the environment
set -u
dir=$1
pass_line=$2
testbench=$3
shift 3
name=$(basename "$dir")
start=$(date +%s.%N)
rm -rf "$dir"
mkdir -p "$dir"

# inputs
for file in "$@" $GATE_FILES $testbench; do
    if [ ! -f "$file" ]; then
        echo "FAIL run $name: $file is missing"
        exit 1
    fi
done

# The kit models its RVT cells only. The LVT and SLVT cells of the same name
# have the same function, so the netlists are renamed to RVT for simulation.
netlists=""
i=0
for netlist in "$@"; do
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$dir/netlist$i.v"
    netlists="$netlists $dir/netlist$i.v"
    i=$((i + 1))
done

# chains
# The tracer's own faults are reported, and the testbench still runs on what
# it could trace, so that the simulation shows each fault as well.
traced=0
if [ -n "${TRACE:-}" ]; then
    set -- $TRACE
    python3 tests/gate/scan_chains.py --top "$1" --chains "$2" --include "$dir/chains.svh" \
        $netlists > "$dir/trace.log" 2>&1
    traced=$?
    grep '^FAIL' "$dir/trace.log" | sed 's/^FAIL /FAIL trace /'
    if [ ! -f "$dir/chains.svh" ]; then
        tail -5 "$dir/trace.log"
        echo "FAIL run $name: no chains traced ($dir/trace.log)"
        exit 1
    fi
fi

# simulation
{
    echo "+incdir+$dir"
    for file in $netlists $GATE_FILES $testbench; do
        echo "$file"
    done
} > "$dir/sim.f"
eval "$SIMULATE" > "$dir/sim.log" 2>&1
simulated=$?
grep -oE 'FAIL .*' "$dir/sim.log"

# verdict
seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
last=$(grep -v -e '^\s*$' -e '^ *Time:' "$dir/sim.log" | tail -1)
if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || grep -q 'FAIL' "$dir/sim.log" || [ "$last" != "$pass_line" ]; then
    if [ $simulated -ne 0 ]; then
        grep -m 5 -i 'error' "$dir/sim.log" | grep -v 'FAIL'
    fi
    echo "FAIL run $name: $seconds s, simulator exit $simulated, last line '$last' ($dir/sim.log)"
    exit 1
fi
summary=$(grep -v -e '^\s*$' -e '^ *Time:' "$dir/sim.log" | tail -2 | head -1)
echo "pass $name in $seconds s: $summary"
