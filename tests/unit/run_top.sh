#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
cd "$root"
mkdir -p "$build"

# SIMULATION MODELS
# The kit's clock gate cell is simulated from the kit's own cell models.
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "kit cell models not found at $cells"
  echo "0 passed, 1 failed"
  exit 1
fi
models=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv "$cells")

wrappers=(rtl/rpa_sync.sv rtl/rpa_reset_sync.sv rtl/rpa_clock_mux.sv rtl/rpa_clock_gate.sv rtl/rpa_sram_256x34.sv rtl/rpa_sram_256x128.sv)
cluster=(rtl/seq_check.sv rtl/flow_table.sv rtl/residual_store.sv rtl/link_out.sv rtl/event_counters.sv rtl/rpa_cluster.sv)
top=(rtl/link_edge.sv rtl/apb_core.sv rtl/rpa_revision.sv rtl/apb_regs.sv rtl/rpa_top.sv tests/unit/port_stand_in.sv)

passed=0
failed=0

build_bench() {
  local name=$1
  shift
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
         --top-module "$name" \
         "$@" -Mdir "$build/$name" -o sim > "$build/$name.build.log" 2>&1; then
    grep "%Error" "$build/$name.build.log" | head -10
    echo "$name did not build"
    failed=$((failed + 1))
    return 1
  fi
}

# A run passes when it exits cleanly, reports a pass and no assertion failed.
check_run() {
  local label=$1
  shift
  local log=$build/$label.log
  timeout 600 "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed" "$log" && ! grep -q "Assertion failed" "$log"; then
    passed=$((passed + 1))
    echo "$label: pass"
  else
    failed=$((failed + 1))
    echo "$label: FAIL (exit $status)"
    grep "FAIL\|%Error\|%Fatal" "$log" | head -5 | sed 's/^/    /'
  fi
}

# An input that breaks the partition's rules must fire the named assertion.
check_assertion() {
  local mode=$1
  local assertion=$2
  local log=$build/bad_$mode.log
  timeout 600 "$build/tb_cluster/sim" "+bad=$mode" "+verilator+error+limit+1000" > "$log" 2>&1
  if grep -q "Assertion failed in [a-z_.]*\.$assertion:" "$log"; then
    passed=$((passed + 1))
    echo "bad $mode fires $assertion: pass"
  else
    failed=$((failed + 1))
    echo "bad $mode fires $assertion: FAIL"
  fi
}

if build_bench tb_cluster_units "${wrappers[@]}" "${models[@]}" rtl/flow_table.sv rtl/residual_store.sv \
     rtl/event_counters.sv tests/unit/tb_cluster_units.sv; then
  check_run units "$build/tb_cluster_units/sim"
fi

if build_bench tb_cluster "${wrappers[@]}" "${models[@]}" "${cluster[@]}" tests/unit/tb_cluster.sv; then
  check_run cluster "$build/tb_cluster/sim"
  check_assertion early_lookup table_read_write_apart
  check_assertion back_to_back write_register_overflow
  check_assertion store_overflow write_buffer_overflow
  check_assertion broken_overflow broken_queue_overflow
fi

if build_bench tb_top_access "${wrappers[@]}" "${models[@]}" "${cluster[@]}" "${top[@]}" tests/unit/tb_top_access.sv; then
  check_run top_access "$build/tb_top_access/sim"
  check_run top_access_slow_core "$build/tb_top_access/sim" +core_period=31
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
