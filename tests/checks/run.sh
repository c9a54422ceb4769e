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

sed -e '0,/LAYER M4 ;/s//LAYER M3 ;/' "$out/block.lef" > "$out/moved_pin.lef"
sed -e '0,/RECT  4.728 1 5.272 9 ;/s//RECT  4.728 1 5.272 8 ;/' "$out/block.lef" > "$out/short_strap.lef"
sed -e '0,/LAYER M7 ;/s//LAYER M8 ;/' "$out/block.lef" > "$out/supply_m8.lef"
expect pass python3 scripts/check_lef.py --lef "$out/block.lef" --def "$out/block.def"
expect fail python3 scripts/check_lef.py --lef "$out/abstract.lef" --def "$out/block.def"
expect fail python3 scripts/check_lef.py --lef "$out/moved_pin.lef" --def "$out/block.def"
expect fail python3 scripts/check_lef.py --lef "$out/short_strap.lef" --def "$out/block.def"
expect fail python3 scripts/check_lef.py --lef "$out/supply_m8.lef" --def "$out/block.def"
expect fail python3 scripts/check_lef.py --lef "$out/missing.lef" --def "$out/block.def"
expect pass python3 scripts/check_sdc_flat.py "$out/flat.sdc"
expect fail python3 scripts/check_sdc_flat.py "$out/sourced.sdc"
expect fail python3 scripts/check_sdc_flat.py "$out/variable.sdc"
expect fail python3 scripts/check_sdc_flat.py "$out/missing.sdc"

if [ $failures -ne 0 ]; then
  echo "FAIL checks: $failures cases wrong"
  exit 1
fi
echo "PASS checks"
