#!/bin/sh
# Four-state reset check of msr_top in Poppy. Run from the repository root.
# XCHECK_REPLACE="rtl/a.sv=path/b.sv ..." swaps RTL files for copies.
set -eu

out=build/xcheck
seed=${XCHECK_SEED:-1}
mkdir -p "$out"

command -v poppy > /dev/null || { echo "XCHECK FAIL: poppy not found"; exit 1; }

files="rtl/msr_pkg.sv"
for file in rtl/*.sv; do
  [ "$file" = rtl/msr_pkg.sv ] && continue
  for pair in ${XCHECK_REPLACE:-}; do
    [ "${pair%%=*}" = "$file" ] && file=${pair#*=}
  done
  files="$files $file"
done
files="$files $(ls tb/macros/*.sv tb/cells/*.sv) tb/xcheck/msr_xcheck_tb.sv"
printf '%s\n' $files > "$out/files.f"

status=0
poppy sim --timescale 1ps/1ps -f "$out/files.f" --top msr_xcheck_tb --seed "$seed" --threads 4 > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "XCHECK FAIL: exit $status, log in $out/sim.log"
  exit 1
fi
