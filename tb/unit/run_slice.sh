#!/usr/bin/env bash
# Join slice unit bench
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$repo/build/slice_tb}"
mkdir -p "$build"

echo "[run_slice] building in $build"
verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal \
    --top-module hbmc_slice_tb --Mdir "$build/obj" \
    "$repo/rtl/common/hbmc_sync.sv" \
    "$repo/rtl/common/hbmc_reset_sync.sv" \
    "$repo/rtl/common/hbmc_clock_gate.sv" \
    "$repo/rtl/common/hbmc_async_fifo.sv" \
    "$repo/rtl/top/hbmc_sram_64x64.sv" \
    "$repo/rtl/macros/fakeregfile_64x64.sv" \
    "$repo/rtl/top/hbmc_slice_find.sv" \
    "$repo/rtl/top/hbmc_slice_slot.sv" \
    "$repo/rtl/top/hbmc_release_buffer.sv" \
    "$repo/rtl/top/hbmc_slice.sv" \
    "$repo/rtl/top/hbmc_capture.sv" \
    "$repo/tb/unit/hbmc_slice_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "[run_slice] build failed"; exit 1; }

echo "[run_slice] running"
set +e
"$build/obj/Vhbmc_slice_tb" +verilator+quiet 2>&1 | grep --line-buffered -v ': Verilog \$finish$' | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# Take the closing line as the verdict, and a crash or a missing line as a failure
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)"
if [[ -z "$summary" ]]; then
    echo "[run_slice] no closing line, so the run failed"
    exit 1
fi
if [[ "$status" -ne 0 || ! "$summary" =~ ", 0 failed"$ ]]; then
    exit 1
fi
