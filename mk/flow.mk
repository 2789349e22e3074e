# =============================================================================
# flow.mk : ORFS driver and bank partition targets
# =============================================================================

# -----------------------------------------------------------------------------
# ORFS invocation for every block
# -----------------------------------------------------------------------------
# Results repeat exactly only at a fixed thread count. DONT_USE_CELLS and
# PLATFORM_TCL go on the command line, because the platform overwrites them.
# DFFHQx4 has no scan twin, so synthesis must not use it. SLVT cells are
# barred until the clock tree, so that only the paths that repair finds short
# take them.
# Both levels run one after the other, since the top needs the partition's
# final views, so each run takes 14 of the machine's 15 cores: at 8 threads
# the two route stages took about 2 hours each (runs bank_route_H3 and
# engine_route_E), and a release run did not fit in one session.
FLOW_THREADS  := 14
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars. Every other xp cell stays barred.
FLOW_XP_CELLS := A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33 \
                 AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33 \
                 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 HAxp5 INVxp33 INVxp67 MAJIxp5 NAND2xp33 \
                 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33 NOR2xp67 NOR3xp33 \
                 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5 OAI21xp33 OAI21xp5 \
                 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33 OAI31xp67 OAI321xp33 \
                 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33 XNOR2xp5 XOR2xp5
