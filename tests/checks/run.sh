#!/bin/sh
# Check scripts on good and bad inputs

out=${1:-build/checks/inputs}
python3 tests/checks/make_inputs.py "$out" || { echo "FAIL check inputs"; exit 1; }
failures=0

# Run one check and compare its exit with the expected one
expect() {
  want=$1
  shift
  "$@" > "$out/last.log" 2>&1
  got=$?
  case $want$got in
    pass0|fail1) right=yes ;;
    *) right=no ;;
  esac
  if [ $right = yes ]; then
    echo "ok    $want: $*  ($(tail -1 "$out/last.log"))"
  else
    echo "wrong $want (exit $got): $*"
    sed 's/^/      /' "$out/last.log" | tail -12
    failures=$((failures + 1))
  fi
}

expect pass python3 scripts/check_slvt.py "$out/slvt_30.v"
expect fail python3 scripts/check_slvt.py "$out/slvt_40.v"
expect fail python3 scripts/check_slvt.py "$out/macro_only.v"
expect fail python3 scripts/check_slvt.py "$out/cut.def"
expect fail python3 scripts/check_slvt.py "$out/missing.v"
expect pass python3 scripts/check_gds_layers.py "$out/m7.gds"
expect fail python3 scripts/check_gds_layers.py "$out/m8.gds"
expect fail python3 scripts/check_gds_layers.py "$out/not_a.gds"
expect fail python3 scripts/check_gds_layers.py "$out/missing.gds"

if [ $failures -ne 0 ]; then
  echo "FAIL checks: $failures cases wrong"
  exit 1
fi
echo "PASS checks"
