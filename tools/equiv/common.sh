# Shared set-up of the eqcheck jobs, sourced with $folder set

fail() {
  echo "equiv: $1"
  echo "FAIL equiv"
  exit 1
}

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

# Run the job in $folder; any exit but 0 fails, since a fault can also end without an answer
prove() {
  echo "equiv: proving $1 in $folder"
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
}