FLOW_DONT_USE_LATE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) SDF* ICG* DFFHQx4*
FLOW_SETUP    := $(CURDIR)/flow/lib/setup.tcl
FLOW_LIBRARY  := $(sort $(wildcard flow/lib/*.tcl))

# The ECO on the routed wires runs inside each level's detailed route stage
# (flow/eco/route_eco.tcl). It is given on the command line, with the
# stage's other settings, so that adding it changed no earlier stage.
FLOW_ECO      := flow/eco/route_eco.tcl
# Procedures that the ECO, the route fix and the top's global route stage
# share, among them the wrappers that keep the delay cells for hold repair
FLOW_ECO_LIB  := flow/eco/eco_lib.tcl

# Rounds of the ECO, and the slow-corner clock slew (ps) over which a clock
# pin gets a buffer of its own (route_eco.tcl). Sign-off judges clock slew
# at the typical corner, 60 ps. The two pins that missed it on wire delay
# (120.2 and 99.1 ps at TT) read 125.1 and 105.4 ps at SS, and the top's
# pool registers read 68 to 70 ps at SS and under 45 ps at TT, so 75 ps at
# SS takes the first kind only. The settings count like files.
FLOW_ECO_SETTINGS := ECO_ROUNDS=3 ECO_CLOCK_SLEW=75 ECO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L
define flow_eco_settings
	@mkdir -p $(@D)
	@echo '$(FLOW_ECO_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call flow_orfs,CONFIG,BUILD_DIR) runs ORFS on one block
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(1) NUM_CORES=$(FLOW_THREADS) \
  PLATFORM_TCL=$(FLOW_SETUP) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2))/results \
  LOG_DIR=$(abspath $(2))/logs REPORTS_DIR=$(abspath $(2))/reports \
  OBJECTS_DIR=$(abspath $(2))/objects

# $(call flow_sum,FILES) rewrites the target only when the content of FILES,
# the command-line settings above or the tool versions change, so stages
# rerun on content and not on dates.
define flow_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(FLOW_THREADS) $(FLOW_DONT_USE) $(FLOW_DONT_USE_LATE)'; openroad -version; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: flow-always
flow-always:

# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------
BANK_BUILD   ?= $(BUILD)/dht_bank
BANK_CONFIG  := flow/dht_bank/config.mk
BANK_RESULTS := $(BANK_BUILD)/results
BANK_RTL     ?= rtl/common/dht_pkg.sv \
                $(filter-out %/dht_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/bank/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv)))
BANK_ORFS     = $(call flow_orfs,$(BANK_CONFIG),$(BANK_BUILD)) BANK_RTL='$(abspath $(BANK_RTL))'

BANK_SYNTH_IN := $(BANK_CONFIG) constraints/dht_bank.func.sdc $(FLOW_SETUP)
BANK_FLOOR_IN := $(BANK_CONFIG) flow/dht_bank/floorplan.tcl flow/dht_bank/power.tcl $(FLOW_LIBRARY)
BANK_PLACE_IN := $(BANK_CONFIG) flow/dht_bank/global_place_pre.tcl flow/dht_bank/place.tcl flow/dht_bank/detail_place.tcl $(FLOW_LIBRARY)
BANK_CLOCK_IN := $(BANK_CONFIG) flow/dht_bank/clock_pre.tcl flow/dht_bank/clock.tcl flow/dht_bank/route_pre.tcl \
                 constraints/dht_bank.func.sdc
BANK_ROUTE_IN := $(BANK_CONFIG) $(wildcard flow/dht_bank/route*.tcl) constraints/dht_bank.func.sdc
BANK_DRT_IN   := $(BANK_CONFIG) $(FLOW_ECO) $(FLOW_ECO_LIB) flow/eco/extract.tcl flow/dht_bank/eco_legalize.tcl $(BANK_BUILD)/eco.settings
BANK_VIEW_IN  := $(BANK_CONFIG) flow/dht_bank/abstract.tcl constraints/dht_bank.func.sdc
BANK_CORNERS  := slow typ fast

# The views come from the routed partition. Early top runs may take them
# from the placed one (BANK_ABSTRACT_STAGE=place ABSTRACT_SOURCE=3_place).
BANK_ABSTRACT_STAGE ?= final

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-grt bank-route bank-final bank-abstract bank-ci

bank-synth:     $(BANK_BUILD)/synth.done
bank-floorplan: $(BANK_BUILD)/floorplan.done
bank-gp:        $(BANK_BUILD)/gp.done
bank-place:     $(BANK_BUILD)/place.done
bank-cts:       $(BANK_BUILD)/cts.done
bank-grt:       $(BANK_BUILD)/grt.done
bank-route:     $(BANK_BUILD)/route.done
bank-final:     $(BANK_BUILD)/final.done
bank-abstract:  $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/abstract_$(corner).done)

# Checksums of each stage's committed inputs
$(BANK_BUILD)/synth.sum: flow-always
	$(call flow_sum,$(BANK_SYNTH_IN) $(BANK_RTL))

$(BANK_BUILD)/floorplan.sum: flow-always
	$(call flow_sum,$(BANK_FLOOR_IN))

$(BANK_BUILD)/gp.sum: flow-always
	$(call flow_sum,$(BANK_PLACE_IN))

$(BANK_BUILD)/cts.sum: flow-always
	$(call flow_sum,$(BANK_CLOCK_IN))

$(BANK_BUILD)/route.sum: flow-always
	$(call flow_sum,$(BANK_ROUTE_IN))

$(BANK_BUILD)/eco.settings: flow-always
	$(flow_eco_settings)

$(BANK_BUILD)/drt.sum: $(BANK_BUILD)/eco.settings flow-always
	$(call flow_sum,$(BANK_DRT_IN))

# The stage that the views come from counts like a file
$(BANK_BUILD)/abstract.settings: flow-always
	@mkdir -p $(@D)
	@echo 'BANK_ABSTRACT_STAGE=$(BANK_ABSTRACT_STAGE) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BANK_BUILD)/abstract.sum: $(BANK_BUILD)/abstract.settings flow-always
	$(call flow_sum,$(BANK_VIEW_IN) $(BANK_BUILD)/abstract.settings)

# Stages
$(BANK_BUILD)/synth.done: $(BANK_BUILD)/synth.sum
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/clock_period.txt
	$(BANK_ORFS) do-yosys-canonicalize
	$(BANK_ORFS) do-yosys
	$(BANK_ORFS) do-1_synth
	@! grep -E "WARNING STA-[0-9]+\] [a-z_ ]+ '[^']+' not found" $(BANK_BUILD)/logs/1_synth.log
	touch $@

$(BANK_BUILD)/floorplan.done: $(BANK_BUILD)/floorplan.sum $(BANK_BUILD)/synth.done
	$(BANK_ORFS) do-floorplan
	touch $@

$(BANK_BUILD)/gp.done: $(BANK_BUILD)/gp.sum $(BANK_BUILD)/floorplan.done
	$(BANK_ORFS) do-3_1_place_gp_skip_io
	$(BANK_ORFS) do-3_2_place_iop
	$(BANK_ORFS) do-3_3_place_gp
	touch $@

$(BANK_BUILD)/place.done: $(BANK_BUILD)/gp.done
	$(BANK_ORFS) do-3_4_place_resized
	$(BANK_ORFS) do-3_5_place_dp
	$(BANK_ORFS) do-3_place
	$(BANK_ORFS) do-3_place.sdc
	touch $@

$(BANK_BUILD)/cts.done: $(BANK_BUILD)/cts.sum $(BANK_BUILD)/place.done
	$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-4_1_cts
	$(BANK_ORFS) do-4_cts
	touch $@

$(BANK_BUILD)/grt.done: $(BANK_BUILD)/route.sum $(BANK_BUILD)/cts.done
	$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_1_grt
	touch $@

# The detailed route stage runs the ECO after its first route, in the same
# session, and keeps the route as it was before the ECO in 5_2_drt.odb. The
# log must show that the ECO ran to its end, or found nothing to repair.
$(BANK_BUILD)/route.done: $(BANK_BUILD)/drt.sum $(BANK_BUILD)/grt.done
	$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(FLOW_ECO) \
	  $(FLOW_ECO_SETTINGS) ECO_PRE_LEGALIZE_TCL=$(CURDIR)/flow/dht_bank/eco_legalize.tcl do-5_2_route
	@grep -qE "FLW-0960.*ECO after|FLW-0963" $(BANK_BUILD)/logs/5_2_route.log
	$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(BANK_BUILD)/final.done: $(BANK_BUILD)/route.done
	$(BANK_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE_LATE)' do-finish
	$(BANK_ORFS) do-gds
	touch $@

# One corner a session, so that each view keeps its own clock-to-output
$(BANK_BUILD)/abstract_%.done: $(BANK_BUILD)/abstract.sum $(BANK_BUILD)/$(BANK_ABSTRACT_STAGE).done
	$(BANK_ORFS) CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/dht_bank/abstract.tcl RUN_LOG_NAME_STEM=abstract_$* run
	touch $@

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py

.PHONY: bank-check-floorplan check-floorplan-fails

bank-check-floorplan: $(BANK_BUILD)/gp.done
	$(CHECK_FLOORPLAN) --level bank --config $(BANK_CONFIG) --odb $(BANK_RESULTS)/3_3_place_gp.odb

# The small case in tests/cases must fail the check, for its own faults
BAD_FLOORPLAN := tests/cases/floorplan_bad

check-floorplan-fails:
	@mkdir -p $(BUILD)
	$(CHECK_FLOORPLAN) --level bank --config $(BAD_FLOORPLAN)/config.mk \
	  --def $(BAD_FLOORPLAN)/dht_bank.def > $(BUILD)/floorplan_bad.log 2>&1 || status=$$?; \
	  cat $(BUILD)/floorplan_bad.log; test "$${status:-0}" -eq 1
	grep -q 'FAIL  macro orientation' $(BUILD)/floorplan_bad.log
	grep -q 'FAIL  pin sides' $(BUILD)/floorplan_bad.log
	grep -q 'FAIL  scan chains' $(BUILD)/floorplan_bad.log
	grep -q 'FAIL  routing layers' $(BUILD)/floorplan_bad.log

# -----------------------------------------------------------------------------
# CI: the bank through placement, then its checks
# -----------------------------------------------------------------------------
# The early sign-off reads the legalized database. Global placement leaves a
# few repair buffers over the SRAM row, away from any tap, until the detailed
# placement hook moves them into the band.
bank-ci: bank-check-floorplan check-floorplan-fails $(BANK_BUILD)/place.done
	signoff run signoff/dht_bank.toml --early $(BANK_RESULTS)/3_place.odb
