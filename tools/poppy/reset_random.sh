#!/bin/bash
# Runs the top bench's resets run in Poppy with msr_top starting from random two-state values.
# Run from the repository root: tools/poppy/reset_random.sh [SEED...]
set -u

out=build/tb_top_poppy
mkdir -p "$out"

{
  echo rtl/msr_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/msr_pkg.sv$'
  ls tb/macros/*.sv tb/cells/*.sv
  echo +incdir+tb
  echo tb/msr_top_tb.sv
} > "$out/files.f"

seeds=("$@")
[ ${#seeds[@]} -eq 0 ] && seeds=(1 2 3 4)

failed=0
for seed in "${seeds[@]}"; do
  log="$out/resets_seed$seed.log"
  poppy sim -f "$out/files.f" --top msr_top_tb --seed "$seed" \
    --two-state=random:"$seed" --two-state-module msr_top \
    +test=resets +period_ns=0.64 > "$log" 2>&1
  status=$?
  last=$(grep -v '^poppy: ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL (exit $status), see $log"
    grep -m 1 "BENCH FAIL" "$log"
    failed=1
  fi
done
exit $failed
