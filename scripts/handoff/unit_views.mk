.PHONY: unit-views unit-outline unit-port-timing unit-views-bad

# the unit's abstract and timing views for the chip, checked against its die and its port budgets
# these read the layouts and views as they stand, so a missing one fails the target instead of starting a build
UNIT_VIEWS_DIR := build/views/aou
UNIT_VIEWS_WORK := $(UNIT_VIEWS_DIR)/work
UNIT_VIEW_LEF := $(UNIT_VIEWS_DIR)/aou.lef
UNIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
UNIT_OVERLAP_TECH_LEF := $(UNIT_VIEWS_DIR)/asap7_tech_1x_201209_overlap.lef
UNIT_TIMING_VIEW := $(UNIT_VIEWS_DIR)/aou_port_timing.rst
UNIT_PORT_GROUPS := fabric cache link ahb
unit_views = python3 scripts/handoff/unit_views.py

# $(call unit_readback,TECH_LEF,ABSTRACT,REPORT)
unit_readback = VIEW=outline TECH=$(1) ABSTRACT=$(2) MASTER=aou REPORT=$(3) \
  $(PNR) scripts/handoff/unit_views.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }

# $(call unit_budgets,CONSTRAINTS,PORTS): the functional constraints as the timer resolves them
unit_budgets = VIEW=budgets LEVEL=aou OUT=$(dir $(1)) NETLIST=$(TOP_DIR)/final.v SDC=$(TOP_SDC) \
  SPEF=$(TOP_DIR)/final.spef BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib RESOLVED=$(1) REPORT=$(2) \
  PORT_GROUPS='$(UNIT_PORT_GROUPS)' $(PNR) scripts/handoff/unit_views.tcl > $(2:.txt=.log) 2>&1 \
  || { tail -20 $(2:.txt=.log); exit 1; }

# $(call unit_timing,LIBERTY,CONSTRAINTS,PORTS,OUTPUT)
unit_timing = $(unit_views) timing --liberty $(1) --constraints $(2) --groups $(3) --design designs/aou.json \
  --design-name aou --macro-libs $(PLATFORM_DIR)/lib/NLDM --limits signoff/aou.limits.toml \
  signoff/aou_slice.limits.toml --gds $(TOP_GDS) --output $(4)

unit-views: unit-outline unit-port-timing

# outline: obstructions clipped to the die, read back by the router on both technology files
unit-outline:
	rm -rf $(UNIT_VIEW_LEF) $(UNIT_VIEW_LEF).rejected $(UNIT_OVERLAP_TECH_LEF) $(UNIT_VIEWS_WORK)/readback_*
	mkdir -p $(UNIT_VIEWS_WORK)
	$(unit_views) outline --abstract $(TOP_LEF) --layout $(TOP_FINAL_DEF) --tech $(UNIT_TECH_LEF) \
	  --output $(UNIT_VIEW_LEF) --tech-output $(UNIT_OVERLAP_TECH_LEF)
	@$(call unit_readback,$(UNIT_OVERLAP_TECH_LEF),$(UNIT_VIEW_LEF),$(UNIT_VIEWS_WORK)/readback_overlap.txt)
	@$(call unit_readback,$(UNIT_TECH_LEF),$(UNIT_VIEW_LEF),$(UNIT_VIEWS_WORK)/readback_stock.txt)
	$(unit_views) check --abstract $(UNIT_VIEW_LEF) --layout $(TOP_FINAL_DEF) --tech $(UNIT_TECH_LEF) \
	  --readback-overlap $(UNIT_VIEWS_WORK)/readback_overlap.txt --readback-stock $(UNIT_VIEWS_WORK)/readback_stock.txt

# port timing of the slow view against the budgets
unit-port-timing:
	rm -f $(UNIT_TIMING_VIEW)
	mkdir -p $(UNIT_VIEWS_WORK)
	@$(call unit_budgets,$(UNIT_VIEWS_WORK)/constraints.sdc,$(UNIT_VIEWS_WORK)/ports.txt)
	$(call unit_timing,$(TOP_DIR)/aou_slow.lib,$(UNIT_VIEWS_WORK)/constraints.sdc,$(UNIT_VIEWS_WORK)/ports.txt,$(UNIT_TIMING_VIEW))

# Each case is a sed script on a copy of the unit's view that its comments name, and must fail the check
# with the error that they give, which the unedited view must not give. A view that failed its own checks is
# edited as it was kept aside.
UNIT_VIEW_CASES := $(sort $(wildcard tests/cases/unit_views_*.sed))
UNIT_BAD_DIR := $(UNIT_VIEWS_DIR)/bad

unit-views-bad:
	@test -n "$(UNIT_VIEW_CASES)" || { echo "unit views: no cases in tests/cases"; exit 1; }
	@rm -rf $(UNIT_BAD_DIR)
	@mkdir -p $(UNIT_BAD_DIR)
	@$(call unit_budgets,$(UNIT_BAD_DIR)/constraints.sdc,$(UNIT_BAD_DIR)/ports.txt)
	@for case in $(UNIT_VIEW_CASES); do \
	  name=$$(basename $$case .sed); \
	  dir=$(UNIT_BAD_DIR)/$$name; \
	  mkdir -p $$dir; \
	  error=$$(sed -n 's/^# error: //p' $$case); \
	  test -n "$$error" || { echo "$$case gives no error"; exit 1; }; \
	  if grep -q '^# edits: abstract' $$case; then \
	    original=$(UNIT_VIEW_LEF); test -f $$original || original=$(UNIT_VIEW_LEF).rejected; \
	    test -f $$original || { echo "$$case: no view of the outline, run make unit-outline first"; exit 1; }; \
	    copy=$$dir/aou.lef; \
	    check="$(unit_views) check --layout $(TOP_FINAL_DEF) --tech $(UNIT_TECH_LEF) --abstract"; \
	  elif grep -q '^# edits: liberty' $$case; then \
	    original=$(TOP_DIR)/aou_slow.lib; copy=$$dir/aou_slow.lib; \
	    check="$(unit_views) timing --constraints $(UNIT_BAD_DIR)/constraints.sdc --groups $(UNIT_BAD_DIR)/ports.txt \
	      --design designs/aou.json --design-name aou --macro-libs $(PLATFORM_DIR)/lib/NLDM \
	      --limits signoff/aou.limits.toml signoff/aou_slice.limits.toml --gds $(TOP_GDS) \
	      --output $$dir/aou_port_timing.rst --liberty"; \
	  else echo "$$case names no view that it edits"; exit 1; fi; \
	  sed -f $$case $$original > $$copy || exit 1; \
	  if cmp -s $$original $$copy; then echo "$$case changes nothing in $$original"; exit 1; fi; \
	  $$check $$original > $$dir/original.log 2>&1; \
	  if grep -qF "$$error" $$dir/original.log; then echo "$$case: $$original already reports '$$error'"; exit 1; fi; \
	  if $$check $$copy > $$dir/error.log 2>&1; then echo "$$case: the check accepted the edited $$original"; exit 1; fi; \
	  grep -F "$$error" $$dir/error.log || { echo "$$case: the check did not report '$$error'"; exit 1; }; \
	  echo "unit views: $$name fails the check as expected"; \
	done
