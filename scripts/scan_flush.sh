#!/usr/bin/env bash
# Scan flush of a stitched netlist

set -u

fail() {
    echo "scan_flush: FAIL $*"
    exit 1
}

if [ $# -ne 3 ]; then
    echo "usage: scripts/scan_flush.sh LEVEL NETLIST CHAINS"
    echo "  LEVEL is hbmc_chan or hbmc. At the top, CHAN_NETLIST names the partition's stitched"
    echo "  netlist (default: the file of the same name in build/hbmc_chan) and CHAN_CHAINS its"
    echo "  chain file (default: scan_chains.txt beside it); CHAN_NETLIST=rtl takes its RTL instead."
    exit 2
fi
level=$1
netlist=$2
chains=$3
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
time_limit=${SCAN_FLUSH_TIMEOUT:-3600}
sdc=$root/constraints/$level.shift.sdc
export TMPDIR=${TMPDIR:-/tmp}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ] || fail "chain file $chains not found"
[ -f "$sdc" ] || fail "shift constraints $sdc not found"

# Take the logic cells from the platform and the sequential cells from our own models
models=()
for group in AO INVBUF OA SIMPLE; do
    model=$(ls $cells/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
    [ -n "$model" ] || fail "no $group cell models under $cells"
    models+=("$model")
done
[ -f "$cells/empty.v" ] || fail "no physical cell models under $cells"
[ -f "$root/scripts/reset_xcheck.cells.v" ] || fail "scripts/reset_xcheck.cells.v not found"
models+=("$cells/empty.v" "$root/scripts/reset_xcheck.cells.v")

name=$(basename "$netlist" | sed 's/\.s\?v$//')
work=$root/build/checks/scan_flush/$level-$name-$(basename "$chains" .txt)${CHAN_NETLIST:+-chan_$(basename "$CHAN_NETLIST" | sed 's/\.s\?v$//')}
mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/sim.log "$work"/trace.txt "$work"/plan.json
echo "scan_flush: $level from $netlist and $chains, work folder ${work#$root/}"

# Map every threshold flavour onto the RVT models, which are the only ones
# the platform ships; the flavours share their logic functions.
rename_cells() {
    sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
}
rename_cells "$netlist" "$work/netlist.v"
sources=("$work/netlist.v")

# Add the partition and the SRAM at the top
partition=()
partition_chains=()
if grep -qE '^\s*hbmc_chan\s' "$work/netlist.v" && ! grep -qE '^\s*module\s+hbmc_chan\b' "$work/netlist.v"; then
    chan=${CHAN_NETLIST:-$root/build/hbmc_chan/$(basename "$netlist")}
    if [ "$chan" = rtl ]; then
        echo "scan_flush: hbmc_chan from its RTL, so the partition chains read 0"
        sources+=("$root"/rtl/common/*.sv "$root"/rtl/chan/*.sv)
    else
        [ -f "$chan" ] || fail "partition netlist $chan not found"
        echo "scan_flush: hbmc_chan from the netlist $chan"
        rename_cells "$chan" "$work/chan.v"
        sources+=("$work/chan.v")
        partition=("$chan")
        chan_chains=${CHAN_CHAINS:-$(dirname "$chan")/scan_chains.txt}
        [ -f "$chan_chains" ] || fail "partition chain file $chan_chains not found"
        partition_chains=(--partition-chains "$chan_chains")
    fi
fi
if grep -qE '^\s*fakeregfile_64x64\s' "$work/netlist.v"; then
    echo "scan_flush: fakeregfile_64x64 from rtl/macros/fakeregfile_64x64.sv"
    sources+=("$root/rtl/macros/fakeregfile_64x64.sv")
fi

# Read the chains and write the testbench
python3 "$root/scripts/scan_flush.py" prepare "$level" "$netlist" "$chains" --sdc "$sdc" \
    --partition "${partition[@]}" "${partition_chains[@]}" --testbench "$work/scan_flush_tb.sv" \
    --trace "$work/trace.txt" --plan "$work/plan.json" || exit 1

# Compile
start=$(date +%s)
echo "scan_flush: compiling"
if ! iverilog -g2012 -o "$work/sim.vvp" -s scan_flush_tb "$work/scan_flush_tb.sv" "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "compile failed, see ${work#$root/}/compile.log"
fi
echo "scan_flush: compiled in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
timeout "$time_limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 &
sim=$!
tail -n +1 --pid=$sim -f "$work/sim.log" 2> /dev/null | grep --line-buffered '^scan_flush:'
wait $sim
status=$?
echo "scan_flush: simulated in $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
    fail "simulation did not finish within $time_limit s"
fi
[ $status -eq 0 ] || fail "simulator exited with $status, see ${work#$root/}/sim.log"
grep -q '^scan_flush: shift done' "$work/sim.log" || fail "the shift did not complete, see ${work#$root/}/sim.log"

# Compare every scan output with the pattern
python3 "$root/scripts/scan_flush.py" judge --plan "$work/plan.json" --trace "$work/trace.txt"
