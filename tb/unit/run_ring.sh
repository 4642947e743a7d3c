#!/usr/bin/env bash
# Register ring unit bench
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$repo/build/ring_tb}"
mkdir -p "$build"

echo "[run_ring] building in $build"
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-PINCONNECTEMPTY \
    --top-module hbmc_ring_tb --Mdir "$build/obj" \
    "$repo/rtl/common/hbmc_sync.sv" \
    "$repo/rtl/common/hbmc_reset_sync.sv" \
    "$repo/rtl/common/hbmc_clock_gate.sv" \
    "$repo/rtl/common/hbmc_ring_node.sv" \
    "$repo/rtl/common/hbmc_reg_handshake.sv" \
    "$repo/rtl/chan/hbmc_chan_regs.sv" \
    "$repo/tb/unit/hbmc_ring_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "[run_ring] build failed"; exit 1; }

echo "[run_ring] running"
set +e
timeout 600 "$build/obj/Vhbmc_ring_tb" +verilator+quiet 2>&1 | grep --line-buffered -v ': Verilog \$finish$' | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# Take the closing line as the verdict, and a crash or a missing line as a failure
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)"
if [[ -z "$summary" ]]; then
    echo "[run_ring] no closing line, so the run failed"
    exit 1
fi
if [[ "$status" -ne 0 || ! "$summary" =~ ", 0 failed"$ ]]; then
    exit 1
fi
