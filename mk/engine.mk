# =============================================================================
# engine.mk : dht_engine top level through placement
# =============================================================================

ENGINE_BUILD   ?= $(BUILD)/dht_engine
ENGINE_THREADS ?= 4
ENGINE_CONFIG  := flow/dht_engine/config.mk
ENGINE_RESULTS  = $(ENGINE_BUILD)/results
ENGINE_RTL     ?= $(PKG_SRC) $(COMMON_SRC) $(TOP_SRC)

BANK_VIEWS     ?= $(BUILD)/dht_bank/results
BANK_LEF       ?= $(BANK_VIEWS)/dht_bank.lef
BANK_LIB_SLOW  ?= $(BANK_VIEWS)/dht_bank_slow.lib

# The ORFS driver of flow.mk, with the top's own thread count and views
ENGINE_ORFS = $(call flow_orfs,$(ENGINE_CONFIG),$(ENGINE_BUILD)) NUM_CORES=$(ENGINE_THREADS) \
  ENGINE_RTL='$(abspath $(ENGINE_RTL))' BANK_LEF=$(abspath $(BANK_LEF)) \
  BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW))

ENGINE_SYNTH_IN = $(ENGINE_CONFIG) constraints/dht_engine.func.sdc $(FLOW_SETUP) mk/flow.mk \
                  mk/engine.mk $(ENGINE_RTL) $(BANK_LEF) $(BANK_LIB_SLOW)
ENGINE_FLOOR_IN = $(ENGINE_CONFIG) flow/dht_engine/floorplan.tcl flow/dht_engine/power.tcl \
                  $(FLOW_LIBRARY) $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_synth.sdc
ENGINE_PLACE_IN = $(ENGINE_CONFIG) flow/dht_engine/place.tcl $(FLOW_LIBRARY) $(ENGINE_BUILD)/floorplan.sum

.PHONY: engine-synth engine-floorplan engine-place engine-clean

engine-synth:     $(ENGINE_BUILD)/synth.done
engine-floorplan: $(ENGINE_BUILD)/floorplan.done
engine-place:     $(ENGINE_BUILD)/place.done

# -----------------------------------------------------------------------------
# Checksums of each stage's inputs
# -----------------------------------------------------------------------------
# The bank LEF counts for synthesis, because the synthesized database holds
# the abstract. The floorplan sums the netlist that synthesis wrote, so an
# unchanged netlist keeps the floorplan. Placement follows the floorplan.
$(ENGINE_BUILD)/synth.sum: flow-always | bank-abstract
	$(call flow_sum,$(ENGINE_SYNTH_IN))

$(ENGINE_BUILD)/floorplan.sum: $(ENGINE_BUILD)/synth.done flow-always
	$(call flow_sum,$(ENGINE_FLOOR_IN))

$(ENGINE_BUILD)/place.sum: $(ENGINE_BUILD)/floorplan.done flow-always
	$(call flow_sum,$(ENGINE_PLACE_IN))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(ENGINE_BUILD)/synth.done: $(ENGINE_BUILD)/synth.sum
	rm -f $(ENGINE_RESULTS)/1_* $(ENGINE_RESULTS)/clock_period.txt
	$(ENGINE_ORFS) do-yosys-canonicalize
	$(ENGINE_ORFS) do-yosys
	$(ENGINE_ORFS) do-1_synth
	@! grep -E "WARNING STA-[0-9]+\] [a-z_ ]+ '[^']+' not found" $(ENGINE_BUILD)/logs/1_synth.log
	touch $@

$(ENGINE_BUILD)/floorplan.done: $(ENGINE_BUILD)/floorplan.sum
	$(ENGINE_ORFS) do-floorplan
	touch $@

$(ENGINE_BUILD)/place.done: $(ENGINE_BUILD)/place.sum
	$(ENGINE_ORFS) do-place
	touch $@

engine-clean:
	rm -rf $(ENGINE_BUILD)
