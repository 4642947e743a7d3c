#!/usr/bin/env bash
# Latency bench: input queue write and command pick
set -u
cd "$(dirname "$0")/../.."

out=${BENCH_OUT:-build/latency_tb}
BENCH_OUT=$out BENCH_TOP=hbmc_latency_tb BENCH_EXTRA=tb/unit/hbmc_latency_tb.sv BENCH_RUNS=tb/unit/latency_runs.txt \
  bash tb/run_bench.sh
status=$?

# Show each run's latency lines, and fail a run that printed none
for log in "$out"/*.log; do
  [ "$(basename "$log")" = build.log ] && continue
  echo "$(basename "$log" .log):"
  if ! grep -e '^summary: input queue write [0-9]* edges' -e '^summary: pick latency, ' -e 'resident row hits' "$log" \
      | cut -c1-200 | sed 's/^/    /'; then
    echo "    no latency lines, so the run failed"
    status=1
  fi
done
exit $status
