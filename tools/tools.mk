FLOW_HOME ?= /opt/orfs/flow
PNR = laypnr -exit -no_splash -threads 4

# Options of laypnr's tree builder beyond OpenROAD's, by level. At the top, one clock gate in the
# reduction clocks registers both below and above the router, and its tree then ran the height of
# the die; -clone_clock_gates lets the builder give each group of registers a copy of the gate.
CTS_ARGS_pec_tile = -clone_clock_gates
CTS_ARGS ?= $(CTS_ARGS_$(LEVEL))

# settings of laypnr's own that each stage applies once it has loaded the design, by level
PNR_HOOK_pec_tile = tools/hooks/pec_tile.tcl
PNR_HOOK ?= $(PNR_HOOK_$(LEVEL))

comma := ,
space := $(subst ,, )

# run-time SRAM views
VIEWS_DIR = $(BUILD)/views
VIEW_LIBS = $(VIEWS_DIR)/fakeram_256x64.lib $(VIEWS_DIR)/fakeram7_128x64.lib

# slow corner, all three thresholds
KIT_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

RTL_SOURCES = rtl/pec_pkg.sv $(filter-out rtl/pec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR = $(BUILD)/$(LEVEL)/synth
ifeq ($(LEVEL),pec_tile)
SYNTH_BLOCKS = $(wildcard $(BUILD)/pec_cluster/pec_cluster.lib $(BUILD)/pec_router/pec_router.lib)
endif

.PHONY: views synth eq b1-synth b1-eq

views: $(VIEW_LIBS)

$(VIEW_LIBS) &: flow/views.py
	python3 flow/views.py --out $(VIEWS_DIR)

# synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: tools/synth.tcl $(RTL_SOURCES) constraints/$(LEVEL).sdc constraints/$(LEVEL).flow.sdc \
  $(VIEW_LIBS) $(SYNTH_BLOCKS)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(LEVEL) $(BUILD) > $(SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h FLOW-040 $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# synthesis of a level's B1 RTL, the reference for the ECO's equivalence
B1_SYNTH_DIR = $(BUILD)/b1/$(LEVEL)/synth

b1-synth: $(B1_SYNTH_DIR)/synth.v

$(B1_SYNTH_DIR)/synth.v: tools/synth.tcl $(BUILD)/b1/rtl/.patched constraints/$(LEVEL).sdc constraints/$(LEVEL).flow.sdc \
  $(VIEW_LIBS) $(SYNTH_BLOCKS)
	mkdir -p $(B1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(LEVEL) $(BUILD) $(BUILD)/b1/rtl $(B1_SYNTH_DIR) > $(B1_SYNTH_DIR)/synth.log 2>&1 || \
	  { tail -20 $(B1_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h FLOW-040 $(B1_SYNTH_DIR)/synth.log

# equivalence of the last netlist of the CI flow with the RTL
# eqcheck refuses paths through links, such as build, and inputs beside its job file.
EQ_DB = $(BUILD)/$(LEVEL)/place_global.odb
EQ_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/$(LEVEL)/eq
EQ_BUDGET_S = 1800
ifeq ($(LEVEL),pec_tile)
EQ_CLOCKS = 'core_clk', 'cfg_clk'
EQ_RESETS = core_rst_n: 0, cfg_rst_n: 0
EQ_CONTROL_RULE = off
EQ_BOXES = --blackbox pec_cluster --blackbox pec_router
else
EQ_CLOCKS = 'core_clk'
EQ_RESETS = core_rst_n: 0
EQ_CONTROL_RULE = on
EQ_BOXES =
endif
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(KIT_LIBS),'$(lib)') \
  $(foreach lib,$(VIEW_LIBS),'in/$(notdir $(lib))')))

# Where the RTL leaves an x, such as a read past the end of an array, the job lets the netlist
# take any value there.
eq: $(VIEW_LIBS)
	@test -f $(EQ_DB) || { echo "eq: no $(EQ_DB), which make ci-place LEVEL=$(LEVEL) writes"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "eq: no $(SYNTH_DIR)/stages, which make synth LEVEL=$(LEVEL) writes"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	EQ_DB=$(EQ_DB) EQ_NETLIST=$(EQ_DIR)/in/netlist.v $(PNR) tools/eqcheck/netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(KIT_LIBS) $(VIEW_LIBS)) $(EQ_BOXES) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1 || \
	  { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	  echo dont_care > $(EQ_DIR)/golden_x; else echo free > $(EQ_DIR)/golden_x; fi
	cp $(VIEW_LIBS) $(EQ_DIR)/in/
	@sed -e "s|@TOP@|$(LEVEL)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	  -e "s|@RESETS@|$(EQ_RESETS)|" -e "s|@GOLDEN_X@|$$(cat $(EQ_DIR)/golden_x)|" \
	  -e "s|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# equivalence of a level's B1 layout with the patched RTL, with the B1 synthesis's stages as hints
b1-eq: $(BUILD)/b1/rtl/.patched
	$(MAKE) --no-print-directory eq LEVEL=$(LEVEL) EQ_DB=$(BUILD)/b1/$(LEVEL)/final.odb SYNTH_DIR=$(B1_SYNTH_DIR) \
	  RTL_SOURCES="$(BUILD)/b1/rtl/pec_pkg.sv $(filter-out %/pec_pkg.sv,$(sort $(wildcard $(BUILD)/b1/rtl/*.sv)))" \
	  EQ_DIR=$(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/b1/$(LEVEL)/eq
