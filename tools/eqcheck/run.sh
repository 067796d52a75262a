#!/bin/bash
set -euo pipefail

netlist=$1
stages=$2
work=$3
file_list=$4
mapfile -t sources < <(sed -e 's@\(#\|//\).*@@' -e '/^\s*$/d' "$file_list")
read -r -a libraries <<< "$LIBERTY"
lib_flags=()
for lib in "${libraries[@]}"; do
  lib_flags+=(--lib "$lib")
done

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# reference and candidate, both without the scan outputs
"${GATESYN:-gatesyn}" ref --top tse "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}"
python3 tools/eqcheck/strip_ports.py "$netlist" "$work/in/tse.v" scan_out
cp -rL "$stages" "$work/in/stages"

# an x in the reference may then take any value that serves
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " $(realpath "${libraries[@]}"))
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/tse.v', 'in/ref.v.boxes']
verilog_design1_top: 'tse'
verilog_design2_top: 'tse'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
hints: ['in/stages']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: ${EQUIV_WALL_S:-1500}
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
"${EQCHECK:-eqcheck}" --config job.yaml
