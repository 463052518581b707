THREADS ?= 4
RESET_DIR ?= build/reset_sim
RESET_ENV = RESET_DIR=$(RESET_DIR) SIM_CMD="$(SIM_CMD)" RESET_SIM_OPTIONS="$(RESET_SIM_OPTIONS)" \
  RESET_SIM_NETLIST_OPTIONS="$(RESET_SIM_NETLIST_OPTIONS)"

.PHONY: reset-sim reset-sim-bad reset-sim-netlist reset-sim-final

# four-state start, both resets at their minimum length, then each reset alone
reset-sim:
	@$(RESET_ENV) tests/reset/run_reset.sh rtl

# bad copies of the RTL, each of which must be caught
reset-sim-bad:
	@$(RESET_ENV) tests/reset/run_reset.sh bad

# synthesized top and slice netlists with the kit cell models and no timing, then a bad copy
reset-sim-netlist: build/synth/aou/aou.v build/synth/aou_slice/aou_slice.v
	@$(RESET_ENV) tests/reset/run_reset.sh netlist

# the routed netlists of both levels, which must already be built
reset-sim-final:
	@$(RESET_ENV) tests/reset/run_reset.sh final

# gate-level reset run from random starts on each level's final netlist, which must already be built
RESET_STARTS_DIR ?= build/reset_starts
RESET_STARTS_SLICE_NETLIST ?= build/aou_slice/final.v
RESET_STARTS_TOP_NETLIST ?= build/aou/final.v
RESET_STARTS_ENV = RESET_STARTS_DIR=$(RESET_STARTS_DIR) RESET_STARTS_SLICE_NETLIST=$(RESET_STARTS_SLICE_NETLIST) \
  RESET_STARTS_TOP_NETLIST=$(RESET_STARTS_TOP_NETLIST) RESET_STARTS_JOBS=$(THREADS) VERILATE_CMD="$(VERILATE_CMD)"

.PHONY: reset-starts reset-starts-bad

reset-starts:
	@$(RESET_STARTS_ENV) tests/reset/run_reset_starts.sh all

# passes only when a planted fault in a copy of the slice's netlist fails both of its starts
reset-starts-bad:
	@$(RESET_STARTS_ENV) tests/reset/run_reset_starts.sh bad
