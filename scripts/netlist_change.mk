.PHONY: netlist-change netlist-change-bad

NETLIST_CHANGE_DIR := build/netlist_change
NETLIST_CHANGE_REFERENCE := $(NETLIST_CHANGE_DIR)/reference

# both reference netlists are synthesized from the rtl of release 1.2
NETLIST_CHANGE_RELEASE := 35333f3b826873d6828601b6ae97cdeb67bdd0cf

NETLIST_CHANGE_LIBERTY := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
netlist_compare = python3 scripts/netlist_change.py $(1) $(2) --top $(3) \
  $(foreach file,$(NETLIST_CHANGE_LIBERTY),--liberty $(file)) $(4)

# reference synthesis of each level
$(eval $(call content_stamp,$(NETLIST_CHANGE_REFERENCE)/aou_slice/inputs.sha256,\
  constraints/aou_slice.sdc constraints/aou_slice_func.sdc $(SYNTH_SCRIPT),\
  $(NETLIST_CHANGE_RELEASE) $(SLICE_RTL) $(SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(NETLIST_CHANGE_REFERENCE)/aou/inputs.sha256,\
  constraints/aou.sdc constraints/aou_func.sdc $(SYNTH_SCRIPT),\
  $(NETLIST_CHANGE_RELEASE) $(TOP_RTL) $(SYNTH_SETTINGS)))

define netlist_change_sources
	@rm -rf $(@D)/rtl $(@D)/files.f
	@for file in $(1); do \
	  mkdir -p $(@D)/$$(dirname $$file); \
	  git show $(NETLIST_CHANGE_RELEASE):$$file > $(@D)/$$file || exit 1; \
	done
	@printf '$(@D)/%s\n' $(1) > $(@D)/files.f
endef

$(NETLIST_CHANGE_REFERENCE)/aou_slice/aou_slice.v: $(NETLIST_CHANGE_REFERENCE)/aou_slice/inputs.sha256
	@echo "synthesis of the release 1.2 aou_slice, log in $(@D)/synth.log"
	$(call netlist_change_sources,$(SLICE_RTL))
	@$(call synthesize,aou_slice,$(@D)/files.f,constraints/aou_slice_func.sdc,$(@D))

$(NETLIST_CHANGE_REFERENCE)/aou/aou.v: $(NETLIST_CHANGE_REFERENCE)/aou/inputs.sha256
	@echo "synthesis of the release 1.2 aou, log in $(@D)/synth.log"
	$(call netlist_change_sources,$(TOP_RTL))
	@$(call synthesize,aou,$(@D)/files.f,constraints/aou_func.sdc,$(@D),aou_slice)

# comparisons
# a summary is kept only when its comparison passes, so that a failure runs again
$(NETLIST_CHANGE_DIR)/aou_slice.txt: $(NETLIST_CHANGE_REFERENCE)/aou_slice/aou_slice.v $(SLICE_NETLIST) \
  scripts/netlist_change.py $(NETLIST_CHANGE_LIBERTY)
	@rm -f $@
	@if cmp -s $(word 1,$^) $(word 2,$^); then echo "byte comparison: equal"; \
	  else echo "byte comparison: the files differ"; fi > $(@:.txt=.log)
	@$(call netlist_compare,$(word 1,$^),$(word 2,$^),aou_slice,--listing $(@:.txt=_listing.txt)) \
	  >> $(@:.txt=.log) || { cat $(@:.txt=.log); echo "netlist-change: aou_slice changed, see $(@:.txt=_listing.txt)"; exit 1; }
	@mv $(@:.txt=.log) $@

$(NETLIST_CHANGE_DIR)/aou.txt: $(NETLIST_CHANGE_REFERENCE)/aou/aou.v $(TOP_NETLIST) \
  scripts/netlist_change.py $(NETLIST_CHANGE_LIBERTY)
	@rm -f $@
	@$(call netlist_compare,$(word 1,$^),$(word 2,$^),aou,--block aou_slice --inside u_ahb_regs \
	  --listing $(@:.txt=_listing.txt)) > $(@:.txt=.log) \
	  || { cat $(@:.txt=.log); echo "netlist-change: aou changed outside u_ahb_regs, see $(@:.txt=_listing.txt)"; exit 1; }
	@mv $(@:.txt=.log) $@

netlist-change: $(NETLIST_CHANGE_DIR)/aou_slice.txt $(NETLIST_CHANGE_DIR)/aou.txt
	@for report in $^; do echo "$$report:"; grep -e '^byte comparison' -e '^verdict' $$report; done

# the new top against a copy with every anonymous name changed and one gate outside u_ahb_regs edited must
# fail on exactly that gate and the one register behind it
NETLIST_CHANGE_BAD_CASE := tests/cases/netlist_change_llc_gate.sed
NETLIST_CHANGE_BAD_REGISTER := g_llc[2].u_port.slice_ret_valid$$_SDFF_PP0_

netlist-change-bad: $(TOP_NETLIST) $(NETLIST_CHANGE_BAD_CASE) scripts/netlist_change.py
	@mkdir -p $(NETLIST_CHANGE_DIR)/bad
	@sed -f $(NETLIST_CHANGE_BAD_CASE) $< > $(NETLIST_CHANGE_DIR)/bad/aou.v
	@$(call netlist_compare,$<,$(NETLIST_CHANGE_DIR)/bad/aou.v,aou,--block aou_slice --inside u_ahb_regs \
	  --listing $(NETLIST_CHANGE_DIR)/bad/aou_listing.txt) > $(NETLIST_CHANGE_DIR)/bad/aou.txt; \
	  status=$$?; if [ $$status -ne 1 ]; then \
	  echo "netlist-change-bad: the comparison ended with status $$status, not with a failure"; exit 1; fi
	@grep -Fx 'FAIL register $(NETLIST_CHANGE_BAD_REGISTER) changes outside u_ahb_regs' $(NETLIST_CHANGE_DIR)/bad/aou_listing.txt
	@grep -E '^  total +0 +1$$' $(NETLIST_CHANGE_DIR)/bad/aou.txt
	@grep -E '^  total +1 +1$$' $(NETLIST_CHANGE_DIR)/bad/aou.txt
	@grep -Fx 'verdict: FAIL, 1 register changes outside u_ahb_regs' $(NETLIST_CHANGE_DIR)/bad/aou.txt
