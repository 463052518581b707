ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/slice
THREADS ?= 3
TESTS := single chain fp rate error host stall bias random reset bist
SEEDS ?= $(shell seq 1 40)

include $(ROOT)/tools/tools.mk

.PHONY: sim seeds verilator

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_CMD) -f tests/unit/slice/slice.f --top slice_tb --threads $(THREADS) --seed 1 > $(BUILD)/sim.log 2>&1; \
	  status=$$?; tail -n 5 $(BUILD)/sim.log; grep -q "BENCH PASS" $(BUILD)/sim.log && test $$status -eq 0

# random mix under other seeds
seeds:
	mkdir -p $(BUILD)/seeds
	cd $(ROOT) && failed=0; for seed in $(SEEDS); do \
	  $(SIM_CMD) -f tests/unit/slice/slice.f --top slice_tb --threads 1 --seed $$seed +test=random +seed=$$seed \
	    > $(BUILD)/seeds/random_$$seed.log 2>&1; \
	  grep -q "BENCH PASS" $(BUILD)/seeds/random_$$seed.log || { echo "seed $$seed failed"; failed=1; }; \
	done; test $$failed -eq 0

verilator:
	mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module slice_tb \
	  -j $(THREADS) -Mdir $(BUILD)/verilator -f tests/unit/slice/slice.f > $(BUILD)/verilator_build.log 2>&1
	cd $(ROOT) && for test in $(TESTS); do \
	  $(BUILD)/verilator/Vslice_tb +test=$$test > $(BUILD)/verilator_$$test.log 2>&1; \
	  grep -h "FIGURE\|BENCH\|ERROR" $(BUILD)/verilator_$$test.log | head -n 8; \
	  grep -q "BENCH PASS" $(BUILD)/verilator_$$test.log || exit 1; \
	done
