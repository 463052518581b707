CONSTRAINT_MODES := func shift mbist
CONSTRAINT_LEVELS := aou_slice aou
CONSTRAINT_WORK := $(VIEWS_WORK)/constraints
CONSTRAINT_SIGNOFF_DIR ?= build/signoff
constraint_signoff_aou_slice ?= $(CONSTRAINT_SIGNOFF_DIR)/aou_slice
constraint_signoff_aou ?= $(CONSTRAINT_SIGNOFF_DIR)/aou
CONSTRAINT_TOLERANCE := 1.0

.PHONY: handoff-constraints handoff-constraints-check handoff-constraints-bad

# each mode in a session of its own at the slow corner, on the final database and its parasitics
constraint_env_aou_slice = LEVEL=aou_slice OUT=$(SLICE_DIR)
constraint_env_aou = LEVEL=aou OUT=$(TOP_DIR) BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib
constraint_inputs_aou_slice = $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef
constraint_inputs_aou = $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(SLICE_DIR)/aou_slice_slow.lib
constraint_dir_aou_slice = $(SLICE_DIR)
constraint_dir_aou = $(TOP_DIR)

define written_constraints
$(VIEWS_DIR)/$(1)/constraints/$(1)_$(2).sdc: scripts/handoff/constraints.tcl constraints/$(1)_$(2).sdc constraints/$(1).sdc \
  $(constraint_inputs_$(1)) $(FLOW_COMMON)
	@mkdir -p $(CONSTRAINT_WORK) $$(@D)
	@$(constraint_env_$(1)) CORNER=slow SDC=constraints/$(1)_$(2).sdc OUTPUT=$$@.part $(PNR) scripts/handoff/constraints.tcl \
	  > $(CONSTRAINT_WORK)/$(1)_$(2).log 2>&1 || { tail -20 $(CONSTRAINT_WORK)/$(1)_$(2).log; rm -f $$@.part; exit 1; }
	@grep -h 'mean arrival\|reference pin' $(CONSTRAINT_WORK)/$(1)_$(2).log
	@mv $$@.part $$@
endef
$(foreach level,$(CONSTRAINT_LEVELS),$(foreach mode,$(CONSTRAINT_MODES),$(eval $(call written_constraints,$(level),$(mode)))))

WRITTEN_CONSTRAINTS := $(foreach level,$(CONSTRAINT_LEVELS),\
  $(foreach mode,$(CONSTRAINT_MODES),$(VIEWS_DIR)/$(level)/constraints/$(level)_$(mode).sdc))

handoff-constraints: $(WRITTEN_CONSTRAINTS)

# a clean session of the timer reads each file with the kit's libraries, the macros' and the slice's views and the
# final netlist, and holds its port delays against those that sign-off read at the same corner
constraint_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
constraint_macros_aou_slice = $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
constraint_macros_aou = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_DIR)/aou_slice_$(1).lib

# $(call constraint_check,LEVEL,SDC,CORNER,TAG,REFERENCE,TOLERANCE,LOG)
constraint_check = LEVEL=$(1) SDC=$(2) CORNER=$(3) REFERENCE=$(5) TOLERANCE=$(6) \
  LIBERTY='$(call constraint_libs,$(4)) $(call constraint_macros_$(1),$(3))' \
  NETLIST=$(constraint_dir_$(1))/final.v SPEF=$(constraint_dir_$(1))/final.spef sta -no_splash -exit scripts/handoff/constraints_check.tcl > $(7) 2>&1

# the written corner is judged, and at the fast corner the figures are judged and the reference pins only measured
define constraint_check_run
$(CONSTRAINT_WORK)/check_$(1)_$(2)_$(3).txt: $(VIEWS_DIR)/$(1)/constraints/$(1)_$(2).sdc scripts/handoff/constraints_check.tcl
	@mkdir -p $$(@D)
	@if $$(call constraint_check,$(1),$$<,$(3),$(4),$(constraint_signoff_$(1))/timing/$(2)/$(4)/effective.sdc,$(5),$$(@:.txt=.log)); \
	then grep -h 'port delays\| ps\|rising edge\|PASS' $$(@:.txt=.log) > $$@; \
	else grep -h 'FAIL\| ps' $$(@:.txt=.log) | head -20; echo "$(1) $(2) $(3): FAIL, see $$(@:.txt=.log)"; exit 1; fi
	@sed 's/^/$(1) $(2) $(3): /' $$@
endef
$(foreach level,$(CONSTRAINT_LEVELS),$(foreach mode,$(CONSTRAINT_MODES),\
  $(eval $(call constraint_check_run,$(level),$(mode),slow,SS,$(CONSTRAINT_TOLERANCE)))\
  $(eval $(call constraint_check_run,$(level),$(mode),fast,FF,))))

handoff-constraints-check: $(foreach level,$(CONSTRAINT_LEVELS),$(foreach mode,$(CONSTRAINT_MODES),\
  $(foreach corner,slow fast,$(CONSTRAINT_WORK)/check_$(level)_$(mode)_$(corner).txt)))

# Each case is a sed script on a copy of the slice's written functional constraints, and the check must fail
# on it with the message that its comments give.
CONSTRAINT_CASES := $(sort $(wildcard tests/cases/handoff_sdc_*.sed))
CONSTRAINT_BAD_BASE := $(VIEWS_DIR)/aou_slice/constraints/aou_slice_func.sdc

handoff-constraints-bad: $(CONSTRAINT_BAD_BASE) scripts/handoff/constraints_check.tcl $(CONSTRAINT_CASES)
	@test -n "$(CONSTRAINT_CASES)" || { echo "hand-off constraints: no cases in tests/cases"; exit 1; }
	@for case in $(CONSTRAINT_CASES); do \
	  name=$$(basename $$case .sed); \
	  dir=$(CONSTRAINT_WORK)/bad/$$name; \
	  mkdir -p $$dir; \
	  error=$$(sed -n 's/^# error: //p' $$case); \
	  test -n "$$error" || { echo "$$case gives no error"; exit 1; }; \
	  sed -f $$case $(CONSTRAINT_BAD_BASE) > $$dir/aou_slice_func.sdc || exit 1; \
	  if cmp -s $(CONSTRAINT_BAD_BASE) $$dir/aou_slice_func.sdc; then echo "$$case changes nothing"; exit 1; fi; \
	  if $(call constraint_check,aou_slice,$$dir/aou_slice_func.sdc,slow,SS,$(CONSTRAINT_SIGNOFF_DIR)/aou_slice/timing/func/SS/effective.sdc,$(CONSTRAINT_TOLERANCE),$$dir/check.log); then \
	    echo "$$case: the check passed the edited constraints"; exit 1; \
	  fi; \
	  grep -h '^FAIL' $$dir/check.log | head -5; \
	  grep -qF "$$error" $$dir/check.log || { echo "$$case: the check did not report '$$error'"; exit 1; }; \
	  echo "hand-off constraints: $$name fails the check as expected"; \
	done
