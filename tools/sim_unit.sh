#!/bin/sh
# Build and run one unit testbench in the Verilator-compatible simulator
# usage: tools/sim_unit.sh TOP BUILD_DIR FILE... [+plusarg...] [-GNAME=VALUE...]
set -e
top=$1
dir=$2
shift 2
files=""
plusargs=""
params=""
for word in "$@"; do
  case $word in
    +*) plusargs="$plusargs $word" ;;
    -G*) params="$params $word" ;;
    *) files="$files $word" ;;
  esac
done
mkdir -p "$dir"
echo "building $top in $dir"
poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module "$top" $params \
  -Mdir "$dir/obj" $files > "$dir/build.log" 2>&1 || { tail -40 "$dir/build.log"; exit 1; }
echo "running $top"
"$dir/obj/V$top" $plusargs +verilator+quiet | tee "$dir/run.log"
! grep -q "BENCH FAIL" "$dir/run.log"
grep -q "BENCH PASS" "$dir/run.log"
