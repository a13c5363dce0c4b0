#!/bin/bash
# usage: tools/eqcheck.sh TOP BUILD_DIR "RTL FILES" NETLIST "CLOCKS"
set -euo pipefail
top=$1
build=$2
rtl=$3
netlist=$4
clocks=$5

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do libs+=(--lib "$lib"); done

# The RTL ties scan_out low and the layout stitches the chains to it, so both sides leave it out.
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl
perl -0pe 's/(module\s+\w+\s*\([^;]*?)\bscan_out,\s*/$1/s; s/(module\s+\w+\s*\([^;]*?),\s*scan_out\s*\)/$1)/s; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $1scan_out;/' \
    "$netlist" > "$work/in/placed.v"
cp -r "$build/stages" "$work/in/stages"

# The layout copies clock gates by column (GATE_columnN), which eqcheck finds no partner for. Each copy
# goes back into its source only where the two have the same cell and every input pin computes the same
# function, and the helper stops the check otherwise.
python3 "$(dirname "$0")/merge_gate_copies.py" "$work/in/placed.v" "$work/in/net.v" $SLOW_LIB_FILES $MACRO_LIB_FILES \
    > "$work/merge.log"
tail -1 "$work/merge.log"

liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
clock_list=$(printf "'%s', " $clocks)
control=""
[ $(wc -w <<< "$clocks") -gt 1 ] && control="control_rule: off"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
$control
JOB

# only exit 0 with a report of EQUIVALENT passes; no answer within the budget fails like a difference
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
verdict=$(python3 -c "import json; print(json.load(open('report.json'))['verdict'])" 2> /dev/null || echo none)
echo "equivalence of $top: $verdict, exit $status"
[ $status -eq 0 ] && [ "$verdict" = EQUIVALENT ] || exit $((status ? status : 1))
