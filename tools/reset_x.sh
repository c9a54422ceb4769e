#!/bin/sh
# Four-state reset simulation of the RTL or a netlist in Poppy
# usage: tools/reset_x.sh BUILD_DIR rtl FILE...  |  tools/reset_x.sh BUILD_DIR netlist NETLIST
set -e
dir=$1
kind=$2
shift 2
mkdir -p "$dir"
list=$dir/files.f

# Gather the sources: the kit's SRAM and clock gate models beside the RTL, or the kit's cell models beside a netlist
case $kind in
  rtl)
    printf '%s\n' tb/models/*.sv "$@" > "$list"
    nospecify=""
    ;;
  netlist)
    # The kit has models of its RVT cells only, so the LVT and SLVT ones are renamed copies in the build folder.
    cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
    : > "$list"
    for flavour in R L SL; do
      for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
        copy=$dir/cells_$flavour/$(basename "$model")
        mkdir -p "$dir/cells_$flavour"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
        echo "$copy" >> "$list"
      done
    done
    printf '%s\n' tb/models/fakeram*.sv "$@" >> "$list"
    nospecify=-nospecify
    ;;
  *)
    echo "reset_x: unknown kind $kind"
    echo "FAIL reset_x"
    exit 1
    ;;
esac
echo tests/reset_x/reset_x_tb.sv >> "$list"

# Run; a run that ends without the bench's verdict fails
echo "reset_x: simulating the $kind in $dir"
set +e
poppy sim -f "$list" --top reset_x_tb --timescale 1ps/1ps $nospecify --seed 1 --threads 1 --build-threads 4 > "$dir/sim.log" 2>&1
status=$?
set -e
grep -E "^(reset_x:|  [0-9]+ ps:)" "$dir/sim.log" || true
if [ $status -ne 0 ] || ! grep -q "^PASS reset_x" "$dir/sim.log"; then
  grep -iE "error|fatal" "$dir/sim.log" | head -20 || true
  echo "FAIL reset_x ($kind, simulator exit $status)"
  exit 1
fi
echo "PASS reset_x ($kind)"
