.PHONY: pin-order scan-description pin-order-bad scan-description-bad spare-lists spare-lists-bad

VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
VIEWS_LEFS := $(foreach vt,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(VIEWS_LEF_DIR)/$(macro).lef)
VIEWS_SLICE_LEF := build/aou_slice/aou_slice.lef

PIN_ORDER := python3 scripts/handoff/pin_order.py
PIN_ORDER_INPUTS := scripts/handoff/pin_order.py scripts/handoff/lef.py
SCAN_DESCRIBE := python3 scripts/handoff/scan_description.py
SCAN_DESCRIBE_INPUTS := scripts/handoff/scan_description.py scripts/handoff/lef.py scripts/handoff/spares.py
SPARE_LIST := python3 scripts/handoff/spare_cells.py
SPARE_LIST_INPUTS := scripts/handoff/spare_cells.py scripts/handoff/lef.py scripts/handoff/spares.py
VIEWS_CELL_LEFS := $(foreach vt,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

build/aou_slice/final.v: build/aou_slice/final.def
build/aou/final.v: build/aou/final.def
build/aou_slice/spare_cells.txt: build/aou_slice/place.def
build/aou/spare_cells.txt: build/aou/place.def

# pin order
pin-order: $(VIEWS_DIR)/aou_slice/aou_slice_pins.txt $(VIEWS_DIR)/aou/aou_pins.txt

# the slice's file also lists its four copies as the top places them, so it waits for the top
$(VIEWS_DIR)/aou_slice/aou_slice_pins.txt: $(PIN_ORDER_INPUTS) build/aou_slice/final.def $(VIEWS_SLICE_LEF) \
  build/aou/final.def
	$(PIN_ORDER) --def build/aou_slice/final.def --lef $(VIEWS_SLICE_LEF) --parent-def build/aou/final.def --out $@

$(VIEWS_DIR)/aou/aou_pins.txt: $(PIN_ORDER_INPUTS) $(TOP_DIR)/final.def
	$(PIN_ORDER) --def $(TOP_DIR)/final.def --out $@

# scan description
scan-description: $(VIEWS_DIR)/aou_slice/aou_slice_scan.txt $(VIEWS_DIR)/aou/aou_scan.txt

$(VIEWS_DIR)/aou_slice/aou_slice_scan.txt $(VIEWS_DIR)/aou_slice/aou_slice_scan.json &: $(SCAN_DESCRIBE_INPUTS) \
  build/aou_slice/final.v build/aou_slice/place.def build/aou_slice/spare_cells.txt flow/aou_slice/settings.tcl
	$(SCAN_DESCRIBE) --netlist build/aou_slice/final.v --lef $(VIEWS_LEFS) --settings flow/aou_slice/settings.tcl \
	  --stitch-log build/aou_slice/place.log --spares build/aou_slice/spare_cells.txt \
	  --out $(VIEWS_DIR)/aou_slice/aou_slice_scan

$(VIEWS_DIR)/aou/aou_scan.txt $(VIEWS_DIR)/aou/aou_scan.json &: $(SCAN_DESCRIBE_INPUTS) \
  $(TOP_DIR)/final.v build/aou/place.def build/aou/spare_cells.txt flow/aou/settings.tcl $(VIEWS_SLICE_LEF) \
  $(VIEWS_DIR)/aou_slice/aou_slice_scan.json
	$(SCAN_DESCRIBE) --netlist $(TOP_DIR)/final.v --lef $(VIEWS_LEFS) $(VIEWS_SLICE_LEF) \
	  --block-description $(VIEWS_DIR)/aou_slice/aou_slice_scan.json --settings flow/aou/settings.tcl \
	  --stitch-log build/aou/place.log --spares build/aou/spare_cells.txt --out $(VIEWS_DIR)/aou/aou_scan

# spare cells: the slice's in the master's coordinates, the top's own and every slice copy's in the top's
spare-lists: $(VIEWS_DIR)/aou_slice/aou_slice_spare_cells.txt $(VIEWS_DIR)/aou/aou_spare_cells.txt

$(VIEWS_DIR)/aou_slice/aou_slice_spare_cells.txt: $(SPARE_LIST_INPUTS) build/aou_slice/final.def build/aou_slice/spare_cells.txt
	$(SPARE_LIST) --def build/aou_slice/final.def --spares build/aou_slice/spare_cells.txt --lef $(VIEWS_CELL_LEFS) --out $@

$(VIEWS_DIR)/aou/aou_spare_cells.txt: $(SPARE_LIST_INPUTS) $(TOP_DIR)/final.def build/aou/spare_cells.txt \
  build/aou_slice/final.def build/aou_slice/spare_cells.txt $(VIEWS_SLICE_LEF) flow/aou/settings.tcl
	$(SPARE_LIST) --def $(TOP_DIR)/final.def --spares build/aou/spare_cells.txt --lef $(VIEWS_CELL_LEFS) \
	  --block-def build/aou_slice/final.def --block-spares build/aou_slice/spare_cells.txt --block-lef $(VIEWS_SLICE_LEF) \
	  --settings flow/aou/settings.tcl --out $@

# a routed slice whose spare flop stands away from its listed place must stop the generator
spare-lists-bad: $(SPARE_LIST_INPUTS) build/aou_slice/final.def build/aou_slice/spare_cells.txt tests/cases/spare_list_moved.sed
	@mkdir -p $(VIEWS_WORK)/bad/spare_list_moved
	@sed -f tests/cases/spare_list_moved.sed build/aou_slice/final.def > $(VIEWS_WORK)/bad/spare_list_moved/final.def
	@! cmp -s build/aou_slice/final.def $(VIEWS_WORK)/bad/spare_list_moved/final.def \
	  || { echo "spare_list_moved.sed changes nothing in build/aou_slice/final.def"; exit 1; }
	@if $(SPARE_LIST) --def $(VIEWS_WORK)/bad/spare_list_moved/final.def --spares build/aou_slice/spare_cells.txt \
	  --lef $(VIEWS_CELL_LEFS) --out $(VIEWS_WORK)/bad/spare_list_moved/aou_slice_spare_cells.txt \
	  2> $(VIEWS_WORK)/bad/spare_list_moved/error.log; then \
	  echo "spare-lists-bad: the generator accepted a spare away from its listed place"; exit 1; fi
	@cat $(VIEWS_WORK)/bad/spare_list_moved/error.log
	@grep -q "$$(sed -n 's/^# error: //p' tests/cases/spare_list_moved.sed)" $(VIEWS_WORK)/bad/spare_list_moved/error.log

# Each case is a sed script on a copy of the routed slice's layout, abstract, netlist, stitch log or spare
# list, and must stop its generator with the error that its comments give.
PIN_ORDER_CASES := $(sort $(wildcard tests/cases/pin_order_*.sed))
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.sed))

