# =============================================================================
# engine.mk : dht_engine top level from synthesis to GDS
# =============================================================================

ENGINE_BUILD   ?= $(BUILD)/dht_engine
ENGINE_THREADS ?= $(FLOW_THREADS)
ENGINE_CONFIG  := flow/dht_engine/config.mk
ENGINE_RESULTS  = $(ENGINE_BUILD)/results
ENGINE_RTL     ?= $(PKG_SRC) $(COMMON_SRC) $(TOP_SRC)

# Views from another folder are used as they are. Only the default views
# are built here, from the partition flow.
BANK_BUILT     := $(BUILD)/dht_bank/results
BANK_VIEWS     ?= $(BANK_BUILT)
BANK_LEF       ?= $(BANK_VIEWS)/dht_bank.lef
BANK_LIB_SLOW  ?= $(BANK_VIEWS)/dht_bank_slow.lib
BANK_LIB_FAST  ?= $(BANK_VIEWS)/dht_bank_fast.lib
BANK_GDS       ?= $(BANK_VIEWS)/6_final.gds

# The partition's clock latency comes from its views. A trial run on views
# written with an ideal clock must give it instead, in ps for each corner.
BANK_CLOCK_LATENCY ?=

# The ORFS driver of flow.mk, with the top's own thread count and views
ENGINE_ORFS = $(call flow_orfs,$(ENGINE_CONFIG),$(ENGINE_BUILD)) NUM_CORES=$(ENGINE_THREADS) \
  ENGINE_RTL='$(abspath $(ENGINE_RTL))' BANK_LEF=$(abspath $(BANK_LEF)) \
  BANK_LIB_SLOW=$(abspath $(BANK_LIB_SLOW)) BANK_LIB_FAST=$(abspath $(BANK_LIB_FAST)) \
  BANK_GDS=$(abspath $(BANK_GDS)) BANK_CLOCK_LATENCY='$(BANK_CLOCK_LATENCY)'

# From the clock tree on, hold repair may use the delay cells
ENGINE_ORFS_LATE = $(ENGINE_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)'

ENGINE_SYNTH_IN = $(ENGINE_CONFIG) constraints/dht_engine.func.sdc $(FLOW_SETUP) mk/flow.mk \
                  mk/engine.mk $(ENGINE_RTL) $(BANK_LEF) $(BANK_LIB_SLOW)
ENGINE_FLOOR_IN = $(ENGINE_CONFIG) flow/dht_engine/floorplan.tcl flow/dht_engine/power.tcl \
                  $(FLOW_LIBRARY) $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_synth.sdc \
                  $(BANK_LEF)
ENGINE_PLACE_IN = $(ENGINE_CONFIG) flow/dht_engine/place.tcl $(FLOW_LIBRARY) $(BANK_LIB_FAST) \
                  $(ENGINE_BUILD)/floorplan.sum
ENGINE_CLOCK_IN = $(ENGINE_CONFIG) flow/dht_engine/htree.tcl flow/dht_engine/htree_figures.tcl \
                  flow/dht_engine/clock.tcl constraints/dht_engine.func.sdc $(FLOW_LIBRARY) $(BANK_LIB_SLOW) $(BANK_LIB_FAST) \
                  $(ENGINE_BUILD)/clock.settings $(ENGINE_BUILD)/place.sum
ENGINE_GRT_IN   = $(ENGINE_CONFIG) flow/dht_engine/route.tcl $(FLOW_ECO_LIB) $(ENGINE_BUILD)/cts.sum
ENGINE_ROUTE_IN = $(ENGINE_CONFIG) $(FLOW_ECO) $(FLOW_ECO_LIB) flow/eco/extract.tcl flow/dht_engine/eco_split.tcl \
                  $(ENGINE_BUILD)/eco.settings $(ENGINE_BUILD)/grt.sum
ENGINE_FINAL_IN = $(ENGINE_CONFIG) flow/dht_engine/final_pre.tcl flow/dht_engine/final.tcl \
                  flow/dht_engine/htree_figures.tcl $(BANK_GDS) $(ENGINE_BUILD)/route.sum

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route engine-final \
        engine-clean

