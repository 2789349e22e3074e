# =============================================================================
# route_fix.mk : the route fix stage of both levels
# =============================================================================
# After each level's route stage, flow/eco/route_fix.tcl routes again the
# nets that the router's last report names, with their neighbours, and
# writes 5_route.odb, which the final stage reads. The route stage's own
# 5_route.odb is kept as 5_route_unfixed.odb, so that the fix stage always
# starts from it when only its own inputs change.
#
# The stage sits in a file of its own: each level's earlier stages sum
# their make files, and the fix stage changes none of them.

FLOW_FIX        := flow/eco/route_fix.tcl
# Violations' boxes grow by ROUTE_FIX_MARGIN (um) to take in the nets round
# them. With ROUTE_FIX_WHOLE=1, which the partition sets, the stage routes
# every net again from a new global route instead, then repairs timing on
# the extracted route with the route ECO's margins and legalizes the cells
# that repair changes as the route ECO does (route_fix.tcl says why).
# The top keeps the local reroute: its global route hook opens the clock
# lanes and stops when it finds none open, as after its route stage. The
# stage runs at 8 threads, the count at which the whole route was tried on
# run bank_route_K; the count is pinned like any other, since the router's
# result follows it.
FLOW_FIX_SETTINGS := ROUTE_FIX_MARGIN=1
BANK_FIX_SETTINGS := $(FLOW_FIX_SETTINGS) ROUTE_FIX_WHOLE=1 \
  ECO_PRE_LEGALIZE_TCL=$(CURDIR)/flow/dht_bank/eco_legalize.tcl
FLOW_FIX_THREADS  := 8

define flow_fix_settings
	@mkdir -p $(@D)
	@echo '$(1) NUM_CORES=$(FLOW_FIX_THREADS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call flow_fix,ORFS,BUILD_DIR,SETTINGS) runs the stage and checks that it ended
flow_fix = $(1) NUM_CORES=$(FLOW_FIX_THREADS) ROUTE_FIX_INPUT=5_route_unfixed.odb $(3) \
  RUN_SCRIPT=$(CURDIR)/$(FLOW_FIX) RUN_LOG_NAME_STEM=5_4_route_fix run; \
  grep -qE 'FLW-0984|FLW-0987' $(2)/logs/5_4_route_fix.log

.PHONY: bank-fix engine-fix
bank-fix:   $(BANK_BUILD)/fix.done
engine-fix: $(ENGINE_BUILD)/fix.done

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
$(BANK_BUILD)/fix.settings: flow-always
	$(call flow_fix_settings,$(BANK_FIX_SETTINGS))

$(BANK_BUILD)/fix.sum: $(BANK_BUILD)/fix.settings flow-always
	$(call flow_sum,$(BANK_CONFIG) $(FLOW_FIX) $(FLOW_ECO_LIB) flow/eco/extract.tcl flow/dht_bank/eco_legalize.tcl $(BANK_BUILD)/fix.settings)

$(BANK_RESULTS)/5_route_unfixed.odb: $(BANK_BUILD)/route.done
	cp $(BANK_RESULTS)/5_route.odb $@

$(BANK_BUILD)/fix.done: $(BANK_BUILD)/fix.sum $(BANK_RESULTS)/5_route_unfixed.odb
	$(call flow_fix,$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)',$(BANK_BUILD),$(BANK_FIX_SETTINGS))
	touch $@

$(BANK_BUILD)/final.done: $(BANK_BUILD)/fix.done

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
$(ENGINE_BUILD)/fix.settings: flow-always
	$(call flow_fix_settings,$(FLOW_FIX_SETTINGS))

$(ENGINE_BUILD)/fix.sum: $(ENGINE_BUILD)/route.done $(ENGINE_BUILD)/fix.settings flow-always
	$(call flow_sum,$(ENGINE_CONFIG) $(FLOW_FIX) $(FLOW_ECO_LIB) flow/eco/extract.tcl $(ENGINE_BUILD)/fix.settings $(ENGINE_BUILD)/route.sum)

$(ENGINE_RESULTS)/5_route_unfixed.odb: $(ENGINE_BUILD)/route.done
	cp $(ENGINE_RESULTS)/5_route.odb $@

$(ENGINE_BUILD)/fix.done: $(ENGINE_BUILD)/fix.sum $(ENGINE_RESULTS)/5_route_unfixed.odb
	$(call flow_fix,$(ENGINE_ORFS_LATE),$(ENGINE_BUILD),$(FLOW_FIX_SETTINGS))
	touch $@

ENGINE_FINAL_IN += $(ENGINE_BUILD)/fix.sum
$(ENGINE_BUILD)/final.sum: $(ENGINE_BUILD)/fix.done
