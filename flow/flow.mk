BUILD ?= build
LEVEL ?= pec_cluster
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad -exit -no_splash

LEVEL_DIR ?= $(BUILD)/$(LEVEL)
NETLIST ?= $(LEVEL_DIR)/synth/synth.v
FLOW_SDC ?= constraints/$(LEVEL).flow.sdc

# kit views, used in place
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LEFS ?= $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# the kit also holds a later release of one FF library, and every corner stays on the first
kit_libs = $(filter-out %_250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
SLOW_LIBS ?= $(call kit_libs,SS)
TYPICAL_LIBS ?= $(call kit_libs,TT)
FAST_LIBS ?= $(call kit_libs,FF)
SRAM_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SRAM_LIBS ?= $(if $(VIEW_LIBS),$(VIEW_LIBS),$(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_128x64.lib)

# the tile places its partitions as blocks, from their own placed runs
# (a revision may take a partition from another folder: PARTITION_DIR_name)
PARTITIONS = pec_cluster pec_router
part_dir = $(if $(PARTITION_DIR_$(1)),$(PARTITION_DIR_$(1)),$(BUILD)/$(1))
ifeq ($(LEVEL),pec_tile)
PARTITION_LEFS = $(foreach part,$(PARTITIONS),$(call part_dir,$(part))/$(part).lef)
PARTITION_LIBS = $(foreach part,$(PARTITIONS),$(call part_dir,$(part))/$(part).lib)
PARTITION_TYPICAL_LIBS = $(foreach part,$(PARTITIONS),$(call part_dir,$(part))/$(part)_typical.lib)
PARTITION_FAST_LIBS = $(foreach part,$(PARTITIONS),$(call part_dir,$(part))/$(part)_fast.lib)
PARTITION_GDS = $(foreach part,$(PARTITIONS),$(call part_dir,$(part))/final.gds)
endif
BLOCK_LEFS = $(SRAM_LEFS) $(PARTITION_LEFS)
BLOCK_LIBS = $(SRAM_LIBS) $(PARTITION_LIBS)
BLOCK_TYPICAL_LIBS = $(SRAM_LIBS) $(PARTITION_TYPICAL_LIBS)
BLOCK_FAST_LIBS = $(SRAM_LIBS) $(PARTITION_FAST_LIBS)

# each stage hashes the scripts that it sources
LEVEL_SCRIPTS = flow/common.tcl flow/$(LEVEL).cfg.tcl $(GRADE_CFG)
FLOORPLAN_SCRIPTS = $(LEVEL_SCRIPTS) flow/floorplan.tcl flow/$(LEVEL).plan.tcl flow/pins.tcl flow/scan.tcl \
  flow/grid_partition.tcl flow/grid_tile.tcl
GLOBAL_SCRIPTS = $(LEVEL_SCRIPTS) flow/place_global.tcl flow/scan.tcl
DETAIL_SCRIPTS = $(LEVEL_SCRIPTS) flow/place_detail.tcl flow/scan.tcl flow/spares.tcl flow/fanout_tree.tcl
CHECK_SCRIPTS = $(LEVEL_SCRIPTS) flow/ci_checks.tcl

STAGE_ENV = \
  --env LEVEL=$(LEVEL) \
  --env LEVEL_DIR=$(LEVEL_DIR) \
  --env FLOW_DIR=flow \
  --env PLATFORM_DIR=$(PLATFORM_DIR) \
  --env NETLIST=$(NETLIST) \
  --env FLOW_SDC=$(FLOW_SDC) \
  --env "CELL_LEFS=$(strip $(CELL_LEFS))" \
  --env "BLOCK_LEFS=$(strip $(BLOCK_LEFS))" \
  --env "SLOW_LIBS=$(strip $(SLOW_LIBS))" \
  --env "TYPICAL_LIBS=$(strip $(TYPICAL_LIBS))" \
  --env "FAST_LIBS=$(strip $(FAST_LIBS))" \
  --env "BLOCK_LIBS=$(strip $(BLOCK_LIBS))" \
  --env "BLOCK_TYPICAL_LIBS=$(strip $(BLOCK_TYPICAL_LIBS))" \
  --env "BLOCK_FAST_LIBS=$(strip $(BLOCK_FAST_LIBS))" \
  --env "PNR_HOOK=$(PNR_HOOK)" \
  $(if $(GRADE_CFG),--env GRADE_CFG=$(GRADE_CFG))

STAGE = $(PYTHON) flow/stage.py --dir $(LEVEL_DIR) $(STAGE_ENV) \
  $(addprefix --input ,$(sort $(FLOW_SDC) $(wildcard constraints/$(LEVEL)*.sdc $(GRADE_SDC_DIR)/grade.sdc)) $(PNR_HOOK) \
  $(SRAM_LIBS) $(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_TYPICAL_LIBS) $(PARTITION_FAST_LIBS))

.PHONY: floorplan place-global place-detail place ci-place check-floorplan check-floorplan-bad \
  picture picture-routed partition-views flow-pnr repeater-nets hold-paths hold-paths-bad

flow-pnr:
	@test -n "$(PNR)" || { echo "PNR names the place-and-route command; tools/tools.mk sets it"; exit 1; }

# the tile places its partitions by their routed views
partition-views: flow-pnr
ifeq ($(LEVEL),pec_tile)
	$(foreach part,$(PARTITIONS),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout LEVEL=$(part) \
	  LEVEL_DIR=$(BUILD)/$(part) NETLIST=$(BUILD)/$(part)/synth/synth.v \
	  FLOW_SDC=constraints/$(if $(GRADE),grade_$(GRADE)/)$(part).flow.sdc &&) true
endif

floorplan: flow-pnr partition-views $(SRAM_LIBS)
	$(STAGE) --name floorplan $(addprefix --input ,$(FLOORPLAN_SCRIPTS) $(NETLIST)) \
	  --output $(LEVEL_DIR)/floorplan.odb --output $(LEVEL_DIR)/floorplan.def \
	  -- $(PNR) flow/floorplan.tcl

place-global: floorplan
	$(STAGE) --name place_global $(addprefix --input ,$(GLOBAL_SCRIPTS) $(LEVEL_DIR)/floorplan.odb) \
	  --output $(LEVEL_DIR)/place_global.odb --output $(LEVEL_DIR)/place_global.def \
	  -- $(PNR) flow/place_global.tcl

place-detail: place-global
	$(STAGE) --name place_detail $(addprefix --input ,$(DETAIL_SCRIPTS) $(LEVEL_DIR)/place_global.odb) \
	  --output $(LEVEL_DIR)/place_detail.odb --output $(LEVEL_DIR)/place_detail.def \
	  -- $(PNR) flow/place_detail.tcl

place: place-detail

# CI stops after global placement of the cluster and fails on the checks below
ci-place: place-global
	$(STAGE) --name ci_checks $(addprefix --input ,$(CHECK_SCRIPTS) $(LEVEL_DIR)/place_global.odb) \
	  --output $(LEVEL_DIR)/ci_checks.rpt \
	  -- $(PNR) flow/ci_checks.tcl

CHECK_DEF ?= $(shell ls -t $(LEVEL_DIR)/place_detail.def $(LEVEL_DIR)/place_global.def 2>/dev/null | head -1)
CHECK_ARGS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS) $(BLOCK_LEFS))

