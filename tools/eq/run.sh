#!/bin/sh
# Equivalence of a level's last netlist with its RTL, scan held off.
# tools/eq/run.sh TOP FILE_LIST INCLUDE_DIR NETLIST HINTS WORK_DIR LIBRARIES...
set -eu
top=$1 list=$2 include=$3 netlist=$4 hints=$5 work=$6
shift 6
root=$(pwd)

# eqcheck refuses a path through a link and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work" && mkdir -p "$work/in"

# RTL files of the list, by full path
files=$(sed -e 's://.*$::' -e 's:#.*$::' -e '/^[[:space:]]*[-+]/d' "$list" | while read -r f; do
    [ -z "$f" ] && continue
    if [ -e "$f" ]; then realpath "$f"; else realpath "$(dirname "$list")/$f"; fi
done)

# reference without the scan outputs, which the RTL ties and the chains drive
libs=""
for lib in "$@"; do libs="$libs --lib $lib"; done
gatesyn ref --top "$top" $libs -I "$(realpath "$include")" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# the netlist with scan_out made an inner wire
python3 "$root/tools/eq/drop_port.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$hints" "$work/in/hints"

liberty=$(for lib in "$@"; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ch_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eq.log'
budget_wall_s: 1500
JOB

cd "$work"
status=0
${EQ:-eqcheck} --config job.yaml > run.out 2>&1 || status=$?
tail -5 run.out
exit $status
