# Tests: unit benches, top-level bench, models and the CI set

.PHONY: unit unit-ring unit-pc-sched unit-slice unit-latency unit-fifo-reset bench model ci

unit: unit-ring unit-pc-sched unit-slice unit-latency unit-fifo-reset

unit-ring:
	bash tb/unit/run_ring.sh

unit-pc-sched:
	bash tb/unit/run_pc_sched.sh

unit-slice:
	bash tb/unit/run_slice.sh

unit-latency:
	bash tb/unit/run_latency.sh

unit-fifo-reset:
	bash tb/unit/run_fifo_reset.sh

bench:
	bash tb/run_bench.sh

model:
	$(MAKE) -C model model

ci:
	bash scripts/ci.sh
