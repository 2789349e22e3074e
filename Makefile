# =============================================================================
# Makefile : COIBA-DHT build, check and sign-off targets
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD       := build
export TMPDIR := /tmp

.PHONY: all lint ci signoff clean help

all: lint

help:
	@echo "make lint        Verilator lint of the whole RTL"
	@echo "make bench       every testbench run, Verilator"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make ci          the checks that CI runs"
	@echo "make signoff     both levels to GDS and the whole sign-off"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
PKG_SRC    := rtl/common/dht_pkg.sv
COMMON_SRC := $(filter-out $(PKG_SRC),$(sort $(wildcard rtl/common/*.sv)))
BANK_SRC   := $(sort $(wildcard rtl/bank/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv)))
TOP_SRC    := $(sort $(wildcard rtl/top/*.sv))
SRAM_MODELS := $(sort $(wildcard models/*.sv))
RTL_SRC    := $(PKG_SRC) $(COMMON_SRC) $(BANK_SRC) $(TOP_SRC)
CELL_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint: | $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME --top-module dht_engine \
	  $(RTL_SRC) $(SRAM_MODELS) $(CELL_MODEL) 2>&1 | tee $(BUILD)/lint.log
	! grep -q '%Error' $(BUILD)/lint.log

$(BUILD):
	mkdir -p $@

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
