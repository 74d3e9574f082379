# B1 stepping: the A0 RTL with the stepping's patches, in a copy
B1_DIR = $(BUILD)/b1
B1_RTL = $(B1_DIR)/rtl
B1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: b1-rtl b1-eco b1-layout b1 b1-scan-shift b1-check-own b1-frozen-nets \
  b1-frozen-nets-write b1-frozen-nets-check b1-frozen-nets-bad

b1-rtl: $(B1_RTL)/.patched

$(B1_RTL)/.patched: $(wildcard rtl/*.sv) $(B1_PATCHES)
	rm -rf $(B1_RTL)
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_RTL)
	for patch in $(B1_PATCHES); do \
	  patch --directory=$(B1_DIR) --strip=1 --quiet --forward < $$patch || exit 1; \
	done
	touch $@

# a level's ECO on its signed-off base database; the level's change file names the edits
A0_DIR = $(BUILD)/$(LEVEL)

b1-eco:
	@test -f $(A0_DIR)/final.odb || { echo "b1-eco: no $(A0_DIR)/final.odb, which make layout LEVEL=$(LEVEL) writes"; exit 1; }
	$(STAGE) --name eco --env ECO_START=$(A0_DIR)/final.odb \
	  $(addprefix --input ,$(LEVEL_SCRIPTS) flow/eco.tcl flow/scan.tcl flow/$(LEVEL).eco.tcl $(A0_DIR)/final.odb $(A0_DIR)/scan_chains.rpt) \
	  --output $(LEVEL_DIR)/route_detail.odb --output $(LEVEL_DIR)/route_detail.def --output $(LEVEL_DIR)/eco.rpt \
	  --output $(LEVEL_DIR)/scan_chains.rpt \
	  -- $(PNR) flow/eco.tcl

# the ECO, then the base revision's final, GDS and view stages in the B1 folder; the B1 tile
# takes the B1 cluster and the base router
B1_LEVEL_VARS = LEVEL_DIR=$(B1_DIR)/$(LEVEL) FINAL_DEPENDS=b1-eco FINAL_SWAPS= PARTITION_DIR_pec_cluster=$(B1_DIR)/pec_cluster

b1-layout:
	$(MAKE) --no-print-directory layout LEVEL=$(LEVEL) $(B1_LEVEL_VARS)

b1: b1-rtl
	$(MAKE) --no-print-directory b1-synth b1-layout LEVEL=pec_cluster
	$(MAKE) --no-print-directory b1-synth b1-layout LEVEL=pec_tile

# The B1 configurations' [frozen] except lists are written by the script alone: b1-frozen-nets
# prints them, b1-frozen-nets-write puts them into the configurations and b1-frozen-nets-check
# fails where a configuration's list differs from the script's.
FROZEN_NETS = $(PYTHON) scripts/eco_v1_nets.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
FROZEN_CONFIGS = signoff/pec_cluster_b1.toml signoff/pec_tile_b1.toml

b1-frozen-nets:
	@for config in $(FROZEN_CONFIGS); do \
	  echo "# $$config"; \
	  $(FROZEN_NETS) --config $$config || exit 1; \
	done

b1-frozen-nets-write:
	@for config in $(FROZEN_CONFIGS); do \
	  $(FROZEN_NETS) --config $$config --write > /dev/null || exit 1; \
	  echo "b1-frozen-nets-write: wrote the except list of $$config"; \
	done

b1-frozen-nets-check:
	@status=0; \
	for config in $(FROZEN_CONFIGS); do \
	  $(FROZEN_NETS) --config $$config --check || status=1; \
	done; \
	exit $$status

# The right list must pass. A list judged by net rather than by shape, a list short of a changed
# net and one out of order must differ (exit 1); a missing DEF or report, a changed net that the
# ECO did not route, one that the router moved with a frozen wire changed, an unreadable point and
# an undefined via must stop the script (exit 2). Each
# case must also print its own message, so that a crash never counts as a rejection.
FROZEN_CASES = $(BUILD)/checks/frozen_nets
FROZEN_BAD_CASES = \
  "by_net:1:listed but unchanged: a" \
  "missing:1:changed but not listed: d" \
  "reordered:1:in another order" \
  "no_base:2:cannot read $(FROZEN_CASES)/absent.def" \
  "no_report:2:no list of rerouted nets" \
  "unrouted:2:not routed again by the ECO: b" \
  "moved_wire:2:not routed again by the ECO: e" \
  "unread_point:2:cannot read the point" \
  "unknown_via:2:uses via VIA12_TALL"

b1-frozen-nets-bad:
	$(PYTHON) tests/cases/frozen_nets/make_cases.py --out $(FROZEN_CASES) > /dev/null
	$(FROZEN_NETS) --config $(FROZEN_CASES)/right.toml --check
	@for entry in $(FROZEN_BAD_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; expected=$${rest%%:*}; message=$${rest#*:}; \
	  $(FROZEN_NETS) --config $(FROZEN_CASES)/$$name.toml --check > $(FROZEN_CASES)/$$name.txt 2>&1; status=$$?; \
	  cat $(FROZEN_CASES)/$$name.txt; \
	  if [ $$status -ne $$expected ]; then \
	    echo "b1-frozen-nets-bad: $$name ended with $$status, not $$expected"; exit 1; \
	  fi; \
	  grep -qF "$$message" $(FROZEN_CASES)/$$name.txt || \
	    { echo "b1-frozen-nets-bad: $$name did not print '$$message'"; exit 1; }; \
	done
	@echo "b1-frozen-nets-bad: rejected as expected"

# every chain of B1 shifts, from the final netlists, the router's being A0's
b1-scan-shift:
	$(MAKE) --no-print-directory scan-shift LEVEL=$(LEVEL) SCAN_STAGE=final CHECKS=$(B1_DIR)/checks \
	  CHECK_DIR_pec_cluster=$(B1_DIR)/pec_cluster CHECK_DIR_pec_tile=$(B1_DIR)/pec_tile \
	  CHECK_DIR_pec_router=$(BUILD)/pec_router

# the own checks of B1 that its change can move, on the B1 sign-off runs, and the frozen
# exceptions against the script; cells, floorplan and spares stand as in A0, which sign-off's
# frozen check holds
B1_RUNS = FLAT_RUN_pec_cluster=pec_cluster_b1 FLAT_RUN_pec_tile=pec_tile_b1 CHECKS=$(B1_DIR)/checks
B1_XTALK = XTALK_OUT=$(B1_DIR)/checks/crosstalk

b1-check-own:
	@passed=0; failed=0; \
	for check in "b1-scan-shift LEVEL=pec_cluster" "b1-scan-shift LEVEL=pec_tile" \
	  "four-state FOUR_STATE_DESIGN=designs/pec_tile_b1.json CHECKS=$(B1_DIR)/checks" \
	  "ir-split CHECK_PARTITIONS='pec_cluster_b1 pec_router' CHECK_TOP=pec_tile_b1" \
	  "flat-timing $(B1_RUNS)" "mesh-timing $(B1_RUNS)" b1-frozen-nets-check \
	  "own-check CHECK=crosstalk LEVEL=pec_cluster OWN_CONFIG=pec_cluster_b1 XTALK_DIR=$(B1_DIR)/pec_cluster $(B1_XTALK)" \
	  "own-check CHECK=crosstalk LEVEL=pec_tile OWN_CONFIG=pec_tile_b1 XTALK_DIR=$(B1_DIR)/pec_tile $(B1_XTALK) XTALK_VIEWS_pec_cluster=$(B1_DIR)/pec_cluster"; do \
	  echo "== $$check"; \
	  if eval $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
