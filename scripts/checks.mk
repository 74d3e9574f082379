.PHONY: own-check own-check-bad own-check-miss own-check-meet check-cells check-cells-bad cell-classes cell-classes-bad repeater-groups-bad ir-split ir-split-cases check-own check-own-bad \
  grade-timing grade-timing-bad grade-classes-bad \
  gds-compare gds-compare-bad crosstalk crosstalk-bad crosstalk-cause crosstalk-cause-bad

# SLVT share of the placed level
# Spare area and reach are held by check-floorplan, so they are not repeated here.
CELLS_DEF = $(firstword $(wildcard $(BUILD)/$(LEVEL)/place_detail.def $(BUILD)/$(LEVEL)/place_global.def))

check-cells:
	@test -n "$(CELLS_DEF)" || { echo "check-cells: no placed DEF under $(BUILD)/$(LEVEL)"; exit 1; }
	$(CHECK_PYTHON) scripts/check_cells.py --level $(LEVEL) --def $(CELLS_DEF)

check-cells-bad:
	@if $(CHECK_PYTHON) scripts/check_cells.py --level slvt_heavy --def tests/cases/check_cells/slvt_heavy.def; then \
	  echo "check-cells-bad: the SLVT-heavy placement passed"; exit 1; \
	fi
	@echo "check-cells-bad: rejected as expected"

# placed cells of the routed level by class, and of the whole tile with four clusters
CLASS_REPORT = $(BUILD)/$(LEVEL)/cell_classes.rpt

cell-classes:
	$(CHECK_PYTHON) scripts/cell_classes.py --level $(LEVEL) --def $(BUILD)/$(LEVEL)/final.def \
	  --netlist $(BUILD)/$(LEVEL)/synth/synth.v --out $(CLASS_REPORT)
	@if [ "$(LEVEL)" = "$(CHECK_TOP)" ]; then \
	  $(CHECK_PYTHON) scripts/cell_classes.py --out $(BUILD)/cell_classes_total.rpt \
	    $(foreach part,$(CHECK_PARTITIONS),--total $(BUILD)/$(part)/cell_classes.rpt:$(if $(filter pec_cluster,$(part)),4,1)) \
	    --total $(CLASS_REPORT):1; fi

# a placed cell that no class names
cell-classes-bad:
	@if $(CHECK_PYTHON) scripts/cell_classes.py --level pec_case --def tests/cases/cell_classes/unknown.def \
	  --netlist tests/cases/cell_classes/synth.v; then \
	  echo "cell-classes-bad: the unnamed cell passed"; exit 1; \
	fi
	@echo "cell-classes-bad: rejected as expected"

# a table line that lacks a field
repeater-groups-bad:
	@if $(CHECK_PYTHON) scripts/repeater_groups.py tests/cases/repeater_groups/nine_fields.tsv; then \
	  echo "repeater-groups-bad: the short line passed"; exit 1; \
	fi
	@echo "repeater-groups-bad: rejected as expected"

# IR drop split between the levels
# Sign-off solves the drop at the typical corner, so the shares count from 0.7 V.
IR_ARGS = $(foreach part,$(CHECK_PARTITIONS),--partition $(call flat_run,$(part))) --top $(call flat_run,$(CHECK_TOP)) \
  --power VDD --ground VSS --supply 0.7

ir-split:
	$(CHECK_PYTHON) scripts/check_ir_split.py --runs $(SIGNOFF_RUNS) $(IR_ARGS)

