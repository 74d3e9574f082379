HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS = pec_cluster pec_router pec_tile
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_REVISIONS ?= a0 b1
REVISION ?= a0
B1_DIR ?= $(BUILD)/b1
# the constraints source it for their port budgets
SDC_HELPER = /opt/signoff/sdc.tcl

# where a revision's level was laid out; the router is the same in both revisions
level_results = $(if $(and $(filter b1,$(1)),$(filter-out pec_router,$(2))),$(B1_DIR)/$(2),$(BUILD)/$(2))
B1_LEVELS = $(foreach level,$(filter-out pec_router,$(HANDOFF_LEVELS)),\
  $(if $(wildcard $(B1_DIR)/$(level)/final.odb),$(level)))
REVISION_LEVELS = $(if $(filter a0 g%,$(REVISION)),$(HANDOFF_LEVELS),\
  $(if $(B1_LEVELS),$(filter $(B1_LEVELS) pec_router,$(HANDOFF_LEVELS))))

# the revision's partitions under its tile
revision_parts = $(foreach part,$(PARTITIONS),$(call level_results,$(REVISION),$(part))/$(part)$(1))
TILE_PARTITION_VARS = PARTITION_LEFS="$(call revision_parts,.lef)" PARTITION_LIBS="$(call revision_parts,.lib)" \
  PARTITION_TYPICAL_LIBS="$(call revision_parts,_typical.lib)" PARTITION_FAST_LIBS="$(call revision_parts,_fast.lib)"

.PHONY: handoff handoff-revision handoff-level handoff-sdc tile-views

handoff:
	@for revision in $(HANDOFF_REVISIONS); do \
	  case $$revision in a0|b1$(if $(GRADE),|g$(GRADE))) ;; *) echo "handoff: no revision $$revision, only a0 and b1$(if $(GRADE), or g$(GRADE))"; exit 1;; esac; \
	  if [ $$revision = b1 ] && [ -z "$(strip $(B1_LEVELS))" ]; then \
	    echo "handoff: no level has a B1 layout (LEVEL/final.odb) under $(B1_DIR), so there is no B1 hand-off"; \
	    continue; \
	  fi; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-revision REVISION=$$revision || exit 1; \
	done

handoff-revision:
	@test -n "$(strip $(REVISION_LEVELS))" || { echo "handoff: no level of $(REVISION) is laid out"; exit 1; }
	@echo "handoff $(REVISION):$(foreach level,$(REVISION_LEVELS), $(level) from $(call level_results,$(REVISION),$(level)))"
	@$(foreach level,$(REVISION_LEVELS),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-level \
	  REVISION=$(REVISION) LEVEL=$(level) LEVEL_DIR=$(call level_results,$(REVISION),$(level)) \
	  $(if $(filter pec_tile,$(level)),$(TILE_PARTITION_VARS)) &&) true
	$(PYTHON) flow/handoff.py --revision $(REVISION) --out $(HANDOFF_DIR)/$(REVISION) --build $(BUILD) \
	  $(foreach level,$(REVISION_LEVELS),--level $(level)=$(call level_results,$(REVISION),$(level))) \
	  $(foreach level,$(REVISION_LEVELS),--records $(HANDOFF_WORK)/$(REVISION)/$(level)) --modes "$(HANDOFF_MODES)" \
	  $(if $(filter b1,$(REVISION)),--base-router) --platform $(PLATFORM_DIR)

handoff-level: $(if $(filter pec_tile,$(LEVEL)),tile-views) handoff-sdc

# The tile's views, written as the partitions' are, one corner a session. Its abstract leaves the
# M7 bands open (flow/tile_views.tcl).
TILE_VIEW_INPUTS = $(LEVEL_SCRIPTS) flow/block_views.tcl flow/tile_views.tcl $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef

tile-views: flow-pnr
	@test "$(LEVEL)" = pec_tile || { echo "tile-views: LEVEL=pec_tile only; make layout writes a partition's views"; exit 1; }
	$(STAGE) --name views_slow --env CORNERS=slow $(addprefix --input ,$(TILE_VIEW_INPUTS)) \
	  --output $(LEVEL_DIR)/$(LEVEL).lib --output $(LEVEL_DIR)/$(LEVEL).lef \
	  -- $(PNR) flow/tile_views.tcl
	$(STAGE) --name views_typical --env CORNERS=typical $(addprefix --input ,$(TILE_VIEW_INPUTS)) \
	  --output $(LEVEL_DIR)/$(LEVEL)_typical.lib \
	  -- $(PNR) flow/tile_views.tcl
	$(STAGE) --name views_fast --env CORNERS=fast $(addprefix --input ,$(TILE_VIEW_INPUTS)) \
	  --output $(LEVEL_DIR)/$(LEVEL)_fast.lib \
	  -- $(PNR) flow/tile_views.tcl

# each mode's constraints, written by the timer and read back against the committed ones
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(REVISION)/$(LEVEL)
HANDOFF_STAGE_DIR = $(HANDOFF_WORK)/$(REVISION)/$(LEVEL)
HANDOFF_STAGE = $(PYTHON) flow/stage.py --dir $(HANDOFF_STAGE_DIR) $(STAGE_ENV) --env "CORNERS=$(HANDOFF_CORNERS)" \
  $(if $(GRADE),--env LEVEL_SDC=$(GRADE_SDC_DIR)/$(LEVEL).sdc) \
  $(addprefix --input ,$(LEVEL_SCRIPTS) flow/handoff_sdc.tcl constraints/$(LEVEL).sdc $(SDC_HELPER) \
  $(wildcard $(GRADE_SDC_DIR)/grade.sdc $(GRADE_SDC_DIR)/$(LEVEL).sdc) \
  $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.spef $(SRAM_LIBS) \
  $(PARTITION_LEFS) $(PARTITION_LIBS) $(PARTITION_TYPICAL_LIBS) $(PARTITION_FAST_LIBS))

define sdc_stages
$(HANDOFF_STAGE) --name sdc_$(1) --env SIGNOFF_MODE=$(1) \
  --env MODE_SDC=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$(1).sdc --env MODE_FIGURES=$(HANDOFF_STAGE_DIR)/sdc_$(1).figures \
  --output $(HANDOFF_LEVEL_DIR)/$(LEVEL)_$(1).sdc --output $(HANDOFF_STAGE_DIR)/sdc_$(1).figures \
  -- $(PNR) flow/handoff_sdc.tcl
$(HANDOFF_STAGE) --name sdc_$(1)_check --env SIGNOFF_MODE=$(1) --env CHECK_SDC=1 \
  --env MODE_SDC=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$(1).sdc --env MODE_FIGURES=$(HANDOFF_STAGE_DIR)/sdc_$(1).figures \
  --env CHECK_REPORT=$(HANDOFF_STAGE_DIR)/sdc_$(1).check.rpt \
  --input $(HANDOFF_LEVEL_DIR)/$(LEVEL)_$(1).sdc --input $(HANDOFF_STAGE_DIR)/sdc_$(1).figures \
  --output $(HANDOFF_STAGE_DIR)/sdc_$(1).check.rpt \
  -- $(PNR) flow/handoff_sdc.tcl
endef

define newline


endef

handoff-sdc: flow-pnr
	@mkdir -p $(HANDOFF_LEVEL_DIR)
	$(foreach mode,$(HANDOFF_MODES),$(call sdc_stages,$(mode))$(newline))
