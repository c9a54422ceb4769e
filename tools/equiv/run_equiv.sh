#!/bin/sh
# Equivalence of a netlist or layout with the RTL by eqcheck
# usage: tools/equiv/run_equiv.sh NETLIST|DEF|ODB FOLDER SYNTH_NETLIST SDC FILE...
set -e
netlist=$1
folder=$2
synth_netlist=$3
sdc=$4
shift 4
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}
top=icic

. tools/equiv/common.sh
[ -r "$netlist" ] || fail "cannot read $netlist"

# Synthesize again with stages, and see that the netlist matches the flow's
echo "equiv: synthesis with stages in $folder/synth"
gatesyn tools/equiv/synth_stages.tcl "$inputs/stages" "$threads" "$folder/synth" "$sdc" "$@" \
  > "$folder/synth.log" 2>&1 || { tail -20 "$folder/synth.log"; fail "synthesis with stages failed"; }
if cmp -s "$folder/synth/$top.v" "$synth_netlist"; then
  echo "equiv: the stages belong to a netlist equal to $synth_netlist"
else
  echo "equiv: note: $synth_netlist differs from the netlist of the stages, which then only guide the search"
fi

# Write a layout out as Verilog
case $netlist in
  *.def|*.odb)
    echo "equiv: writing the netlist of $netlist"
    DESIGN_DB=$netlist NETLIST=$folder/layout.v laypnr -exit -no_init -no_splash -threads "$threads" \
      tools/equiv/write_netlist.tcl > "$folder/layout.log" 2>&1 || { tail -20 "$folder/layout.log"; fail "cannot write the netlist of $netlist"; }
    netlist=$folder/layout.v
    ;;
esac

# Write the reference; scan_out is compared too, since with scan_en held low the stitched netlist
# holds it low as the RTL's tie does
echo "equiv: reference of the RTL"
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
gatesyn ref --top $top $lib_options --findings "$inputs/ref.findings" \
  -o "$inputs/ref.v" "$@" > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; fail "cannot write the reference"; }
cp "$netlist" "$inputs/net.v" || fail "cannot copy $netlist"

# Let an x of the reference take either value where the findings show one
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$inputs/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds values that the RTL leaves open:"
  grep -E "^(x|undriven|full_case|parallel_case) " "$inputs/ref.findings" | sed 's/^/  /'
fi

# Write the job
quoted=$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['ck_core', 'ck_fab']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

prove "$netlist against the RTL"
