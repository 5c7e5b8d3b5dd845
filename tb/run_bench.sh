#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
object_dir=$build/obj${BENCH_RTL:+_alt}
rtl_dir=${BENCH_RTL:-rtl}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload datagrams lanes errors watchdog reconfig core_reset apb_reset backpressure registers full_rate frame_tails)
fi

if [ -z "${PDK_ROOT:-}" ]; then
    echo "run_bench: PDK_ROOT is not set" >&2
    exit 2
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [ ! -f "$model" ]; then
        echo "run_bench: missing SRAM model $model" >&2
        exit 2
    fi
done
mkdir -p "$build"

# behavioural clock gate: a latch open while clk is low, as in the kit cell
cat > "$build/sg13g2_slgcp_1.v" <<'VERILOG'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
    reg enable_latch;
    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end
    assign GCLK = CLK & enable_latch;
endmodule
VERILOG

shopt -s nullglob
rtl_files=("$rtl_dir"/*.sv)
if [ ${#rtl_files[@]} -eq 0 ]; then
    echo "run_bench: no RTL in $rtl_dir" >&2
    exit 2
fi

verilator --binary --timing --assert -j "${BENCH_JOBS:-3}" --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module brc_core_tb -Mdir "$object_dir" -o brc_core_tb \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$build/sg13g2_slgcp_1.v" "${rtl_files[@]}" tb/brc_core_tb.sv > "$build/verilator.log" 2>&1 || {
    tail -40 "$build/verilator.log" >&2
    echo "run_bench: build failed, see $build/verilator.log" >&2
    exit 1
}

failed=0
for run in "${runs[@]}"; do
    log=$build/$run.log
    start=$(date +%s.%N)
    status=0
    "$object_dir/brc_core_tb" "+test=$run" +period_ns=7.5 > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf "%-14s PASS %6.2f s\n" "$run" "$seconds"
    else
        printf "%-14s FAIL %6.2f s  (%s)\n" "$run" "$seconds" "$log"
        grep -m 5 "BENCH ERROR\|%Error\|Assertion" "$log" || true
        failed=1
    fi
    grep "^FIGURE" "$log" || true
done
exit $failed
