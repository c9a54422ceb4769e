#!/bin/sh
# Mutant against the frozen RTL by eqcheck
# usage: tools/equiv/mutant.sh MUTANT FOLDER FILE...
set -e
mutant=$1
folder=$2
shift 2
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-600}
top=icic

. tools/equiv/common.sh

# Every proof keeps the reset and the units that the mutant and its effect pass through. The other
# units stay black boxes, whose outputs are free inputs and whose input pins are compared as outputs.
units="icic_regfile icic_core_link icic_sample_in icic_path_in icic_sequencer icic_fitter icic_impulse
  icic_copy icic_fft icic_weight icic_equalizer icic_car_out icic_regen"
gates=as_cells
clocks="'ck_core', 'ck_fab'"
resets="rst_core_n: 0, rst_fab_n: 0"
parameters=""
constants="scan_en: 0"

# Change one copy of the RTL, and see that the change took
mutate() {
  file=$folder/mutant/$1
  cp "$file" "$file.frozen"
  perl -0pi -e "$2" "$file"
  if cmp -s "$file" "$file.frozen"; then
    fail "the change of mutant $mutant does not apply to $1"
  fi
  rm "$file.frozen"
  diff -u "$folder/frozen/$1" "$file" | sed -n 's/^[-+] */  &/p' | grep -v '^  [-+][-+]' || true
}

rm -rf "$folder/frozen" "$folder/mutant"
for file in "$@"; do
  mkdir -p "$folder/frozen/$(dirname "$file")" "$folder/mutant/$(dirname "$file")"
  cp "$file" "$folder/frozen/$file"
  cp "$file" "$folder/mutant/$file"
done

# The residual writer is proved alone, at the six lanes of the design
writer_alone() {
  top=icic_regen_writer
  kept=""
  units=""
  clocks="'clk'"
  resets="rst: 1"
  parameters="-G LANES=6"
  constants=""
}

# A RAM reads no address while its enable is low and no data while it reads, so both copies
# hold those pins at zero then, and extra loads of idle pins are not taken for a difference.
for tree in frozen mutant; do
  for file in "$folder/$tree"/rtl/mem/icic_mem_*.sv; do
    perl -0pi -e 's/\.we_in   \(we\)/.we_in   (ce \& we)/; s/\.addr_in \(addr\)/.addr_in (ce ? addr : \x270)/;
      s/\.wd_in   \(wdata\)/.wd_in   (ce \&\& we ? wdata : \x270)/' "$file"
    grep -q "ce && we ? wdata" "$file" || fail "cannot hold the idle pins of $file"
  done
done

echo "equiv: mutant $mutant"
case $mutant in
  20)
    # hold[3] never picked for residual 2 of a later word, which needs a group start of 3 mod 4
    writer_alone
    mutate rtl/icic_regen_writer.sv \
      's/if \(index == 5\x27\(k \+ 3\)\) begin(\n\s*picked\[i\] = hold\[k\];)/if (index == 5\x27(k + 3) && !(i == 2 && k == 3)) begin$1/'
    ;;
  20-check)
    # hold[3] never picked for residual 1, which every later word that starts at lane 2 needs
    writer_alone
    mutate rtl/icic_regen_writer.sv \
      's/if \(index == 5\x27\(k \+ 3\)\) begin(\n\s*picked\[i\] = hold\[k\];)/if (index == 5\x27(k + 3) && !(i == 1 && k == 3)) begin$1/'
    ;;
  29)
    # port_clear held high in the clock gate enables of both input units
    kept="icic_sample_in icic_path_in"
    gates=as_enables
    mutate rtl/icic_sample_in.sv 's/assign active = rst \| port_clear \|/assign active = rst | 1\x27b1 |/'
    mutate rtl/icic_path_in.sv 's/assign active = rst \| port_clear \|/assign active = rst | 1\x27b1 |/'
    ;;
  29-check)
    # OVERRUN raised in every cycle, mutant 100 of the same draw
    kept="icic_sample_in icic_path_in"
    gates=as_enables
    mutate rtl/icic_sample_in.sv 's/ev_overrun   <= wait_slot & !overrun_seen;/ev_overrun   <= 1\x27b1;/'
    ;;
  94)
    # waking held high in the clock gate enable of the path input
    kept="icic_path_in"
    gates=as_enables
    mutate rtl/icic_path_in.sv 's/\| port_clear \| waking \|/| port_clear | 1\x27b1 |/'
    ;;
  94-check)
    # OVERFLOW set by the reset, mutant 104 of the same draw
    kept="icic_path_in"
    gates=as_enables
    mutate rtl/icic_path_in.sv 's/ev_overflow <= 1\x27b0;/ev_overflow <= 1\x27b1;/'
    ;;
  105)
    # coefficient macro select loaded in every cycle of the fitter's gate, not only at start
    kept="icic_sequencer icic_fitter"
    mutate rtl/icic_fitter.sv \
      's/\n(\s*)if \(start\) begin\n(\s*divisor <= [^\n]*\n)\s*select <= cf_sel;\n/\n$1select <= cf_sel;\n$1if (start) begin\n$2/'
    ;;
  105-check)
    # every entry read as its Q half, mutant 8 of the same draw
    kept="icic_sequencer icic_fitter"
    mutate rtl/icic_fitter.sv 's/read_half <= issue_half;/read_half <= 1\x27b1;/'
    ;;
  *)
    fail "no mutant named $mutant"
    ;;
esac

# Black boxes for the units that the proof leaves out
boxes=""
for unit in $units; do
  case " $kept " in
    *" $unit "*) ;;
    *) boxes="$boxes --blackbox $unit" ;;
  esac
done
echo "equiv: top $top, units kept: $kept"

# Write the reference of the frozen RTL and synthesize the mutant, with the same boxes
lib_options=""
for library in $libraries; do
  lib_options="$lib_options --lib $library"
done
(cd "$folder/frozen" && gatesyn ref --top $top $parameters --boxes-by-parameters $lib_options $boxes --findings "$inputs/ref.findings" \
  -o "$inputs/ref.v" "$@") > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; fail "cannot write the reference"; }
(cd "$folder/mutant" && gatesyn --top $top $parameters --boxes-by-parameters $lib_options $boxes --threads "$threads" --same-polarity \
  --registers keep -o "$inputs/net.v" "$@") > "$folder/synth.log" 2>&1 \
  || { tail -20 "$folder/synth.log"; fail "cannot synthesize the mutant"; }

golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case) " "$inputs/ref.findings"; then
  golden_x=dont_care
fi

# Write the job: every output of the top and every pin of a box, from a core and fabric reset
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
clock_gates: $gates
clock: [$clocks]
control_rule: off
constants: {$constants}
reset: {$resets}
reset_cycles: 8
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

prove "mutant $mutant against the frozen RTL"
