#!/usr/bin/env bash
set -euo pipefail

top=$1
netlist=$(readlink -f "$2")
golden=$(readlink -f "$3")
clocks=$5
: "${EQ_LIBS:?}" "${EQ_THREADS:=8}" "${EQ_BUDGET_S:=3600}"

# WORK FOLDER
mkdir -p "$4"
work=$(readlink -f "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# NETLISTS
# Layout keeps every register and its name, so the two netlists are compared
# register by register. Scan outputs are tied low in the golden and driven by
# the chains in the candidate, so both sides leave them out.
source "$(dirname "$0")/scan_out.sh"
drop_scan_out "$golden" "$work/in/golden.v"
drop_scan_out "$netlist" "$work/in/net.v"

# JOB
read -r -a libs <<< "$EQ_LIBS"
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
registers: paired
clock: [${quoted_clocks%, }]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $EQ_BUDGET_S
threads: $EQ_THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 is a pass.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck $top against $(basename "$golden"): exit $status after $(( $(date +%s) - start )) s" | tee result.txt
tail -n 5 run.log
exit $status
