CLOCK_SLEW_DIR := build/clock_slew
CLOCK_SLEW_LEVELS := aou_slice aou
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_MODES := func shift mbist
CLOCK_SLEW_RUNS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(foreach mode,$(CLOCK_SLEW_MODES),$(level)_$(corner)_$(mode))))
CLOCK_SLEW_RESULTS := $(foreach run,$(CLOCK_SLEW_RUNS),$(CLOCK_SLEW_DIR)/$(run)/result.txt)
CLOCK_SLEW_SDC_DIR ?= constraints
CLOCK_SLEW_TIME_LIMIT := 900
CLOCK_SLEW_SCRIPTS := scripts/clock_slew.tcl scripts/flat_timing.tcl $(FLOW_COMMON)

.PHONY: clock-slew clock-slew-bad

# the top reads the slice's timing view of the same corner
clock_slew_odb_aou_slice = $(SLICE_DIR)/final.odb
clock_slew_odb_aou = $(TOP_DIR)/final.odb
clock_slew_env_aou_slice = LEVEL=aou_slice ODB=$(clock_slew_odb_aou_slice)
clock_slew_env_aou = LEVEL=aou ODB=$(clock_slew_odb_aou) BLOCK=aou_slice BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib

# parasitics of each level at each corner, extracted from its final database as for flat timing
# the rules name the databases, which no rule makes, so that the check reads the layouts as they stand
define clock_slew_parasitics
$(CLOCK_SLEW_DIR)/parasitics/$(1)_$(2).spef: $(clock_slew_odb_$(1)) $(CLOCK_SLEW_SCRIPTS)
	@mkdir -p $$(@D)
	@$(clock_slew_env_$(1)) OUT=$$(@D) CORNER=$(2) SPEF_OUT=$$@.part SESSION_THREADS=1 \
	  $(PNR) scripts/clock_slew.tcl > $$(@:.spef=.log) 2>&1 || { tail -20 $$(@:.spef=.log); exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(eval $(call clock_slew_parasitics,$(level),$(corner)))))

# $(call clock_slew_session,ENVIRONMENT,OUT_DIR,NAME)
# one thread a session, so that THREADS sessions run side by side; a session that ends without its own
# verdict, by a crash or the time limit, leaves an ERROR line
clock_slew_session = mkdir -p $(2) && rm -f $(2)/result.txt; \
  $(1) OUT=$(2) SESSION_THREADS=1 /usr/bin/time -f '%e s, %M kB' -o $(2)/usage.txt \
    timeout $(CLOCK_SLEW_TIME_LIMIT) $(PNR) scripts/clock_slew.tcl > $(2)/run.log 2>&1; \
  status=$$?; \
  case "$$status $$(head -1 $(2)/result.txt 2>/dev/null)" in \
    "0 "*"; PASS" | "1 "*"; FAIL") ;; \
    *) echo "$(3): ERROR, exit $$status, see $(2)/run.log" > $(2)/result.txt ;; \
  esac

define clock_slew_run
$(CLOCK_SLEW_DIR)/$(1)_$(2)_$(3)/result.txt: $(CLOCK_SLEW_DIR)/parasitics/$(1)_$(2).spef
	@$$(call clock_slew_session,$(clock_slew_env_$(1)) CORNER=$(2) MODE=$(3) SPEF=$$< \
	  SDC=$(CLOCK_SLEW_SDC_DIR)/$(1)_$(3).sdc,$$(@D),$(1) $(2) $(3))
	@head -1 $$@
endef
$(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES),\
  $(eval $(call clock_slew_run,$(level),$(corner),$(mode))))))

# every run starts afresh; a run without a result, or with any verdict but PASS, fails the check
clock-slew:
	@rm -rf $(addprefix $(CLOCK_SLEW_DIR)/,$(CLOCK_SLEW_RUNS))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(THREADS) $(CLOCK_SLEW_RESULTS) || true; \
	echo "clock slew: $(words $(CLOCK_SLEW_RUNS)) runs in $$(( $$(date +%s) - start )) s, $(THREADS) side by side"
	@for run in $(CLOCK_SLEW_RUNS); do \
	  if [ -s $(CLOCK_SLEW_DIR)/$$run/result.txt ]; then \
	    cat $(CLOCK_SLEW_DIR)/$$run/result.txt; \
	    echo "  session: $$(tail -1 $(CLOCK_SLEW_DIR)/$$run/usage.txt 2>/dev/null)"; \
	  else \
	    echo "$$run: ERROR, no result"; \
	  fi; \
	done > $(CLOCK_SLEW_DIR)/summary.txt
	@cat $(CLOCK_SLEW_DIR)/summary.txt
	@passed=$$(grep -c '; PASS$$' $(CLOCK_SLEW_DIR)/summary.txt); \
	if [ $$passed -ne $(words $(CLOCK_SLEW_RUNS)) ]; then \
	  echo "clock slew: $$passed of $(words $(CLOCK_SLEW_RUNS)) runs pass, see $(CLOCK_SLEW_DIR)/summary.txt"; exit 1; \
	fi

# the check must fail on a limit that no tree meets and on constraints without a clock-path limit
clock-slew-bad: $(CLOCK_SLEW_DIR)/parasitics/aou_slice_slow.spef
	@$(call clock_slew_session,$(clock_slew_env_aou_slice) CORNER=slow MODE=func SPEF=$< \
	  SDC=tests/cases/clock_slew_tight_slice_func.sdc,$(CLOCK_SLEW_DIR)/bad_tight,bad tight)
	@head -1 $(CLOCK_SLEW_DIR)/bad_tight/result.txt
	@grep -qs 'limit 10.00 ps, [1-9][0-9]* of [0-9]* pins over the limit, .*; FAIL$$' $(CLOCK_SLEW_DIR)/bad_tight/result.txt \
	  || { echo "clock slew passed a clock-path limit of 10 ps"; exit 1; }
	@$(call clock_slew_session,$(clock_slew_env_aou_slice) CORNER=slow MODE=func SPEF=$< \
	  SDC=tests/cases/clock_slew_no_limit_slice_func.sdc,$(CLOCK_SLEW_DIR)/bad_no_limit,bad no limit)
	@head -1 $(CLOCK_SLEW_DIR)/bad_no_limit/result.txt
	@grep -qs 'no clock-path slew limit for clk rise, clk fall in the constraints; FAIL$$' \
	  $(CLOCK_SLEW_DIR)/bad_no_limit/result.txt || { echo "clock slew passed constraints without a clock-path limit"; exit 1; }
