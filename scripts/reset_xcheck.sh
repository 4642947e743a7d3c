#!/usr/bin/env bash
# Reset X-check of a gate netlist

set -u

fail() {
    echo "reset_xcheck: FAIL $*"
    exit 1
}

if [ $# -ne 2 ]; then
    echo "usage: scripts/reset_xcheck.sh LEVEL NETLIST"
    echo "  LEVEL is hbmc_chan or hbmc. At the top, CHAN_NETLIST names the partition's netlist"
    echo "  (default: the file of the same name in build/hbmc_chan), or CHAN_NETLIST=rtl takes its RTL."
    exit 2
fi
level=$1
netlist=$2
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
time_limit=${XCHECK_TIMEOUT:-1800}
export TMPDIR=${TMPDIR:-/tmp}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"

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
work=$root/build/checks/reset_xcheck/$level-$name${CHAN_NETLIST:+-chan_$(basename "$CHAN_NETLIST" | sed 's/\.s\?v$//')}
mkdir -p "$work"
rm -f "$work"/*.vvp "$work"/sim.log
echo "reset_xcheck: $level from $netlist, work folder ${work#$root/}"

# Map every threshold flavour onto the RVT models, which are the only ones
# the platform ships; the flavours share their logic functions.
rename_cells() {
    sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
}
rename_cells "$netlist" "$work/netlist.v"
sources=("$work/netlist.v")

# Add the partition and the SRAM at the top
if grep -qE '^\s*hbmc_chan\s' "$work/netlist.v" && ! grep -qE '^\s*module\s+hbmc_chan\b' "$work/netlist.v"; then
    chan=${CHAN_NETLIST:-$root/build/hbmc_chan/$(basename "$netlist")}
    if [ "$chan" = rtl ]; then
        echo "reset_xcheck: hbmc_chan from its RTL"
        sources+=("$root"/rtl/common/*.sv "$root"/rtl/chan/*.sv)
    else
        [ -f "$chan" ] || fail "partition netlist $chan not found"
        echo "reset_xcheck: hbmc_chan from the netlist $chan"
        rename_cells "$chan" "$work/chan.v"
        sources+=("$work/chan.v")
    fi
fi
if grep -qE '^\s*fakeregfile_64x64\s' "$work/netlist.v"; then
    echo "reset_xcheck: fakeregfile_64x64 from rtl/macros/fakeregfile_64x64.sv"
    sources+=("$root/rtl/macros/fakeregfile_64x64.sv")
fi

# Write the testbench; scan outputs are 0 until the chains are stitched
stitched=()
if grep -qE '^\s*SDF[HL]x[0-9]' "${sources[@]}"; then
    echo "reset_xcheck: scan flops found, so the scan outputs count as data"
    stitched=(--stitched)
fi
python3 "$root/scripts/reset_xcheck.py" "$level" "$netlist" "$work/reset_xcheck_tb.sv" "${stitched[@]}" || fail "testbench not written"

# Compile
start=$(date +%s)
echo "reset_xcheck: compiling"
if ! iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb "$work/reset_xcheck_tb.sv" "${sources[@]}" "${models[@]}" > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "compile failed, see ${work#$root/}/compile.log"
fi
echo "reset_xcheck: compiled in $(( $(date +%s) - start )) s, $(grep -c . "$work/compile.log") lines of compiler messages"

# Simulate
start=$(date +%s)
timeout "$time_limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 &
sim=$!
tail -n +1 --pid=$sim -f "$work/sim.log" 2> /dev/null | grep --line-buffered '^reset_xcheck:' | grep --line-buffered -v -e ': PASS$' -e ': FAIL '
wait $sim
status=$?
elapsed=$(( $(date +%s) - start ))
echo "reset_xcheck: simulated in $elapsed s"
if [ $status -eq 124 ]; then
    fail "simulation did not finish within $time_limit s"
fi
[ $status -eq 0 ] || fail "simulator exited with $status, see ${work#$root/}/sim.log"

verdict=$(grep -E '^reset_xcheck: (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict from the simulation, see ${work#$root/}/sim.log"
echo "$verdict"
[ "$verdict" = "reset_xcheck: PASS" ]
