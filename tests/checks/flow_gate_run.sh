#!/bin/sh
# Flow gate on good and bad inputs

out=${1:-build/checks/flow_gate}
python3 tests/checks/flow_gate_inputs.py "$out" || { echo "FAIL flow gate inputs"; exit 1; }
failures=0

# Run the gate on one set of inputs and compare its exit with the expected one
expect() {
  want=$1
  func=$2
  drc=$3
  pending=$4
  python3 scripts/flow_gate.py --log "func=$out/$func" --log "shift=$out/shift.log" \
    --drc "$out/$drc" --pending "$out/$pending" > "$out/last.log" 2>&1
  got=$?
  case $want$got in
    pass0|fail1) echo "ok    $want: $func $drc $pending  ($(tail -1 "$out/last.log"))" ;;
    *) echo "WRONG $want: $func $drc $pending"; cat "$out/last.log"; failures=$((failures + 1)) ;;
  esac
}

expect pass func.log drc.rpt pending
expect fail func_setup.log drc.rpt pending
expect pass func_setup.log drc.rpt pending_setup
expect fail func_hold.log drc.rpt pending
expect fail func_unmatched.log drc.rpt pending
expect fail func_unconstrained.log drc.rpt pending
expect fail func_placement.log drc.rpt pending
expect fail func_supply.log drc.rpt pending
expect fail func_unrouted.log drc.rpt pending
expect fail func_cut.log drc.rpt pending
expect fail func.log drc_marker.rpt pending
expect fail missing.log drc.rpt pending

if [ $failures -ne 0 ]; then
  echo "FAIL flow gate self-test: $failures wrong verdicts"
  exit 1
fi
echo "PASS flow gate self-test"
