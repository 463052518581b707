SLICE_DIR := build/aou_slice
TOP_DIR := build/aou

SLICE_SDC := constraints/aou_slice_func.sdc
SLICE_SDC_FILES := $(SLICE_SDC) constraints/aou_slice.sdc
TOP_SDC := constraints/aou_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/aou.sdc

SLICE_PLACED_DEF := $(SLICE_DIR)/place.def
SLICE_PLACED_NETLIST := $(SLICE_DIR)/place.v
TOP_PLACED_DEF := $(TOP_DIR)/place.def
SLICE_LEF := $(SLICE_DIR)/aou_slice.lef
SLICE_VIEWS := $(foreach corner,slow typical fast,$(SLICE_DIR)/aou_slice_$(corner).lib)
TOP_LEF := $(TOP_DIR)/aou.lef
TOP_VIEWS := $(foreach corner,slow typical fast,$(TOP_DIR)/aou_$(corner).lib)

SLICE_FINAL_DEF := $(SLICE_DIR)/final.def
SLICE_GDS := $(SLICE_DIR)/final.gds
TOP_FINAL_DEF := $(TOP_DIR)/final.def
TOP_GDS := $(TOP_DIR)/final.gds

FLOW_COMMON := flow/common/setup.tcl flow/common/checks.tcl $(PNR_HOOKS)

SLICE_ENV = LEVEL=aou_slice OUT=$(SLICE_DIR) NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC)
TOP_ENV = LEVEL=aou OUT=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
  BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib

# the stages from the clock tree on repair and report every mode at the slow and the fast corner
SLICE_MODES := func constraints/aou_slice_func.sdc shift constraints/aou_slice_shift.sdc mbist constraints/aou_slice_mbist.sdc
TOP_MODES := func constraints/aou_func.sdc shift constraints/aou_shift.sdc mbist constraints/aou_mbist.sdc
SLICE_MODE_SDC_FILES := $(filter %.sdc,$(SLICE_MODES)) constraints/aou_slice.sdc
TOP_MODE_SDC_FILES := $(filter %.sdc,$(TOP_MODES)) constraints/aou.sdc
SLICE_REPAIR_ENV = $(SLICE_ENV) CORNERS='slow fast' MODES='$(SLICE_MODES)'
TOP_REPAIR_ENV = $(TOP_ENV) CORNERS='slow fast' MODES='$(TOP_MODES)'

# gds: the platform's cells and any hardened block replace their abstracts; the macros ship no layout and stay empty
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,DESIGN,DEF,LEFS,BLOCK_GDS,OUTPUT)
merge_gds = klayout -zz -r scripts/merge_gds.py -rd design=$(1) -rd layout_def=$(2) -rd lefs='$(3)' \
  -rd cells='$(CELL_GDS)' -rd blocks='$(4)' -rd blank='fake.*' -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd output=$(5) > $(5:.gds=_gds.log) 2>&1 || { tail -20 $(5:.gds=_gds.log); exit 1; }

# $(call flow_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
# a stage reruns when the content of its script, settings or inputs changes
define flow_stage
$(eval $(call content_stamp,build/$(1)/$(2).sha256,$(3) $(4) $(FLOW_COMMON) flow/$(1)/settings.tcl,$(PNR)))
build/$(1)/$(2).sha256: $(4)
build/$(1)/$(2).def: build/$(1)/$(2).sha256
	$(5) $(PNR) $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

$(eval $(call flow_stage,aou_slice,floorplan,flow/aou_slice/floorplan.tcl,$(SLICE_NETLIST) $(SLICE_SDC_FILES) flow/common/tracks.tcl,$(SLICE_ENV)))
$(eval $(call flow_stage,aou_slice,scan,flow/common/scan_swap.tcl,$(SLICE_DIR)/floorplan.def,$(SLICE_ENV)))
$(eval $(call flow_stage,aou_slice,pdn,flow/aou_slice/pdn.tcl,$(SLICE_DIR)/scan.def,$(SLICE_ENV)))
$(eval $(call flow_stage,aou_slice,place,flow/aou_slice/place.tcl,$(SLICE_DIR)/pdn.def flow/common/scan_stitch.tcl flow/common/spare_cells.tcl,$(SLICE_ENV)))

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED_DEF)

# clock tree and the repairs after it see the slow and the fast corner together; the ECO stage on the
# routed database repairs on extracted parasitics and writes the released database (final)
$(eval $(call flow_stage,aou_slice,clock,flow/aou_slice/clock.tcl,$(SLICE_PLACED_DEF) $(SLICE_MODE_SDC_FILES) flow/common/clock.tcl flow/common/decaps.tcl,$(SLICE_REPAIR_ENV)))
$(eval $(call flow_stage,aou_slice,groute,flow/common/groute.tcl,$(SLICE_DIR)/clock.def,$(SLICE_REPAIR_ENV)))
$(eval $(call flow_stage,aou_slice,route,flow/common/route.tcl,$(SLICE_DIR)/groute.def,$(SLICE_REPAIR_ENV)))
$(eval $(call flow_stage,aou_slice,final,flow/aou_slice/eco.tcl,$(SLICE_DIR)/route.def flow/common/eco.tcl,$(SLICE_REPAIR_ENV)))

