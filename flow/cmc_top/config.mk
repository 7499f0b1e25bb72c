# ============================================================================
# config.mk: ORFS settings of the top level
# ============================================================================

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(LEVEL_DIR)/../..)
COMMON_DIR := $(REPO_DIR)/flow/common

export DESIGN_NAME     = cmc_top
export DESIGN_NICKNAME = cmc_top
export PLATFORM        = asap7

# Hand-off views of the partitions, as their -views targets write them
PARTITION_VIEWS ?= $(REPO_DIR)/build/views
SLICE_VIEWS      = $(PARTITION_VIEWS)/cmc_slice/cmc_slice
DIR_VIEWS        = $(PARTITION_VIEWS)/cmc_dir/cmc_dir
SENSOR_VIEWS     = $(REPO_DIR)/views/thermal_sensor

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(REPO_DIR)/rtl/common/cmc_pkg.sv \
                             $(REPO_DIR)/rtl/common/cmc_icg.sv \
                             $(REPO_DIR)/rtl/common/cmc_sync2.sv \
                             $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(REPO_DIR)/constraints/cmc_top.sdc
export LEVEL_SDC_FILE      = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# Partitions and the sensor are hardened macros
export ADDITIONAL_LEFS     = $(SLICE_VIEWS).lef $(DIR_VIEWS).lef $(SENSOR_VIEWS).lef
export ADDITIONAL_LIBS     = $(SLICE_VIEWS)_slow.lib $(DIR_VIEWS)_slow.lib $(SENSOR_VIEWS)_ss.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) \
                             $(SLICE_VIEWS)_fast.lib $(DIR_VIEWS)_fast.lib $(SENSOR_VIEWS)_ff.lib
export TYPICAL_LIB_FILES   = $(TC_NLDM_LIB_FILES) \
                             $(SLICE_VIEWS)_typical.lib $(DIR_VIEWS)_typical.lib $(SENSOR_VIEWS)_tt.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is sized from the partitions' outlines in floorplan.tcl, which sets
# DIE_AREA and CORE_AREA before the floorplan is initialised. The north margin
# holds the L2 port buffers above the slices, and the south margin the command
# and done queues below the directory. At 8.64 um the queues' fence was
# 5.4 um tall and global routing overflowed there (run 7).
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export FLOORPLAN_EDGE      = 5.0
export FLOORPLAN_NORTH     = 4.32
export FLOORPLAN_SOUTH     = 17.28
export FLOORPLAN_CHANNEL   = 12.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export SENSOR_HALO         = 5.0
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
# Stops the floorplan if an M6 strap lies at a block's pin edge
export POST_PDN_TCL        = $(LEVEL_DIR)/pdn_check.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_placed.tcl
export FLOW_SCAN_EN_FREE   = 1

# The partitions' chains 0 to 19 pass through the top on their own pins, so
# the top's registers take chains 20 to 23
export SCAN_FIRST_CHAIN    = 20
export SCAN_CHAINS         = 4
export SCAN_MAX_LENGTH     = 1200
export PORT_BUFFER_CELL    = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The clock gates are no register sinks, so with insertion delays enabled the
# tree builder puts them on a macro tree ahead of the registers. Without them
# it builds one tree for gates and registers alike. The blocks are taken off
# the tree before it is built and hung on it afterwards.
export PRE_CTS_TCL         = $(LEVEL_DIR)/pre_cts.tcl
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(LEVEL_DIR)/post_cts.tcl
# The tree stage's timing repair runs in an OpenROAD process of its own
# (flow/common/cts_repair.tcl, called by make top-cts), with the tree's
# clock-wire estimate. Run in the tree stage's process, its buffer removal
# followed memory addresses, and two builds of one commit gave two tops
# (runs/top_repeat.rst).
export CTS_REPAIR_SEPARATE = 1
export CTS_REPAIR_CLOCK_LAYER = M5
export CTS_REPAIR_DUMMY_CELL = BUFx2_ASAP7_75t_R
# Hold is repaired to 8 ps. On the release 1.0.1 top, the endpoints that the
# repair left within 10 ps of its margin moved by -7.9 ps at worst from the
# tree stage to sign-off (runs/hold_recovery.rst), and the post-route ECO
# repairs what routing leaves below its own 5 ps.
export HOLD_SLACK_MARGIN   = 8
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER above),
# so M8 and M9 carry the grid alone
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL  = $(LEVEL_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_corners.tcl

# The SRAMs inside the partitions and the sensor have no layout of their own.
# PARTITION_GDS_MISSING lets the merge pass without a partition's GDS, which
# only trial views may lack. It must stay empty for a hand-off GDS.
PARTITION_GDS_MISSING ?=
export ADDITIONAL_GDS      = $(foreach name,$(filter-out $(PARTITION_GDS_MISSING),cmc_slice cmc_dir), \
                               $(PARTITION_VIEWS)/$(name)/$(name).gds)
export GDS_ALLOW_EMPTY     = fakeram.*|thermal_sensor$(foreach name,$(PARTITION_GDS_MISSING),|$(name))
