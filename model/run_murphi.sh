#!/bin/sh
# usage: run_murphi.sh NAME SOURCE EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or the message with which the run must fail
set -eu

name=$1
source=$2
expect=$3
shift 3

out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME:-300}
mkdir -p "$out"

# switch constants on a copy of the model
cp "$source" "$out/$name.m"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $const: .*;/  $const: $value;/" "$out/$name.m"
  if ! grep -q "^  $const: $value;" "$out/$name.m"; then
    echo "$name: no constant $const in $source" >&2
    exit 1
  fi
done

# run from the build folder, so that traces name the model and not the folder
(cd "$out" && rumur --quiet --deadlock-detection stuck --threads "$threads" \
  --output "$name.c" "$name.m")
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$out/$name.log" | awk '{print $1}')

if [ "$status" -eq 124 ]; then
  echo "$name: stopped after $limit s" >&2
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -E 'failed|error' "$out/$name.log" | head -3 >&2
    echo "$name: FAILED, see $out/$name.log" >&2
    exit 1
  fi
  echo "$name: pass, $states states in $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expect" "$out/$name.log"; then
    echo "$name: FAILED, the counterexample '$expect' was not found" >&2
    exit 1
  fi
  echo "$name: counterexample found as expected ($expect), $states states in $seconds s"
  sed -n '/error trace for the error/,/End of the error trace/p' "$out/$name.log" > "$out/$name.cex"
fi
