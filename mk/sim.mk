# =============================================================================
# sim.mk : reference cases and Verilator testbench runs
# =============================================================================

.PHONY: cases bench bench-entries bench-entries-2 bench-entries-8

SIM_WORK     ?= $(BUILD)/sim
SIM_THREADS  ?= 4
SIM_PERIOD   ?= 1.25
BENCH_TESTS  := workload latency hot_bucket reset order overflow barrier pool probe_limit config backpressure ring_wait
ENTRY_TESTS  := hot_bucket workload
ENTRY_COUNTS := 2 8
BENCH_SRC    := $(sort $(wildcard tb/*.sv))

SIM_RAM_SRC  := $(sort $(wildcard models/*.sv))

# Packages go first, because Verilator resolves types in file order.
SIM_PKG_SRC   = $(PKG_SRC) $(filter-out $(PKG_SRC),$(filter %_pkg.sv,$(RTL_SRC)))
BENCH_RTL     = $(SIM_PKG_SRC) $(filter-out $(SIM_PKG_SRC),$(RTL_SRC)) $(SIM_RAM_SRC) $(CELL_MODEL)

# -----------------------------------------------------------------------------
# Reference cases
# -----------------------------------------------------------------------------
cases:
	python3 model/gen_cases.py tests/cases

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
# $(1) build folder, $(2) extra Verilator options
define bench_build
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --top-module dht_engine_tb -j $(SIM_THREADS) \
	  --Mdir $(1) -o dht_engine_tb $(2) $(BENCH_RTL) $(BENCH_SRC) > $(1)/build.log 2>&1
endef

# $(1) build folder, $(2) test names. A run passes only when its last line,
# ahead of the simulator's own report, is BENCH PASS.
define bench_runs
	@failed=0; \
	for test in $(2); do \
	  $(1)/dht_engine_tb +test=$$test +period_ns=$(SIM_PERIOD) > $(1)/$$test.log 2>&1 || true; \
	  last=$$(grep -v '^- ' $(1)/$$test.log | tail -n 1); \
	  { grep -h '^FIGURE' $(1)/$$test.log || true; } | sed "s/^/$$test: /"; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL ($$last)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

bench:
	$(call bench_build,$(SIM_WORK)/default,)
	$(call bench_runs,$(SIM_WORK)/default,$(BENCH_TESTS))

# Hot-bucket and workload runs at the smallest and largest entry counts
bench-entries: $(addprefix bench-entries-,$(ENTRY_COUNTS))

$(addprefix bench-entries-,$(ENTRY_COUNTS)): bench-entries-%:
	$(call bench_build,$(SIM_WORK)/entries$*,-DDHT_INFLIGHT_ENTRIES=$*)
	$(call bench_runs,$(SIM_WORK)/entries$*,$(ENTRY_TESTS))
