#!/usr/bin/env bash
# Project checks on the routed levels
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/checks/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one check and keep its verdict
check() {
    local name=$1
    shift
    echo "checks: $name, log in $logs/$name.log"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
    grep -E "^(reset_xcheck|scan_flush|flat_timing|layout_figures|pin_list):" "$logs/$name.log" | tail -n 4 | sed 's/^/    /'
}

# Run one check that must fail on its bad input
must_fail() {
    local name=$1
    shift
    echo "checks: $name must fail, log in $logs/$name.log"
    if "$@" >"$logs/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL: passed a bad input"
    else
        passed=$((passed + 1))
        echo "    pass: failed as it must"
    fi
}

# Run one check that must fail on its bad input, with a FAIL line that
# matches the pattern
must_fail_on() {
    local name=$1 pattern=$2
    shift 2
    echo "checks: $name must fail on '$pattern', log in $logs/$name.log"
    if "$@" >"$logs/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL: passed a bad input"
    elif ! grep -E "FAIL +.*$pattern" "$logs/$name.log" | head -n 3 | sed 's/^/    /' | grep -q .; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL: failed, but not on '$pattern'"
        tail -n 5 "$logs/$name.log" | sed 's/^/    /'
    else
        passed=$((passed + 1))
        echo "    pass: failed as it must"
    fi
}

openroad_script() {
    openroad -no_init -threads "${NUM_THREADS:-8}" -exit "$@"
}

# Four-state reset check
check reset_xcheck_hbmc_chan bash scripts/reset_xcheck.sh hbmc_chan build/hbmc_chan/6_final.v
check reset_xcheck_hbmc bash scripts/reset_xcheck.sh hbmc build/hbmc/6_final.v
must_fail reset_xcheck_bad bash scripts/reset_xcheck.sh hbmc_chan tests/cases/xcheck_unreset_valid.v

# Scan shift through every chain
check scan_flush_hbmc_chan bash scripts/scan_flush.sh hbmc_chan build/hbmc_chan/6_final.v build/hbmc_chan/scan_chains.txt
check scan_flush_hbmc bash scripts/scan_flush.sh hbmc build/hbmc/6_final.v build/hbmc/scan_chains.txt
must_fail scan_flush_broken bash scripts/scan_flush.sh hbmc_chan tests/cases/scanflush_broken.v tests/cases/scanflush_chains.txt
must_fail scan_flush_length bash scripts/scan_flush.sh hbmc_chan tests/cases/scanflush_chains.v tests/cases/scanflush_wrong_length.txt

# Scan enable of every scan flop, the proof of the shift-mode false paths to D
seq_libs=$(ls ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)
check scan_enable_hbmc_chan python3 scripts/check_scan_enable.py build/hbmc_chan/6_final.v $seq_libs
check scan_enable_hbmc python3 scripts/check_scan_enable.py build/hbmc/6_final.v $seq_libs
must_fail scan_enable_loose python3 scripts/check_scan_enable.py tests/cases/scan_enable_loose.v $seq_libs

# Utilization, skew, insertion, SLVT share and hold-buffer area by location
check layout_figures_hbmc_chan env LEVEL=hbmc_chan DB=build/hbmc_chan/6_final.odb openroad -no_init -exit scripts/layout_figures.tcl
check layout_figures_hbmc env LEVEL=hbmc DB=build/hbmc/6_final.odb openroad -no_init -exit scripts/layout_figures.tcl
must_fail layout_figures_tight env LEVEL=hbmc_chan DB=build/hbmc_chan/6_final.odb LIMITS=tests/cases/figures_tight.limits openroad -no_init -exit scripts/layout_figures.tcl
must_fail_on layout_figures_insertion "insertion" env LEVEL=hbmc_chan DB=build/hbmc_chan/6_final.odb LIMITS=tests/cases/insertion_tight.limits openroad -no_init -exit scripts/layout_figures.tcl

# Pin list of each level against the interface's port order
check pin_list_hbmc_chan python3 scripts/pin_list.py build/hbmc_chan/6_final.def --out build/checks/pin_list_hbmc_chan
check pin_list_hbmc python3 scripts/pin_list.py build/hbmc/6_final.def --out build/checks/pin_list_hbmc
must_fail pin_list_order python3 scripts/pin_list.py tests/cases/pin_order_swapped.def --rtl tests/cases/pin_order.sv --out build/checks/pin_order_swapped

# Flat timing across the hierarchy, both modes, SS, TT and FF
check flat_timing bash scripts/flat_timing.sh signoff
must_fail flat_timing_short env MODES=func CORNERS=SS SDC=tests/cases/flat_short_period.sdc bash scripts/flat_timing.sh signoff
must_fail_on flat_timing_insertion "insertion" env MODES=func CORNERS=SS INSERTION_PS=100 bash scripts/flat_timing.sh signoff

echo "checks: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
