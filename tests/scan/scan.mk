.PHONY: scan-sim scan-sim-aou_slice scan-sim-aou scan-sim-bad

SCAN_DIR := build/scan_sim
SCAN_TIMEOUT := 1800
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7
SCAN_MODELS := tb/aou_tb_faults.sv models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v
SCAN_SLICE_NETLIST := build/aou_slice/final.v
SCAN_TOP_NETLIST := build/aou/final.v

# the expected chains are the scan descriptions of the same routed netlists
SCAN_SLICE_DESCRIPTION := build/views/aou_slice/aou_slice_scan.json
SCAN_TOP_DESCRIPTION := build/views/aou/aou_scan.json

SCAN_SETUP = python3 tests/scan/scan_setup.py --kit $(SCAN_PLATFORM)/verilog/stdcell \
  --models $(SCAN_MODELS) --testbench tests/scan/scan_tb.sv

SCAN_COMMON_INPUTS := tests/scan/scan_setup.py tests/scan/scan_tb.sv $(SCAN_MODELS)

$(SCAN_SLICE_NETLIST): build/aou_slice/final.def
$(SCAN_TOP_NETLIST): build/aou/final.def

# $(call scan_run,WORK_DIR) is true only when the simulator ends normally and every chain passed
scan_run = { timeout $(SCAN_TIMEOUT) $(call netlist_sim,$(1)/files.f,scan_tb) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E '^(scan: |port |scan_in\[|SCAN )' $(1)/sim.log; \
  grep -q '^scan: .* passed, ' $(1)/sim.log || tail -20 $(1)/sim.log; \
  test $$status -eq 0 && grep -qx 'SCAN PASS' $(1)/sim.log; }

scan-sim: scan-sim-aou_slice scan-sim-aou

scan-sim-aou_slice: $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_DESCRIPTION)
	@mkdir -p $(SCAN_DIR)/aou_slice
	@$(SCAN_SETUP) --netlist $(SCAN_SLICE_NETLIST) --description $(SCAN_SLICE_DESCRIPTION) --out $(SCAN_DIR)/aou_slice
	@$(call scan_run,$(SCAN_DIR)/aou_slice) \
	  || { echo "scan shift simulation of aou_slice failed, log in $(SCAN_DIR)/aou_slice/sim.log"; exit 1; }

scan-sim-aou: $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_TOP_DESCRIPTION)
	@mkdir -p $(SCAN_DIR)/aou
	@$(SCAN_SETUP) --netlist $(SCAN_TOP_NETLIST) --block aou_slice --block-netlist $(SCAN_SLICE_NETLIST) \
	  --description $(SCAN_TOP_DESCRIPTION) --out $(SCAN_DIR)/aou
	@$(call scan_run,$(SCAN_DIR)/aou) \
	  || { echo "scan shift simulation of aou failed, log in $(SCAN_DIR)/aou/sim.log"; exit 1; }

# Each case is a sed script on a copy of the routed slice, simulated against the description of the
# unedited slice. Its comments name the chains that must fail, and the target passes only when exactly
# those fail, with the failure text where one is given. A case may name a flop by its place in the
# description (@chain 5 flop 4@). The cases that must stop the description itself run first, and a case
# with a setup error must stop the simulation's setup with that error.
SCAN_BAD_CASES := $(sort $(wildcard tests/cases/scan_*.sed))

scan-sim-bad: scan-description-bad $(SCAN_COMMON_INPUTS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_DESCRIPTION) \
  $(SCAN_BAD_CASES)
	@count=0; \
	for case in $(SCAN_BAD_CASES); do \
	  if grep -q '^# description error: ' $$case; then continue; fi; \
	  count=$$((count + 1)); \
	  name=$$(basename $$case .sed); \
	  dir=$(SCAN_DIR)/bad/$$name; \
	  mkdir -p $$dir; \
	  chains=$$(sed -n 's/^# failing chains: //p' $$case); \
	  failure=$$(sed -n 's/^# failure: //p' $$case); \
	  setup_error=$$(sed -n 's/^# setup error: //p' $$case); \
	  test -n "$$chains$$setup_error" || { echo "$$case names no failing chain"; exit 1; }; \
	  $(SCAN_SETUP) --description $(SCAN_SLICE_DESCRIPTION) --resolve-case $$case > $$dir/case.sed || exit 1; \
	  sed -f $$dir/case.sed $(SCAN_SLICE_NETLIST) > $$dir/aou_slice.v || exit 1; \
	  if cmp -s $(SCAN_SLICE_NETLIST) $$dir/aou_slice.v; then echo "$$case changes nothing in $(SCAN_SLICE_NETLIST)"; exit 1; fi; \
	\
	  if [ -n "$$setup_error" ]; then \
	    if $(SCAN_SETUP) --netlist $$dir/aou_slice.v --description $(SCAN_SLICE_DESCRIPTION) --out $$dir 2> $$dir/error.log; then \
	      echo "$$case: the setup accepted the edited netlist"; exit 1; \
	    fi; \
	    cat $$dir/error.log; \
	    grep -qF "$$setup_error" $$dir/error.log || { echo "$$case: the setup did not report '$$setup_error'"; exit 1; }; \
	    echo "scan: $$name stops the setup as expected"; \
	    continue; \
	  fi; \
	  $(SCAN_SETUP) --netlist $$dir/aou_slice.v --description $(SCAN_SLICE_DESCRIPTION) --out $$dir || exit 1; \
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
	done; \
	test $$count -gt 0 || { echo "scan: no simulation cases in tests/cases"; exit 1; }
