.PHONY: cell-share cell-share-bad power-sources ir-feeds ir-levels ir-levels-bad ir-feeds-bad

LEVELS_DIR := build/levels

# these read the layouts and reports as they stand, so a missing one fails the check instead of starting a build
cell-share:
	$(PNR) scripts/cell_share.tcl

power-sources:
	$(PNR) scripts/power_sources.tcl

# the slice's drop under each set of feed points that differs from the upright copy's, by sign-off's drop
# check in a folder of its own
IR_FEEDS := $(patsubst signoff/aou_slice.sources.%.toml,%,$(wildcard signoff/aou_slice.sources.*.toml))

ir-feeds:
	@for feed in $(IR_FEEDS); do \
	  echo "slice drop fed as $$feed"; \
	  $(SIGNOFF) run signoff/aou_slice.toml -D feed=.$$feed --only ir --out build/ir_feeds/$$feed -j $(SIGNOFF_JOBS) || exit 1; \
	done

ir-levels:
	tclsh scripts/ir_levels.tcl

# each bad case must fail, and for the reason that it was written for. The SLVT case lists one RVT cell of
# each level as a spare, which must leave the shares, so the unit is 78% SLVT and not 64%.
cell-share-bad:
	@mkdir -p $(LEVELS_DIR)
	@if BLOCK_LEF=tests/cases/levels_slvt_slice.lef TOP_LAYOUT=tests/cases/levels_slvt_top.def \
	  SLICE_LAYOUT=tests/cases/levels_slvt_slice.def SLICE_START=tests/cases/levels_slvt_slice.def \
	  SLICE_SPARES=tests/cases/levels_slvt_slice_spares.txt TOP_SPARES=tests/cases/levels_slvt_top_spares.txt \
	  $(PNR) scripts/cell_share.tcl > $(LEVELS_DIR)/cell_share_bad.log 2>&1; then \
	  echo "cell-share-bad: the check passed a unit of 78% SLVT"; exit 1; fi
	@grep '^unit       spares apart from the shares: 5 spare cells and 0 tie cells$$' $(LEVELS_DIR)/cell_share_bad.log
	@grep '^FAIL unit: SLVT share 78.26% is over 32%$$' $(LEVELS_DIR)/cell_share_bad.log

ir-levels-bad:
	@mkdir -p $(LEVELS_DIR)
	@if TOP_IR=tests/cases/levels_ir/aou SLICE_IR=tests/cases/levels_ir/aou_slice FEED_IR=tests/cases/levels_ir/feeds \
	  tclsh scripts/ir_levels.tcl > $(LEVELS_DIR)/ir_levels_bad.log 2>&1; then \
	  echo "ir-levels-bad: the check passed a top drop of 2.1% at u_slice_se"; exit 1; fi
	@grep 'FAIL VDD  top at u_slice_se' $(LEVELS_DIR)/ir_levels_bad.log

ir-feeds-bad:
	@mkdir -p $(LEVELS_DIR)
	@if TOP_IR=tests/cases/levels_ir/feeds_over/aou SLICE_IR=tests/cases/levels_ir/aou_slice FEED_IR=tests/cases/levels_ir/feeds_over \
	  tclsh scripts/ir_levels.tcl > $(LEVELS_DIR)/ir_feeds_bad.log 2>&1; then \
	  echo "ir-feeds-bad: the check passed a slice drop of 1.2% under the east copies' feed points"; exit 1; fi
	@grep 'FAIL VDD  slice cells as u_slice_ne' $(LEVELS_DIR)/ir_feeds_bad.log
