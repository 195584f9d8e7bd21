#!/usr/bin/env bash
# Equivalence of a netlist to the RTL
set -euo pipefail

# Level, netlist, synthesis stages, work folder and RTL files
level=$1
netlist=$2
stages=$3
out=$4
shift 4
sources=("$@")

case $level in
  lane) top=dmp_lane; macro=fakeram7_256x34 ;;
  exchange) top=dmp_exchange; macro=fakeregfile_128x64 ;;
  *) echo "eqcheck: no job for level $level" >&2; exit 2 ;;
esac

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

# Work in the real folder, with every input one folder below it
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
echo "eqcheck: $level, $netlist against the RTL, in $work"

# Copy the libraries, since links are refused
libs=()
for vt in LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    for file in "$lib_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*; do
      name=$(basename "$file" .gz)
      case $file in
        *.gz) gzip -dc "$file" > "$work/in/lib/$name" ;;
        *) cp "$file" "$work/in/lib/$name" ;;
      esac
      libs+=("in/lib/$name")
    done
  done
done
cp "$lib_dir/$macro.lib" "$work/in/lib/$macro.lib"
libs+=("in/lib/$macro.lib")

# Write the reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$work/$lib")
done
gatesyn ref --top "$top" --threads "$threads" --remove-port scan_out "${lib_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { echo "eqcheck: the reference could not be written" >&2; tail -20 "$work/ref.log" >&2; exit 3; }

# Take the scan outputs off a copy of the netlist
python3 tools/eqcheck/drop_port.py scan_out "$netlist" "$work/in/net.v"

cp -r "$stages" "$work/in/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
} > "$work/job.yaml"

# Run the proof; only exit 0 passes
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "eqcheck: $level equivalent" ;;
  1) echo "eqcheck: $level NOT equivalent" ;;
  *) echo "eqcheck: $level no verdict (exit $status)" ;;
esac
exit $status
