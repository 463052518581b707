# ECO 1: the patched rtl and testbench in a copy of the checkout, the patched top synthesized there with the
# released settings, and the ECO stage on the frozen top's routed database

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/aou_eco1.patch
ECO_TOP_DIR := build/aou_eco1
ECO_NETLIST := $(ECO_SRC)/build/synth/aou/aou.v
ECO_DESIGN := $(ECO_DIR)/aou.json

# the copy holds every file of the checkout but build/ and .git; its own build folder lies beside it, so
# that a new copy keeps what the copy built before
ECO_TREE := $(shell find . -path ./build -prune -o -path ./.git -prune -o -type f -print | LC_ALL=C sort)
$(eval $(call content_stamp,$(ECO_DIR)/src.sha256,$(ECO_TREE),))

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/src-build
	tar -cf - --exclude=./build --exclude=./.git . | tar -xf - -C $(ECO_SRC)
	ln -s ../src-build $(ECO_SRC)/build
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

# the design description for sign-off, with the copy's rtl, bench and reference model
$(ECO_DESIGN): $(ECO_SRC)/patched
	python3 -c 'import json, sys; \
	d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SRC)/designs/aou.json $(ECO_SRC) $@

.PHONY: eco-copy eco-synth
eco-copy: $(ECO_DESIGN)

# the copy's own make keeps its content stamps, so the netlist is rebuilt only when the patched rtl changes
eco-synth: $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) synth-aou THREADS=$(THREADS)

$(ECO_NETLIST): eco-synth

# the ECO stage on the frozen top's routed database, one session a step, each saving its database; every
# step reads the top's settings and modes
ECO_ENV = LEVEL=aou OUT=$(ECO_TOP_DIR) BLOCK_LEF=$(SLICE_LEF) BLOCK_LIB=$(SLICE_DIR)/aou_slice_slow.lib \
  CORNERS='slow fast' MODES='$(TOP_MODES)'
ECO_COMMON := $(FLOW_COMMON) flow/common/eco.tcl eco/eco.tcl flow/aou/settings.tcl

# $(call eco_step,STEP,SCRIPT,INPUTS,OUTPUT,ENVIRONMENT)
define eco_step
$(eval $(call content_stamp,$(ECO_TOP_DIR)/$(1).sha256,$(2) $(3) $(ECO_COMMON),$(PNR)))
$(ECO_TOP_DIR)/$(1).sha256: $(3)
$(4): $(ECO_TOP_DIR)/$(1).sha256
	$(ECO_ENV) $(5) $(PNR) $(2) > $(ECO_TOP_DIR)/$(1).log 2>&1 || { tail -30 $(ECO_TOP_DIR)/$(1).log; exit 1; }
endef

# the patched cone of each changed register, read from the patched top's netlist
$(eval $(call eco_step,cone,eco/cone.tcl,$(ECO_NETLIST) $(SLICE_LEF),$(ECO_TOP_DIR)/cone.tcl,ECO_NETLIST=$(ECO_NETLIST) CONE_OUT=$(ECO_TOP_DIR)/cone.tcl))

# logic, placement and global routing of the change in one session, which the incremental router needs
$(eval $(call eco_step,edit,eco/edit.tcl,$(ECO_TOP_DIR)/cone.tcl $(TOP_DIR)/final.def $(TOP_MODE_SDC_FILES),$(ECO_TOP_DIR)/eco_groute.def,\
  START_ODB=$(TOP_DIR)/final.odb START_SPEF=$(TOP_DIR)/final.spef CONE=$(ECO_TOP_DIR)/cone.tcl))
$(eval $(call eco_step,route,eco/route.tcl,$(ECO_TOP_DIR)/eco_groute.def,$(ECO_TOP_DIR)/eco_route.def,))
$(eval $(call eco_step,repair,eco/repair.tcl,$(ECO_TOP_DIR)/eco_route.def,$(ECO_TOP_DIR)/eco_repair.def,))
$(eval $(call eco_step,final,eco/finish.tcl,$(ECO_TOP_DIR)/eco_repair.def,$(ECO_TOP_DIR)/final.def,))

ECO_GDS := $(ECO_TOP_DIR)/final.gds
$(ECO_GDS): $(ECO_TOP_DIR)/final.def $(SLICE_GDS) scripts/merge_gds.py
	$(call merge_gds,aou,$<,$(LAYOUT_LEFS) $(SLICE_LEF),$(SLICE_GDS),$@)

.PHONY: layout-aou-eco1 signoff-aou-eco1
layout-aou-eco1: $(ECO_GDS) $(ECO_DESIGN)

# the ECO top is what the release hands over, so its whole sign-off is held to the release bars too
signoff-aou-eco1: signoff-aou layout-aou-eco1
	$(SIGNOFF) run signoff/aou_eco1.toml -j $(SIGNOFF_JOBS) --release

.PHONY: function-aou-eco1 bench-late-eco1

# the patched testbench, coverage and mutants, without the layout
function-aou-eco1: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/aou_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

# the late-resolution runs of the patched copy, by the copy's own bench script and list of misses
bench-late-eco1: $(ECO_SRC)/patched
	$(MAKE) -C $(ECO_SRC) bench-late
