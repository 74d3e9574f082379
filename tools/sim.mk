SIM = poppy sim
SIM_TIMEOUT = timeout 1800
CHECKS = $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_KIT_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEFS = $(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_PLATFORM)/lef/fakeram7_128x64.lef
CHECK_SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
CHECK_PARTITIONS = pec_cluster pec_router
CHECK_TOP = pec_tile

.PHONY: four-state four-state-bad scan-shift scan-shift-bad flat-timing flat-timing-bad flat-timing-placed mesh-timing mesh-timing-bad

# control outputs known from reset release
FOUR_STATE_DIR = $(CHECKS)/four_state

FOUR_STATE_DESIGN ?= designs/$(CHECK_TOP).json

four-state:
	$(CHECK_PYTHON) scripts/check_four_state.py --design $(FOUR_STATE_DESIGN) --out $(FOUR_STATE_DIR)
	$(SIM_TIMEOUT) $(SIM) -f $(FOUR_STATE_DIR)/files.f --top four_state_tb --seed 1 --threads 4 \
	  > $(FOUR_STATE_DIR)/sim.log 2>&1; status=$$?; \
	  grep "^FOUR-STATE" $(FOUR_STATE_DIR)/sim.log | head -30; \
	  test $$status -eq 0 && grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/sim.log

# one register's reset taken out of a copy of its file
four-state-bad:
	$(CHECK_PYTHON) scripts/check_four_state.py --out $(CHECKS)/four_state_bad \
	  --break-list tests/cases/four_state/no_reset.txt
	@if $(SIM_TIMEOUT) $(SIM) -f $(CHECKS)/four_state_bad/files.f --top four_state_tb --seed 1 --threads 4 \
	    > $(CHECKS)/four_state_bad/sim.log 2>&1 && grep -q "^FOUR-STATE PASS" $(CHECKS)/four_state_bad/sim.log; then \
	  echo "four-state-bad: the run without the reset passed"; exit 1; \
	fi
	@grep "^FOUR-STATE\|FAIL" $(CHECKS)/four_state_bad/sim.log | head -8
	@grep -q "^FOUR-STATE X" $(CHECKS)/four_state_bad/sim.log
	@echo "four-state-bad: rejected as expected"

# scan shift through every chain
SCAN_DIR = $(CHECKS)/$(LEVEL)/scan
SCAN_CELLS = $(CHECKS)/cells/asap7_cells.v
SCAN_LEVELS = $(LEVEL) $(if $(filter $(CHECK_TOP),$(LEVEL)),$(CHECK_PARTITIONS))
SCAN_NETLISTS = $(foreach level,$(SCAN_LEVELS),$(CHECKS)/$(level)/scan/netlist.v)

$(SCAN_CELLS): scripts/check_scan_shift.py
	$(CHECK_PYTHON) scripts/check_scan_shift.py --cells $@

# the chains of the final netlist, since the partitions' chains are stitched again after the tree;
# a metal-only revision checks its own final netlist, from its own folders (CHECK_DIR_level)
SCAN_STAGE ?= final
check_dir = $(if $(CHECK_DIR_$(1)),$(CHECK_DIR_$(1)),$(BUILD)/$(1))

define scan_netlist_rule
$(CHECKS)/$(1)/scan/netlist.v: $(call check_dir,$(1))/$(SCAN_STAGE).def scripts/check_scan_netlist.tcl
	mkdir -p $$(dir $$@)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$$< CHECK_NETLIST=$$@ \
	  CELL_LEFS="$(filter-out %tech_1x_201209.lef,$(CHECK_KIT_LEFS))" \
	  BLOCK_LEFS="$(CHECK_SRAM_LEFS) $(if $(filter $(CHECK_TOP),$(1)),$(foreach part,$(CHECK_PARTITIONS),$(call check_dir,$(part))/$(part).lef))" \
	  $(PNR) scripts/check_scan_netlist.tcl > $$(dir $$@)netlist.log 2>&1 || { tail -20 $$(dir $$@)netlist.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(eval $(call scan_netlist_rule,$(level))))

