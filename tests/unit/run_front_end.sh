#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build/unit}
seed=${SEED:-1}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "FAIL: kit cell models not found at $cells"
    exit 1
fi

failed=0
for test in ${@:-wrappers rx_fifo hdr_parse}; do
    case $test in
        wrappers)
            files="rtl/rpa_sync.sv rtl/rpa_reset_sync.sv rtl/rpa_clock_gate.sv rtl/rpa_clock_mux.sv
                   rtl/rpa_sram_256x128.sv rtl/rpa_sram_256x34.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x34.sv" ;;
        rx_fifo)
            files="rtl/rx_fifo.sv rtl/rpa_sync.sv rtl/rpa_reset_sync.sv rtl/rpa_clock_gate.sv" ;;
        hdr_parse)
            files="rtl/hdr_parse.sv rtl/rpa_clock_gate.sv" ;;
        *)
            echo "FAIL: no unit test named $test"
            exit 1 ;;
    esac

    mkdir -p "$out"
    # The kit's cell models carry specify blocks and a timescale, which
    # Verilator ignores or warns about.
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTH \
            --top-module tb_$test -Mdir "$out/$test" tests/unit/tb_$test.sv $files "$cells" > "$out/$test.build.log" 2>&1; then
        echo "FAIL: $test did not build, see $out/$test.build.log"
        failed=1
        continue
    fi
    if "$out/$test/Vtb_$test" +verilator+seed+$seed +verilator+rand+reset+2 > "$out/$test.log" 2>&1 \
            && grep -q "^PASS" "$out/$test.log"; then
        echo "PASS: $test (seed $seed)"
    else
        echo "FAIL: $test (seed $seed), see $out/$test.log"
        failed=1
    fi
done
exit $failed
