#!/bin/sh
# Equivalence of a level's last netlist with its RTL, scan held off.
# tools/eq/run.sh TOP FILE_LIST INCLUDE_DIR NETLIST HINTS WORK_DIR LIBRARIES...
set -u
top=$1 list=$2 include=$3 netlist=$4 hints=$5 work=$6
shift 6
root=$(pwd)

# the level's clocks and boxed modules
clocks=${EQUIVALENCE_CLOCKS:-core_clk ch_clk}
threads=${EQUIVALENCE_THREADS:-4}
start=$(date +%s)

# Every end prints one verdict line and keeps eqcheck's exit status.
fail() {
    echo "equivalence: FAIL $2"
    exit "$1"
}

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work" && mkdir -p "$work/in" || fail 5 "no work folder $work"
[ -f "$netlist" ] || fail 3 "no netlist $netlist"
[ -d "$hints" ] || fail 4 "no synthesis stages $hints"

# RTL files of the list, by full path
files=$(sed -e 's://.*$::' -e 's:#.*$::' -e '/^[[:space:]]*[-+]/d' "$list" | while read -r f; do
    [ -z "$f" ] && continue
    if [ -e "$f" ]; then realpath "$f"; else realpath "$(dirname "$list")/$f"; fi
done)

# reference without the scan outputs, which the RTL ties and the chains drive
options=""
for lib in "$@"; do options="$options --lib $lib"; done
for box in ${EQUIVALENCE_BOXES:-}; do options="$options --blackbox $box"; done
gatesyn ref --top "$top" $options -I "$(realpath "$include")" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail 4 "no reference written (ref.log)"; }

# the netlist with scan_out made an inner wire
python3 "$root/tools/eq/drop_port.py" "$netlist" "$work/in/net.v" scan_out || fail 3 "netlist not read"
cp -r "$hints" "$work/in/hints" || fail 4 "synthesis stages not copied"

quoted() {
    for word in "$@"; do printf "'%s', " "$word"; done | sed 's/, $//'
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "$@")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eq.log'
threads: $threads
budget_wall_s: 600
JOB

cd "$work"
status=0
${EQ:-eqcheck} --config job.yaml > run.out 2>&1 || status=$?
tail -5 run.out
echo "equivalence time: $(( $(date +%s) - start )) s"
case $status in
    0) echo "equivalence: pass" ;;
    1) echo "equivalence: FAIL not equivalent" ;;
    2) echo "equivalence: FAIL no answer" ;;
    3|4) echo "equivalence: FAIL input refused" ;;
    *) echo "equivalence: FAIL checker did not finish" ;;
esac
exit $status