scan-shift: $(SCAN_CELLS) $(SCAN_NETLISTS)
	@mkdir -p $(SCAN_DIR)
	$(CHECK_PYTHON) scripts/check_scan_shift.py --top $(LEVEL) $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  --report $(call check_dir,$(LEVEL))/scan_chains.rpt --models $(SCAN_CELLS) $(addprefix --models ,$(CHECK_SRAM_MODELS)) \
	  --out $(SCAN_DIR) > $(SCAN_DIR)/trace.log 2>&1; trace=$$?; \
	  grep "FAIL" $(SCAN_DIR)/trace.log; tail -1 $(SCAN_DIR)/trace.log; \
	  test -f $(SCAN_DIR)/files.f || exit 1; \
	  $(SIM_TIMEOUT) $(SIM) -f $(SCAN_DIR)/files.f --top scan_shift_tb -nospecify --threads 4 > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; grep "^SCAN-SHIFT\|ERROR" $(SCAN_DIR)/sim.log | tail -12; \
	  test $$trace -eq 0 && test $$status -eq 0 && grep -q "^SCAN-SHIFT PASS" $(SCAN_DIR)/sim.log

# a small netlist with its second chain cut
scan-shift-bad: $(SCAN_CELLS)
	-$(CHECK_PYTHON) scripts/check_scan_shift.py --top scan_pair --netlist tests/cases/scan_shift/broken_chain.v \
	  --report tests/cases/scan_shift/scan_chains.rpt --models $(SCAN_CELLS) --out $(CHECKS)/scan_shift_bad
	@if $(SIM_TIMEOUT) $(SIM) -f $(CHECKS)/scan_shift_bad/files.f --top scan_shift_tb -nospecify \
	    > $(CHECKS)/scan_shift_bad/sim.log 2>&1 && grep -q "^SCAN-SHIFT PASS" $(CHECKS)/scan_shift_bad/sim.log; then \
	  echo "scan-shift-bad: the broken chain shifted"; exit 1; \
	fi
	@grep "^SCAN-SHIFT\|ERROR" $(CHECKS)/scan_shift_bad/sim.log
	@grep -q "^SCAN-SHIFT chain 1: .* [1-9][0-9]* wrong" $(CHECKS)/scan_shift_bad/sim.log
	@echo "scan-shift-bad: rejected as expected"

# flat timing of the tile
FLAT_DIR = $(CHECKS)/$(CHECK_TOP)/flat
FLAT_RUNS = $(SIGNOFF_RUNS)
FLAT_TOP_SDC ?= constraints/$(CHECK_TOP).sdc
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
FLAT_LIBS_slow = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FLAT_LIBS_fast = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))
FLAT_SRAM_LIBS = $(BUILD)/views/fakeram_256x64.lib $(BUILD)/views/fakeram7_128x64.lib
# a level's sign-off run is named after it, unless FLAT_RUN_level names another (a revision's)
flat_run = $(if $(FLAT_RUN_$(1)),$(FLAT_RUN_$(1)),$(1))
flat_level = {$(1) $(FLAT_RUNS)/$(call flat_run,$(1))/layout/final.v $(FLAT_RUNS)/$(call flat_run,$(1))/parasitics/$(FLAT_SPEF_$(2)).spef}
placed_level = {$(1) $(BUILD)/$(1)/place_detail.v $(CHECKS)/$(1)/flat/estimate.spef}
FLAT_ESTIMATES = $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(CHECKS)/$(level)/flat/estimate.spef)

$(CHECKS)/%/flat/estimate.spef: $(BUILD)/%/place_detail.def scripts/check_flat_spef.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_DEF=$< CHECK_SPEF=$@ CHECK_LIBS="$(FLAT_LIBS_slow) $(FLAT_SRAM_LIBS)" \
	  CELL_LEFS="$(filter-out %tech_1x_201209.lef,$(CHECK_KIT_LEFS))" \
	  BLOCK_LEFS="$(CHECK_SRAM_LEFS) $(if $(filter $(CHECK_TOP),$*),$(foreach part,$(CHECK_PARTITIONS),$(BUILD)/$(part)/$(part).lef))" \
	  $(PNR) scripts/check_flat_spef.tcl > $(dir $@)spef.log 2>&1 || { tail -20 $(dir $@)spef.log; rm -f $@; exit 1; }

