#!/usr/bin/env bash
# Checks run at every landing
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Start one check in the background
start() {
    local name=$1
    shift
    echo "ci: start $name"
    ( "$@" >"$logs/$name.log" 2>&1; echo $? >"$logs/$name.rc" ) &
}

# Collect a finished check
collect() {
    local name=$1
    local rc
    rc=$(cat "$logs/$name.rc" 2>/dev/null || echo 1)
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: pass $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name (exit $rc); last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Verdict of a signoff run: exit status and last line
signoff_run() {
    signoff run "$@"
    local rc=$?
    [ $rc = 0 ] || return $rc
}

rm -f "$logs"/*.rc

# Group 1: function checks of both levels
start function_hbmc_chan signoff_run signoff/hbmc_chan.toml --only lock,design,bench,mutants,coverage
start function_hbmc signoff_run signoff/hbmc.toml --only lock,design,bench,mutants,coverage

# Group 2: unit benches
start unit_benches make -s unit

# Group 3: partition flow to global placement, its early check and floorplan check
start flow_hbmc_chan make -s ci-flow

wait

for name in function_hbmc_chan function_hbmc unit_benches flow_hbmc_chan; do
    collect "$name"
done

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
