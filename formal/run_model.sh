#!/bin/bash
# usage: run_model.sh MODEL.m BUILD_DIR NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass" or the text of the error that the run must report
set -u

model=$1
build=$2
name=$3
expect=$4
shift 4

timeout_s=${MODEL_TIMEOUT:-300}
threads=${MODEL_THREADS:-2}
mkdir -p "$build"
source="$build/$name.m"
log="$build/$name.log"

# constant overrides
cp "$model" "$source" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : [0-9]*;" "$source"; then
    echo "$name: no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source"
done

rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$source" || exit 1
cc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$timeout_s" "$build/$name" > "$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -E '^\s+[0-9]+ states, [0-9]+ rules fired' "$log" | sed 's/^\s*//')
found=$(awk '/error trace for the error/ { getline; while ($0 ~ /^[[:space:]]*$/) getline; sub(/^[[:space:]]+/, ""); print; exit }
             /liveness property .* violated|deadlock/ { sub(/^[[:space:]]+/, ""); print; exit }' "$log")

if [ "$status" = 124 ]; then
  echo "$name: FAIL, no result after ${timeout_s} s"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, no state count in $log (exit status $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $explored, ${elapsed} s"
    exit 0
  fi
  echo "$name: FAIL, $found; $explored, ${elapsed} s"
  exit 1
fi

if [ "$status" != 0 ] && [[ "$found" == *"$expect"* ]]; then
  echo "$name: fails as expected, $found; $explored, ${elapsed} s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\" but got: ${found:-no error}; $explored"
exit 1
