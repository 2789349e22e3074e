# =============================================================================
# config.mk : ORFS settings of the dht_engine top level
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME      = dht_engine
export DESIGN_NICKNAME  = dht_engine
export PLATFORM         = asap7

# dht_bank comes in as its abstract. Its Liberty cell blackboxes the module in
# synthesis, so the bank RTL is not read here.
export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export ENGINE_RTL      ?= $(PROJECT_ROOT)/rtl/common/dht_pkg.sv \
                          $(filter-out %/dht_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export VERILOG_FILES    = $(ENGINE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dht_engine.func.sdc

export BANK_LEF        ?= $(PROJECT_ROOT)/build/dht_bank/results/dht_bank.lef
export BANK_LIB_SLOW   ?= $(PROJECT_ROOT)/build/dht_bank/results/dht_bank_slow.lib

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BANK_LEF)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(BANK_LIB_SLOW)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT            = RVT LVT

# The kit's adder map turns the hash's carry-save tree and every counter into
# chains of FAx1 and HAxp5 cells, about 200 ps slower per path at SS. ABC
# maps them better from plain logic.
export ADDER_MAP_FILE          =

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The core holds the two partition columns and the 60 um vertical arm, and
# the two partition rows and the 40 um horizontal arm, each rounded up to
# whole sites and rows. The die adds the 5 um edge gaps, and the partitions
# sit in the corners of the core, so no rows lie in the gaps.
export DIE_AREA          = 0 0 334.422 314.550
export CORE_AREA         = 5.184 5.130 329.238 309.420

export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dht_engine/floorplan.tcl
export PDN_TCL           = $(PROJECT_ROOT)/flow/dht_engine/power.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/dht_engine/place.tcl
export TNS_END_PERCENT       = 100
