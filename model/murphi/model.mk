MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_CHECK = MURPHI_BUILD=$(MURPHI_BUILD) MURPHI_THREADS=$(MURPHI_THREADS) bash model/murphi/check.sh

.PHONY: model model-mesh model-switch

model: model-mesh model-switch

model-mesh:
	@$(MURPHI_CHECK) mesh_link mesh_link pass
	@$(MURPHI_CHECK) mesh_link_depth8 mesh_link pass DEPTH=8 LOCAL_TRAFFIC=false
	@$(MURPHI_CHECK) fill_no_token mesh_link deadlock FILL_RULE=0 NEIGHBOURS=false
	@$(MURPHI_CHECK) fill_token_at_grant mesh_link deadlock FILL_RULE=2 NEIGHBOURS=false

model-switch:
	@$(MURPHI_CHECK) switch_base switch_grant pass
	@$(MURPHI_CHECK) switch_base_count_at_arbiter switch_grant pass COUNT_FROM=0
	@$(MURPHI_CHECK) switch_b1 switch_grant 'invariant "credit count within 0 and the queue depth" failed' GRANT_CREDITS=1
	@$(MURPHI_CHECK) switch_b1_overflow switch_grant 'weight queue overflow' GRANT_CREDITS=1 CHECK_CREDIT_RANGE=false
	@$(MURPHI_CHECK) switch_b1_count_at_arbiter switch_grant pass GRANT_CREDITS=1 COUNT_FROM=0
	@$(MURPHI_CHECK) switch_b1_compare_less_grant switch_grant pass GRANT_CREDITS=1 COMPARE_LESS_GRANT=true
