# ============================================================================
# config.mk: ORFS settings of the directory partition
# ============================================================================

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export DESIGN_NAME     = cmc_dir
export DESIGN_NICKNAME = cmc_dir
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv)) \
                             $(sort $(wildcard $(REPO_DIR)/rtl/dir/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(REPO_DIR)/constraints/cmc_dir.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
# Register arrays are mapped to flip-flops and the link receivers'
# initial_done registers kept apart before synthesis, so that every register
# keeps its RTL name for the comparison with the RTL.
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth_registers.tcl

export SRAM_MASTERS        = fakeram7_256x32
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
export DIE_AREA            = 0 0 120.15 120.15
export CORE_AREA           = 1.08 1.08 119.07 119.07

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
export PLACE_DENSITY       = 0.55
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
export POST_CTS_TCL        = $(LEVEL_DIR)/post_cts.tcl
# Hold is repaired to 15 ps. On the release 1.0.1 directory, the endpoints
# that the repair left within 10 ps of its margin moved by -17.2 ps at worst
# from the tree stage to sign-off (runs/hold_recovery.rst). A lower margin
# would leave misses to the post-route ECO, whose router takes 46 minutes a
# round here.
export HOLD_SLACK_MARGIN   = 15
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold repair with delay cells at global route (flow/common/hold_repair.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_grt.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The last setup misses after routing are closed by Vt swap on the routed
# database, ahead of extraction and the final report (run 7: 2 endpoints,
# -22.7 ps at SS on the link 0 receiver's paths to bank 3).
export PRE_FINAL_REPORT_TCL = $(COMMON_DIR)/eco_vt_swap.tcl
