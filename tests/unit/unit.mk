# leaf unit benches, run from the project root
# UNIT_SIM comes from the tool include and takes a file list, a top and the cell models
UNIT_BENCHES := sram_tb bist_tb sync_tb alu_tb bias_tb
UNIT_BUILD := build/unit
KIT_CELLS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: unit
unit: $(UNIT_BENCHES:%=$(UNIT_BUILD)/%.log)

$(UNIT_BUILD)/%.log: tests/unit/%.f tests/unit/%.sv $(shell cat tests/unit/*.f) tests/cases/fp32_add.hex
	@test -n "$(UNIT_SIM)" || { echo "UNIT_SIM is not set"; false; }
	mkdir -p $(UNIT_BUILD)
	$(UNIT_SIM) $(addprefix -v ,$(KIT_CELLS)) -f tests/unit/$*.f --top $* > $@.run 2>&1 || { tail -20 $@.run; false; }
	grep -q "^UNIT PASS $*" $@.run
	mv $@.run $@

# the binary32 cases come from numpy's float32 addition
tests/cases/fp32_add.hex: tests/unit/fp32_add_cases.py
	python3 $< > $@
