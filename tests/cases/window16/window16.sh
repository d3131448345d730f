#!/usr/bin/env bash
# Window-16 stream test
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-build}/window16
jobs=${NUM_CORES:-4}
python=${PYTHON_EXE:-python3}

fail() {
  echo "WINDOW16 FAIL: $*"
  exit 1
}

for tool in verilator "$python" timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Replace one text that must occur exactly once in a file of a copy
replace_once() {
  local dir=$1 file=$2 old=$3 new=$4
  OLD="$old" NEW="$new" "$python" -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["OLD"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["OLD"], os.environ["NEW"]))' "$dir/$file" \
    || fail "$(basename "$dir"): \"$old\" is not found exactly once in $file"
}

# Copy the sources with the design and the bench at a window of 16
copy_sources() {
  local dir=$build/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl tb model macros "$dir/" || fail "cannot copy the sources to $dir"
  replace_once "$dir" rtl/sfb_counter.sv "parameter int COALESCE_WINDOW = 8" "parameter int COALESCE_WINDOW = 16"
  replace_once "$dir" tb/sfb_counter_tb.sv "localparam int COALESCE_WINDOW = 8;" "localparam int COALESCE_WINDOW = 16;"
}

build_copy() {
  local name=$1
  local dir=$build/$name
  local files
  files=$("$python" -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    || fail "cannot read design.json"
  echo "window16: building $name"
  (cd "$dir" && verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module sfb_counter_tb -Mdir obj -o bench macros/*.v $files > build.log 2>&1) \
    || fail "$name: the bench does not build, see $dir/build.log"
}

# Run the stream16 test of one copy and print its results
run_copy() {
  local name=$1
  local dir=$build/$name
  echo "window16: running stream16 on $name"
  # Raise the error limit, so that a failed check does not stop the run before the second case
  (cd "$dir" && timeout 120 obj/bench +test=stream16 +period_ns=1.0 +verilator+error+limit+100 > stream16.log 2>&1)
  [ $? -eq 124 ] && fail "$name: stream16 timed out after 120 s, see $dir/stream16.log"
  grep -E "^\[.*\] stream16: (one_bank|eight_banks): beats" "$dir/stream16.log" \
    | sed "s/^\[[^]]*\] stream16: /window16: $name: /"
  for case in one_bank eight_banks; do
    grep -qE "^RESULT $case [0-9]+ beats [0-9]+ cycles" "$dir/stream16.log" \
      || fail "$name: no result line for $case, see $dir/stream16.log"
    grep -E "^RESULT $case " "$dir/stream16.log" | sed "s/^RESULT /window16: $name: /"
  done
}

mkdir -p "$build" || fail "cannot make $build"

# Mended design: every check must pass
copy_sources mended
build_copy mended
run_copy mended
grep -q "^BENCH PASS" "$build/mended/stream16.log" \
  || fail "mended: stream16 did not pass: $(grep -m3 "BENCH FAIL" "$build/mended/stream16.log" | sed 's/.*BENCH FAIL: //' | paste -sd ';')"

# Restore the earlier window flag of the stream input, which stayed set after every step with a beat and so inserted a
# bubble after every window once a stall had passed. Its throughput check must fail in both cases.
copy_sources before_mend
replace_once "$build/before_mend" rtl/stream_input.sv "window_open <= beat_valid && !window_open;" \
  "window_open <= beat_valid;"
build_copy before_mend
run_copy before_mend
grep -q "^BENCH PASS" "$build/before_mend/stream16.log" && fail "before_mend: stream16 passed"
grep -qE "^BENCH FAIL: [0-9]+ checks failed" "$build/before_mend/stream16.log" \
  || fail "before_mend: stream16 did not run to its end, see $build/before_mend/stream16.log"
for case in one_bank eight_banks; do
  grep -F "BENCH FAIL" "$build/before_mend/stream16.log" | grep -qE "$case: the last [0-9]+ beats took [0-9]+ cycles" \
    || fail "before_mend: the throughput check of $case did not fail, see $build/before_mend/stream16.log"
done
grep -F "BENCH FAIL" "$build/before_mend/stream16.log" | grep -vE "the last [0-9]+ beats took|checks failed" \
  | sed 's/.*BENCH FAIL: /window16: before_mend also failed: /'
echo "window16: before_mend fails the throughput check in both cases, as it must"

echo "WINDOW16 PASS"
