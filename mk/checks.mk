# =============================================================================
# checks.mk : four-state reset and scan shift checks
# =============================================================================

CHECK_BUILD      ?= $(BUILD)/checks
CHECK_BANK_ODB   ?= $(BUILD)/dht_bank/results/3_place.odb
CHECK_ENGINE_ODB ?= $(BUILD)/dht_engine/results/3_place.odb
STDCELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_SIM      := $(sort $(wildcard $(STDCELL_MODELS)/asap7sc7p5t_*.v)) $(STDCELL_MODELS)/empty.v
FOUR_STATE_TIME  ?= 120
SCAN_SHIFT_TIME  ?= 1800

.PHONY: four-state four-state-engine four-state-bank four-state-fails \
        scan-shift scan-shift-bank scan-shift-engine scan-shift-fails proofs

# Sources of a level, in the order of its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# -----------------------------------------------------------------------------
# Icarus runs
# -----------------------------------------------------------------------------
# $(call icarus_build,RUN,TOP,SOURCES,OPTIONS)
define icarus_build
	@mkdir -p $(CHECK_BUILD)
	@iverilog -g2012 $(4) -s $(2) -o $(CHECK_BUILD)/$(1).vvp $(3) > $(CHECK_BUILD)/$(1).build.log 2>&1 \
	  || { tail -n 20 $(CHECK_BUILD)/$(1).build.log; echo "$(1): FAIL, the testbench does not build"; exit 1; }
endef

# $(call icarus_run,RUN,SECONDS,PLUSARGS,WORD,EXPECTED) reads the verdict of a
# run. PASS needs a clean exit, a PASS line and no FAIL line. FAIL needs a
# FAIL line of the testbench itself, so a crash or a time-out is neither.
define icarus_run
	@status=0; \
	timeout $(2) vvp -n $(CHECK_BUILD)/$(1).vvp $(3) > $(CHECK_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -E '^($(4)|chain|cycle)' $(CHECK_BUILD)/$(1).log || true; \
	if [ $$status -eq 124 ]; then \
	  verdict="no verdict, timed out after $(2) s"; \
	elif [ $$status -eq 0 ] && grep -q '^$(4) PASS' $(CHECK_BUILD)/$(1).log \
	     && ! grep -q '^$(4) FAIL' $(CHECK_BUILD)/$(1).log; then \
	  verdict=PASS; \
	elif [ $$status -ne 0 ] && grep -q '^$(4) FAIL' $(CHECK_BUILD)/$(1).log; then \
	  verdict=FAIL; \
	else \
	  verdict="no verdict, exit status $$status"; \
	fi; \
	if [ "$$verdict" != "$(5)" ]; then \
	  echo "$(1): $$verdict, where $(5) is expected (log in $(CHECK_BUILD)/$(1).log)"; exit 1; \
	fi; \
	echo "$(1): $(5) as expected"
endef

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
FOUR_STATE_ENGINE_SRC = $(call design_files,dht_engine) $(SRAM_MODELS) $(CELL_MODEL) tests/four_state/four_state_engine_tb.sv
FOUR_STATE_BANK_SRC   = $(call design_files,dht_bank) $(SRAM_MODELS) $(CELL_MODEL) tests/four_state/four_state_bank_tb.sv
FOUR_STATE_BAD        := tests/cases/four_state_bad

four-state: four-state-engine four-state-bank

four-state-engine:
	$(call icarus_build,four_state_engine,four_state_engine_tb,$(FOUR_STATE_ENGINE_SRC),)
	$(call icarus_run,four_state_engine,$(FOUR_STATE_TIME),,FOUR-STATE,PASS)

four-state-bank:
	$(call icarus_build,four_state_bank,four_state_bank_tb,$(FOUR_STATE_BANK_SRC),)
	$(call icarus_run,four_state_bank,$(FOUR_STATE_TIME),,FOUR-STATE,PASS)

# An unreset counter on one response valid, and a partition whose reset input
# is left open, must each fail.
four-state-fails:
	$(call icarus_build,four_state_engine_bad,four_state_engine_tb,$(FOUR_STATE_ENGINE_SRC) \
	  $(FOUR_STATE_BAD)/dht_engine_unreset.sv,-DFOUR_STATE_DUT=dht_engine_unreset)
	$(call icarus_run,four_state_engine_bad,$(FOUR_STATE_TIME),,FOUR-STATE,FAIL)
	@grep -q 'noc_rsp1_valid is x' $(CHECK_BUILD)/four_state_engine_bad.log
	$(call icarus_build,four_state_bank_bad,four_state_bank_tb,$(FOUR_STATE_BANK_SRC) \
	  $(FOUR_STATE_BAD)/dht_bank_floating_reset.sv,-DFOUR_STATE_BANK=dht_bank_floating_reset)
	$(call icarus_run,four_state_bank_bad,$(FOUR_STATE_TIME),,FOUR-STATE,FAIL)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The placed databases come from make bank-place and make engine-place. This
# file does not start the flow, and a missing database stops the check.
$(CHECK_BUILD)/dht_bank_place.v: $(CHECK_BANK_ODB)
$(CHECK_BUILD)/dht_engine_place.v: $(CHECK_ENGINE_ODB)

$(CHECK_BUILD)/dht_bank_place.v $(CHECK_BUILD)/dht_engine_place.v:
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -no_splash -exit scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }
	@test -s $@

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the
# same functions, so the simulated copy names their RVT twins. Scan flops are
# swapped for copies with an output delay (tests/scan_shift/delayed_flops.v),
# because the kit's models have none and clock buffers would otherwise race.
SCAN_FLOP_MODELS := tests/scan_shift/delayed_flops.v

