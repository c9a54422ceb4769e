#!/bin/sh
# Register file testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${BUILD_DIR:-$root/build/units/regfile}")
cd "$root"

# run at three phases of the core clock against the fabric clock
for phase in 131 400 650; do
  echo "register file testbench, core clock phase $phase ps, in $build"
  MAKEFLAGS=-j1 tools/sim_unit.sh tb_regfile "$build" \
    rtl/lib/icic_sync.sv \
    rtl/lib/icic_clock_gate.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv \
    rtl/icic_reset.sv \
    rtl/icic_regfile.sv \
    rtl/icic_core_link.sv \
    tests/units/regfile/tb_regfile.sv \
    +core_phase=$phase "$@"
done
echo "register file testbench passed at every phase"
