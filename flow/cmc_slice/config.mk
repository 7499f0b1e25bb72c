# ============================================================================
# config.mk: ORFS settings of the slice partition
# ============================================================================

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export DESIGN_NAME     = cmc_slice
export DESIGN_NICKNAME = cmc_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(REPO_DIR)/rtl/slice/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(REPO_DIR)/constraints/cmc_slice.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

export SRAM_MASTERS        = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA            = 0 0 95.418 151.47
export CORE_AREA           = 1.08 1.08 94.338 150.39

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(COMMON_DIR)/pdn_block.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_placed.tcl
export FLOW_SCAN_EN_FREE   = 1
export SCAN_CHAINS         = 4
export SCAN_MAX_LENGTH     = 1200
export PORT_BUFFER_CELL    = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export PRE_CTS_TCL         = $(COMMON_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(COMMON_DIR)/post_cts.tcl
# Hold is repaired to 12 ps. On the release 1.0.1 slice, the endpoints that
# the repair left within 10 ps of its margin moved by -11.8 ps at worst from
# the tree stage to sign-off (runs/hold_recovery.rst).
export HOLD_SLACK_MARGIN   = 12
export SETUP_SLACK_MARGIN  = 0


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A slew margin for the repair at global route (reason in the script)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_grt.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The last setup misses after routing are closed by Vt swap on the routed
# database, ahead of extraction and the final report. The delay cells of the
# hold repair left the slice's down_flit inputs with 0.8 ps of setup at
# global route and -6.7 ps after routing.
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/eco_vt_swap.tcl