engine-synth:     $(ENGINE_BUILD)/synth.done
engine-floorplan: $(ENGINE_BUILD)/floorplan.done
engine-place:     $(ENGINE_BUILD)/place.done
engine-cts:       $(ENGINE_BUILD)/cts.done
engine-grt:       $(ENGINE_BUILD)/grt.done
engine-route:     $(ENGINE_BUILD)/route.done
engine-final:     $(ENGINE_BUILD)/final.done

# -----------------------------------------------------------------------------
# Checksums of each stage's inputs
# -----------------------------------------------------------------------------
# The bank LEF counts for synthesis and for the floorplan, because the
# synthesized database holds the abstract and every later stage reads it
# from there. Run engine_route_C kept a floorplan with an older abstract
# (pins on every track) after its synthesis was rerun on new views with an
# unchanged netlist, and sign-off found 845 opens and 9 shorts at the pins.
# Otherwise the floorplan sums the netlist that synthesis wrote, so an
# unchanged netlist keeps the floorplan. Placement follows the floorplan.
$(ENGINE_BUILD)/synth.sum: flow-always | $(if $(filter $(BANK_BUILT),$(BANK_VIEWS)),bank-abstract)
	$(call flow_sum,$(ENGINE_SYNTH_IN))

$(ENGINE_BUILD)/floorplan.sum: $(ENGINE_BUILD)/synth.done flow-always
	$(call flow_sum,$(ENGINE_FLOOR_IN))

$(ENGINE_BUILD)/place.sum: $(ENGINE_BUILD)/floorplan.done flow-always
	$(call flow_sum,$(ENGINE_PLACE_IN))

# Settings given on the command line count like files
$(ENGINE_BUILD)/clock.settings: flow-always
	@mkdir -p $(@D)
	@echo 'BANK_CLOCK_LATENCY=$(BANK_CLOCK_LATENCY)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_BUILD)/cts.sum: $(ENGINE_BUILD)/place.done $(ENGINE_BUILD)/clock.settings flow-always
	$(call flow_sum,$(ENGINE_CLOCK_IN))

$(ENGINE_BUILD)/grt.sum: $(ENGINE_BUILD)/cts.done flow-always
	$(call flow_sum,$(ENGINE_GRT_IN))

$(ENGINE_BUILD)/eco.settings: flow-always
	$(flow_eco_settings)

$(ENGINE_BUILD)/route.sum: $(ENGINE_BUILD)/grt.done $(ENGINE_BUILD)/eco.settings flow-always
	$(call flow_sum,$(ENGINE_ROUTE_IN))

# A missing partition GDS stops the checksum, and so the GDS merge
$(ENGINE_BUILD)/final.sum: $(ENGINE_BUILD)/route.done flow-always
	$(call flow_sum,$(ENGINE_FINAL_IN))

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

$(ENGINE_BUILD)/cts.done: $(ENGINE_BUILD)/cts.sum
	$(ENGINE_ORFS_LATE) do-4_1_cts
	$(ENGINE_ORFS_LATE) do-4_cts
	touch $@

$(ENGINE_BUILD)/grt.done: $(ENGINE_BUILD)/grt.sum
	$(ENGINE_ORFS_LATE) do-5_1_grt
	touch $@

# The ECO on the routed wires runs inside the detailed route stage, as in
# the partition (mk/flow.mk), and the log must show that it ran to its end.
# Before each round's legalization it splits long nets still over the slew
# limit (flow/dht_engine/eco_split.tcl).
$(ENGINE_BUILD)/route.done: $(ENGINE_BUILD)/route.sum
	$(ENGINE_ORFS_LATE) POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(FLOW_ECO) $(FLOW_ECO_SETTINGS) \
	  ECO_PRE_LEGALIZE_TCL=$(CURDIR)/flow/dht_engine/eco_split.tcl do-5_2_route
	@grep -qE "FLW-0960.*ECO after|FLW-0963" $(ENGINE_BUILD)/logs/5_2_route.log
	$(ENGINE_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(ENGINE_BUILD)/final.done: $(ENGINE_BUILD)/final.sum
	$(ENGINE_ORFS_LATE) do-finish
	$(ENGINE_ORFS_LATE) do-gds
	touch $@

engine-clean:
	rm -rf $(ENGINE_BUILD)