$(CHECK_BUILD)/%_sim.v: $(CHECK_BUILD)/%_place.v
	sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
	  -e 's/\b(SDF[HL]x[1-4]_ASAP7_75t_R)\b/\1_delayed/g' $< > $@

# $(call scan_shift,RUN,TOP,NETLISTS,CHAINS,WIDTH,EXPECTED) traces the chains
# of the netlists, the top's first, then shifts a pattern through each.
define scan_shift
	python3 scripts/scan_chains.py $(3) --top $(2) --chains $(4) \
	  --plusargs $(CHECK_BUILD)/$(1).plusargs | tee $(CHECK_BUILD)/$(1).chains
	$(call icarus_build,$(1),scan_shift_tb,tests/scan_shift/scan_shift_tb.sv \
	  $(subst _place.v,_sim.v,$(3)) $(SCAN_FLOP_MODELS) $(SRAM_MODELS) $(STDCELL_SIM), \
	  -DSCAN_DUT=$(2) -Pscan_shift_tb.WIDTH=$(5) -Pscan_shift_tb.FIRST=$(firstword $(subst :, ,$(4))) \
	  -Pscan_shift_tb.LAST=$(lastword $(subst :, ,$(4))))
	$(call icarus_run,$(1),$(SCAN_SHIFT_TIME),$$(cat $(CHECK_BUILD)/$(1).plusargs),SCAN-SHIFT,$(6))
endef

scan-shift: scan-shift-bank scan-shift-engine

scan-shift-bank: $(CHECK_BUILD)/dht_bank_sim.v
	$(call scan_shift,scan_shift_bank,dht_bank,$(CHECK_BUILD)/dht_bank_place.v,0:3,4,PASS)

# The top's netlist holds the partitions as instances of dht_bank, and the
# partition's netlist fills them, so all twenty chains are shifted.
scan-shift-engine: $(CHECK_BUILD)/dht_engine_sim.v $(CHECK_BUILD)/dht_bank_sim.v
	$(call scan_shift,scan_shift_engine,dht_engine,$(CHECK_BUILD)/dht_engine_place.v \
	  $(CHECK_BUILD)/dht_bank_place.v,0:19,20,PASS)

# The partition's netlist with the flops at position 100 of chains 1 and 2
# trading scan inputs. Both chains keep their length, so only the pattern
# that comes out shows the fault.
SCAN_SHIFT_BAD := tests/cases/scan_shift_bad

$(CHECK_BUILD)/dht_bank_swapped_place.v: $(CHECK_BUILD)/dht_bank_place.v $(SCAN_SHIFT_BAD)/swap_links.py
	python3 $(SCAN_SHIFT_BAD)/swap_links.py $< $@ --top dht_bank --chains 1,2 --position 100

scan-shift-fails: $(CHECK_BUILD)/dht_bank_swapped_sim.v
	@status=0; \
	python3 scripts/scan_chains.py $(CHECK_BUILD)/dht_bank_swapped_place.v --top dht_bank --chains 0:3 \
	  --plusargs $(CHECK_BUILD)/scan_shift_bad.plusargs > $(CHECK_BUILD)/scan_shift_bad.chains || status=$$?; \
	cat $(CHECK_BUILD)/scan_shift_bad.chains; \
	test $$status -eq 1 && grep -q 'chain 1: starts at scan_in\[2\]' $(CHECK_BUILD)/scan_shift_bad.chains
	$(call icarus_build,scan_shift_bad,scan_shift_tb,tests/scan_shift/scan_shift_tb.sv \
	  $(CHECK_BUILD)/dht_bank_swapped_sim.v $(SCAN_FLOP_MODELS) $(SRAM_MODELS) $(STDCELL_SIM),-DSCAN_DUT=dht_bank)
	$(call icarus_run,scan_shift_bad,$(SCAN_SHIFT_TIME),$$(cat $(CHECK_BUILD)/scan_shift_bad.plusargs),SCAN-SHIFT,FAIL)
	@grep -q '^SCAN-SHIFT FAIL chain 1:' $(CHECK_BUILD)/scan_shift_bad.log
	@grep -q '^SCAN-SHIFT FAIL chain 2:' $(CHECK_BUILD)/scan_shift_bad.log

# -----------------------------------------------------------------------------
# Mutant proofs
# -----------------------------------------------------------------------------
# The two mutants that survive the top's mutant run, each against the
# original module in SymbiYosys, with bad cases that must fail
proofs:
	tests/proofs/run.sh $(CHECK_BUILD)/proofs
