THREADS ?= 4
RESET_DIR ?= build/reset_sim
RESET_ENV = RESET_DIR=$(RESET_DIR) SIM_CMD="$(SIM_CMD)" RESET_SIM_OPTIONS="$(RESET_SIM_OPTIONS)" \
  RESET_SIM_NETLIST_OPTIONS="$(RESET_SIM_NETLIST_OPTIONS)"

.PHONY: reset-sim reset-sim-bad reset-sim-netlist

# four-state start, both resets at their minimum length, then each reset alone
reset-sim:
	@$(RESET_ENV) tests/reset/run_reset.sh rtl

# bad copies of the RTL, each of which must be caught
reset-sim-bad:
	@$(RESET_ENV) tests/reset/run_reset.sh bad

# synthesized top and slice netlists with the kit cell models and no timing, then a bad copy
reset-sim-netlist: build/synth/aou/aou.v build/synth/aou_slice/aou_slice.v
	@$(RESET_ENV) tests/reset/run_reset.sh netlist
