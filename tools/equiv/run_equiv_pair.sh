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

fail() {
  echo "equiv: $1"
  echo "FAIL equiv"
  exit 1
}

[ -r "$golden" ] || fail "cannot read $golden"
[ -r "$candidate" ] || fail "cannot read $candidate"

# eqcheck refuses paths through links and inputs beside the job, so the job gets a real folder and its inputs one below
mkdir -p "$folder"
folder=$(realpath "$folder")
inputs=$folder/in
rm -rf "$inputs"
mkdir -p "$inputs"

# Gather the slow corner's libraries, macros last
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries="$libraries $(ls $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
  done
  libraries="$libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
for macro in fakeram7_2048x39 fakeram_256x128 fakeram_256x64; do
  libraries="$libraries $nldm/$macro.lib"
done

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

# Write the job: register for register, with the clock gates that the tree builder copied
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
registers: paired
cloned_gates: allow
clock: ['ck_core', 'ck_fab']
control_rule: off
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

# Prove; any exit but 0 fails, since a fault can also end without an answer
echo "equiv: proving $candidate against $golden in $folder"
start=$(date +%s)
set +e
(cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
tail -15 "$folder/run.log"
echo "equiv: eqcheck exit $status after $seconds s"
if [ $status -ne 0 ]; then
  echo "FAIL equiv"
  exit 1
fi
echo "PASS equiv"
