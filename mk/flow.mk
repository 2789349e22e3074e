# =============================================================================
# flow.mk : ORFS driver and bank partition targets
# =============================================================================

# -----------------------------------------------------------------------------
# ORFS invocation for every block
# -----------------------------------------------------------------------------
# Results repeat exactly only at a fixed thread count. DONT_USE_CELLS and
# PLATFORM_TCL go on the command line, because the platform overwrites them.
# DFFHQx4 has no scan twin, so synthesis must not use it.
FLOW_THREADS  := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SETUP    := $(CURDIR)/flow/lib/setup.tcl
FLOW_LIBRARY  := $(sort $(wildcard flow/lib/*.tcl))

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
	@{ sha256sum $(1); echo '$(FLOW_THREADS) $(FLOW_DONT_USE)'; openroad -version; yosys -V; } > $@.new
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
BANK_PLACE_IN := $(BANK_CONFIG) flow/dht_bank/place.tcl $(FLOW_LIBRARY)
BANK_CLOCK_IN := $(BANK_CONFIG) flow/dht_bank/clock.tcl constraints/dht_bank.func.sdc
BANK_VIEW_IN  := $(BANK_CONFIG) flow/dht_bank/abstract.tcl constraints/dht_bank.func.sdc
BANK_CORNERS  := slow typ fast

.PHONY: bank-synth bank-floorplan bank-gp bank-place bank-cts bank-abstract bank-ci

bank-synth:     $(BANK_BUILD)/synth.done
bank-floorplan: $(BANK_BUILD)/floorplan.done
bank-gp:        $(BANK_BUILD)/gp.done
bank-place:     $(BANK_BUILD)/place.done
bank-cts:       $(BANK_BUILD)/cts.done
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

$(BANK_BUILD)/abstract.sum: flow-always
	$(call flow_sum,$(BANK_VIEW_IN))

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
	$(BANK_ORFS) do-4_1_cts
	$(BANK_ORFS) do-4_cts
	touch $@

# One corner a session, so that each view keeps its own clock-to-output
$(BANK_BUILD)/abstract_%.done: $(BANK_BUILD)/abstract.sum $(BANK_BUILD)/place.done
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
# CI: the bank through global placement, then its checks
# -----------------------------------------------------------------------------
bank-ci: bank-check-floorplan check-floorplan-fails
	signoff run signoff/dht_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb
