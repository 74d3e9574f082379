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

RTL_DIR ?= rtl
RTL_SOURCES = $(RTL_DIR)/pec_pkg.sv $(filter-out $(RTL_DIR)/pec_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SYNTH_DIR = $(BUILD)/$(LEVEL)/synth
ifeq ($(LEVEL),pec_tile)
SYNTH_BLOCKS = $(wildcard $(BUILD)/pec_cluster/pec_cluster.lib $(BUILD)/pec_router/pec_router.lib)
endif

.PHONY: views synth eq b1-synth b1-eq eq-final b1-eq-final eq-final-all eq-final-bad

views: $(VIEW_LIBS)

$(VIEW_LIBS) &: flow/views.py
	python3 flow/views.py --out $(VIEWS_DIR)

# synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: tools/synth.tcl $(if $(GRADE),,$(RTL_SOURCES)) constraints/$(LEVEL).sdc constraints/$(LEVEL).flow.sdc \
  $(VIEW_LIBS) $(SYNTH_BLOCKS) $(if $(GRADE),$(RTL_DIR)/.patched $(wildcard $(GRADE_SDC_DIR)/*.sdc))
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(FLOW_SDC) gatesyn tools/synth.tcl $(LEVEL) $(BUILD) $(RTL_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || \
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
	  -e "s|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@CANDIDATE@|in/netlist.v|" -e "s|@REPORT@|report.json|" -e "s|@LOG@|eqcheck.log|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# equivalence of a level's B1 layout with the patched RTL, with the B1 synthesis's stages as hints
b1-eq: $(BUILD)/b1/rtl/.patched
	$(MAKE) --no-print-directory eq LEVEL=$(LEVEL) EQ_DB=$(BUILD)/b1/$(LEVEL)/final.odb SYNTH_DIR=$(B1_SYNTH_DIR) \
	  RTL_SOURCES="$(BUILD)/b1/rtl/pec_pkg.sv $(filter-out %/pec_pkg.sv,$(sort $(wildcard $(BUILD)/b1/rtl/*.sv)))" \
	  EQ_DIR=$(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/b1/$(LEVEL)/eq

# equivalence of a level's final netlist with its RTL
# A partition is proved in one job, as by make eq. At the top that job ran out of its budget, so the
# top is proved in two: the RTL against the synthesized netlist, with the stages as hints, and that
# netlist against the final one register by register, with every clock gate, the tree builder's
# copies included, taken as the enable of its flops. A replace job in place of the second ran out of
# its budget on the B1 tile.
EQ_FINAL_DB = $(BUILD)/$(LEVEL)/final.odb
EQ_FINAL_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/$(LEVEL)/eq_final
EQ_FINAL_EDIT =
EQ_TIMEOUT_S = $(shell echo $$(( $(EQ_BUDGET_S) + 600 )))
ifeq ($(LEVEL),pec_tile)
EQ_FINAL_JOBS = rtl_synth synth_final
else
EQ_FINAL_JOBS = rtl_final
endif
EQ_TEMPLATE_rtl_final = job.yaml
EQ_TEMPLATE_rtl_synth = job.yaml
EQ_TEMPLATE_synth_final = netlists.yaml
EQ_CANDIDATE_rtl_final = in/netlist.v
EQ_CANDIDATE_rtl_synth = in/synth.v

# one job, whose verdict and time go to result.txt; only exit 0 with an EQUIVALENT verdict passes
define eq_final_job
	@sed -e "s|@TOP@|$(LEVEL)|g" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	  -e "s|@RESETS@|$(EQ_RESETS)|" -e "s|@GOLDEN_X@|$$(cat $(EQ_FINAL_DIR)/golden_x)|" \
	  -e "s|@CONTROL_RULE@|$(EQ_CONTROL_RULE)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@CANDIDATE@|$(EQ_CANDIDATE_$(1))|" -e "s|@REPORT@|$(1).json|" -e "s|@LOG@|$(1).eqcheck.log|" \
	  tools/eqcheck/$(EQ_TEMPLATE_$(1)) > $(EQ_FINAL_DIR)/$(1).yaml
	@cd $(EQ_FINAL_DIR) && start=$$(date +%s) && \
	  timeout $(EQ_TIMEOUT_S) eqcheck --config $(1).yaml > $(1).log 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: [A-Z -]* (exit [0-9]*)' $(1).log | tail -1); \
	  echo "$(LEVEL) $(1): $${verdict:-no verdict} (status $$status), $$(( $$(date +%s) - start )) s" | tee -a result.txt; \
	  test $$status -eq 0 && test "$$verdict" = "Verdict: EQUIVALENT (exit 0)" || \
	  { grep -v '^eqcheck: the search is at work' $(1).log | tail -12 | cut -c1-600; exit 1; }

endef

eq-final: $(VIEW_LIBS)
	@test -f $(EQ_FINAL_DB) || { echo "eq-final: no $(EQ_FINAL_DB), which make layout LEVEL=$(LEVEL) writes"; exit 1; }
	@test -d $(SYNTH_DIR)/stages -a -f $(SYNTH_DIR)/synth.v || \
	  { echo "eq-final: no $(SYNTH_DIR)/stages or synth.v, which make synth LEVEL=$(LEVEL) writes"; exit 1; }
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	@date +%s > $(EQ_FINAL_DIR)/start
	EQ_DB=$(EQ_FINAL_DB) EQ_NETLIST=$(EQ_FINAL_DIR)/in/netlist.v $(PNR) tools/eqcheck/netlist.tcl \
	  > $(EQ_FINAL_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_FINAL_DIR)/netlist.log; exit 1; }
	$(if $(EQ_FINAL_EDIT),$(EQ_FINAL_EDIT) $(EQ_FINAL_DIR)/in/netlist.v)
	gatesyn ref --top $(LEVEL) --threads 4 $(addprefix --lib ,$(KIT_LIBS) $(VIEW_LIBS)) $(EQ_BOXES) --remove-port scan_out \
	  --findings $(EQ_FINAL_DIR)/in/ref.findings -o $(EQ_FINAL_DIR)/in/ref.v $(RTL_SOURCES) > $(EQ_FINAL_DIR)/ref.log 2>&1 || \
	  { tail -20 $(EQ_FINAL_DIR)/ref.log; exit 1; }
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_FINAL_DIR)/in/ref.findings; then \
	  echo dont_care > $(EQ_FINAL_DIR)/golden_x; else echo free > $(EQ_FINAL_DIR)/golden_x; fi
	cp $(VIEW_LIBS) $(EQ_FINAL_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_FINAL_DIR)/in/stages
# The stages instantiate the partitions without defining them, and the checker reads no stage then.
ifneq ($(EQ_BOXES),)
	for stage in $(EQ_FINAL_DIR)/in/stages/*.v; do cat $(EQ_FINAL_DIR)/in/ref.v.boxes >> $$stage; done
endif
ifneq ($(filter in/synth.v,$(foreach job,$(EQ_FINAL_JOBS),$(EQ_CANDIDATE_$(job)))),)
	python3 tools/eqcheck/drop_ports.py --top $(LEVEL) --port scan_out $(SYNTH_DIR)/synth.v $(EQ_FINAL_DIR)/in/synth.v
endif
	$(foreach job,$(EQ_FINAL_JOBS),$(call eq_final_job,$(job)))
	@echo "$(LEVEL): EQUIVALENT, $$(( $$(date +%s) - $$(cat $(EQ_FINAL_DIR)/start) )) s in all" | tee -a $(EQ_FINAL_DIR)/result.txt

# a B1 final database against the patched RTL; the router is the same in both revisions
b1-eq-final: $(BUILD)/b1/rtl/.patched
	@test "$(LEVEL)" != pec_router || { echo "b1-eq-final: B1 keeps the base router, make eq-final LEVEL=pec_router proves it"; exit 1; }
	$(MAKE) --no-print-directory eq-final LEVEL=$(LEVEL) EQ_FINAL_DB=$(BUILD)/b1/$(LEVEL)/final.odb SYNTH_DIR=$(B1_SYNTH_DIR) \
	  RTL_SOURCES="$(BUILD)/b1/rtl/pec_pkg.sv $(filter-out %/pec_pkg.sv,$(sort $(wildcard $(BUILD)/b1/rtl/*.sv)))" \
	  EQ_FINAL_DIR=$(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/b1/$(LEVEL)/eq_final

# every final netlist of both revisions and of the speed grades, one after the other
EQ_FINAL_RESULTS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/eq_final/result.txt) \
  $(foreach level,pec_cluster pec_tile,$(BUILD)/b1/$(level)/eq_final/result.txt) \
  $(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(BUILD)/g$(grade)/$(level)/eq_final/result.txt))

eq-final-all:
	@status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory eq-final LEVEL=$$level || status=1; done; \
	for level in pec_cluster pec_tile; do $(MAKE) --no-print-directory b1-eq-final LEVEL=$$level || status=1; done; \
	for grade in $(GRADES); do for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory eq-final LEVEL=$$level GRADE=$$grade || status=1; done; done; \
	echo "eq-final-all:"; cat $(EQ_FINAL_RESULTS); exit $$status

# Bad inputs, each of which must fail with its own verdict: a gate changed behind a port of the
# top, a budget too short to decide, a netlist cut in half, and a job stopped before its end.
EQ_BAD_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/checks/eq_final_bad

define eq_final_bad_case
	@if $(MAKE) --no-print-directory eq-final LEVEL=$(2) EQ_FINAL_DIR=$(EQ_BAD_DIR)/$(1) $(4) > $(EQ_BAD_DIR)/$(1).log 2>&1; then \
	  echo "eq-final-bad: $(1) passed"; exit 1; fi
	@grep -h "^$(2) " $(EQ_BAD_DIR)/$(1)/result.txt
	@grep -q "$(3)" $(EQ_BAD_DIR)/$(1)/result.txt || { echo "eq-final-bad: $(1) did not end with $(3)"; exit 1; }

endef

eq-final-bad:
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)
	$(call eq_final_bad_case,changed_gate,pec_tile,synth_final: Verdict: NOT-EQUIVALENT (exit 1),\
	  EQ_FINAL_EDIT="python3 tests/cases/eq_final/break_netlist.py --change-gate axi_arready")
	$(call eq_final_bad_case,short_budget,pec_cluster,rtl_final: Verdict: INCONCLUSIVE (exit 2),EQ_BUDGET_S=1)
	$(call eq_final_bad_case,cut_netlist,pec_cluster,rtl_final: Verdict: REJECTED (exit 3),\
	  EQ_FINAL_EDIT="python3 tests/cases/eq_final/break_netlist.py --cut")
	$(call eq_final_bad_case,stopped,pec_cluster,rtl_final: no verdict (status 124),EQ_TIMEOUT_S=3)
	@echo "eq-final-bad: rejected as expected"
