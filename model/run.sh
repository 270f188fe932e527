#!/bin/sh
set -u
if [ $# -lt 3 ]; then
  echo "usage: run.sh MODEL NAME pass|TEXT-OF-FAILING-CHECK [CONSTANT=value ...]"
  exit 1
fi
model=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
results=$build/results

report() {
  echo "model $name: $1" | tee -a "$results"
}

mkdir -p "$build" || exit 1

# SET THE CONSTANTS
source=$build/$name.m
if ! cp "model/$model.m" "$source"; then
  report "FAIL, no model/$model.m"
  exit 0
fi
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key: [a-z0-9]*;/  $key: $value;/" "$source"
  if ! grep -q "^  $key: $value;" "$source"; then
    report "FAIL, no constant $key in model/$model.m"
    exit 0
  fi
done

# GENERATE AND COMPILE THE CHECKER
if ! rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
     --output "$build/$name.c" "$source" > "$build/$name.build.log" 2>&1; then
  report "FAIL, rumur could not generate the checker (see $build/$name.build.log)"
  exit 0
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.build.log" 2>&1; then
  report "FAIL, the checker did not compile (see $build/$name.build.log)"
  exit 0
fi

# RUN
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
status=$?
seconds=$(($(date +%s) - start))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.out" | tail -n 1)

if [ "$status" -eq 124 ]; then
  report "FAIL, cut off after $limit s"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.out"; then
    report "pass, ${states:-?} states in $seconds s"
  else
    report "FAIL, exit $status (see $build/$name.out)"
  fi
elif [ "$status" -ne 0 ] && grep -q "$expect" "$build/$name.out"; then
  report "pass, fails as it must ($expect) after ${states:-?} states in $seconds s"
else
  report "FAIL, exit $status without \"$expect\" (see $build/$name.out)"
fi
exit 0
