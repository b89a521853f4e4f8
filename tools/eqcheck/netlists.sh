#!/bin/bash
# Proves a revised netlist equal to the one it was edited from, register by
# register and with the scan logic in, for an ECO that adds only buffers and
# sizes.
# usage: tools/eqcheck/netlists.sh TOP GOLDEN REVISED WORK [BOX.lib ...]
set -euo pipefail
top=$1 golden=$2 revised=$3 work=$4
shift 4
boxes=()
for box in "$@"; do boxes+=("$(realpath "$box")"); done

# eqcheck refuses paths through links, and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$revised" "$work/in/revised.v"

liberty=$(printf "'%s', " $SYNTH_LIBS "${boxes[@]}")
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})
control=""
if [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/revised.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
registers: paired
clock: [${clocks%, }]
$control
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
