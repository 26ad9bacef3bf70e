#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$(readlink -f "$2")
stages=$3
clocks=$5
: "${EQ_LIBS:?}" "${EQ_FILES:?}" "${EQ_THREADS:=8}" "${EQ_BUDGET_S:=3600}"

# WORK FOLDER
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder and reads copies one folder below.
mkdir -p "$4"
work=$(readlink -f "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# REFERENCE
# Scan outputs are tied low in the RTL and driven by the chains in a stitched
# netlist, so both sides leave them out.
read -r -a libs <<< "$EQ_LIBS"
read -r -a files <<< "$EQ_FILES"
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 1; }

# CANDIDATE
source "$(dirname "$0")/scan_out.sh"
drop_scan_out "$netlist" "$work/in/net.v"
hints=""
if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# JOB
# Where the RTL leaves a value open (x, an undriven net, full_case or
# parallel_case), the netlist may take any value there, so those x are don't
# cares. Otherwise an x must match whatever it holds.
golden_x=free
if awk '{print $1}' "$work/in/ref.found" | grep -qxE 'x|undriven|full_case|parallel_case'; then
    golden_x=dont_care
fi
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${quoted_clocks%, }]
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: $EQ_BUDGET_S
threads: $EQ_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 is a pass. A difference (1), no answer within the budget (2) and
# a refused input (3 and up) all fail the target.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck $top: exit $status after $(( $(date +%s) - start )) s" | tee result.txt
tail -n 5 run.log
exit $status
