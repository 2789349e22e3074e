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

# SDC_FILE is gone by the clock tree stage, so the hooks read this one
export ENGINE_SDC       = $(PROJECT_ROOT)/constraints/dht_engine.func.sdc

export BANK_LEF        ?= $(PROJECT_ROOT)/build/dht_bank/results/dht_bank.lef
export BANK_LIB_SLOW   ?= $(PROJECT_ROOT)/build/dht_bank/results/dht_bank_slow.lib
export BANK_LIB_FAST   ?= $(PROJECT_ROOT)/build/dht_bank/results/dht_bank_fast.lib
export BANK_GDS        ?= $(PROJECT_ROOT)/build/dht_bank/results/6_final.gds

export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BANK_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIB) $(BANK_LIB_SLOW)
export ADDITIONAL_GDS   = $(BANK_GDS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(BANK_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(BANK_LIB_FAST)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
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
# whole sites (0.054 um) and rows (0.270 um). The die adds the 5 um edge gaps,
# rounded up to 0.432 um (a common multiple of the site and the M4/M5 pitch)
# at the west and to whole rows at the south, and the partitions sit in the
# corners of the core, so no rows lie in the gaps. The partition size is read
# from the SIZE line of its LEF, so the die follows the partition outline.
BANK_SIZE     := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(BANK_LEF))
ifeq ($(word 2,$(BANK_SIZE)),)
  $(error no SIZE line in the partition LEF $(BANK_LEF))
endif

OUTLINE       := $(shell awk -v width=$(word 1,$(BANK_SIZE)) -v height=$(word 2,$(BANK_SIZE)) ' \
                   function up(x, step,  n) { n = int(x / step - 1e-9); if (n * step < x - 1e-9) n++; return n * step } \
                   BEGIN { x1 = up(5.0, 0.432); y1 = up(5.0, 0.270); \
                           x2 = x1 + up(2 * width + 60.0, 0.054); y2 = y1 + up(2 * height + 40.0, 0.270); \
                           printf "%.3f %.3f %.3f %.3f %.3f %.3f", x1, y1, x2, y2, x2 + x1, y2 + y1 }')

export DIE_AREA          = 0 0 $(wordlist 5,6,$(OUTLINE))
export CORE_AREA         = $(wordlist 1,4,$(OUTLINE))

# The partition's taps are the LVT tap cell, and the LVS well check counts a
# well as tapped only by a tap master that the top itself places. With the
# kit's RVT tap here, sign-off of run engine_route_C found 852 partition
# wells without a tap, 213 in each copy.
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L

export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dht_engine/floorplan.tcl
export PDN_TCL           = $(PROJECT_ROOT)/flow/dht_engine/power.tcl

# Clock nets without a register pin, which are the trunk, the H and the upper
# levels of the top's own tree, are routed on M6 and M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/dht_engine/place.tcl
export TNS_END_PERCENT       = 100

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# htree.tcl builds the trunk and the H and lists the nets for the tree
# builder. clock.tcl balances the clock gate groups among themselves and the
# top against the partitions, reads the SDC again for the built tree and
# repairs.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/dht_engine/htree.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/dht_engine/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Empty unless a trial run on partition views with an ideal clock gives the
# partition's clock latency, in ps for the slow and the fast corner
export BANK_CLOCK_LATENCY    ?=

# Margins for the repair on global route parasitics. Sign-off of run
# engine_route_C found 433 pins over the slew limit at SS on the extracted
# wires, most on the pool's read data nets, which the repair at global route
# had seen as within the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/dht_engine/route.tcl

# Run engine_route_C was down to 4 violations by round 8 and to the 3 at the
# clock pin by round 19, and ran all 64 rounds on them. The clock pin now gets
# its rule's width before global routing (route.tcl). The route stops after
# round 24; what is left then goes into the sign-off record.
export DETAILED_ROUTE_END_ITERATION = 24

# -----------------------------------------------------------------------------
# ECO on the routed wires (flow/eco/route_eco.tcl)
# -----------------------------------------------------------------------------
# Small margins, since every buffer added here is a detour for the router.
# The legalizer's bound is the global route stage's (route.tcl). Capacitance
# takes 10%, as in the partition, whose buffers' own routed wires broke the
# limits again at 5% (run bank_route_H3). Slew takes 20%, as at global route:
# after three rounds at 10%, sign-off of run engine_route_F found 10 pins up
# to 339.3 ps against the 320 ps limit, all on nets of the ECO's own buffers,
# whose routed wires came out slower than their estimates.
#
# Hold takes 10 ps. Flat timing of run engine_route_F with bank_route_I read
# the paths from the partitions' response registers into the collector's
# skid buffers 6 to 7 ps worse than the top's own timing through the views
# (-0.8 ps flat against a top that met hold with its 5 ps margin).
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10
export ECO_DETAIL_PLACEMENT_ARGS = -max_displacement {1300 260}

# Each round then splits every long net that the timer still puts over the
# slew limit with a buffer halfway (eco_split.tcl, sourced by mk/engine.mk
# as the round's ECO_PRE_LEGALIZE_TCL). Run engine_route_I ended with 6 such
# pins, each 50 to 71 um from its driver; a net under 20 um is left to
# repair_design.
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_R
export ECO_SPLIT_MIN_UM = 20

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(PROJECT_ROOT)/flow/dht_engine/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/dht_engine/final.tcl
