#!/bin/sh
# usage: slice_eqcheck.sh WORK NETLIST STAGES RTL...
# Proves a netlist of the slice flow equal to the RTL, with scan_en held at 0.
set -eu
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
tools=$(cd "$(dirname "$0")" && pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

libs=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
libs="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib"

# eqcheck refuses links and inputs in its own folder, so the inputs are copies one folder down
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
"${SYNTH:-gatesyn}" ref --top media_slice -G PENDING_DEPTH="$PENDING_DEPTH" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v "$@" 2> ref.log
python3 "$tools/slice_drop_port.py" "$netlist" scan_out in/net.v
cp -r "$stages" in/stages

# an x in the RTL may take any value only where the reference has one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: media_slice"
  echo "verilog_design2_top: media_slice"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [core_clk, media_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 900"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

"${EQUIV:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log
exit ${status:-0}
