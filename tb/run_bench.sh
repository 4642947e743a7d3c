#!/usr/bin/env bash
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
top=${BENCH_TOP:-hbmc_tb}
runs=${BENCH_RUNS:-tb/runs.txt}
mkdir -p "$out"
period_ns=0.943
jobs=${BENCH_JOBS:-4}

# sources as the design description lists them, plus the SRAM model; RTL_FILES replaces the RTL
bench=$(python3 -c 'import json; print(" ".join(json.load(open("designs/hbmc.json"))["bench"]["files"]))')
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("designs/hbmc.json"))["files"]))') rtl/macros/*.sv}

echo "building testbench in $out"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $top -Mdir "$out/obj" -o $top \
  $bench ${BENCH_EXTRA:-} $rtl \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

passed=0
failed=0
start_all=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$out/obj/$top" $plusargs +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # pass only on BENCH PASS as the last line before Verilator's own report, no failure word and a normal exit
  last=$(sed '/^- .*: Verilog \$finish/,$d' "$log" | grep -v -e '^FIGURE ' -e '^ *$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -h '^FIGURE line_rate_pct' "$log")"
  if [ $verdict = FAIL ]; then
    grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
  fi
done < "$runs"

total=$(echo "$(date +%s.%N) - $start_all" | bc)
printf 'runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