# one session for each mode and corner
define flat_session
	@mkdir -p $(FLAT_DIR)
	-@FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_TOP=$(CHECK_TOP) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2)_$(3).rpt $(4) \
	  FLAT_TRIAL=$(if $(filter placed,$(1)),1,0) FLAT_CLOCKS_BUILT=$(if $(filter placed,$(1)),0,1) \
	  FLAT_ESTIMATED=$(if $(filter placed,$(1)),1,0) \
	  FLAT_SDC="$(FLAT_TOP_SDC)" FLAT_LEFS="$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)" \
	  FLAT_LIBS="$(FLAT_LIBS_$(3)) $(FLAT_SRAM_LIBS)" \
	  FLAT_LEVELS="$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call $(if $(filter placed,$(1)),placed,flat)_level,$(level),$(3)))" \
	  timeout 1200 $(PNR) scripts/check_flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)_$(3).log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$(1)_$(2)_$(3).status; grep "^FLAT" $(FLAT_DIR)/$(1)_$(2)_$(3).log \
	  || { echo "FLAT $(2) $(3): no result, see $(FLAT_DIR)/$(1)_$(2)_$(3).log"; tail -5 $(FLAT_DIR)/$(1)_$(2)_$(3).log; }

endef

flat-timing:
	@rm -f $(FLAT_DIR)/flat_*.status
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,flat,$(mode),$(corner))))
	@test "$$(cat $(FLAT_DIR)/flat_*.status 2>/dev/null | grep -c '^0$$')" -eq 4

# the same run with 400 ps more setup uncertainty on core_clk
flat-timing-bad:
	@rm -f $(FLAT_DIR)/flat_bad_*.status
	$(call flat_session,flat_bad,func,slow,FLAT_EXTRA=tests/cases/flat_timing/late_clock.tcl)
	@if grep -q '^0$$' $(FLAT_DIR)/flat_bad_func_slow.status; then \
	  echo "flat-timing-bad: the late clock passed"; exit 1; fi
	@grep -q "^FLAT func slow: setup -" $(FLAT_DIR)/flat_bad_func_slow.log
	@echo "flat-timing-bad: rejected as expected"

# trial on the placed netlists
flat-timing-placed: $(FLAT_ESTIMATES)
	@rm -f $(FLAT_DIR)/placed_*.status
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,placed,$(mode),$(corner))))
	@test "$$(cat $(FLAT_DIR)/placed_*.status 2>/dev/null | grep -c '^0$$')" -eq 4

# three abutted tiles, timed flat over their mesh links
MESH_CASE = tests/cases/mesh_pair
MESH_WRAPPER = $(FLAT_DIR)/pec_tile_mesh.v

$(MESH_WRAPPER): $(FLAT_RUNS)/$(call flat_run,$(CHECK_TOP))/layout/final.v scripts/mesh_wrapper.py
	@mkdir -p $(dir $@)
	$(CHECK_PYTHON) scripts/mesh_wrapper.py --netlist $< --module $(CHECK_TOP) > $@.tmp && mv $@.tmp $@

define mesh_session
	@mkdir -p $(FLAT_DIR)
	-@FLAT_MODE=func FLAT_CORNER=$(2) FLAT_TOP=pec_tile_mesh FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
	  FLAT_TRIAL=0 FLAT_CLOCKS_BUILT=1 FLAT_ESTIMATED=0 $(MESH_ENV) $(3) \
	  FLAT_WRAPPER=$(MESH_WRAPPER) FLAT_LINKS="east_* north_*" \
	  FLAT_SDC=$(MESH_CASE)/pec_tile_mesh.sdc FLAT_LEFS="$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS)" \
	  FLAT_LIBS="$(FLAT_LIBS_$(2)) $(FLAT_SRAM_LIBS)" \
	  FLAT_LEVELS="$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call flat_level,$(level),$(2)))" \
	  timeout 2400 $(PNR) scripts/check_flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$(1)_$(2).status; grep "^FLAT" $(FLAT_DIR)/$(1)_$(2).log \
	  || { echo "FLAT $(1) $(2): no result, see $(FLAT_DIR)/$(1)_$(2).log"; tail -5 $(FLAT_DIR)/$(1)_$(2).log; }

