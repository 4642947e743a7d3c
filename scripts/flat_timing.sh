#!/usr/bin/env bash
# Flat timing of the top with its partitions
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
threads=${THREADS:-4}
out=build/checks/flat
mkdir -p "$out"

usage() {
    echo "usage: scripts/flat_timing.sh [signoff|estimate|views]"
    echo "  signoff   routed netlists and extracted SPEF of both levels (the default)"
    echo "  estimate  netlists and estimated wires written by 'views'"
    echo "  views     writes them from build/LEVEL/3_place.odb, or from TOP_DB and CHAN_DB"
    echo "MODES and CORNERS narrow the runs, for example MODES=func CORNERS=SS."
    echo "An estimate uses ideal clocks unless CLOCKS=propagated, which needs views written after the clock tree."
    exit 2
}

# Write a level's netlist and estimated wires from a placed database
views() {
    local level=$1 database=$2
    if [ ! -f "$database" ]; then
        echo "flat_timing: $database is missing, so the $level views are not written"
        return 1
    fi
    echo "flat_timing: writing the $level views from $database"
    cat >"$out/views.tcl" <<'TCL'
source flow/views.tcl
read_db $::env(DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file build/checks/flat/${level}_estimate.spef
write_verilog build/checks/flat/$level.v
puts "flat_timing: wrote build/checks/flat/$level.v and build/checks/flat/${level}_estimate.spef"
TCL
    # The flow's views read CORNERS too, and the wires need one corner alone
    if ! env -u CORNERS LEVEL="$level" DB="$database" CORNER=SS NUM_THREADS="$threads" \
            openroad -no_init -threads "$threads" -exit "$out/views.tcl" >"$out/views_$level.log" 2>&1; then
        tail -5 "$out/views_$level.log"
        return 1
    fi
    grep "^flat_timing:" "$out/views_$level.log"
}

step=${1:-signoff}
case $step in
    views)
        status=0
        views hbmc_chan "${CHAN_DB:-build/hbmc_chan/3_place.odb}" || status=1
        views hbmc "${TOP_DB:-build/hbmc/3_place.odb}" || status=1
        exit $status
        ;;
    signoff | estimate) ;;
    *) usage ;;
esac

# Time each mode and corner in a session of its own
passed=0
failed=0
for mode in ${MODES:-func shift}; do
    for corner in ${CORNERS:-SS TT FF}; do
        log=$out/${step}_${mode}_$corner.log
        echo "flat_timing: $mode at $corner, log in $log"
        start=$(date +%s)
        MODE=$mode CORNER=$corner PARASITICS=$step \
            sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl >"$log" 2>&1
        status=$?
        grep -E "^(  (FAIL|note)|flat_timing:)" "$log" | sed 's/^/    /'
        if [ $status = 0 ] && grep -q "^flat_timing: .* passed" "$log"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            grep -q "^flat_timing: .* FAILED" "$log" || tail -3 "$log" | sed 's/^/    /'
            echo "    exit $status"
        fi
        echo "    $(( $(date +%s) - start )) s"
    done
done
echo "flat_timing: $step, $passed passed, $failed failed"
[ "$failed" = 0 ]