check-floorplan:
	@test -n "$(CHECK_DEF)" || { echo "no placed DEF under $(LEVEL_DIR)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) --def $(CHECK_DEF) \
	  --start-def $(LEVEL_DIR)/floorplan.def --settings flow/$(LEVEL).cfg.tcl $(CHECK_ARGS)

# the checker must reject these placements: a turned SRAM, a pin on the wrong edge, a cell in a halo,
# a start at 64% of the free rows, and a tile whose channels beside the router are 14.3 um wide
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_floorplan.py --level pec_cluster \
	    --def tests/cases/floorplan/bad_cluster.def --start-def tests/cases/floorplan/crowded_start.def \
	    --settings flow/pec_cluster.cfg.tcl \
	    $(CHECK_ARGS) > $(BUILD)/check_floorplan_bad.txt; then \
	  cat $(BUILD)/check_floorplan_bad.txt; echo "the bad floorplan passed"; exit 1; \
	fi
	@cat $(BUILD)/check_floorplan_bad.txt
	@grep -q "FAIL macro orientation" $(BUILD)/check_floorplan_bad.txt
	@grep -q "FAIL pin side" $(BUILD)/check_floorplan_bad.txt
	@grep -q "FAIL keep-out" $(BUILD)/check_floorplan_bad.txt
	@grep -q "FAIL start utilization" $(BUILD)/check_floorplan_bad.txt
	@if $(PYTHON) scripts/check_floorplan.py --level pec_tile \
	    --def tests/cases/floorplan/bad_tile.def --settings flow/pec_tile.cfg.tcl \
	    $(CHECK_ARGS) --lef tests/cases/floorplan/bad_tile_blocks.lef > $(BUILD)/check_floorplan_bad_tile.txt; then \
	  cat $(BUILD)/check_floorplan_bad_tile.txt; echo "the bad tile floorplan passed"; exit 1; \
	fi
	@grep "channels" $(BUILD)/check_floorplan_bad_tile.txt
	@grep -q "FAIL channels" $(BUILD)/check_floorplan_bad_tile.txt
	@echo "check-floorplan-bad: rejected as expected"

# clock tree, routing and the final database, repaired and timed at SS and FF
TIMING_CORNERS = slow fast
TREE_SCRIPTS = $(LEVEL_SCRIPTS) flow/clock_tree.tcl flow/clocks.tcl flow/scan.tcl flow/reports.tcl flow/fanout_tree.tcl
GLOBAL_ROUTE_SCRIPTS = $(LEVEL_SCRIPTS) flow/route_global.tcl flow/reports.tcl flow/clocks.tcl
DETAIL_ROUTE_SCRIPTS = $(LEVEL_SCRIPTS) flow/route_detail.tcl
FINAL_SCRIPTS = $(LEVEL_SCRIPTS) flow/final.tcl flow/reports.tcl
VIEW_SCRIPTS = $(LEVEL_SCRIPTS) flow/block_views.tcl

.PHONY: clock-tree route-global route-detail route-eco final gds block-views layout

clock-tree: place-detail
	$(STAGE) --name clock_tree --env "CORNERS=$(TIMING_CORNERS)" --env "CTS_ARGS=$(CTS_ARGS)" \
	  $(addprefix --input ,$(TREE_SCRIPTS) $(LEVEL_DIR)/place_detail.odb) \
	  --output $(LEVEL_DIR)/clock_tree.odb --output $(LEVEL_DIR)/clock_tree.def \
	  -- $(PNR) flow/clock_tree.tcl

route-global: clock-tree
	$(STAGE) --name route_global --env "CORNERS=$(TIMING_CORNERS)" \
	  $(addprefix --input ,$(GLOBAL_ROUTE_SCRIPTS) $(LEVEL_DIR)/clock_tree.odb) \
	  --output $(LEVEL_DIR)/route_global.odb --output $(LEVEL_DIR)/route_global.def \
	  -- $(PNR) flow/route_global.tcl

route-detail: route-global
	$(STAGE) --name route_detail --env "CORNERS=$(TIMING_CORNERS)" \
	  $(addprefix --input ,$(DETAIL_ROUTE_SCRIPTS) $(LEVEL_DIR)/route_global.odb) \
	  --output $(LEVEL_DIR)/route_detail.odb --output $(LEVEL_DIR)/route_detail.def \
	  -- $(PNR) flow/route_detail.tcl

# the last setup misses on the extracted wires, by threshold swaps that keep every wire
ROUTE_ECO_SCRIPTS = $(LEVEL_SCRIPTS) flow/route_eco.tcl flow/reports.tcl flow/clocks.tcl

route-eco: route-detail
	$(STAGE) --name route_eco --env "CORNERS=$(TIMING_CORNERS)" \
	  $(addprefix --input ,$(ROUTE_ECO_SCRIPTS) $(LEVEL_DIR)/route_detail.odb) \
	  --output $(LEVEL_DIR)/route_eco.swaps \
	  -- $(PNR) flow/route_eco.tcl

# sign-off takes the DEF, the netlist and the parasitics of this stage
# a metal-only revision starts its final stage from its ECO instead, with no swaps
FINAL_DEPENDS ?= route-eco
FINAL_SWAPS ?= $(LEVEL_DIR)/route_eco.swaps

final: $(FINAL_DEPENDS)
	$(STAGE) --name final --env "CORNERS=$(TIMING_CORNERS)" --env "FINAL_SWAPS=$(FINAL_SWAPS)" \
	  $(addprefix --input ,$(FINAL_SCRIPTS) $(LEVEL_DIR)/route_detail.odb $(FINAL_SWAPS)) \
	  --output $(LEVEL_DIR)/final.odb --output $(LEVEL_DIR)/final.def \
	  --output $(LEVEL_DIR)/final.v --output $(LEVEL_DIR)/final.spef \
	  -- $(PNR) flow/final.tcl

CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: final
	$(STAGE) --name gds \
	  $(addprefix --input ,flow/gds_merge.py $(LEVEL_DIR)/final.def $(PARTITION_GDS)) \
	  --env DESIGN=$(LEVEL) --env DEF_FILE=$(LEVEL_DIR)/final.def \
	  --env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --env "LEF_FILES=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(strip $(CELL_LEFS) $(BLOCK_LEFS))" \
	  --env "CELL_GDS=$(strip $(CELL_GDS))" --env "BLOCK_GDS=$(strip $(PARTITION_GDS))" \
	  --env OUT_FILE=$(LEVEL_DIR)/final.gds --env "ALLOW_EMPTY=fakeram.*" \
	  --output $(LEVEL_DIR)/final.gds \
	  -- klayout -zz -r flow/gds_merge.py

# a partition's views for the top, each corner in a session of its own
block-views: final
ifneq ($(LEVEL),pec_tile)
	$(STAGE) --name views_slow --env CORNERS=slow \
	  $(addprefix --input ,$(VIEW_SCRIPTS) $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef) \
	  --output $(LEVEL_DIR)/$(LEVEL).lib --output $(LEVEL_DIR)/$(LEVEL).lef \
	  -- $(PNR) flow/block_views.tcl
	$(STAGE) --name views_typical --env CORNERS=typical \
	  $(addprefix --input ,$(VIEW_SCRIPTS) $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef) \
	  --output $(LEVEL_DIR)/$(LEVEL)_typical.lib \
	  -- $(PNR) flow/block_views.tcl
	$(STAGE) --name views_fast --env CORNERS=fast \
	  $(addprefix --input ,$(VIEW_SCRIPTS) $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef) \
	  --output $(LEVEL_DIR)/$(LEVEL)_fast.lib \
	  -- $(PNR) flow/block_views.tcl
endif

layout: gds block-views

# the nets that carry the repair buffers of the final layout, grouped by the kind of net
repeater-nets: final
	$(STAGE) --name repeater_nets \
	  $(addprefix --input ,$(LEVEL_SCRIPTS) scripts/repeater_nets.tcl $(LEVEL_DIR)/final.odb) \
	  --env REPEATER_REPORT=$(LEVEL_DIR)/repeater_nets.tsv --output $(LEVEL_DIR)/repeater_nets.tsv \
	  -- $(PNR) scripts/repeater_nets.tcl
	$(PYTHON) scripts/repeater_groups.py $(LEVEL_DIR)/repeater_nets.tsv --out $(LEVEL_DIR)/repeater_groups.rpt

# the hold path that each hold buffer of the final layout pads, under the flow's own constraints
# and in both sign-off modes
HOLD_MODES = flow func shift
HOLD_SCRIPTS = $(LEVEL_SCRIPTS) flow/reports.tcl scripts/hold_paths.tcl

hold-paths: final
	$(foreach mode,$(HOLD_MODES),$(STAGE) --name hold_paths_$(mode) --env "CORNERS=$(TIMING_CORNERS)" \
	  --env HOLD_MODE=$(mode) --env HOLD_TABLE=$(LEVEL_DIR)/hold_paths.$(mode).tsv \
	  $(addprefix --input ,$(HOLD_SCRIPTS) $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef) \
	  --output $(LEVEL_DIR)/hold_paths.$(mode).tsv -- $(PNR) scripts/hold_paths.tcl &&) true
	$(PYTHON) scripts/hold_paths.py $(foreach mode,$(HOLD_MODES),--table $(mode)=$(LEVEL_DIR)/hold_paths.$(mode).tsv) \
	  --out $(LEVEL_DIR)/hold_paths.rpt --list $(LEVEL_DIR)/hold_paths.tsv

# a mode's table that lacks a buffer, and a buffer that the flow's own constraints do not time
HOLD_BAD_CASES = missing_buffer:"not in the shift table" untimed_in_flow:"no hold path through it"

hold-paths-bad:
	@mkdir -p $(BUILD)
	@for entry in $(HOLD_BAD_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; \
	  if $(PYTHON) scripts/hold_paths.py \
	      $(foreach mode,$(HOLD_MODES),--table $(mode)=tests/cases/hold_paths/$$name/$(mode).tsv) \
	      > $(BUILD)/hold_paths_bad.txt 2>&1; then \
	    cat $(BUILD)/hold_paths_bad.txt; echo "hold-paths-bad: $$name passed"; exit 1; \
	  fi; \
	  cat $(BUILD)/hold_paths_bad.txt; \
	  grep -q "$$expected" $(BUILD)/hold_paths_bad.txt || { echo "hold-paths-bad: $$name failed for another reason"; exit 1; }; \
	done
	@echo "hold-paths-bad: rejected as expected"

PICTURE ?= runs/$(LEVEL)_placed.png
ROUTED_PICTURE ?= runs/$(LEVEL)_routed.png
PICTURE_ENV = QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(LEVEL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  CELL_LEFS="$(strip $(CELL_LEFS))" BLOCK_LEFS="$(strip $(BLOCK_LEFS))"

picture: place-detail
	$(PICTURE_ENV) PICTURE_DEF=$(LEVEL_DIR)/place_detail.def PICTURE_ROUTES=0 PICTURE=$(PICTURE) \
	  $(OPENROAD) flow/picture.tcl

picture-routed: final
	$(PICTURE_ENV) PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE_ROUTES=1 PICTURE=$(ROUTED_PICTURE) \
	  $(OPENROAD) flow/picture.tcl
