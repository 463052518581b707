.PHONY: cell-classes cell-classes-stage cell-classes-bad

CELL_CLASSES_DIR := build/cell_classes

# reads the layouts as they stand, so a missing one fails the count instead of starting a build
cell-classes:
	$(PNR) scripts/cell_classes.tcl

# the same count on an earlier stage of both levels, where placement's repair is judged before routing
CELL_CLASSES_STAGE ?= place
cell-classes-stage:
	SLICE_LAYOUT=$(SLICE_DIR)/$(CELL_CLASSES_STAGE).odb TOP_LAYOUT=$(TOP_DIR)/$(CELL_CLASSES_STAGE).odb \
	  OUT_DIR=$(CELL_CLASSES_DIR)/$(CELL_CLASSES_STAGE) $(PNR) scripts/cell_classes.tcl

# a routed slice with one instance of no known kind must fail, and name that instance; so must one with a
# placement repair cell whose input is cut, a spare list that disagrees with the layout, and a missing list
CELL_CLASSES_BAD := $(CELL_CLASSES_DIR)/bad
cell-classes-bad: tests/cases/cell_classes_unknown.sed tests/cases/cell_classes_rootless.sed \
  tests/cases/cell_classes_spare_list.sed
	@mkdir -p $(CELL_CLASSES_BAD)
	@test -f $(SLICE_DIR)/final.def || { echo "cell-classes-bad: no routed slice"; exit 1; }
	@sed -f tests/cases/cell_classes_unknown.sed $(SLICE_DIR)/final.def > $(CELL_CLASSES_BAD)/aou_slice.def
	@if SLICE_LAYOUT=$(CELL_CLASSES_BAD)/aou_slice.def OUT_DIR=$(CELL_CLASSES_BAD) \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_BAD)/cell_classes.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a slice with an unknown instance"; exit 1; fi
	@grep '^unclassified aou_slice: spare_buffer (BUFx2_ASAP7_75t_R)$$' $(CELL_CLASSES_BAD)/cell_classes.log
	@grep '^FAIL aou_slice: placed instances in no class: 1$$' $(CELL_CLASSES_BAD)/cell_classes.log
	@sed -f tests/cases/cell_classes_rootless.sed $(SLICE_DIR)/final.def > $(CELL_CLASSES_BAD)/aou_slice_rootless.def
	@if SLICE_LAYOUT=$(CELL_CLASSES_BAD)/aou_slice_rootless.def OUT_DIR=$(CELL_CLASSES_BAD) \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_BAD)/cell_classes_rootless.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a repair cell with no root"; exit 1; fi
	@grep '^FAIL aou_slice: placement repair cell load_slew[0-9]* has no driven root behind its buffers$$' \
	  $(CELL_CLASSES_BAD)/cell_classes_rootless.log
	@grep '^FAIL aou_slice: [0-9]* placement repair cells in no kind$$' $(CELL_CLASSES_BAD)/cell_classes_rootless.log
	@sed -f tests/cases/cell_classes_spare_list.sed $(SLICE_DIR)/spare_cells.txt > $(CELL_CLASSES_BAD)/spare_cells.txt
	@if SLICE_LAYOUT=$(SLICE_DIR)/final.odb SLICE_SPARES=$(CELL_CLASSES_BAD)/spare_cells.txt \
	  TOP_SPARES=$(CELL_CLASSES_BAD)/no_spare_list.txt OUT_DIR=$(CELL_CLASSES_BAD) \
	  $(PNR) scripts/cell_classes.tcl > $(CELL_CLASSES_BAD)/cell_classes_spares.log 2>&1; then \
	  echo "cell-classes-bad: the count passed a spare list that disagrees with the layout"; exit 1; fi
	@grep '^FAIL aou_slice: spare spare_[0-9]*_nand_[0-9]* is a NAND2x1_ASAP7_75t_R, the list gives NOR2x1_ASAP7_75t_R$$' \
	  $(CELL_CLASSES_BAD)/cell_classes_spares.log
	@grep '^FAIL aou_slice: 1 listed spare cells are not placed, for example spare_99_inv_0$$' $(CELL_CLASSES_BAD)/cell_classes_spares.log
	@grep '^FAIL $(CELL_CLASSES_BAD)/spare_cells.txt line [0-9]*: unparsed: spare_99_inv_1 ' $(CELL_CLASSES_BAD)/cell_classes_spares.log
	@grep '^FAIL $(CELL_CLASSES_BAD)/no_spare_list.txt: no such file$$' $(CELL_CLASSES_BAD)/cell_classes_spares.log
