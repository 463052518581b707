# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VT ?= L R
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(ASAP7_LIB)/$(macro).lib)
SYNTH_TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
SYNTH_CELL_LEFS := $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so flops map to DFFHQNx*, which the layout swaps for SDFHx*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# a price on signals read in both phases moves readers of a flop onto QN and drops the inverter behind it
# none for the slice: its netlist at 0.5 outgrew the outline frozen with the rtl (tools/README.rst)
SYNTH_WIRE_PRICE_aou_slice :=
SYNTH_WIRE_PRICE_aou := 0.1

SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_CELL_LEFS='$(SYNTH_CELL_LEFS)'

SYNTH_SETTINGS := $(shell $(SYNTH) --version) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_WIRE_PRICE_aou_slice) $(SYNTH_WIRE_PRICE_aou)

# $(call synthesize,TOP,FILELIST,SDC,OUT_DIR,BLACKBOXES)
synthesize = $(SYNTH_ENV) SYNTH_WIRE_PRICE=$(SYNTH_WIRE_PRICE_$(1)) $(SYNTH) --run-record $(4)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1 \
  && grep -h 'FLOW-040' $(4)/synth.log || { tail -30 $(4)/synth.log; exit 1; }

# place and route: OpenROAD's command line and Tcl
# the layout scripts source the steps that take the router's own commands from PNR_HOOKS
export PNR_HOOKS := tools/pnr_hooks.tcl
PNR := laypnr -no_splash -no_init -threads $(THREADS) -exit

# simulation
SIM_CMD := poppy sim
VERILATE_CMD := poppy verilate
SIM_RANDOM_START := --two-state=random:SEED --two-state-module aou

# equivalence
EQUIV_VT := L R SL
EQUIV_LIBS := $(foreach vt,$(EQUIV_VT),\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)

# $(call prove_equal,TOP,NETLIST,FILELIST,STAGES,WORK_DIR,CLOCKS,RESETS,BLACKBOXES)
prove_equal = EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_THREADS=$(THREADS) bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) '$(6)' '$(7)' $(8)

# four-state reset simulation, on the RTL and on the synthesized netlists
RESET_SIM_OPTIONS = --timescale 1ns/1ps --threads $(THREADS) --top reset_tb
RESET_SIM_NETLIST_OPTIONS := -nospecify

# routed netlists in the scan shift simulation, without timing
# $(call netlist_sim,FILE_LIST,TOP)
netlist_sim = $(SIM_CMD) -nospecify --threads $(THREADS) --top $(2) -f $(1)

# unit benches of the leaf modules
UNIT_SIM := poppy sim --timescale 1ns/1ps