pin-order-bad: $(PIN_ORDER_INPUTS) build/aou_slice/final.def $(VIEWS_SLICE_LEF) $(PIN_ORDER_CASES)
	@test -n "$(PIN_ORDER_CASES)" || { echo "pin order: no cases in tests/cases"; exit 1; }
	@for case in $(PIN_ORDER_CASES); do \
	  name=$$(basename $$case .sed); \
	  dir=$(VIEWS_WORK)/bad/$$name; \
	  mkdir -p $$dir; \
	  error=$$(sed -n 's/^# error: //p' $$case); \
	  test -n "$$error" || { echo "$$case gives no error"; exit 1; }; \
	  layout=build/aou_slice/final.def; abstract=$(VIEWS_SLICE_LEF); \
	  if grep -q '^# edits: abstract' $$case; then original=$$abstract; abstract=$$dir/aou_slice.lef; copy=$$abstract; \
	  else original=$$layout; layout=$$dir/final.def; copy=$$layout; fi; \
	  sed -f $$case $$original > $$copy || exit 1; \
	  if cmp -s $$original $$copy; then echo "$$case changes nothing in $$original"; exit 1; fi; \
	  if $(PIN_ORDER) --def $$layout --lef $$abstract --out $$dir/aou_slice_pins.txt 2> $$dir/error.log; then \
	    echo "$$case: the pin order accepted the edited $$original"; exit 1; \
	  fi; \
	  cat $$dir/error.log; \
	  grep -qF "$$error" $$dir/error.log || { echo "$$case: the pin order did not report '$$error'"; exit 1; }; \
	  echo "pin order: $$name stops the generator as expected"; \
	done

scan-description-bad: $(SCAN_DESCRIBE_INPUTS) tests/scan/scan_setup.py build/aou_slice/final.v \
  build/aou_slice/spare_cells.txt $(VIEWS_DIR)/aou_slice/aou_slice_scan.json $(SCAN_CASES)
	@count=0; \
	for case in $(SCAN_CASES); do \
	  error=$$(sed -n 's/^# description error: //p' $$case); \
	  test -n "$$error" || continue; \
	  count=$$((count + 1)); \
	  name=$$(basename $$case .sed); \
	  dir=$(VIEWS_WORK)/bad/$$name; \
	  mkdir -p $$dir; \
	  netlist=build/aou_slice/final.v; log=build/aou_slice/place.log; spares=build/aou_slice/spare_cells.txt; \
	  if grep -q '^# edits: stitch log' $$case; then original=$$log; log=$$dir/place.log; copy=$$log; \
	  elif grep -q '^# edits: spare list' $$case; then original=$$spares; spares=$$dir/spare_cells.txt; copy=$$spares; \
	  else original=$$netlist; netlist=$$dir/aou_slice.v; copy=$$netlist; fi; \
	  python3 tests/scan/scan_setup.py --description $(VIEWS_DIR)/aou_slice/aou_slice_scan.json \
	    --resolve-case $$case > $$dir/case.sed || exit 1; \
	  sed -f $$dir/case.sed $$original > $$copy || exit 1; \
	  if cmp -s $$original $$copy; then echo "$$case changes nothing in $$original"; exit 1; fi; \
	  if $(SCAN_DESCRIBE) --netlist $$netlist --lef $(VIEWS_LEFS) --settings flow/aou_slice/settings.tcl \
	    --stitch-log $$log --spares $$spares --out $$dir/aou_slice_scan 2> $$dir/error.log; then \
	    echo "$$case: the scan description accepted the edited $$original"; exit 1; \
	  fi; \
	  cat $$dir/error.log; \
	  grep -qF "$$error" $$dir/error.log || { echo "$$case: the scan description did not report '$$error'"; exit 1; }; \
	  echo "scan description: $$name stops the generator as expected"; \
	done; \
	test $$count -gt 0 || { echo "scan description: no cases in tests/cases"; exit 1; }
