FLAT_DIR := build/flat
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_TIME_LIMIT := 600
FLAT_SCRIPTS := scripts/flat_timing.tcl $(FLOW_COMMON) flow/aou_slice/settings.tcl

.PHONY: flat-timing flat-timing-bad clock-levels clock-levels-bad

# parasitics of each level at each corner, extracted from its final database as the final stage does
$(FLAT_DIR)/parasitics/top_%.spef: $(TOP_FINAL_DEF) $(FLAT_SCRIPTS)
	@mkdir -p $(@D)
	LEVEL=aou OUT=$(@D) CORNER=$* BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib ODB=$(TOP_DIR)/final.odb SPEF_OUT=$@ \
	  $(PNR) scripts/flat_timing.tcl > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }

$(FLAT_DIR)/parasitics/slice_%.spef: $(SLICE_FINAL_DEF) $(FLAT_SCRIPTS)
	@mkdir -p $(@D)
	LEVEL=aou_slice OUT=$(@D) CORNER=$* ODB=$(SLICE_DIR)/final.odb SPEF_OUT=$@ \
	  $(PNR) scripts/flat_timing.tcl > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }

# the slice's settings name all three SRAM masters, so the flat runs read the libraries as for the slice
flat_env = LEVEL=aou_slice TOP=aou TOP_NETLIST=$(TOP_DIR)/final.v BLOCK=aou_slice BLOCK_NETLIST=$(SLICE_DIR)/final.v \
  TOP_SPEF=$(FLAT_DIR)/parasitics/top_$(1).spef BLOCK_SPEF=$(FLAT_DIR)/parasitics/slice_$(1).spef CORNER=$(1)
flat_inputs = $(FLAT_DIR)/parasitics/top_$(1).spef $(FLAT_DIR)/parasitics/slice_$(1).spef $(TOP_FINAL_DEF) $(SLICE_FINAL_DEF)

# $(call flat_run,ENVIRONMENT,SCRIPT,OUT_DIR,NAME)
# a run that stops without its own verdict, by a crash or the time limit, leaves an ERROR line
flat_run = mkdir -p $(3) && rm -f $(3)/line.txt; \
  $(1) OUT=$(3) /usr/bin/time -f '%e s, %M kB' -o $(3)/usage.txt timeout $(FLAT_TIME_LIMIT) \
    $(PNR) $(2) > $(3)/run.log 2>&1; \
  status=$$?; \
  if [ $$status -ne 0 ] && ! grep -qs ' FAIL$$' $(3)/line.txt; then \
    echo "$(4): ERROR, exit $$status, see $(3)/run.log" > $(3)/line.txt; \
  fi; \
  echo "$$(cat $(3)/line.txt) ($$(tail -1 $(3)/usage.txt))"

define flat_timing_run
$(FLAT_DIR)/$(1)_$(2)/line.txt: $(call flat_inputs,$(2)) constraints/aou_$(1).sdc constraints/aou.sdc $(FLAT_SCRIPTS)
	@$$(call flat_run,$(call flat_env,$(2)) MODE=$(1) SDC=constraints/aou_$(1).sdc,scripts/flat_timing.tcl,$$(@D),$(1) $(2))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_run,$(mode),$(corner)))))

define clock_levels_run
$(FLAT_DIR)/clocks_$(1)/line.txt: $(call flat_inputs,$(1)) constraints/aou_func.sdc constraints/aou.sdc scripts/clock_levels.tcl $(FLAT_SCRIPTS)
	@$$(call flat_run,$(call flat_env,$(1)) MODE=func SDC=constraints/aou_func.sdc,scripts/clock_levels.tcl,$$(@D),clocks $(1))
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call clock_levels_run,$(corner))))

# $(call flat_summary,RUNS,FILE): one line a run; runs that ended in ERROR run again next time
define flat_summary
@for run in $(1); do \
  echo "$$(cat $(FLAT_DIR)/$$run/line.txt) ($$(tail -1 $(FLAT_DIR)/$$run/usage.txt))"; \
done > $(2)
@cat $(2)
@for run in $(1); do \
  if grep -qs ERROR $(FLAT_DIR)/$$run/line.txt; then rm -f $(FLAT_DIR)/$$run/line.txt; fi; \
done
@if grep -v ' PASS (' $(2) > /dev/null; then echo "failed, see $(2)"; exit 1; fi
endef

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/line.txt)
	$(call flat_summary,$(FLAT_RUNS),$(FLAT_DIR)/summary.txt)

clock-levels: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/clocks_$(corner)/line.txt)
	$(call flat_summary,$(addprefix clocks_,$(FLAT_CORNERS)),$(FLAT_DIR)/clock_levels.txt)

# each check must fail on its bad input: a clk period that no path meets, slice parasitics of the clock net
# alone, and one slice copy slower than the rest. The decap case times the same short period on a slice
# netlist with a decap line, which must be left out and must not stop the run before its own verdict.
flat-timing-bad: $(call flat_inputs,slow) tests/cases/flat_decap_line.sed
	@$(call flat_run,$(call flat_env,slow) MODE=func SDC=tests/cases/flat_tight_func.sdc,scripts/flat_timing.tcl,$(FLAT_DIR)/bad_timing,bad timing)
	@grep -qs 'setup -.* FAIL$$' $(FLAT_DIR)/bad_timing/line.txt || { echo "flat timing passed a clk period that no path meets"; exit 1; }
	@$(call flat_run,$(call flat_env,slow) MODE=func SDC=constraints/aou_func.sdc BLOCK_SPEF=tests/cases/flat_clock_net_only.spef,scripts/flat_timing.tcl,$(FLAT_DIR)/bad_parasitics,bad parasitics)
	@grep -qs 'drivers without parasitics:' $(FLAT_DIR)/bad_parasitics/run.log || { echo "flat timing passed slice nets without parasitics"; exit 1; }
	@mkdir -p $(FLAT_DIR)/bad_decap
	@sed -f tests/cases/flat_decap_line.sed $(SLICE_DIR)/final.v > $(FLAT_DIR)/bad_decap/aou_slice_decap.v
	@! cmp -s $(SLICE_DIR)/final.v $(FLAT_DIR)/bad_decap/aou_slice_decap.v || { echo "flat_decap_line.sed changes nothing"; exit 1; }
	@$(call flat_run,$(call flat_env,slow) MODE=func SDC=tests/cases/flat_tight_func.sdc \
	  BLOCK_NETLIST=$(FLAT_DIR)/bad_decap/aou_slice_decap.v,scripts/flat_timing.tcl,$(FLAT_DIR)/bad_decap,bad decap)
	@grep -qs 'left out of $(FLAT_DIR)/bad_decap/aou_slice_decap.v: .* [1-9][0-9]* decaps$$' $(FLAT_DIR)/bad_decap/run.log \
	  || { echo "flat timing did not leave the decap line out of the slice netlist"; exit 1; }
	@grep -qs 'setup -.* FAIL$$' $(FLAT_DIR)/bad_decap/line.txt || { echo "flat timing stopped on a decap line before its verdict"; exit 1; }

clock-levels-bad: $(call flat_inputs,slow)
	@$(call flat_run,$(call flat_env,slow) MODE=func SDC=tests/cases/flat_slow_slice_func.sdc,scripts/clock_levels.tcl,$(FLAT_DIR)/bad_clocks,bad clocks)
	@grep -qs 'boundary skew .* FAIL$$' $(FLAT_DIR)/bad_clocks/line.txt || { echo "clock levels passed a slice copy clocked late"; exit 1; }

