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

# SIM_X_ASSIGN=unique gives every explicit X a random value at run time, seeded by SIM_SEED
xflags=""
xargs=""
if [ "${SIM_X_ASSIGN:-}" = unique ]; then
  xflags="--x-assign unique"
  xargs="+verilator+rand+reset+2 +verilator+seed+${SIM_SEED:-1}"
fi
echo "building $top in $dir"
poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 $xflags --top-module "$top" $params \
  -Mdir "$dir/obj" $files > "$dir/build.log" 2>&1 || { tail -40 "$dir/build.log"; exit 1; }
echo "running $top"
"$dir/obj/V$top" $plusargs $xargs +verilator+quiet | tee "$dir/run.log"
! grep -q "BENCH FAIL" "$dir/run.log"
grep -q "BENCH PASS" "$dir/run.log"
