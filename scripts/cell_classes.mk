.PHONY: cell-classes cell-classes-bad

CELL_CLASSES_DIR := build/cell_classes

# reads the layouts as they stand, so a missing one fails the count instead of starting a build
cell-classes:
	$(PNR) scripts/cell_classes.tcl

# a routed slice with one instance of no known kind must fail, and name that instance
cell-classes-bad: tests/cases/cell_classes_unknown.sed
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	@test -f build/aou_slice/final.def || { echo "cell-classes-bad: no routed slice"; exit 1; }
	@sed -f $< build/aou_slice/final.def > $(CELL_CLASSES_DIR)/bad/aou_slice.def
	@if SLICE_LAYOUT=$(CELL_CLASSES_DIR)/bad/aou_slice.def OUT_DIR=$(CELL_CLASSES_DIR)/bad \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/bad/cell_classes.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a slice with an unknown instance"; exit 1; fi
	@grep '^unclassified aou_slice: spare_buffer (BUFx2_ASAP7_75t_R)$$' $(CELL_CLASSES_DIR)/bad/cell_classes.log
	@grep '^FAIL aou_slice: placed instances in no class: 1$$' $(CELL_CLASSES_DIR)/bad/cell_classes.log
