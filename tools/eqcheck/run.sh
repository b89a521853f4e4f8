#!/bin/bash
# Proves a level's last netlist equal to its RTL, with scan_en held low and
# the scan outputs left out of both designs.
# usage: tools/eqcheck/run.sh TOP NETLIST STAGES WORK RTL..
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4
shift 4
rtl=("$@")

# eqcheck refuses paths through links, and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
python3 tools/eqcheck/remove_port.py "$netlist" "$work/in/net.v" "$top" scan_out

libs=()
for lib in $SYNTH_LIBS; do libs+=(--lib "$lib"); done
boxes=()
for box in ${EQUIV_BLACKBOXES:-}; do boxes+=(--blackbox "$box"); done
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
liberty=$(printf "'%s', " $SYNTH_LIBS)
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-clk})
# with a second clock the control rule would judge the crossings, which the
# sign-off's crossing check covers
control=""
if [ "$(echo ${EQUIV_CLOCKS:-clk} | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
$control
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml
