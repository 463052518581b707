.PHONY: cell-classes cell-classes-stage cell-classes-bad

CELL_CLASSES_DIR := build/cell_classes

# reads the layouts as they stand, so a missing one fails the count instead of starting a build
cell-classes:
	$(PNR) scripts/cell_classes.tcl

# the same count on an earlier stage of both levels, where placement's repair is judged before routing
CELL_CLASSES_STAGE ?= place
cell-classes-stage:
	SLICE_LAYOUT=build/aou_slice/$(CELL_CLASSES_STAGE).odb TOP_LAYOUT=build/aou/$(CELL_CLASSES_STAGE).odb \
	  OUT_DIR=$(CELL_CLASSES_DIR)/$(CELL_CLASSES_STAGE) $(PNR) scripts/cell_classes.tcl

# a routed slice with one instance of no known kind must fail, and name that instance; so must one with a
# placement repair cell whose input is cut
cell-classes-bad: tests/cases/cell_classes_unknown.sed tests/cases/cell_classes_rootless.sed
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	@test -f build/aou_slice/final.def || { echo "cell-classes-bad: no routed slice"; exit 1; }
	@sed -f tests/cases/cell_classes_unknown.sed build/aou_slice/final.def > $(CELL_CLASSES_DIR)/bad/aou_slice.def
	@if SLICE_LAYOUT=$(CELL_CLASSES_DIR)/bad/aou_slice.def OUT_DIR=$(CELL_CLASSES_DIR)/bad \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/bad/cell_classes.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a slice with an unknown instance"; exit 1; fi
	@grep '^unclassified aou_slice: spare_buffer (BUFx2_ASAP7_75t_R)$$' $(CELL_CLASSES_DIR)/bad/cell_classes.log
	@grep '^FAIL aou_slice: placed instances in no class: 1$$' $(CELL_CLASSES_DIR)/bad/cell_classes.log
	@sed -f tests/cases/cell_classes_rootless.sed build/aou_slice/final.def > $(CELL_CLASSES_DIR)/bad/aou_slice_rootless.def
	@if SLICE_LAYOUT=$(CELL_CLASSES_DIR)/bad/aou_slice_rootless.def OUT_DIR=$(CELL_CLASSES_DIR)/bad \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_DIR)/bad/cell_classes_rootless.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a repair cell with no root"; exit 1; fi
	@grep '^FAIL aou_slice: placement repair cell load_slew[0-9]* has no driven root behind its buffers$$' \
	  $(CELL_CLASSES_DIR)/bad/cell_classes_rootless.log
	@grep '^FAIL aou_slice: [0-9]* placement repair cells in no kind$$' $(CELL_CLASSES_DIR)/bad/cell_classes_rootless.log
