#!/bin/sh
# Equivalence of the metal fix's layout with the synthesis of the patched RTL by eqcheck
# usage: tools/equiv/run_equiv_fix.sh SYNTH_NETLIST LAYOUT FOLDER REGISTER_MAP
set -e
golden=$1
candidate=$2
folder=$3
register_map=$4
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
top=icic

. tools/equiv/common.sh
[ -r "$golden" ] || fail "cannot read $golden"
[ -r "$candidate" ] || fail "cannot read $candidate"
[ -r "$register_map" ] || fail "cannot read $register_map"

# Write the layout out as Verilog
echo "equiv: writing the netlist of $candidate"
DESIGN_DB=$candidate NETLIST=$inputs/layout.v laypnr -exit -no_init -no_splash -threads "$threads" \
  tools/equiv/write_netlist.tcl > "$folder/layout.log" 2>&1 || { tail -20 "$folder/layout.log"; fail "cannot write the netlist of $candidate"; }

# Give each spare register that the fix took the name of the RTL register that it holds, so that registers pair
# by name; a spare that is missing, or an RTL register that the synthesis lacks, fails
cp "$inputs/layout.v" "$inputs/candidate.v"
grep -v '^#' "$register_map" | while read -r spare register; do
  [ -n "$spare" ] || continue
  grep -q "^ *[A-Za-z0-9_]* $spare (" "$inputs/candidate.v" || fail "the layout has no cell $spare"
  grep -qF "\\$register " "$golden" || fail "the synthesis has no register $register"
  escaped=$(printf '%s' "$register" | sed 's/[][\\$.*/&]/\\&/g')
  sed -i "s/^\( *[A-Za-z0-9_]*\) $spare (/\1 \\\\$escaped  (/" "$inputs/candidate.v"
  echo "equiv: $spare is read as $register"
done

# Give the synthesis the spare registers that the fix left free, each on its clock with its input low as in the
# layout, so that every register of the layout has its partner
grep -v '^#' "$register_map" | awk 'NF { print $1 }' > "$inputs/taken.txt"
python3 scripts/equiv_spares.py --layout "$inputs/layout.v" --synth "$golden" --taken "$inputs/taken.txt" \
  --out "$inputs/golden.v" || fail "cannot add the free spares to $golden"

# Write the job: register for register, with scan held off and the clock gates read as enables
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: ['ck_core', 'ck_fab']
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

prove "$candidate against $golden"
