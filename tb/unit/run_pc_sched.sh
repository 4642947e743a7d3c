#!/usr/bin/env bash
# Pseudo-channel scheduler unit bench
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
depth="${QUEUE_DEPTH:-32}"
seed="${SEED:-1}"
build="${BUILD_DIR:-$repo/build/unit_pc_sched}/depth_$depth"
mkdir -p "$build"

echo "[run_pc_sched] building QUEUE_DEPTH $depth in $build"
verilator --binary --timing -j 4 -Wno-fatal -GQUEUE_DEPTH="$depth" \
    --top-module hbmc_pc_sched_tb --Mdir "$build/obj" \
    "$repo/rtl/common/hbmc_clock_gate.sv" \
    "$repo/rtl/chan/hbmc_wait_timer.sv" \
    "$repo/rtl/chan/hbmc_age_select.sv" \
    "$repo/rtl/chan/hbmc_bank_state.sv" \
    "$repo/rtl/chan/hbmc_cmd_queue.sv" \
    "$repo/rtl/chan/hbmc_pick.sv" \
    "$repo/rtl/chan/hbmc_pc_sched.sv" \
    "$repo/tb/unit/hbmc_pc_sched_tb.sv" \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "[run_pc_sched] build failed"; exit 1; }

echo "[run_pc_sched] running with seed $seed"
set +e
"$build/obj/Vhbmc_pc_sched_tb" +verilator+quiet +seed="$seed" 2>&1 \
    | grep --line-buffered -v ': Verilog \$finish$' | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e

# Take the closing line as the verdict, and a crash or a missing line as a failure
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)"
if [[ -z "$summary" ]]; then
    echo "[run_pc_sched] no closing line, so the run failed"
    exit 1
fi
if [[ "$status" -ne 0 || ! "$summary" =~ ", 0 failed"$ ]]; then
    exit 1
fi
