#!/bin/bash
set -u

cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/unit}/back_end
packets=${PACKETS:-2000}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ] || ! command -v verilator > /dev/null; then
    echo "verilator or the kit cell models are missing"
    echo "0 passed, 1 failed"
    exit 1
fi

back_end="rtl/lookup.sv rtl/payload_align.sv rtl/residual_cache.sv rtl/merge.sv rtl/writeback.sv rtl/word_out.sv rtl/rpa_clock_gate.sv"
front_end="rtl/rpa_sync.sv rtl/rpa_reset_sync.sv rtl/rpa_clock_mux.sv rtl/rx_fifo.sv rtl/hdr_parse.sv"
passed=0
failed=0

# $1 bench, $2 depth, rest sources
build() {
    local bench=$1
    local depth=$2
    shift 2
    mkdir -p "$out"
    if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-MULTIDRIVEN \
            -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -GDEPTH=$depth --top-module $bench \
            -Mdir "$out/${bench}_$depth" "$@" > "$out/${bench}_$depth.build.log" 2>&1; then
        return 0
    fi
    echo "FAIL: $bench at depth $depth did not build, see $out/${bench}_$depth.build.log"
    failed=$((failed + 1))
    return 1
}

# $1 bench, $2 depth, $3 seed, rest plusargs
run() {
    local bench=$1
    local depth=$2
    local seed=$3
    shift 3
    local log=$out/${bench}_${depth}_${seed}_$(echo "$*" | tr -c 'a-z0-9' '_').log
    if timeout 900 "$out/${bench}_$depth/V$bench" +seed=$seed "$@" > "$log" 2>&1 && grep -q "^PASS" "$log"; then
        passed=$((passed + 1))
    else
        echo "FAIL: $bench depth $depth seed $seed $*, see $log"
        failed=$((failed + 1))
    fi
}

# BACK END WITH A MODEL OF THE PARSER
for depth in 2 3 4 5 6; do
    if build tb_back $depth $back_end "$cells" tests/unit/back_harness.sv tests/unit/tb_back.sv; then
        for seed in 1 2 3; do
            run tb_back $depth $seed +packets=$packets +flows=$((depth + 2))
            run tb_back $depth $seed +packets=$packets +small +flows=5 +round_robin +credit_stall=20
            run tb_back $depth $seed +packets=$packets +rewrite=40 +flows=4
            run tb_back $depth $seed +packets=$packets +errors=120 +flows=3 +bubble=0
            run tb_back $depth $seed +packets=$packets +flows=12 +credit_stall=10
        done
    fi
done

# WHOLE PARTITION FROM MAC FRAMES
# Minimum frames among four flows must never be refused from a depth of 4 on.
for depth in 2 4 6; do
    if build tb_port $depth $front_end $back_end rtl/rpa_port.sv "$cells" tests/unit/tb_port.sv; then
        for seed in 1 2; do
            run tb_port $depth $seed +packets=800 +errors=30
            run tb_port $depth $seed +packets=800 +small +flows=5 +round_robin +credit_stall=20
            if [ $depth -ge 4 ]; then
                run tb_port $depth $seed +packets=800 +minimum +anyshape +flows=4 +round_robin +errors=0 +min_permille=1000
            fi
        done
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
