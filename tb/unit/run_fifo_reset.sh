#!/usr/bin/env bash
# FIFO reset bench: both dual-clock FIFOs under a four-cycle reset swept over
# phases, with synchronizer wire delays and late resolution
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$repo/build/fifo_reset_tb}"
rtl="${FIFO_RTL:-$repo/rtl/common/hbmc_async_fifo.sv}"
mkdir -p "$build"

echo "[run_fifo_reset] building in $build from $rtl"
verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal \
    --top-module hbmc_fifo_reset_tb --Mdir "$build/obj" \
    "$repo/tb/unit/hbmc_sync_model.sv" \
    "$repo/rtl/common/hbmc_reset_sync.sv" \
    "${CAPTURE_RTL:-$repo/rtl/top/hbmc_capture.sv}" \
    "$rtl" \
    "$repo/tb/unit/hbmc_fifo_reset_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "[run_fifo_reset] build failed"; exit 1; }

# wire delay (ps), 1 to draw each bit's delay from 0 to it, late window
# (ps), seed, and "miss" for a listed miss; the delays stay inside the one
# fclk period that the constraints allow a crossing, and those drawn per bit
# give the skew between bits that this bound allows
runs=(
    "0 0 0 1 -"
    "50 0 0 2 -"
    "100 0 0 3 -"
    "200 0 0 4 -"
    "300 0 0 5 -"
    "0 0 100 6 -"
    "300 0 100 7 -"
    "300 0 100 1 -"
    "300 0 100 10 -"
    "150 1 100 9 -"
    "900 1 100 8 -"
    "900 1 0 11 -"
    "940 1 100 12 -"
    "940 1 100 13 -"
)

total_passed=0
total_failed=0
for run in "${runs[@]}"; do
    read -r delay spread window seed kind <<<"$run"
    log="$build/run_${delay}_${spread}_${window}_${seed}.log"
    set +e
    "$build/obj/Vhbmc_fifo_reset_tb" +verilator+seed+"$seed" +verilator+quiet \
        +sync_delay="$delay" +sync_spread="$spread" +sync_window="$window" 2>&1 \
        | grep --line-buffered -v ': Verilog \$finish$' > "$log"
    status=${PIPESTATUS[0]}
    set -e
    grep -E '^\[fifo_reset\]' "$log" | head -n 24
    summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)"
    if [[ -z "$summary" || "$status" -ne 0 ]]; then
        echo "[run_fifo_reset] run $run gave no closing line or exit $status, so it failed"
        total_failed=$((total_failed + 1))
        continue
    fi
    p=${summary%% passed*}
    f=${summary#*, }
    f=${f%% failed}
    if [[ "$kind" == "miss" ]]; then
        if [[ "$f" -eq 0 ]]; then
            echo "[run_fifo_reset] listed miss $run now passes: take it off the list"
            total_failed=$((total_failed + 1))
        else
            echo "[run_fifo_reset] listed miss $run: $summary (credits lost to pointer skew, expected)"
        fi
        continue
    fi
    total_passed=$((total_passed + p))
    total_failed=$((total_failed + f))
done

echo "$total_passed passed, $total_failed failed"
[[ "$total_failed" -eq 0 ]]
