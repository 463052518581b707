ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top
THREADS ?= 3
SEEDS ?= 1 2 3

include $(ROOT)/tools/tools.mk

.PHONY: sim verilator

sim:
	mkdir -p $(BUILD)
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $(SIM_CMD) -f tests/unit/top/top.f --top aou_top_tb --threads $(THREADS) --seed $$seed > $(BUILD)/sim_$$seed.log 2>&1; \
	  status=$$?; grep -h "^opcode\|BENCH\|ERROR" $(BUILD)/sim_$$seed.log; \
	  grep -q "^BENCH PASS" $(BUILD)/sim_$$seed.log && test $$status -eq 0 || exit 1; \
	done

verilator:
	mkdir -p $(BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module aou_top_tb \
	  -j $(THREADS) -Mdir $(BUILD)/verilator -f tests/unit/top/top.f > $(BUILD)/verilator_build.log 2>&1
	cd $(ROOT) && $(BUILD)/verilator/Vaou_top_tb > $(BUILD)/verilator.log 2>&1; \
	  status=$$?; grep -h "^opcode\|BENCH\|ERROR" $(BUILD)/verilator.log; \
	  grep -q "^BENCH PASS" $(BUILD)/verilator.log && test $$status -eq 0
