#!/usr/bin/env bash
# Model check run
set -u

# EXPECT is pass, or the error text that a patched model must report
name=$1
model=$2
expect=$3
patch=${4:-}
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

# Apply the patch and make sure it changed the model
source_file=$build/$name.m
if [ -n "$patch" ]; then
  sed -f "$patch" "$model" > "$source_file" || exit 1
  if cmp -s "$model" "$source_file"; then
    echo "model $name: FAIL (patch $patch changes nothing)"
    exit 1
  fi
else
  cp "$model" "$source_file"
fi

# Generate and compile the verifier
echo "model $name: generating and compiling"
rumur --deadlock-detection stuck --threads "$threads" --colour off \
  --output "$build/$name.c" "$source_file" || exit 1
gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Run it under the time limit
echo "model $name: checking (limit ${limit} s, $threads threads)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "model $name: FAIL (time-out after ${seconds} s)"
  exit 1
fi

# Judge the result
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "model $name: PASS (${states} states, ${seconds} s)"
    exit 0
  fi
  echo "model $name: FAIL (see $build/$name.log)"
  grep -m1 -E "failed|deadlock|error" "$build/$name.log"
  exit 1
fi

if grep -q "error(s) found" "$build/$name.log" && grep -q -- "$expect" "$build/$name.log"; then
  echo "model $name: fails as expected with \"$expect\" (${seconds} s)"
  exit 0
fi
echo "model $name: FAIL (expected \"$expect\", see $build/$name.log)"
exit 1
