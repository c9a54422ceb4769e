#!/bin/sh
# Run a unit testbench that tools/sim_unit.sh has built
# usage: tools/sim_run.sh TOP BUILD_DIR [+plusarg...]
top=$1
dir=$(realpath -m "$2")
shift 2
if [ ! -x "$dir/obj/V$top" ]; then
  echo "no built bench $top in $dir"
  exit 1
fi
exec "$dir/obj/V$top" "$@" +verilator+quiet
