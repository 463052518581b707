# Testbench targets. SIM_CMD and SIM_RANDOM_START come from the tool include in tools/.

BENCH_DIR ?= build/bench
BENCH_RUNS ?=
LATE_SEEDS ?= 2 3 4

.PHONY: bench bench-verilator bench-late bench-late-bad bench-late-sim bench-bad bench-sim bench-random bench-ref

bench: bench-ref bench-verilator

bench-verilator:
	BENCH_DIR=$(BENCH_DIR) tb/run_bench.sh verilator $(BENCH_RUNS)

# every run with late-resolving synchronizer first stages, in Verilator on at most 4 threads, first within
# the crossing paths' bound and then for every change
bench-late:
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) LATE_SEEDS="$(LATE_SEEDS)" LATE_MODE=1 tb/run_bench.sh late $(BENCH_RUNS)
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) LATE_SEEDS="$(LATE_SEEDS)" LATE_MODE=2 tb/run_bench.sh late $(BENCH_RUNS)

# each check of the reset monitor on a bad input; passes only when every one fails
bench-late-bad:
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) tb/run_bench.sh late-bad

# bench-late and bench-late-bad in the simulator, which compiles at each run and wakes the processes of one
# edge in another order than Verilator
bench-late-sim:
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) SIM_CMD="$(SIM_CMD)" LATE_SEEDS="$(LATE_SEEDS)" LATE_MODE=1 tb/run_bench.sh late-sim $(BENCH_RUNS)
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) SIM_CMD="$(SIM_CMD)" LATE_SEEDS="$(LATE_SEEDS)" LATE_MODE=2 tb/run_bench.sh late-sim $(BENCH_RUNS)
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) SIM_CMD="$(SIM_CMD)" tb/run_bench.sh late-bad-sim

# the design's own bench on a copy of the RTL with one-cycle ERROR responses, made in BENCH_DIR; passes only
# when the check of two-cycle ERROR responses fails on it
bench-bad:
	BENCH_DIR=$(BENCH_DIR) BENCH_THREADS=$(or $(BENCH_THREADS),4) tb/run_bench.sh bad

bench-sim:
	BENCH_DIR=$(BENCH_DIR) SIM_CMD="$(SIM_CMD)" tb/run_bench.sh sim $(BENCH_RUNS)

bench-random:
	BENCH_DIR=$(BENCH_DIR) SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" tb/run_bench.sh random $(BENCH_RUNS)

bench-ref:
	BENCH_DIR=$(BENCH_DIR) tb/run_bench.sh ref
