# =============================================================================
# config.mk : ORFS settings of the bank partition
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME      = dht_bank
export DESIGN_NICKNAME  = dht_bank
export PLATFORM         = asap7

export PROJECT_ROOT    ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BANK_RTL        ?= $(PROJECT_ROOT)/rtl/common/dht_pkg.sv \
                          $(filter-out %/dht_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*_pkg.sv)) \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)))
export VERILOG_FILES    = $(BANK_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/dht_bank.func.sdc

# SDC_FILE is gone by the clock tree stage, so the hooks read this one
export BLOCK_SDC        = $(PROJECT_ROOT)/constraints/dht_bank.func.sdc

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ASAP7_USE_VT            = LVT RVT

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is an odd multiple of half the M4 and M5 pitch (0.024 um), so
# the track grid maps onto itself in every orientation of the partition.
export DIE_AREA         = 0 0 132.024 132.024
export CORE_AREA        = 0.972 1.080 131.052 130.944

# Rows are cut 7.2 um either side of each SRAM, which is half the channel of
# floorplan.tcl, so no cell stays in a channel. The partition has no
# horizontal layer over an SRAM (M2 and M4 are blocked, M6 is the top's), and
# a cell in a channel that talks to the other pair or the east column forces
# a detour through the south band. Ten rounds of global routing on the placed
# database left 27,100 overflows with a 1.0 um halo and 11,400 with 7.2 um.
export MACRO_ROWS_HALO_X = 7.2
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dht_bank/floorplan.tcl
export PDN_TCL          = $(PROJECT_ROOT)/flow/dht_bank/power.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60

# Global placement leaves some SRAM pin buffers in the channels, which have
# no rows, and legalization moves them up to about 80 um to the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/dht_bank/place.tcl
export SCAN_CHAINS           = 4

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(PROJECT_ROOT)/flow/dht_bank/clock.tcl
export HOLD_SLACK_MARGIN = 10

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
export ABSTRACT_SOURCE  ?= 3_place
