LEVEL ?= pec_cluster
LEVELS := pec_cluster pec_router pec_tile
BUILD := build

.PHONY: all test ci model signoff help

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

# every level of both revisions from a clean checkout through sign-off: the partitions first,
# since the top is synthesized and laid out against their routed views, then the B1 ECOs on the
# base revision's databases, the own checks and equivalence proofs, then the hand-off of both.
# A release run writes its figures as the new record: make signoff SIGNOFF_ARGS=--record
B1_CONFIGS = pec_cluster_b1 pec_tile_b1
SIGNOFF_ARGS ?=

signoff:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory synth LEVEL=$$level && \
	  $(MAKE) --no-print-directory layout LEVEL=$$level || exit 1; \
	done
	@$(MAKE) --no-print-directory b1
	@status=0; \
	for config in $(LEVELS) $(B1_CONFIGS); do \
	  signoff run -j 8 $(SIGNOFF_ARGS) signoff/$$config.toml || status=1; \
	done; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-own LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory b1-check-own || status=1; \
	$(MAKE) --no-print-directory eq-final-all || status=1; \
	for level in pec_cluster pec_tile; do \
	  $(MAKE) --no-print-directory gds-compare LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

help:
	@echo "make test                     the landing checks"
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
	@echo "make crosstalk LEVEL=name     delay bound of the routed level's extracted coupling, doubled and removed"
	@echo "make check-own-bad             each own check on its bad input"
	@echo "make b1-rtl                   the RTL of the B1 stepping, patched in a copy"
	@echo "make bench-a0                 the tile testbench's runs on the base revision"
	@echo "make bench-b1                 the same runs on the B1 stepping, with +revision=b1"
	@echo "make model                    protocol models (outside CI)"
	@echo "make signoff                  sign-off of every level of both revisions, and the hand-off"
	@echo "make b1                       the B1 ECOs on the base revision's layouts"
	@echo "make b1-frozen-nets           the nets that the B1 configurations list as frozen exceptions"
	@echo "make gds-compare LEVEL=name    the B1 GDS against A0's, layer by layer"
	@echo "make handoff                  the hand-off of each laid-out revision to chip integration"
