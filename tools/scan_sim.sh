#!/bin/sh
# Scan shift simulation of a netlist in Poppy
# usage: tools/scan_sim.sh BUILD_DIR CHAIN_LIST NETLIST
set -e
if [ $# -ne 3 ]; then
  echo "usage: tools/scan_sim.sh BUILD_DIR CHAIN_LIST NETLIST"
  echo "FAIL scan_shift"
  exit 1
fi
dir=$1
chains=$2
netlist=$3
mkdir -p "$dir"
if [ ! -r "$netlist" ]; then
  echo "scan_shift: cannot read $netlist"
  echo "FAIL scan_shift"
  exit 1
fi

# Write the flop taps of the chain list
python3 tests/scan/scan_probes.py "$chains" "$dir/scan_chains.svh" || { echo "FAIL scan_shift"; exit 1; }

# The kit has models of its RVT cells only, so the LVT and SLVT ones are renamed copies in the build folder.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$dir/files.f
: > "$list"
for flavour in R L SL; do
  mkdir -p "$dir/cells_$flavour"
  for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
    copy=$dir/cells_$flavour/$(basename "$model")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
    echo "$copy" >> "$list"
  done
done
printf '%s\n' "$cells/empty.v" tb/models/fakeram*.sv "$netlist" tests/scan/scan_shift_tb.sv >> "$list"

# Run, showing the bench's progress; a run that ends without its verdict fails
echo "scan_shift: simulating $netlist in $dir"
rm -f "$dir/status"
{
  timeout 1800 poppy sim -f "$list" +incdir+"$dir" --top scan_shift_tb --timescale 1ps/1ps -nospecify \
    --seed 1 --threads 1 --build-threads 4 2>&1
  echo $? > "$dir/status"
} | tee "$dir/sim.log" | grep --line-buffered -E "^(scan_shift:|  chain )" || true
status=$(cat "$dir/status" 2>/dev/null || echo none)
if [ "$status" != 0 ] || ! grep -q "^PASS scan_shift" "$dir/sim.log"; then
  grep -iE "error|fatal" "$dir/sim.log" | head -20 || true
  echo "FAIL scan_shift (simulator exit $status)"
  exit 1
fi
grep "^PASS scan_shift" "$dir/sim.log"
