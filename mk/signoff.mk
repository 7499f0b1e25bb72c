# ============================================================================
# signoff.mk: early sign-off runs of every level
# ============================================================================
# Each level is judged early on the database that the flow placed, or on
# its synthesised netlist where it has not been placed.

EARLY_CORES ?= 8
SLICE_BASE   = build/flow/cmc_slice/results/asap7/cmc_slice/base
DIR_BASE     = build/flow/cmc_dir/results/asap7/cmc_dir/base
TOP_BASE     = build/flow/cmc_top/results/asap7/cmc_top/base

.PHONY: early-cmc_slice early-cmc_dir early-cmc_top early

early-cmc_slice: slice-place
	signoff run signoff/cmc_slice.toml -j $(EARLY_CORES) --early $(SLICE_BASE)/3_place.odb --out build/signoff/cmc_slice.early

early-cmc_dir: dir-synth
	signoff run signoff/cmc_dir.toml -j $(EARLY_CORES) \
	  --early $(if $(wildcard $(DIR_BASE)/3_place.odb),$(DIR_BASE)/3_place.odb,$(DIR_BASE)/1_2_yosys.v) \
	  --out build/signoff/cmc_dir.early

# The top's early run reads the placed partitions' abstracts and has a work
# folder of its own, so that the routed top is kept
TOP_EARLY_WORK = build/flow/cmc_top_early
early-cmc_top: slice-abstract dir-abstract
	$(MAKE) top-synth PARTITION_VIEWS=build/abstract TOP_WORK=$(abspath $(TOP_EARLY_WORK))
	signoff run signoff/cmc_top.toml -j $(EARLY_CORES) -D partition_views=build/abstract \
	  --early $(TOP_EARLY_WORK)/results/asap7/cmc_top/base/1_2_yosys.v --out build/signoff/cmc_top.early

early: early-cmc_slice early-cmc_dir early-cmc_top

# ----------------------------------------------------------------------------
# Whole sign-off of every routed level, with the project's own scripts
# ----------------------------------------------------------------------------
# SIGNOFF_FLAGS passes options to every run, e.g. SIGNOFF_FLAGS=--release
# for the release bars, or --record to write runs/signoff.csv. The command
# refuses both in one run, since a release compares its figures with the
# record.
SIGNOFF_JOBS  ?= 8
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-cmc_slice signoff-cmc_dir signoff-cmc_top

signoff-cmc_slice: slice-final
	signoff run signoff/cmc_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cmc_slice

signoff-cmc_dir: dir-final
	signoff run signoff/cmc_dir.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cmc_dir

# The top's levels check reads the partitions' runs in build/signoff, and a
# partition's run empties its folder first: the top's run comes after both.
signoff-cmc_top: slice-views dir-views top-final signoff-cmc_slice signoff-cmc_dir
	signoff run signoff/cmc_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cmc_top

signoff: signoff-cmc_slice signoff-cmc_dir signoff-cmc_top
	$(MAKE) --no-print-directory reset-xcheck scan-shift
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-bad-top
	$(MAKE) --no-print-directory reports
