# Testbench targets. SIM_CMD and SIM_RANDOM_START come from the tool include in tools/.

BENCH_DIR ?= build/bench
BENCH_RUNS ?=

.PHONY: bench bench-verilator bench-sim bench-random bench-ref

bench: bench-ref bench-verilator

bench-verilator:
	BENCH_DIR=$(BENCH_DIR) tb/run_bench.sh verilator $(BENCH_RUNS)

bench-sim:
	BENCH_DIR=$(BENCH_DIR) SIM_CMD="$(SIM_CMD)" tb/run_bench.sh sim $(BENCH_RUNS)

bench-random:
	BENCH_DIR=$(BENCH_DIR) SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" tb/run_bench.sh random $(BENCH_RUNS)

bench-ref:
	BENCH_DIR=$(BENCH_DIR) tb/run_bench.sh ref
