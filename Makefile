# ============================================================================
# Makefile: build, test and sign-off entry points
# ============================================================================

SHELL   := bash
LEVELS  := cmc_slice cmc_dir cmc_top
SIGNOFF_CORES ?= 8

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
