VIEWS_DIR := build/views
VIEW_MODES := func shift mbist

.PHONY: mbist-description mbist-description-bad port-budgets port-budgets-bad

# these read the final layouts and netlists as they stand, so a missing one fails the view instead of starting a build

# memory bist
MBIST_MACROS := 23
MBIST_VIEW := $(VIEWS_DIR)/aou/aou_mbist.rst
mbist_description = python3 scripts/handoff/mbist_description.py --top aou --lef-dir $(PLATFORM_DIR)/lef \
  --design designs/aou.json --interface doc/interface.rst --figures build --expect $(MBIST_MACROS)

mbist-description:
	rm -f $(MBIST_VIEW)
	$(mbist_description) --layout aou=$(TOP_FINAL_DEF) --layout aou_slice=$(SLICE_FINAL_DEF) --output $(MBIST_VIEW)

# port budgets, queried from the timer with each mode's constraints on the final netlist
SLICE_BUDGETS := $(VIEWS_DIR)/aou_slice/budgets
SLICE_QUERY := $(VIEWS_DIR)/aou_slice/budgets_query
TOP_QUERY := $(VIEWS_DIR)/aou/budgets_query

# $(call budget_query,LEVEL,NETLIST,SDC,QUERY,ENVIRONMENT)
budget_query = mkdir -p $(dir $(4)) && LEVEL=$(1) OUT=$(dir $(4)) NETLIST=$(2) SDC=$(3) QUERY=$(4) $(5) \
  $(PNR) scripts/handoff/port_budgets.tcl > $(4:.sdc=.log) 2>&1 || { tail -20 $(4:.sdc=.log); exit 1; }

# $(call budget_modes,DIR,PREFIX,QUERY_DIR): the table's mode arguments
budget_modes = $(foreach mode,$(VIEW_MODES),--mode $(mode)=$(1)/$(2)_$(mode).sdc=$(3)/$(mode).sdc)

SLICE_BUDGET_VIEW := $(VIEWS_DIR)/aou_slice/aou_slice_budgets.rst
TOP_BUDGET_VIEW := $(VIEWS_DIR)/aou/aou_budgets.rst

port-budgets:
	rm -rf $(SLICE_BUDGETS) $(SLICE_QUERY) $(TOP_QUERY) $(SLICE_BUDGET_VIEW) $(TOP_BUDGET_VIEW)
	mkdir -p $(SLICE_BUDGETS)
	cp constraints/aou_slice.sdc $(foreach mode,$(VIEW_MODES),constraints/aou_slice_$(mode).sdc) $(SLICE_BUDGETS)/
	@$(foreach mode,$(VIEW_MODES),$(call budget_query,aou_slice,$(SLICE_DIR)/final.v,$(SLICE_BUDGETS)/aou_slice_$(mode).sdc,$(SLICE_QUERY)/$(mode).sdc) && ) true
	@$(foreach mode,$(VIEW_MODES),$(call budget_query,aou,$(TOP_DIR)/final.v,constraints/aou_$(mode).sdc,$(TOP_QUERY)/$(mode).sdc,BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib) && ) true
	python3 scripts/handoff/port_budgets.py --level aou_slice --design designs/aou_slice.json --netlist $(SLICE_DIR)/final.v \
	  $(call budget_modes,$(SLICE_BUDGETS),aou_slice,$(SLICE_QUERY)) --closed $(SLICE_BUDGETS) \
	  --output $(SLICE_BUDGET_VIEW)
	python3 scripts/handoff/port_budgets.py --level aou --design designs/aou.json --netlist $(TOP_DIR)/final.v \
	  $(call budget_modes,constraints,aou,$(TOP_QUERY)) --output $(TOP_BUDGET_VIEW)

# each bad case must fail, and for the reason that it was written for
BAD_VIEWS := $(VIEWS_DIR)/bad

mbist-description-bad:
	@mkdir -p $(BAD_VIEWS)
	@if $(mbist_description) --layout aou=$(TOP_FINAL_DEF) --layout aou_slice=tests/cases/mbist_slice_no_bias.def \
	  --output $(BAD_VIEWS)/aou_mbist.rst > $(BAD_VIEWS)/mbist_description.log 2>&1; then \
	  echo "mbist-description-bad: the description passed a slice layout without its bias table macro"; exit 1; fi
	@grep 'FAIL 19 SRAM macros in the layouts, 23 expected' $(BAD_VIEWS)/mbist_description.log

port-budgets-bad:
	@$(call budget_query,aou_slice,$(SLICE_DIR)/final.v,tests/cases/budgets_open_cache_return.sdc,$(BAD_VIEWS)/budgets_query/func.sdc)
	@if python3 scripts/handoff/port_budgets.py --level aou_slice --design designs/aou_slice.json --netlist $(SLICE_DIR)/final.v \
	  --mode func=tests/cases/budgets_open_cache_return.sdc=$(BAD_VIEWS)/budgets_query/func.sdc \
	  --output $(BAD_VIEWS)/aou_slice_budgets.rst > $(BAD_VIEWS)/port_budgets.log 2>&1; then \
	  echo "port-budgets-bad: the table passed a cache return bus without an input delay"; exit 1; fi
	@grep 'FAIL 72 ports of aou_slice without a budget' $(BAD_VIEWS)/port_budgets.log
	@grep -m1 'FAIL func: llc_ret_data\[[0-9]*\] (input) has no max or min input delay' $(BAD_VIEWS)/port_budgets.log