$(SLICE_GDS): $(SLICE_FINAL_DEF) scripts/merge_gds.py
	$(call merge_gds,aou_slice,$<,$(LAYOUT_LEFS),,$@)

# timing views are written from constraints without the driving cell, one corner a session
$(SLICE_DIR)/views/aou_slice_func.sdc: $(SLICE_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(SLICE_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(eval $(call content_stamp,$(SLICE_DIR)/abstract.sha256,flow/common/abstract.tcl $(SLICE_FINAL_DEF) $(SLICE_DIR)/views/aou_slice_func.sdc $(FLOW_COMMON),$(PNR)))
$(SLICE_DIR)/abstract.sha256: $(SLICE_FINAL_DEF) $(SLICE_DIR)/views/aou_slice_func.sdc

$(SLICE_DIR)/aou_slice_%.lib: $(SLICE_DIR)/abstract.sha256
	$(SLICE_ENV) CORNER=$* VIEW_SDC=$(SLICE_DIR)/views/aou_slice_func.sdc \
	  $(PNR) flow/common/abstract.tcl > $(SLICE_DIR)/abstract_$*.log 2>&1 || { tail -30 $(SLICE_DIR)/abstract_$*.log; exit 1; }

$(SLICE_LEF): $(SLICE_DIR)/aou_slice_slow.lib

$(eval $(call flow_stage,aou,floorplan,flow/aou/floorplan.tcl,$(TOP_NETLIST) $(TOP_SDC_FILES) $(SLICE_LEF) $(SLICE_VIEWS) flow/common/tracks.tcl,$(TOP_ENV)))
$(eval $(call flow_stage,aou,scan,flow/common/scan_swap.tcl,$(TOP_DIR)/floorplan.def,$(TOP_ENV)))
$(eval $(call flow_stage,aou,pdn,flow/aou/pdn.tcl,$(TOP_DIR)/scan.def,$(TOP_ENV)))
$(eval $(call flow_stage,aou,place,flow/aou/place.tcl,$(TOP_DIR)/pdn.def flow/common/scan_stitch.tcl flow/common/spare_cells.tcl,$(TOP_ENV)))
$(eval $(call flow_stage,aou,clock,flow/aou/clock.tcl,$(TOP_PLACED_DEF) $(TOP_MODE_SDC_FILES) flow/common/clock.tcl flow/common/decaps.tcl,$(TOP_REPAIR_ENV)))
$(eval $(call flow_stage,aou,groute,flow/common/groute.tcl,$(TOP_DIR)/clock.def,$(TOP_REPAIR_ENV)))
$(eval $(call flow_stage,aou,route,flow/common/route.tcl,$(TOP_DIR)/groute.def,$(TOP_REPAIR_ENV)))
$(eval $(call flow_stage,aou,final,flow/aou/eco.tcl,$(TOP_DIR)/route.def flow/common/eco.tcl,$(TOP_REPAIR_ENV)))

$(TOP_GDS): $(TOP_FINAL_DEF) $(SLICE_GDS) scripts/merge_gds.py
	$(call merge_gds,aou,$<,$(LAYOUT_LEFS) $(SLICE_LEF),$(SLICE_GDS),$@)

# the unit's own views for the chip, written as the slice's are
$(TOP_DIR)/views/aou_func.sdc: $(TOP_SDC_FILES)
	@mkdir -p $(@D)
	for file in $(TOP_SDC_FILES); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(eval $(call content_stamp,$(TOP_DIR)/abstract.sha256,flow/common/abstract.tcl $(TOP_FINAL_DEF) $(TOP_DIR)/views/aou_func.sdc $(SLICE_VIEWS) $(FLOW_COMMON),$(PNR)))
$(TOP_DIR)/abstract.sha256: $(TOP_FINAL_DEF) $(TOP_DIR)/views/aou_func.sdc

$(TOP_DIR)/aou_%.lib: $(TOP_DIR)/abstract.sha256
	$(TOP_ENV) CORNER=$* VIEW_SDC=$(TOP_DIR)/views/aou_func.sdc \
	  $(PNR) flow/common/abstract.tcl > $(TOP_DIR)/abstract_$*.log 2>&1 || { tail -30 $(TOP_DIR)/abstract_$*.log; exit 1; }

$(TOP_LEF): $(TOP_DIR)/aou_slow.lib

.PHONY: flow-aou_slice flow-aou abstract-aou_slice abstract-aou layout-aou_slice layout-aou handoff \
  check-floorplan check-floorplan-aou_slice check-floorplan-aou check-floorplan-bad images

flow-aou_slice: $(SLICE_PLACED_DEF)
abstract-aou_slice: $(SLICE_LEF) $(SLICE_VIEWS)
flow-aou: $(TOP_PLACED_DEF)

layout-aou_slice: $(SLICE_GDS) $(SLICE_LEF) $(SLICE_VIEWS)
layout-aou: $(TOP_GDS)
abstract-aou: $(TOP_LEF) $(TOP_VIEWS)

# the views that chip integration takes, gathered by level: the released database beside its DEF, GDS,
# netlist, parasitics, abstract and timing views, constraints written from the final layout beside their
# sources, and the generated pin order, scan, MBIST and budget descriptions; the unit's abstract is the one
# with the notch cut out of its outline
HANDOFF_DIR := build/handoff
HANDOFF_VIEWS := pin-order scan-description mbist-description port-budgets unit-views handoff-constraints spare-lists

handoff: layout-aou_slice layout-aou abstract-aou $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)
	for level in aou_slice aou; do \
	  mkdir -p $(HANDOFF_DIR)/$$level/constraints/source; \
	  for kind in odb def gds v spef; do cp build/$$level/final.$$kind $(HANDOFF_DIR)/$$level/$$level.$$kind; done; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_*.lib $(HANDOFF_DIR)/$$level/; \
	  for mode in $(CONSTRAINT_MODES); do cp constraints/$${level}_$$mode.sdc $(HANDOFF_DIR)/$$level/constraints/source/; done; \
	  cp constraints/$$level.sdc $(HANDOFF_DIR)/$$level/constraints/source/; \
	  cp -r build/views/$$level/. $(HANDOFF_DIR)/$$level/; \
	done
	ls -R $(HANDOFF_DIR)

# floorplan and scan targets on the placed layouts
check-floorplan: check-floorplan-aou_slice

check-floorplan-aou_slice: $(SLICE_PLACED_DEF)
	LEVEL=aou_slice DEF=$(SLICE_PLACED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-aou: $(TOP_PLACED_DEF)
	LEVEL=aou DEF=$(TOP_PLACED_DEF) BLOCK_LEF=$(SLICE_LEF) openroad -no_splash -exit scripts/check_floorplan.tcl

# the check must fail on a slice that breaks most of its rules, on a spare list that puts a chained flop among
# the spares and leaves a spare flop out, and on chains that fork or stop short of their port
check-floorplan-bad: $(SLICE_PLACED_DEF) tests/cases/floorplan_bad_slice.def tests/cases/floorplan_spare_list.sed \
  tests/cases/floorplan_broken_chains.sed
	@mkdir -p build/check_floorplan
	@if LEVEL=aou_slice DEF=tests/cases/floorplan_bad_slice.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > build/check_floorplan/bad_slice.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed tests/cases/floorplan_bad_slice.def"; exit 1; fi
	@grep '^FAIL scan: 2 flops outside the reset synchronizers are not scan flops$$' build/check_floorplan/bad_slice.log
	@sed -f tests/cases/floorplan_spare_list.sed $(SLICE_DIR)/spare_cells.txt > build/check_floorplan/spare_cells.txt
	@if LEVEL=aou_slice DEF=$(SLICE_PLACED_DEF) SPARES=build/check_floorplan/spare_cells.txt openroad -no_splash -exit \
	  scripts/check_floorplan.tcl > build/check_floorplan/bad_spares.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a chained flop listed as a spare and a spare flop left off the list"; exit 1; fi
	@grep -F 'FAIL scan: 1 listed spare flops are on a chain, for example u_egress.llc_req_data\[123\]$$_DFFE_PP_' \
	  build/check_floorplan/bad_spares.log
	@grep '^FAIL scan: 1 scan flops are on no chain and not listed as spares, for example spare_[0-9]*_flop$$' \
	  build/check_floorplan/bad_spares.log
	@sed -f tests/cases/floorplan_broken_chains.sed $(SLICE_PLACED_DEF) > build/check_floorplan/broken_chains.def
	@if LEVEL=aou_slice DEF=build/check_floorplan/broken_chains.def SPARES=$(SLICE_DIR)/spare_cells.txt openroad -no_splash \
	  -exit scripts/check_floorplan.tcl > build/check_floorplan/bad_chains.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a forked chain and a chain cut from its port"; exit 1; fi
	@grep '^FAIL scan: chain 0 forks into 2 scan inputs after 0 flops$$' build/check_floorplan/bad_chains.log
	@grep '^FAIL scan: chain 1 ends after [0-9]* flops without reaching scan_out\[1\]$$' build/check_floorplan/bad_chains.log

# small pictures of the placed and routed levels for the documents
images: doc/aou_slice_placed.png doc/aou_placed.png doc/aou_slice_routed.png doc/aou_routed.png

doc/aou_slice_routed.png: $(SLICE_FINAL_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit scripts/layout_image.tcl

doc/aou_routed.png: $(TOP_FINAL_DEF) $(SLICE_LEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ BLOCK_LEF=$(SLICE_LEF) openroad -no_splash -exit scripts/layout_image.tcl

doc/aou_slice_placed.png: $(SLICE_PLACED_DEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -exit scripts/layout_image.tcl

doc/aou_placed.png: $(TOP_PLACED_DEF) $(SLICE_LEF)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ BLOCK_LEF=$(SLICE_LEF) openroad -no_splash -exit scripts/layout_image.tcl
