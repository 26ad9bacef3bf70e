#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
runs=(workload min_flows headers credit_starve ip_alternate tlast restart resets reset_sweep counters table_collide apb
      apb_reset_inflight ip_total_length cut_header opcode_pause)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
cd "$root"
mkdir -p "$build"

# Design files, packages first
if [ -f design.json ]; then
  mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  period=$(python3 -c 'import json; c = json.load(open("design.json")).get("clocks") or [{}]; print(c[0].get("period_ns") or 1.0)')
else
  design=(rtl/*.sv)
  period=1.0
fi
files=()
for file in "${design[@]}"; do
  case $file in *_pkg.sv) files+=("$file") ;; esac
done
for file in "${design[@]}"; do
  case $file in *_pkg.sv) ;; *) files+=("$file") ;; esac
done
for model in tb/models/*.sv; do
  case " ${files[*]} " in *" $model "*) ;; *) files+=("$model") ;; esac
done
if [ ${#files[@]} -eq 0 ] || [ ! -f "${files[0]}" ]; then
  echo "no design files found"
  echo "BENCH FAIL"
  exit 1
fi

# Reference model check
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module rpa_ref_model_test \
       tb/rpa_ref_model.sv tb/rpa_tb_pkg.sv tb/rpa_ref_model_test.sv \
       -Mdir "$build/model_test" > "$build/model_test.log" 2>&1; then
  tail -20 "$build/model_test.log"
  echo "reference model test did not build"
  exit 1
fi
if ! "$build/model_test/Vrpa_ref_model_test" | grep -q "^MODEL PASS"; then
  "$build/model_test/Vrpa_ref_model_test" | grep -v "^- "
  exit 1
fi
echo "reference model: MODEL PASS"

# Bench build
if ! verilator --binary --timing --assert -Wno-fatal -j 4 --top-module rpa_tb \
       "${files[@]}" tb/rpa_ref_model.sv tb/rpa_tb_pkg.sv tb/rpa_tb.sv \
       -Mdir "$build/obj" > "$build/build.log" 2>&1; then
  grep "%Error" "$build/build.log" | head -20
  echo "bench did not build, see $build/build.log"
  exit 1
fi

# Runs
failed=0
start=$SECONDS
for run in "${runs[@]}"; do
  log=$build/$run.log
  began=$SECONDS
  timeout 120 "$build/obj/Vrpa_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|^%Error\|Assertion failed" "$log"; then
    failed=$((failed + 1))
    printf '%-14s FAIL (exit %d, %ds): %s\n' "$run" "$status" $((SECONDS - began)) "$last"
    grep "^ERROR\|^%Error\|Assertion" "$log" | head -5 | sed 's/^/    /'
  else
    printf '%-14s %s (%ds)\n' "$run" "$last" $((SECONDS - began))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
echo "${#runs[@]} runs in $((SECONDS - start)) s, $failed failed"
[ $failed -eq 0 ]