endef

# with one clock arrival, and with t1 and t2 taking the clock 28 ps after t0
mesh-timing: $(MESH_WRAPPER)
	@rm -f $(FLAT_DIR)/mesh_*.status
	$(foreach corner,slow fast,$(call mesh_session,mesh,$(corner)))
	$(foreach corner,slow fast,$(call mesh_session,mesh_skew,$(corner),MESH_SKEW=28))
	@test "$$(cat $(FLAT_DIR)/mesh_*.status 2>/dev/null | grep -c '^0$$')" -eq 4

# the same tiles with the clock at 500 ps
mesh-timing-bad: $(MESH_WRAPPER)
	@rm -f $(FLAT_DIR)/mesh_bad_*.status
	$(call mesh_session,mesh_bad,slow,MESH_PERIOD=500)
	@if grep -q '^0$$' $(FLAT_DIR)/mesh_bad_slow.status; then \
	  echo "mesh-timing-bad: the 500 ps clock passed"; exit 1; fi
	@grep -q "^FLAT func slow: .*link nets, setup -" $(FLAT_DIR)/mesh_bad_slow.log
	@echo "mesh-timing-bad: rejected as expected"

# The tile testbench inside its probe wrapper runs the base revision's sign-off runs and then the B1 runs, on rtl/ for
# A0 and on the patched copy with +revision=b1 for B1. On A0 the B1 runs check that STATUS bit 2 stays 0 and that no
# grant finds a queue with one credit.
BENCH_B1_RUNS = +test=sat_flag\ +seed=13 +test=sat_race\ +seed=14 +test=sat_reset\ +seed=15 +test=queue_credit\ +seed=16
BENCH_RTL_a0 = rtl
BENCH_RTL_b1 = $(B1_RTL)
BENCH_PLUSARG_a0 =
BENCH_PLUSARG_b1 = +revision=b1

.PHONY: bench-a0 bench-b1

bench-b1: b1-rtl

bench-a0 bench-b1: bench-%:
	@rm -rf $(BUILD)/bench_$*
	@mkdir -p $(BUILD)/bench_$*
	@{ echo $(BENCH_RTL_$*)/pec_pkg.sv; ls $(BENCH_RTL_$*)/*.sv | grep -v '/pec_pkg\.sv$$'; ls tb/models/*.sv; \
	  echo tb/pec_tile_tb.sv; echo tb/pec_tile_probes.sv; } > $(BUILD)/bench_$*/files.f
	@{ $(CHECK_PYTHON) -c 'import json; print("\n".join(json.load(open("designs/pec_tile.json"))["bench"]["plusargs"]))'; \
	  for run in $(BENCH_B1_RUNS); do echo "$$run"; done; } > $(BUILD)/bench_$*/runs.txt
	@status=0; \
	while read -r args; do \
	  log=$(BUILD)/bench_$*/$$(echo "$$args" | tr -d '+' | tr ' =' '_-').log; \
	  start=$$(date +%s%N); \
	  $(SIM_TIMEOUT) $(SIM) -f $(BUILD)/bench_$*/files.f --top pec_tile_probes --timescale 1ns/1ps --threads 4 \
	    $$args $(BENCH_PLUSARG_$*) < /dev/null > $$log 2>&1; \
	  code=$$?; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if [ $$code -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$args $(BENCH_PLUSARG_$*) ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	  grep -h "^FIGURE macs_per_cycle\|^peak with\|^grants to a queue\|^the run's first\|^clear acting\|^ERROR" $$log | head -8 | \
	    sed 's/^/  /'; \
	done < $(BUILD)/bench_$*/runs.txt; \
	exit $$status
