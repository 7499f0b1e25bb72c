# ============================================================================
# Makefile: build, test and sign-off entry points
# ============================================================================

SHELL   := bash
LEVELS  := cmc_slice cmc_dir cmc_top
SIGNOFF_CORES ?= 8

# Every OpenROAD step of the flow runs through this wrapper, which turns the
# kernel's address-space randomisation off (see the wrapper and
# runs/top_repeat.rst): without it, the top's tree stage came out in one of
# two orders from one run to the next.
FLOW_OPENROAD := $(abspath flow/common/openroad_fixed_layout.sh)

.PHONY: all test lint signoff-quick signoff-early ci

all: test

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

test:
	python3 scripts/run_bench.py

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module cmc_top \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/cmc_top.json"))["files"]))') \
	  $(wildcard sim/*.sv)

# ----------------------------------------------------------------------------
# Sign-off command, quick groups
# ----------------------------------------------------------------------------

signoff-quick:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$$level.quick || exit 1; \
	done

include $(sort $(wildcard mk/*.mk))
