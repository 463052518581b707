.PHONY: cell-share cell-share-bad power-sources ir-levels ir-levels-bad

LEVELS_DIR := build/levels

# these read the layouts and reports as they stand, so a missing one fails the check instead of starting a build
cell-share:
	$(PNR) scripts/cell_share.tcl

power-sources:
	$(PNR) scripts/power_sources.tcl

ir-levels:
	tclsh scripts/ir_levels.tcl

# each bad case must fail, and for the reason that it was written for
cell-share-bad:
	@mkdir -p $(LEVELS_DIR)
	@if BLOCK_LEF=tests/cases/levels_slvt_slice.lef TOP_LAYOUT=tests/cases/levels_slvt_top.def \
	  SLICE_LAYOUT=tests/cases/levels_slvt_slice.def SLICE_START=tests/cases/levels_slvt_slice.def \
	  $(PNR) scripts/cell_share.tcl > $(LEVELS_DIR)/cell_share_bad.log 2>&1; then \
	  echo "cell-share-bad: the check passed a unit of 64% SLVT"; exit 1; fi
	@grep 'FAIL unit: SLVT share' $(LEVELS_DIR)/cell_share_bad.log

ir-levels-bad:
	@mkdir -p $(LEVELS_DIR)
	@if TOP_IR=tests/cases/levels_ir/aou SLICE_IR=tests/cases/levels_ir/aou_slice \
	  tclsh scripts/ir_levels.tcl > $(LEVELS_DIR)/ir_levels_bad.log 2>&1; then \
	  echo "ir-levels-bad: the check passed a top drop of 2.1% at u_slice_se"; exit 1; fi
	@grep 'FAIL VDD  top at u_slice_se' $(LEVELS_DIR)/ir_levels_bad.log
