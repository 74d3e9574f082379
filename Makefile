LEVEL ?= pec_cluster
LEVELS := pec_cluster pec_router pec_tile

# A speed grade is laid out from the B1 RTL in a build folder of its own, with its own periods and
# budgets read ahead of each level's constraints and its own settings after each level's: GRADE=1200
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
else
BUILD := build/g$(GRADE)
GRADE_SDC_DIR = constraints/grade_$(GRADE)
GRADE_CFG = flow/grade_$(GRADE).cfg.tcl
FLOW_SDC = $(GRADE_SDC_DIR)/$(LEVEL).flow.sdc
RTL_DIR = $(BUILD)/b1/rtl
HANDOFF_REVISIONS = g$(GRADE)
FOUR_STATE_DESIGN = designs/pec_tile_$(GRADE).json
FLAT_RUN_pec_cluster = pec_cluster_$(GRADE)
FLAT_RUN_pec_router = pec_router_$(GRADE)
FLAT_RUN_pec_tile = pec_tile_$(GRADE)
FLAT_TOP_SDC = $(GRADE_SDC_DIR)/pec_tile.sdc
XTALK_SDC = $(GRADE_SDC_DIR)/$(LEVEL).sdc
PICTURE = runs/$(LEVEL)_$(GRADE)_placed.png
ROUTED_PICTURE = runs/$(LEVEL)_$(GRADE)_routed.png
MESH_ENV = MESH_PERIOD=$(shell awk '$$1 == "set" && $$2 == "grade_core_period" {print $$3}' $(GRADE_SDC_DIR)/grade.sdc)
endif
# sign-off writes its runs under the project's build folder, whichever folder a grade builds in
SIGNOFF_RUNS := build/signoff

.PHONY: all test ci model signoff help unit

all: test

include tools/tools.mk
include flow/flow.mk
include model/murphi/model.mk
include tools/sim.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk

# the checks that run at every landing
test ci:
	bash scripts/ci.sh

# the unit benches of the cluster, the router and the top's own logic
unit:
	sh tests/unit/cluster/run.sh
	sh tests/unit/router/run.sh
	sh tests/unit/top/run.sh

# every level of both revisions and of the speed grade from a clean checkout through sign-off: the
# partitions first, since the top is synthesized and laid out against their routed views, then the
# B1 ECOs on the base revision's databases and the grade's own layouts, the own checks and
# equivalence proofs, then the hand-offs. A release run applies sign-off's release bars, which
# compare the figures with runs/signoff.csv: make signoff SIGNOFF_ARGS=--release. Sign-off writes
# that record only in a run of its own: make signoff SIGNOFF_ARGS=--record
B1_CONFIGS = pec_cluster_b1 pec_tile_b1
GRADES = 1200
GRADE_CONFIGS = $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(LEVELS)))
SIGNOFF_ARGS ?=

signoff:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory synth LEVEL=$$level && \
	  $(MAKE) --no-print-directory layout LEVEL=$$level || exit 1; \
	done
	@$(MAKE) --no-print-directory b1
	@for grade in $(GRADES); do \
	  for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory synth LEVEL=$$level GRADE=$$grade && \
	    $(MAKE) --no-print-directory layout LEVEL=$$level GRADE=$$grade || exit 1; \
	  done; \
	done
	@status=0; \
	for config in $(LEVELS) $(B1_CONFIGS) $(GRADE_CONFIGS); do \
	  signoff run -j 8 $(SIGNOFF_ARGS) signoff/$$config.toml || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-own LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory b1-check-own || status=1; \
	for grade in $(GRADES); do \
	  for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory check-own LEVEL=$$level GRADE=$$grade || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory eq-final-all || status=1; \
	for level in pec_cluster pec_tile; do \
	  $(MAKE) --no-print-directory gds-compare LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory handoff GRADE=$$grade || status=1; \
	done; \
	exit $$status

help:
	@echo "make test                     the landing checks"
	@echo "make unit                     the unit benches of the cluster, the router and the top"
	@echo "make synth LEVEL=name         synthesis of one level"
	@echo "make place LEVEL=name         floorplan through detailed placement"
	@echo "make ci-place LEVEL=name      floorplan through global placement"
	@echo "make layout LEVEL=name        through routing, GDS and, for a partition, its views"
	@echo "make eq LEVEL=name            equivalence of the placed netlist with the RTL"
	@echo "make eq-final LEVEL=name      equivalence of the final netlist with the RTL"
	@echo "make b1-eq-final LEVEL=name   the same for a B1 final netlist and the patched RTL"
	@echo "make eq-final-all             equivalence of every final netlist of both revisions"
	@echo "make eq-final-bad             the final netlists' equivalence on its bad inputs"
	@echo "make check-floorplan LEVEL=   floorplan and scan targets"
	@echo "make picture LEVEL=name        layout picture of the last stage"
	@echo "make check-own LEVEL=name      the project's own sign-off checks of a level"
	@echo "make cell-classes LEVEL=name   placed cells of the routed level by class"
	@echo "make repeater-nets LEVEL=name  the nets that carry the level's repair buffers"
	@echo "make hold-paths LEVEL=name    the path behind each hold buffer of the routed level"
	@echo "make crosstalk LEVEL=name     delay bound of the routed level's extracted coupling, judged on the data nets"
	@echo "make crosstalk-cause LEVEL=   the bound's worst setup paths: their wires, neighbours, placement and routing use"
	@echo "make check-own-bad             each own check on its bad input"
	@echo "make grade-timing             every level and the tile flat at a speed grade's constraints"
	@echo "make grade-timing-bad         grade-timing on a session without parasitics and bad reports"
	@echo "make b1-rtl                   the RTL of the B1 stepping, patched in a copy"
	@echo "make bench-a0                 the tile testbench's runs on the base revision"
	@echo "make bench-b1                 the same runs on the B1 stepping, with +revision=b1"
	@echo "make model                    protocol models (outside CI)"
	@echo "make signoff                  sign-off of every level of both revisions, and the hand-off"
	@echo "make b1                       the B1 ECOs on the base revision's layouts"
	@echo "make b1-frozen-nets           the nets that the B1 configurations list as frozen exceptions"
	@echo "make b1-frozen-nets-write     those lists written into the B1 configurations"
	@echo "make b1-frozen-nets-check     each B1 configuration's list against the script's"
	@echo "make b1-frozen-nets-bad       the list check on its bad inputs"
	@echo "make gds-compare LEVEL=name    the B1 GDS against A0's, layer by layer"
	@echo "make handoff                  the hand-off of each laid-out revision to chip integration"
