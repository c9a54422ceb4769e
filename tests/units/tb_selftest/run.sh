#!/bin/sh
# Top-level testbench self-test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/units/tb_selftest}")
cd "$root"

# build the bench and run the register run
echo "testbench self-test in $build"
MAKEFLAGS=-j2 tools/sim_unit.sh icic_tb "$build" \
  $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  tb/models/*.sv tb/icic_tb.sv \
  +test=registers +period_ns=0.714

# copy a case into a scratch root, flipping one bit of one line of one file
broken_case() {
  rm -rf "$build/root"
  mkdir -p "$build/root/tests/cases"
  cp -r "tests/cases/$1" "$build/root/tests/cases/"
  python3 - "$build/root/tests/cases/$1/$2" "$3" "$4" <<'EOF'
import sys
path, line, mask = sys.argv[1], int(sys.argv[2]), int(sys.argv[3], 16)
lines = open(path).read().split("\n")
width = len(lines[line])
lines[line] = format(int(lines[line], 16) ^ mask, "0%dx" % width)
open(path, "w").write("\n".join(lines))
EOF
}

# run the bench in a folder and require a verdict line that matches
expect_verdict() {
  folder=$1
  pattern=$2
  shift 2
  (cd "$folder" && "$root/tools/sim_run.sh" icic_tb "$build" "$@" +period_ns=0.714) > "$build/verdict.log" 2>&1 || true
  verdict=$(grep -E "BENCH (PASS|FAIL)" "$build/verdict.log" | tail -1)
  echo "  $*: $verdict"
  echo "$verdict" | grep -q -E "$pattern" || { echo "testbench self-test FAIL: expected $pattern"; exit 1; }
}

# intact case passes
echo "intact case"
expect_verdict "$root" "^BENCH PASS$" +test=qpsk

# one bit of one expected carrier
echo "expected carrier 3999 of symbol 0 with its lowest bit flipped"
broken_case qpsk expected.hex 4000 1
expect_verdict "$build/root" "BENCH FAIL qpsk: symbol 0 carrier k=4687" +test=qpsk

# one received sample of symbol 1
echo "sample 2999 of symbol 1 with one bit flipped"
broken_case qam16 samples.hex 11192 10
expect_verdict "$build/root" "BENCH FAIL qam16: symbol 1 carrier" +test=qam16

# missing case files and an unknown run
echo "missing case and unknown run"
rm -rf "$build/root/tests/cases/qam16"
expect_verdict "$build/root" "BENCH FAIL qam16: case file .* not found" +test=qam16
expect_verdict "$root" "BENCH FAIL nosuchrun: unknown run" +test=nosuchrun

echo "testbench self-test PASS"