ir-split-cases:
	$(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/pass $(IR_ARGS)
	@if $(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/fail $(IR_ARGS); then \
	  echo "ir-split-cases: the failing set passed"; exit 1; \
	fi
	@if $(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/missing $(IR_ARGS); then \
	  echo "ir-split-cases: a run without files passed"; exit 1; \
	fi
	@echo "ir-split-cases: rejected as expected"

# the B1 layout against the base revision's, layer by layer, where only V1 and the layers above it
# may change
GDS_COMPARE_DIR = $(BUILD)/gds_compare
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_COMPARE = $(GDS_PYTHON) scripts/gds_compare.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --frozen-below V1
A0 ?= $(BUILD)/$(LEVEL)/final.gds
B1 ?= $(B1_DIR)/$(LEVEL)/final.gds

gds-compare:
	$(GDS_COMPARE) --top $(LEVEL) --a0 $(A0) --b1 $(B1) --report $(GDS_COMPARE_DIR)/$(LEVEL).rpt

# New metal on V1 and M2 must pass. A cell moved by a site, an added cell and a moved macro must
# differ (exit 1), and a layer that the kit does not name must stop the comparison (exit 2).
GDS_CASES = $(GDS_COMPARE_DIR)/cases
GDS_BAD_CASES = b1_moved:1 b1_added:1 b1_macro_moved:1 b1_stray_layer:2

gds-compare-bad:
	$(GDS_PYTHON) tests/cases/gds_compare/make_cases.py --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	  --out $(GDS_CASES)
	$(GDS_COMPARE) --top gds_case --a0 $(GDS_CASES)/a0.gds --b1 $(GDS_CASES)/b1_metal.gds \
	  --report $(GDS_CASES)/b1_metal.rpt
	@for entry in $(GDS_BAD_CASES); do \
	  name=$${entry%:*}; expected=$${entry#*:}; \
	  $(GDS_COMPARE) --top gds_case --a0 $(GDS_CASES)/a0.gds --b1 $(GDS_CASES)/$$name.gds \
	    --report $(GDS_CASES)/$$name.rpt > /dev/null; status=$$?; \
	  tail -n 1 $(GDS_CASES)/$$name.rpt; \
	  if [ $$status -ne $$expected ]; then \
	    echo "gds-compare-bad: $$name ended with $$status, not $$expected"; exit 1; \
	  fi; \
	done
	@echo "gds-compare-bad: rejected as expected"

# timing at a speed grade's periods and budgets: each level alone, the tile by its partitions' views
# and the three levels flat, in func mode, setup at SS and hold at FF, one corner a session. The
# layouts are sign-off runs under GRADE_RUNS, named by GRADE_RUN_level where that is set (the B1
# stepping's: GRADE_RUN_pec_cluster=pec_cluster_b1 GRADE_RUN_pec_tile=pec_tile_b1), and the tile
# reads the partitions' views from GRADE_VIEWS_level.
GRADE_TIMING_SDC = $(or $(GRADE_SDC_DIR),constraints/grade_1200)/grade.sdc
GRADE_TIMING_DIR = $(CHECKS)/grade_timing
GRADE_RUNS = build/signoff
GRADE_SESSIONS = $(CHECK_PARTITIONS) $(CHECK_TOP) flat
GRADE_VIEW_slow =
GRADE_VIEW_fast = _fast
grade_run = $(GRADE_RUNS)/$(or $(GRADE_RUN_$(1)),$(1)$(if $(GRADE),_$(GRADE)))
grade_level = {$(1) $(call grade_run,$(1))/layout/final.v $(call grade_run,$(1))/parasitics/$(FLAT_SPEF_$(2)).spef}
grade_views = $(or $(GRADE_VIEWS_$(1)),$(BUILD)/$(1))

# name, top, corner, levels, and the partitions whose views stand in the tile
define grade_session
	-@FLAT_MODE=func FLAT_CORNER=$(3) FLAT_TOP=$(2) FLAT_REPORT=$(GRADE_TIMING_DIR)/$(1)_$(3).rpt \
	  FLAT_TRIAL=0 FLAT_CLOCKS_BUILT=1 FLAT_ESTIMATED=0 FLAT_AFTER=scripts/grade_timing.tcl \
	  FLAT_SDC="$(GRADE_TIMING_SDC) constraints/$(2).sdc" \
	  FLAT_LEFS="$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEFS) $(foreach part,$(5),$(call grade_views,$(part))/$(part).lef)" \
	  FLAT_LIBS="$(FLAT_LIBS_$(3)) $(FLAT_SRAM_LIBS) $(foreach part,$(5),$(call grade_views,$(part))/$(part)$(GRADE_VIEW_$(3)).lib)" \
	  FLAT_LEVELS="$(4)" timeout 1200 $(PNR) scripts/check_flat_timing.tcl > $(GRADE_TIMING_DIR)/$(1)_$(3).log 2>&1; \
	  echo $$? > $(GRADE_TIMING_DIR)/$(1)_$(3).status; \
	  grep "^FLAT.*\(setup\|FAIL\|PASS\|cannot\)" $(GRADE_TIMING_DIR)/$(1)_$(3).log | sed "s/^FLAT/$(1)/" \
	  || echo "$(1) $(3): no result, see $(GRADE_TIMING_DIR)/$(1)_$(3).log"

endef

define grade_sessions
	$(foreach level,$(CHECK_PARTITIONS),$(call grade_session,$(level),$(level),$(1),$(call grade_level,$(level),$(1))))
	$(call grade_session,$(CHECK_TOP),$(CHECK_TOP),$(1),$(call grade_level,$(CHECK_TOP),$(1)),$(CHECK_PARTITIONS))
	$(call grade_session,flat,$(CHECK_TOP),$(1),$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(call grade_level,$(level),$(1))))
endef

grade-timing:
	@rm -rf $(GRADE_TIMING_DIR)
	@mkdir -p $(GRADE_TIMING_DIR)
	@date +%s > $(GRADE_TIMING_DIR)/start
	$(call grade_sessions,slow)
	$(call grade_sessions,fast)
	$(CHECK_PYTHON) scripts/grade_classes.py --dir $(GRADE_TIMING_DIR) --sessions $(GRADE_SESSIONS) \
	  --partitions $(CHECK_PARTITIONS) --top-netlist $(call grade_run,$(CHECK_TOP))/layout/final.v \
	  --out $(GRADE_TIMING_DIR)/grade.rpt
	@echo "grade-timing: $$(( $$(date +%s) - $$(cat $(GRADE_TIMING_DIR)/start) )) s, report in $(GRADE_TIMING_DIR)/grade.rpt"
	@test "$$(cat $(GRADE_TIMING_DIR)/*.status | grep -c '^0$$')" -eq $(words $(GRADE_SESSIONS) $(GRADE_SESSIONS)) || \
	  { echo "grade-timing: $$(cat $(GRADE_TIMING_DIR)/*.status | grep -vc '^0$$') sessions failed"; exit 1; }

# the router alone with its slow parasitics missing, which must end the session unrun
GRADE_BAD_DIR = $(CHECKS)/grade_timing_bad

grade-timing-bad: GRADE_TIMING_DIR = $(GRADE_BAD_DIR)
grade-timing-bad: grade-classes-bad
	@rm -rf $(GRADE_BAD_DIR)
	@mkdir -p $(GRADE_BAD_DIR)
	$(call grade_session,missing_spef,pec_router,slow,{pec_router $(call grade_run,pec_router)/layout/final.v $(GRADE_BAD_DIR)/SS.spef})
	@test "$$(cat $(GRADE_BAD_DIR)/missing_spef_slow.status)" = 2 || \
	  { echo "grade-timing-bad: the session without parasitics ended with $$(cat $(GRADE_BAD_DIR)/missing_spef_slow.status)"; exit 1; }
	@grep -q "cannot run: no parasitics of pec_router" $(GRADE_BAD_DIR)/missing_spef_slow.log
	@echo "grade-timing-bad: rejected as expected"

# the class script on a small set of reports, as written and with a line cut short or dropped
GRADE_CASES = tests/cases/grade_timing
GRADE_CLASSES_BAD = $(CHECKS)/grade_classes_bad
grade_classes = $(CHECK_PYTHON) scripts/grade_classes.py --dir $(1) --sessions pec_router flat \
  --top-netlist $(GRADE_CASES)/pec_tile.v --out $(GRADE_CLASSES_BAD)/$(2).rpt

grade-classes-bad:
	@rm -rf $(GRADE_CLASSES_BAD)
	@mkdir -p $(GRADE_CLASSES_BAD)
	@$(call grade_classes,$(GRADE_CASES)/reports,good) > /dev/null
	@cp -r $(GRADE_CASES)/reports $(GRADE_CLASSES_BAD)/cut
	@sed -i '5s/ *-[0-9.]*$$//' $(GRADE_CLASSES_BAD)/cut/flat_slow.setup_ends
	@cp -r $(GRADE_CASES)/reports $(GRADE_CLASSES_BAD)/dropped
	@sed -i '6d' $(GRADE_CLASSES_BAD)/dropped/pec_router_slow.setup_ends
	@if $(call grade_classes,$(GRADE_CLASSES_BAD)/cut,cut) 2> $(GRADE_CLASSES_BAD)/cut.txt; then \
	  echo "grade-classes-bad: the line without its slack passed"; exit 1; fi
	@grep -q "flat_slow.setup_ends:5: cannot parse" $(GRADE_CLASSES_BAD)/cut.txt
	@if $(call grade_classes,$(GRADE_CLASSES_BAD)/dropped,dropped) 2> $(GRADE_CLASSES_BAD)/dropped.txt; then \
	  echo "grade-classes-bad: the report without a row passed"; exit 1; fi
	@grep -q "rows against the" $(GRADE_CLASSES_BAD)/dropped.txt
	@cp -r $(GRADE_CASES)/reports $(GRADE_CLASSES_BAD)/no_ports
	@rm $(GRADE_CLASSES_BAD)/no_ports/flat_fast.ports
	@if $(call grade_classes,$(GRADE_CLASSES_BAD)/no_ports,no_ports) 2> $(GRADE_CLASSES_BAD)/no_ports.txt; then \
	  echo "grade-classes-bad: the run without the port registers' report at FF passed"; exit 1; fi
	@grep -q "no report .*flat_fast.ports" $(GRADE_CLASSES_BAD)/no_ports.txt
	@cat $(GRADE_CLASSES_BAD)/cut.txt $(GRADE_CLASSES_BAD)/dropped.txt $(GRADE_CLASSES_BAD)/no_ports.txt
	@echo "grade-classes-bad: rejected as expected"

# Delay that coupling can add on the level's routed nets, from the extracted coupling capacitance:
# doubled for setup at SS and removed for hold at FF, against the nominal extraction. The verdict
# goes by the data nets at the bound, with the clock nets' own sections, which the check writes beside
# its report, read again at the nominal factor. The partitions are timed by their views, and a later
# grade can name its own folders and constraints here.
XTALK_DIR ?= $(BUILD)/$(LEVEL)
XTALK_SDC ?= constraints/$(LEVEL).sdc
XTALK_MODE ?= func
XTALK_SPEF ?= $(XTALK_DIR)/final.spef
XTALK_DEF ?= $(XTALK_DIR)/final.def
XTALK_VIEWS_pec_cluster ?= $(BUILD)/pec_cluster
XTALK_VIEWS_pec_router ?= $(BUILD)/pec_router
XTALK_SRAM_LIBS ?= $(VIEW_LIBS)
XTALK_OUT ?= $(BUILD)/checks/crosstalk
XTALK_TIMEOUT_S ?= 1200
# clock nets' parasitics read in place of the check's own
XTALK_CLOCK_SPEF ?=

xtalk_parts = $(if $(filter $(CHECK_TOP),$(LEVEL)),$(foreach part,$(CHECK_PARTITIONS),$(XTALK_VIEWS_$(part))/$(part)))
XTALK_BLOCK_LEFS = $(addsuffix .lef,$(xtalk_parts))
XTALK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(XTALK_BLOCK_LEFS)
XTALK_LIBS_slow = $(SLOW_LIBS) $(XTALK_SRAM_LIBS) $(addsuffix .lib,$(xtalk_parts))
XTALK_LIBS_fast = $(FAST_LIBS) $(XTALK_SRAM_LIBS) $(addsuffix _fast.lib,$(xtalk_parts))
XTALK_FILES = $(XTALK_OUT)/$(LEVEL)

# one timer run for each side, setup at the slow corner and hold at the fast one
define xtalk_side
	@XTALK_LEVEL=$(LEVEL) XTALK_SIDE=$(1) XTALK_FACTOR=$(3) XTALK_MODE=$(XTALK_MODE) XTALK_SPEF=$(XTALK_SPEF) \
	  XTALK_NETLIST=$(XTALK_DIR)/final.v XTALK_SDC="$(XTALK_SDC)" XTALK_LEFS="$(strip $(XTALK_LEFS))" \
	  XTALK_LIBS="$(strip $(XTALK_LIBS_$(2)))" XTALK_TABLE=$(XTALK_FILES).$(1).tsv XTALK_PATHS=$(XTALK_FILES).$(1).paths \
	  XTALK_CLOCK_WRITTEN=$(XTALK_FILES).$(1).clock.spef XTALK_CLOCK_SPEF=$(or $(XTALK_CLOCK_SPEF),$(XTALK_FILES).$(1).clock.spef) \
	  timeout $(XTALK_TIMEOUT_S) $(PNR) scripts/crosstalk.tcl > $(XTALK_FILES).$(1).log 2>&1; status=$$?; \
	  grep "^XTALK" $(XTALK_FILES).$(1).log || tail -5 $(XTALK_FILES).$(1).log; \
	  test $$status -eq 0 || { echo "crosstalk: the $(1) run ended with status $$status, see $(XTALK_FILES).$(1).log"; exit 1; }

endef

crosstalk: flow-pnr
	@mkdir -p $(XTALK_OUT)
	@rm -f $(XTALK_FILES).*
	$(call xtalk_side,setup,slow,2)
	$(call xtalk_side,hold,fast,0)
	@$(CHECK_PYTHON) scripts/crosstalk.py --level $(LEVEL) --mode $(XTALK_MODE) --spef $(XTALK_SPEF) --sdc $(XTALK_SDC) \
	  --setup $(XTALK_FILES).setup.tsv --hold $(XTALK_FILES).hold.tsv \
	  --setup-paths $(XTALK_FILES).setup.paths --hold-paths $(XTALK_FILES).hold.paths \
	  --def $(XTALK_DEF) $(if $(XTALK_BLOCK_LEFS),$(addprefix --block-lef ,$(XTALK_BLOCK_LEFS)) \
	    --rules $(PLATFORM_DIR)/rcx_patterns.rules) \
	  --report $(XTALK_FILES).rpt --nets $(XTALK_FILES).nets.tsv --failing-nets $(XTALK_FILES).failing_nets.txt

# why the bound's worst setup paths couple: their nets' wires, drivers and neighbours, the switch's
# registers against its ports and the routing use in the logic column, with a picture. The bound's
# outputs are read from XTALK_CAUSE_IN, so another build's can be read in place.
XTALK_CAUSE_IN ?= $(XTALK_FILES)
XTALK_CAUSE_OUT ?= $(XTALK_FILES)
XTALK_CAUSE_PATHS ?= 10
XTALK_CAUSE_PYTHON ?= $(or $(PYTHON_EXE),python3)
XTALK_CAUSE = $(XTALK_CAUSE_PYTHON) scripts/crosstalk_cause.py --level $(LEVEL) \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --macro-lef ,$(SRAM_LEFS)) \
  --worst $(XTALK_CAUSE_PATHS)
xtalk_cause_inputs = --def $(1) --spef $(XTALK_SPEF) --paths $(2).setup.paths --table $(XTALK_CAUSE_IN).setup.tsv

crosstalk-cause:
	@mkdir -p $(dir $(XTALK_CAUSE_OUT))
	$(XTALK_CAUSE) $(call xtalk_cause_inputs,$(XTALK_DEF),$(XTALK_CAUSE_IN)) \
	  --report $(XTALK_CAUSE_OUT).cause.rpt --picture $(XTALK_CAUSE_OUT).cause.png

# a DEF cut at half its lines, and a path file whose first unnamed cell on the worst path is renamed
XTALK_CAUSE_BAD = $(CHECKS)/crosstalk_cause_bad

define xtalk_cause_bad_case
	@if $(XTALK_CAUSE) $(call xtalk_cause_inputs,$(2),$(3)) --report $(XTALK_CAUSE_BAD)/$(1).rpt \
	    2> $(XTALK_CAUSE_BAD)/$(1).txt; then \
	  echo "crosstalk-cause-bad: $(1) passed"; exit 1; fi
	@cat $(XTALK_CAUSE_BAD)/$(1).txt
	@grep -q -F "$(4)" $(XTALK_CAUSE_BAD)/$(1).txt || \
	  { echo "crosstalk-cause-bad: $(1) failed without '$(4)'"; exit 1; }

endef

crosstalk-cause-bad:
	rm -rf $(XTALK_CAUSE_BAD)
	mkdir -p $(XTALK_CAUSE_BAD)
	head -n $$(( $$(wc -l < $(XTALK_DEF)) / 2 )) $(XTALK_DEF) > $(XTALK_CAUSE_BAD)/cut.def
	sed '0,/ _[0-9]*_\/Y (/s// _no_such_cell_\/Y (/' $(XTALK_CAUSE_IN).setup.paths > $(XTALK_CAUSE_BAD)/unknown_pin.setup.paths
	@cmp -s $(XTALK_CAUSE_IN).setup.paths $(XTALK_CAUSE_BAD)/unknown_pin.setup.paths && \
	  { echo "crosstalk-cause-bad: no unnamed cell to rename in $(XTALK_CAUSE_IN).setup.paths"; exit 1; } || true
	$(call xtalk_cause_bad_case,cut_def,$(XTALK_CAUSE_BAD)/cut.def,$(XTALK_CAUSE_IN),ends before END DESIGN)
	$(call xtalk_cause_bad_case,unknown_pin,$(XTALK_DEF),$(XTALK_CAUSE_BAD)/unknown_pin,cannot map the pin _no_such_cell_/Y)
	@echo "crosstalk-cause-bad: rejected as expected"

# Broken inputs that the check must refuse: the routed tile's parasitics without their coupling,
# with a section that the check does not read, without the first net, with one coupling capacitance
# left under one of its nets, and missing, and a constraint that matches nothing. The clock nets'
# parasitics for the data-net reading must be refused when missing, empty, holding the file's first
# net alone (a data net), and when they are the whole file. A copy of the DEF whose first net on M7
# also runs 1 mm over u_cluster0 must be charged for it and break timing there. The cases need the
# base layout, so CI, which lays out no tile, does not run them.
XTALK_BAD_DIR = $(BUILD)/checks/crosstalk_bad
XTALK_BAD_BASE = $(BUILD)/$(CHECK_TOP)

define xtalk_bad_case
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory crosstalk LEVEL=$(CHECK_TOP) \
	    XTALK_DIR=$(XTALK_BAD_BASE) XTALK_OUT=$(XTALK_BAD_DIR)/$(1) $(3) > $(XTALK_BAD_DIR)/$(1).txt 2>&1; then \
	  cat $(XTALK_BAD_DIR)/$(1).txt; echo "crosstalk-bad: $(1) passed"; exit 1; fi
	@grep -h "cannot judge\|^crosstalk $(CHECK_TOP):" $(XTALK_BAD_DIR)/$(1).txt | head -1
	@cat $(XTALK_BAD_DIR)/$(1).txt $(XTALK_BAD_DIR)/$(1)/$(CHECK_TOP).rpt 2>/dev/null | grep -q -F "$(2)" || \
	  { echo "crosstalk-bad: $(1) failed without '$(2)'"; exit 1; }

endef

crosstalk-bad:
	@test -f $(XTALK_BAD_BASE)/final.spef -a -f $(XTALK_BAD_BASE)/final.def || \
	  { echo "crosstalk-bad: no routed $(CHECK_TOP) in $(XTALK_BAD_BASE), which make layout LEVEL=$(CHECK_TOP) writes"; exit 1; }
	rm -rf $(XTALK_BAD_DIR)
	mkdir -p $(XTALK_BAD_DIR)
	$(foreach case,no_coupling added_section dropped_net one_sided first_net,$(CHECK_PYTHON) \
	  tests/cases/crosstalk/break_spef.py --case $(case) $(XTALK_BAD_BASE)/final.spef $(XTALK_BAD_DIR)/$(case).spef &&) true
	: > $(XTALK_BAD_DIR)/empty.spef
	$(CHECK_PYTHON) tests/cases/crosstalk/add_wire.py --block u_cluster0 --length 1000 $(XTALK_BAD_BASE)/final.def \
	  $(XTALK_BAD_DIR)/wire_over.def > $(XTALK_BAD_DIR)/wire_over.net
	$(call xtalk_bad_case,no_coupling,finds no coupling capacitance,XTALK_SPEF=$(XTALK_BAD_DIR)/no_coupling.spef)
	$(call xtalk_bad_case,added_section,section *INDUC is not read by this check,XTALK_SPEF=$(XTALK_BAD_DIR)/added_section.spef)
	$(call xtalk_bad_case,dropped_net,loaded nets without parasitics,XTALK_SPEF=$(XTALK_BAD_DIR)/dropped_net.spef)
	$(call xtalk_bad_case,one_sided,not listed alike under both of their nets,XTALK_SPEF=$(XTALK_BAD_DIR)/one_sided.spef)
	$(call xtalk_bad_case,missing,no extracted parasitics,XTALK_SPEF=$(XTALK_BAD_DIR)/missing.spef)
	$(call xtalk_bad_case,clock_missing,no clock-net parasitics,XTALK_CLOCK_SPEF=$(XTALK_BAD_DIR)/clock_missing.spef)
	$(call xtalk_bad_case,clock_empty,clock-net parasitics $(XTALK_BAD_DIR)/empty.spef:,XTALK_CLOCK_SPEF=$(XTALK_BAD_DIR)/empty.spef)
	$(call xtalk_bad_case,clock_first_net,clock nets not at nominal,XTALK_CLOCK_SPEF=$(XTALK_BAD_DIR)/first_net.spef)
	$(call xtalk_bad_case,clock_whole_file,data nets not at the bound,XTALK_CLOCK_SPEF=$(XTALK_BAD_BASE)/final.spef)
	$(call xtalk_bad_case,unmatched_sdc,constraints match nothing,\
	  XTALK_SDC="constraints/$(CHECK_TOP).sdc tests/cases/crosstalk/unmatched.sdc")
	$(call xtalk_bad_case,wire_over,$$(cat $(XTALK_BAD_DIR)/wire_over.net): 1000.0 um,XTALK_DEF=$(XTALK_BAD_DIR)/wire_over.def)
	@grep -F "$$(cat $(XTALK_BAD_DIR)/wire_over.net): 1000.0 um" $(XTALK_BAD_DIR)/wire_over/$(CHECK_TOP).rpt | grep -q "breaks timing" || \
	  { echo "crosstalk-bad: the wire over u_cluster0 did not break timing"; exit 1; }
	@echo "crosstalk-bad: rejected as expected"

# every own check of a level, run to the end
OWN_CHECKS = $(if $(filter $(CHECK_TOP),$(LEVEL)),four-state) scan-shift check-cells cell-classes check-floorplan \
  $(if $(filter $(CHECK_TOP),$(LEVEL)),ir-split flat-timing mesh-timing) crosstalk

# An own check that misses may stand open in tb/pending under the key CHECK:CONFIGURATION,
# with its figure and reason; sign-off leaves such rows to the project. A row under which the
# check passes fails, as sign-off's own rows do.
OWN_CONFIG ?= $(if $(FLAT_RUN_$(LEVEL)),$(FLAT_RUN_$(LEVEL)),$(LEVEL))
OWN_PENDING = tb/pending

own-check:
	@test -n "$(CHECK)" || { echo "own-check: CHECK names the check"; exit 1; }
	@test -f $(OWN_PENDING) || { echo "own-check: no $(OWN_PENDING)"; exit 1; }
	@row=$$(grep -E "^$(CHECK):$(OWN_CONFIG)[[:space:]]" $(OWN_PENDING)); \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(CHECK); then \
	  if [ -n "$$row" ]; then echo "FAIL $(CHECK) $(OWN_CONFIG): passes, so its row in $(OWN_PENDING) must go"; exit 1; fi; \
	  echo "PASS $(CHECK) $(OWN_CONFIG)"; \
	elif [ -n "$$row" ]; then \
	  echo "OPEN $(CHECK) $(OWN_CONFIG): $$row"; \
	else \
	  echo "FAIL $(CHECK) $(OWN_CONFIG)"; exit 1; \
	fi

# A miss without its row must fail, and so must a row under a check that passes; a miss with its
# row stands open.
own-check-miss:
	@exit 1

own-check-meet:
	@true

own-check-bad:
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-check CHECK=own-check-miss OWN_CONFIG=case \
	    OWN_PENDING=tests/cases/own_check/none; then echo "own-check-bad: a miss without a row passed"; exit 1; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-check CHECK=own-check-meet OWN_CONFIG=case \
	    OWN_PENDING=tests/cases/own_check/pending; then echo "own-check-bad: a row under a passing check passed"; exit 1; fi
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-check CHECK=own-check-miss OWN_CONFIG=case \
	  OWN_PENDING=tests/cases/own_check/pending || { echo "own-check-bad: a miss with its row failed"; exit 1; }
	@echo "own-check-bad: rejected as expected"

check-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check LEVEL=$(LEVEL)"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory own-check CHECK=$$check LEVEL=$(LEVEL); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed or open, $$failed failed"; test $$failed -eq 0

check-own-bad:
	@passed=0; failed=0; \
	for check in four-state-bad scan-shift-bad check-cells-bad cell-classes-bad repeater-groups-bad ir-split-cases \
	  gds-compare-bad hold-paths-bad grade-classes-bad own-check-bad b1-frozen-nets-bad; do \
	  echo "== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

