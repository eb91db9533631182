#!/usr/bin/env bash
# Murphi model check

set -euo pipefail

# --fails PATTERN expects the verifier to stop on an error that matches it
expected=""
if [ "${1:-}" = "--fails" ]; then
  expected=$2
  shift 2
fi

model=$(realpath "$1")
shift
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}

# Search a seeded fault on one thread, which keeps the search breadth first, so
# that its trace is the shortest and the same on every run.
if [ -n "$expected" ]; then
  threads=${MODEL_THREADS:-1}
fi
limit=${MODEL_SECONDS:-300}

# name the variant after its overrides
name=$(basename "$model" .m)
for setting in "$@"; do
  name="${name}_${setting//=/}"
done
mkdir -p "$build"
source_file="$build/$name.m"
cp "$model" "$source_file"

# apply constant overrides
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -Eq "^  $constant : [0-9a-z]+;" "$source_file"; then
    echo "check: $name: no constant $constant" >&2
    exit 1
  fi
  sed -Ei "s/^  $constant : [0-9a-z]+;/  $constant : $value;/" "$source_file"
done

# generate and compile the verifier
echo "check: $name: generating"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$source_file"
echo "check: $name: compiling"
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"

# run it
echo "check: $name: running, at most $limit s on $threads threads"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E "states|rules fired|Status" "$build/$name.log" | grep -v "thread [0-9]*:" | tail -4 | sed "s/^/check: $name: /" || true
if [ "$status" -eq 124 ]; then
  echo "check: $name: FAIL, no result after $seconds s"
  exit 1
fi

# a seeded fault passes only when its own error is reported
if [ -n "$expected" ]; then
  if grep -qE "$expected" "$build/$name.log" && ! grep -q "No error found" "$build/$name.log"; then
    steps=$(grep -c "^Rule " "$build/$name.log" || true)
    echo "check: $name: PASS, fails as expected after $seconds s with a trace of $steps steps: $expected"
    exit 0
  fi
  echo "check: $name: FAIL, expected the error: $expected"
  exit 1
fi

# anything else fails unless the verifier found no error
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
  grep -E "failed|deadlock" "$build/$name.log" | head -3 | sed -E "s/^\s+//; s/^/check: $name: /" || true
  echo "check: $name: FAIL after $seconds s, trace in $build/$name.log"
  exit 1
fi
echo "check: $name: PASS in $seconds s"
