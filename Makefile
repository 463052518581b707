THREADS ?= 4
SIGNOFF ?= signoff
# sign-off's own parallel jobs; the layout stages keep THREADS, on which their results depend
SIGNOFF_JOBS ?= $(THREADS)

.DEFAULT_GOAL := all
.PHONY: all synth synth-aou_slice synth-aou model bench flow equiv equiv-aou_slice equiv-aou equiv-placed-aou_slice \
  early early-aou_slice early-aou ci function-aou_slice function-aou signoff signoff-aou_slice signoff-aou FORCE

include tools/tools.mk

# a stage is redone only when the content of its inputs changes, so each output depends on a stamp
# of their hashes that keeps its date while the content stays
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# rtl file lists, package first, as the design descriptions give them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_RTL := $(call design_files,aou_slice)
TOP_RTL := $(call design_files,aou)

# synthesis
SYNTH_DIR := build/synth
SLICE_NETLIST := $(SYNTH_DIR)/aou_slice/aou_slice.v
TOP_NETLIST := $(SYNTH_DIR)/aou/aou.v

$(eval $(call content_stamp,$(SYNTH_DIR)/aou_slice/inputs.sha256,\
  $(SLICE_RTL) constraints/aou_slice.sdc constraints/aou_slice_func.sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(SYNTH_DIR)/aou/inputs.sha256,\
  $(TOP_RTL) constraints/aou.sdc constraints/aou_func.sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS)))

$(SLICE_NETLIST): $(SYNTH_DIR)/aou_slice/inputs.sha256
	@echo "synthesis of aou_slice, log in $(@D)/synth.log"
	@printf '%s\n' $(SLICE_RTL) > $(@D)/files.f
	@$(call synthesize,aou_slice,$(@D)/files.f,constraints/aou_slice_func.sdc,$(@D))

# the top is built with the slice as a black box of its rtl ports
$(TOP_NETLIST): $(SYNTH_DIR)/aou/inputs.sha256
	@echo "synthesis of aou, log in $(@D)/synth.log"
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	@$(call synthesize,aou,$(@D)/files.f,constraints/aou_func.sdc,$(@D),aou_slice)

synth: synth-aou_slice synth-aou
synth-aou_slice: $(SLICE_NETLIST)
synth-aou: $(TOP_NETLIST)

# protocol models
model:
	$(MAKE) -C model model

# testbench runs
-include tb/bench.mk

# unit benches of the leaf modules
include tests/unit/unit.mk

# four-state reset simulation
include tests/reset/reset.mk

# scan shift simulation of the routed netlists
include tests/scan/scan.mk

# floorplan, power grid, placement and the later stages
include flow/flow.mk

# flat timing and clock arrivals across both levels
include scripts/flat.mk

# the synthesized netlists against release 1.2's
include scripts/netlist_change.mk

# cell shares, utilization, supply feed points and drop shared between levels
include scripts/levels.mk

# slew at every pin of the clock trees
include scripts/clock_slew.mk

# placed cells by class
include scripts/cell_classes.mk

# hand-off views
include scripts/handoff/views.mk
include scripts/handoff/mbist_budgets.mk
include scripts/handoff/unit_views.mk
include scripts/handoff/constraints.mk

SLICE_PLACED_DEF ?= build/aou_slice/place.def
SLICE_PLACED_NETLIST ?= build/aou_slice/place.v

flow: flow-aou_slice flow-aou

# equivalence of a netlist with its rtl
EQUIV_DIR := build/equiv

equiv: equiv-aou_slice

equiv-aou_slice: $(SLICE_NETLIST)
	@echo "equivalence in $(EQUIV_DIR)"
	@$(call prove_equal,aou_slice,$(SLICE_NETLIST),$(SYNTH_DIR)/aou_slice/files.f,$(SYNTH_DIR)/aou_slice/stages,$(EQUIV_DIR)/aou_slice,clk,rst_n)

equiv-aou: $(TOP_NETLIST)
	@echo "equivalence in $(EQUIV_DIR)"
	@$(call prove_equal,aou,$(TOP_NETLIST),$(SYNTH_DIR)/aou/files.f,$(SYNTH_DIR)/aou/stages,$(EQUIV_DIR)/aou,clk hclk,rst_n hresetn,aou_slice)

equiv-placed-aou_slice: $(SLICE_PLACED_NETLIST) $(SLICE_NETLIST)
	@echo "equivalence in $(EQUIV_DIR)"
	@$(call prove_equal,aou_slice,$(SLICE_PLACED_NETLIST),$(SYNTH_DIR)/aou_slice/files.f,$(SYNTH_DIR)/aou_slice/stages,$(EQUIV_DIR)/aou_slice_placed,clk,rst_n)

# constraints and taps before routing: the slice on its placed layout, the top on its netlist
early: early-aou_slice early-aou

early-aou_slice: $(SLICE_PLACED_DEF)
	$(SIGNOFF) run signoff/aou_slice.toml -j $(SIGNOFF_JOBS) --early $<

early-aou: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/aou.toml -j $(SIGNOFF_JOBS) --early $<

# what every landing runs; .ci/run runs three of these side by side, the longest first, and each
# writes to a folder of its own
ci: bench-late function-aou early-aou early-aou_slice equiv-placed-aou_slice \
  check-floorplan check-floorplan-bad function-aou_slice reset-sim reset-sim-bad reset-sim-netlist

function-aou_slice:
	$(SIGNOFF) run signoff/aou_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

function-aou:
	$(SIGNOFF) run signoff/aou.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

# whole sign-off of each level with the release bars, outside ci
# the project's own checks of what sign-off does not measure follow the two runs, whose drop reports
# ir-levels reads
signoff: signoff-aou_slice signoff-aou flat-timing clock-levels clock-slew scan-sim reset-sim reset-sim-final reset-starts cell-share cell-classes ir-feeds ir-levels \
  bench-late bench-late-sim bench-bad

signoff-aou_slice: layout-aou_slice
	$(SIGNOFF) run signoff/aou_slice.toml -j $(SIGNOFF_JOBS) --release

signoff-aou: signoff-aou_slice layout-aou
	$(SIGNOFF) run signoff/aou.toml -j $(SIGNOFF_JOBS) --release

all: synth flow
