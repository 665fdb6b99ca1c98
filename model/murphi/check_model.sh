#!/usr/bin/env bash
# Protocol model run
#
# check_model.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report.
set -u -o pipefail

model=$1
name=$2
expect=$3
shift 3

build_dir=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $name: $tool is not installed (Debian package rumur for the model checker)"
    exit 1
  fi
done
if [ ! -f "$model" ]; then
  echo "FAIL $name: no model $model"
  exit 1
fi

mkdir -p "$build_dir"
source_file=$build_dir/$name.m
cp "$model" "$source_file"

# Set the constants of this run
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "FAIL $name: constant $constant not found in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

echo "model $name: generating the verifier"
if ! rumur --threads "$threads" --output "$build_dir/$name.c" "$source_file" >"$build_dir/$name.rumur.log" 2>&1; then
  echo "FAIL $name: rumur could not translate the model"
  cat "$build_dir/$name.rumur.log"
  exit 1
fi

echo "model $name: compiling"
if ! cc -std=gnu11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >"$build_dir/$name.cc.log" 2>&1; then
  echo "FAIL $name: the verifier did not compile"
  tail -20 "$build_dir/$name.cc.log"
  exit 1
fi

echo "model $name: checking (limit ${limit} s)"
start=$(date +%s)
timeout "$limit" "$build_dir/$name" >"$build_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
    echo "PASS $name: $explored (${seconds} s)"
    exit 0
  fi
  echo "FAIL $name: $(grep -A2 'error trace for the error' "$build_dir/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
  echo "  trace in $build_dir/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -A2 'error trace for the error' "$build_dir/$name.log" | grep -qF "$expect"; then
  echo "PASS $name: found \"$expect\" after $explored (${seconds} s)"
  exit 0
fi
echo "FAIL $name: expected the counterexample \"$expect\", status $status"
exit 1
