.PHONY: scan-sim scan-sim-aou_slice scan-sim-aou scan-sim-bad

SCAN_DIR := build/scan_sim
SCAN_TIMEOUT := 1800
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_MODELS := tb/aou_tb_faults.sv models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v
SCAN_SLICE_NETLIST := build/aou_slice/final.v
SCAN_TOP_NETLIST := build/aou/final.v

SCAN_SETUP = python3 tests/scan/scan_setup.py --kit $(SCAN_PLATFORM)/verilog/stdcell --lef $(SCAN_PLATFORM)/lef \
  --models $(SCAN_MODELS) --testbench tests/scan/scan_tb.sv

# the expected chains come from the stitch stage's log and placed layout of each level
SCAN_COMMON_INPUTS := tests/scan/scan_setup.py tests/scan/scan_tb.sv $(SCAN_MODELS)
SCAN_SLICE_INPUTS := $(SCAN_SLICE_NETLIST) build/aou_slice/place.log build/aou_slice/place.def \
  flow/aou_slice/settings.tcl
SCAN_TOP_INPUTS := $(SCAN_TOP_NETLIST) build/aou/place.log build/aou/place.def flow/aou/settings.tcl \
  build/aou_slice/aou_slice.lef rtl/aou.sv rtl/aou_pkg.sv

$(SCAN_SLICE_NETLIST): build/aou_slice/final.def
$(SCAN_TOP_NETLIST): build/aou/final.def

# $(call scan_run,WORK_DIR) is true only when the simulator ends normally and every chain passed
scan_run = { timeout $(SCAN_TIMEOUT) $(call netlist_sim,$(1)/files.f,scan_tb) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E '^(scan: |port |scan_in\[|SCAN )' $(1)/sim.log; \
  grep -q '^scan: .* passed, ' $(1)/sim.log || tail -20 $(1)/sim.log; \
  test $$status -eq 0 && grep -qx 'SCAN PASS' $(1)/sim.log; }

scan-sim: scan-sim-aou_slice scan-sim-aou

scan-sim-aou_slice: $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_INPUTS)
	@mkdir -p $(SCAN_DIR)/aou_slice
	@$(SCAN_SETUP) --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_DIR)/aou_slice
	@$(call scan_run,$(SCAN_DIR)/aou_slice) \
	  || { echo "scan shift simulation of aou_slice failed, log in $(SCAN_DIR)/aou_slice/sim.log"; exit 1; }

scan-sim-aou: $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_INPUTS) $(SCAN_TOP_INPUTS)
	@mkdir -p $(SCAN_DIR)/aou
	@$(SCAN_SETUP) --netlist $(SCAN_TOP_NETLIST) --block aou_slice --block-netlist $(SCAN_SLICE_NETLIST) \
	  --out $(SCAN_DIR)/aou
	@$(call scan_run,$(SCAN_DIR)/aou) \
	  || { echo "scan shift simulation of aou failed, log in $(SCAN_DIR)/aou/sim.log"; exit 1; }

# Each case is a sed script on a copy of the routed slice, or on its stitch log where it names a
# setup error. Its comments name the chains that must fail, and the target passes only when
# exactly those fail, with the failure text where one is given.
SCAN_BAD_CASES := $(sort $(wildcard tests/cases/scan_*.sed))

scan-sim-bad: $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_INPUTS) $(SCAN_BAD_CASES)
	@test -n "$(SCAN_BAD_CASES)" || { echo "scan: no cases in tests/cases"; exit 1; }
	@for case in $(SCAN_BAD_CASES); do \
	  name=$$(basename $$case .sed); \
	  dir=$(SCAN_DIR)/bad/$$name; \
	  mkdir -p $$dir; \
	  chains=$$(sed -n 's/^# failing chains: //p' $$case); \
	  failure=$$(sed -n 's/^# failure: //p' $$case); \
	  error=$$(sed -n 's/^# setup error: //p' $$case); \
	  if [ -n "$$error" ]; then original=build/aou_slice/place.log; copy=$$dir/place.log; \
	  else original=$(SCAN_SLICE_NETLIST); copy=$$dir/aou_slice.v; fi; \
	  sed -f $$case $$original > $$copy || exit 1; \
	  if cmp -s $$original $$copy; then echo "$$case changes nothing in $$original"; exit 1; fi; \
	\
	  if [ -n "$$error" ]; then \
	    if $(SCAN_SETUP) --netlist $(SCAN_SLICE_NETLIST) --place-log $$copy --out $$dir 2> $$dir/setup.log; then \
	      echo "$$case: the setup accepted the edited log"; exit 1; \
	    fi; \
	    cat $$dir/setup.log; \
	    grep -q "error: .*$$error" $$dir/setup.log || { echo "$$case: the setup did not report '$$error'"; exit 1; }; \
	    echo "scan: $$name stops the setup as expected"; \
	    continue; \
	  fi; \
	\
	  test -n "$$chains" || { echo "$$case names no failing chain"; exit 1; }; \
	  $(SCAN_SETUP) --netlist $$copy --out $$dir || exit 1; \
	  if $(call scan_run,$$dir) > $$dir/report.txt; then \
	    echo "$$case: the simulation passed the edited netlist"; exit 1; \
	  fi; \
	  grep -E ' FAIL |failed' $$dir/report.txt; \
	  failed=$$(sed -n 's/^\(scan_in\[[0-9]*\]\) .* FAIL .*/\1/p' $$dir/sim.log | tr '\n' ' '); \
	  if [ "$$(echo $$failed)" != "$$(echo $$chains)" ]; then \
	    echo "$$case: expected $$chains to fail, the simulation failed '$$failed'"; exit 1; \
	  fi; \
	  if [ -n "$$failure" ] && grep ' FAIL ' $$dir/sim.log | grep -qv "$$failure"; then \
	    echo "$$case: a failing chain does not report '$$failure'"; exit 1; \
	  fi; \
	  echo "scan: $$name fails on $$chains as expected"; \
	done
