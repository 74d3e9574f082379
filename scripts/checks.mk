.PHONY: check-cells check-cells-bad cell-classes cell-classes-bad repeater-groups-bad ir-split ir-split-cases check-own check-own-bad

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
IR_ARGS = $(addprefix --partition ,$(CHECK_PARTITIONS)) --top $(CHECK_TOP) --power VDD --ground VSS --supply 0.7

ir-split:
	$(CHECK_PYTHON) scripts/check_ir_split.py --runs $(BUILD)/signoff $(IR_ARGS)

ir-split-cases:
	$(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/pass $(IR_ARGS)
	@if $(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/fail $(IR_ARGS); then \
	  echo "ir-split-cases: the failing set passed"; exit 1; \
	fi
	@if $(CHECK_PYTHON) scripts/check_ir_split.py --runs tests/cases/ir_split/missing $(IR_ARGS); then \
	  echo "ir-split-cases: a run without files passed"; exit 1; \
	fi
	@echo "ir-split-cases: rejected as expected"

# every own check of a level, run to the end
OWN_CHECKS = $(if $(filter $(CHECK_TOP),$(LEVEL)),four-state) scan-shift check-cells cell-classes check-floorplan \
  $(if $(filter $(CHECK_TOP),$(LEVEL)),ir-split flat-timing mesh-timing)

check-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check LEVEL=$(LEVEL)"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check LEVEL=$(LEVEL); then passed=$$((passed + 1)); echo "PASS $$check"; \
	  else failed=$$((failed + 1)); echo "FAIL $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

check-own-bad:
	@passed=0; failed=0; \
	for check in four-state-bad scan-shift-bad check-cells-bad cell-classes-bad repeater-groups-bad ir-split-cases; do \
	  echo "== $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
