#!/bin/sh
# Equivalence of a later layout with an earlier one by eqcheck
# usage: tools/equiv/run_equiv_pair.sh GOLDEN CANDIDATE FOLDER (each a .odb, .def or Verilog netlist)
set -e
golden=$1
candidate=$2
folder=$3
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
top=icic

. tools/equiv/common.sh
[ -r "$golden" ] || fail "cannot read $golden"
[ -r "$candidate" ] || fail "cannot read $candidate"

# Write both layouts out as Verilog
for side in golden candidate; do
  eval database=\$$side
  case $database in
    *.v)
      cp "$database" "$inputs/$side.v"
      ;;
    *)
      echo "equiv: writing the netlist of $database"
      DESIGN_DB=$database NETLIST=$inputs/$side.v laypnr -exit -no_init -no_splash -threads "$threads" \
        tools/equiv/write_netlist.tcl > "$folder/$side.log" 2>&1 || { tail -20 "$folder/$side.log"; fail "cannot write the netlist of $database"; }
      ;;
  esac
done

# Write the job: register for register, with the clock gates that the tree builder copied. Each library
# clock gate is read as the enable of what it clocks (clock_gates: as_enables), because with the SRAM
# macros behind gates of their own eqcheck took none of the 36 copies of the units' gates as a partner
# when it read the gates as cells (INCONCLUSIVE, unmatched-registers) on the layout of release 1.1.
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
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

prove "$candidate against $golden"
