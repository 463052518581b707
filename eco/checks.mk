ECO_CHECKS_DIR := build/eco1/checks
ECO_VIEW_DIR := build/eco1/top
ECO_HANDOFF_WORK := build/handoff-eco1-work
ECO_VIEWS_DIR := $(ECO_HANDOFF_WORK)/views
ECO_SIGNOFF_DIR := build/signoff/aou-eco1
ECO_HANDOFF_DIR := build/handoff-eco1/aou

.PHONY: eco1-top eco1-checks eco1-flat-timing eco1-clock-levels eco1-clock-slew eco1-scan-sim eco1-cell-share \
  eco1-cell-classes eco1-ir-levels eco1-copy-checks eco1-views handoff-eco1 handoff-eco1-constraints-check

# The frozen top's rules run on the ECO top in a sub-make with TOP_DIR at a folder of links to the ECO's final
# views, so that what they write beside the database lands there and no rule of the ECO stage is reached.
# The frozen levels are read as they stand: the sub-make takes their stages as old and rebuilds none of them.
eco1-top:
	@mkdir -p $(ECO_VIEW_DIR)
	@for kind in odb def v spef; do \
	  test -s $(ECO_TOP_DIR)/final.$$kind || { echo "$(ECO_TOP_DIR)/final.$$kind is missing, make layout-aou-eco1 builds it"; exit 1; }; \
	  ln -sfn $$(realpath --relative-to=$(ECO_VIEW_DIR) $(ECO_TOP_DIR))/final.$$kind $(ECO_VIEW_DIR)/final.$$kind; \
	done

eco_frozen = $(addprefix -o ,$(SLICE_DIR)/place.def $(SLICE_FINAL_DEF) $(SLICE_DIR)/abstract.sha256 \
  $(TOP_DIR)/place.def $(TOP_FINAL_DEF))
eco_make = $(MAKE) --no-print-directory $(eco_frozen) TOP_DIR=$(ECO_VIEW_DIR)
eco_views_make = $(eco_make) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_WORK=$(ECO_HANDOFF_WORK)/views_work \
  CONSTRAINT_LEVELS=aou constraint_signoff_aou=$(ECO_SIGNOFF_DIR)

# $(call eco_logged,COMMAND,LOG)
eco_logged = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# own checks on the ECO top, one at a time, as each sub-make runs its sessions with THREADS
.NOTPARALLEL: eco1-checks
eco1-checks: eco1-flat-timing eco1-clock-levels eco1-clock-slew eco1-scan-sim eco1-cell-share eco1-cell-classes \
  eco1-ir-levels

eco1-flat-timing: eco1-top
	+$(eco_make) FLAT_DIR=$(ECO_CHECKS_DIR)/flat flat-timing

eco1-clock-levels: eco1-top
	+$(eco_make) FLAT_DIR=$(ECO_CHECKS_DIR)/flat clock-levels

# the slice is untouched and its trees are judged by the frozen run
eco1-clock-slew: eco1-top
	+$(eco_make) CLOCK_SLEW_DIR=$(ECO_CHECKS_DIR)/clock_slew CLOCK_SLEW_LEVELS=aou clock-slew

eco1-scan-sim: eco1-top
	+$(eco_views_make) SCAN_DIR=$(ECO_CHECKS_DIR)/scan_sim SCAN_TOP_NETLIST=$(ECO_VIEW_DIR)/final.v \
	  SCAN_TOP_DESCRIPTION=$(ECO_VIEWS_DIR)/aou/aou_scan.json scan-sim-aou

eco1-cell-share: eco1-top
	@+$(call eco_logged,TOP_LAYOUT=$(ECO_TOP_DIR)/final.odb $(MAKE) --no-print-directory cell-share,$(ECO_CHECKS_DIR)/cell_share.log)

# the cells that the ECO brings in are named after the patched netlist's
eco1-cell-classes: eco1-top
	@+$(call eco_logged,TOP_LAYOUT=$(ECO_TOP_DIR)/final.odb TOP_ECO_NETLIST=$(ECO_NETLIST) \
	  OUT_DIR=$(ECO_CHECKS_DIR)/cell_classes $(MAKE) --no-print-directory cell-classes,$(ECO_CHECKS_DIR)/cell_classes.log)

# the top's drop comes from the ECO's own sign-off run, which must have read the ECO's layout as it stands
eco1-ir-levels:
	@test -f $(ECO_SIGNOFF_DIR)/ir/VDD.voltage.csv || \
	  { echo "eco1 ir levels: no drop report in $(ECO_SIGNOFF_DIR)/ir, make signoff-aou-eco1 writes it"; exit 1; }
	@python3 -c 'import hashlib, json, sys; \
	  signed = json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]); \
	  current = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	  sys.exit(None if signed == current else f"eco1 ir levels: {sys.argv[1]} was not run on {sys.argv[2]} as it stands")' \
	  $(ECO_SIGNOFF_DIR)/report.json $(ECO_TOP_DIR)/final.def
	@+$(call eco_logged,TOP_IR=$(ECO_SIGNOFF_DIR)/ir $(MAKE) --no-print-directory ir-levels,$(ECO_CHECKS_DIR)/ir_levels.log)

# the reset and late-resolution runs of the ECO use the copy's rtl, bench script and tb/pending, and write to
# the copy's own build folder
ECO_COPY_CHECKS := reset-sim reset-sim-netlist bench-late

eco1-copy-checks: $(ECO_SRC)/patched
	+$(MAKE) -C $(ECO_SRC) $(ECO_COPY_CHECKS)

# hand-off views of the ECO top, written by the frozen top's rules: abstract and timing views one corner a
# session, pin order, scan description, and constraints written from the final layout per mode
eco1-views: eco1-top
	+$(eco_views_make) abstract-aou $(ECO_VIEWS_DIR)/aou/aou_pins.txt $(ECO_VIEWS_DIR)/aou/aou_scan.txt \
	  handoff-constraints

# the frozen hand-off empties build/handoff first, so the ECO top's views go to a folder beside it
handoff-eco1: layout-aou-eco1 eco1-views
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)/constraints/source
	for kind in odb def gds v spef; do cp $(ECO_TOP_DIR)/final.$$kind $(ECO_HANDOFF_DIR)/aou.$$kind; done
	cp $(ECO_VIEW_DIR)/aou.lef $(ECO_VIEW_DIR)/aou_*.lib $(ECO_HANDOFF_DIR)/
	cp $(foreach mode,$(CONSTRAINT_MODES),constraints/aou_$(mode).sdc) constraints/aou.sdc $(ECO_HANDOFF_DIR)/constraints/source/
	cp -r $(ECO_VIEWS_DIR)/aou/. $(ECO_HANDOFF_DIR)/
	ls -R $(ECO_HANDOFF_DIR)

# standalone read of the written files against the ECO's own sign-off run
handoff-eco1-constraints-check: eco1-top
	+$(eco_views_make) handoff-constraints-check
