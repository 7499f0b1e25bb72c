# ============================================================================
# verify.mk: scan shift and four-state reset simulations
# ============================================================================

VERIFY_BUILD = build/verify
SLICE_RESULT = build/flow/cmc_slice/results/asap7/cmc_slice/base
DIR_RESULT   = build/flow/cmc_dir/results/asap7/cmc_dir/base
TOP_RESULT   = build/flow/cmc_top/results/asap7/cmc_top/base

# Another placed database of the top, while its placement stops early
SCAN_TOP_DB ?=

# The final netlist where it exists, else the synthesised one
verify_netlist = $(if $(wildcard $(1)/6_final.v),$(1)/6_final.v,$(1)/1_2_yosys.v)

.PHONY: scan-shift scan-shift-slice scan-shift-dir scan-shift-top scan-shift-bad
.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-netlist-top reset-xcheck-bad verify

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
scan-shift-slice: slice-place
	python3 scripts/scan_shift.py cmc_slice

scan-shift-dir: dir-place
	python3 scripts/scan_shift.py cmc_dir

# The top's 24 chains run through the placed top and both partitions' netlists
scan-shift-top: slice-views dir-views $(if $(SCAN_TOP_DB),,top-place)
	python3 scripts/scan_shift.py cmc_top $(if $(SCAN_TOP_DB),--database $(SCAN_TOP_DB))

scan-shift: scan-shift-slice scan-shift-dir scan-shift-top

# Chain 1 of the slice is cut in its middle and must be the only chain to fail
scan-shift-bad: slice-place
	@mkdir -p $(VERIFY_BUILD)
	@if python3 scripts/scan_shift.py cmc_slice --patch tests/cases/scan/cut_scan_in.tcl \
	    --out $(VERIFY_BUILD)/scan/cmc_slice_bad > $(VERIFY_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift-bad: a cut chain passed"; exit 1; \
	fi
	@cat $(VERIFY_BUILD)/scan_shift_bad.log
	@grep -Eq '^ +1 .*FAIL$$' $(VERIFY_BUILD)/scan_shift_bad.log || { echo "scan-shift-bad: chain 1 not failed"; exit 1; }
	@test $$(grep -Ec '^ +[0-9]+ .*PASS$$' $(VERIFY_BUILD)/scan_shift_bad.log) -eq 3 || \
	  { echo "scan-shift-bad: the uncut chains did not all pass"; exit 1; }
	@echo "scan-shift-bad: the cut chain was caught"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
reset-xcheck-rtl:
	@status=0; \
	for level in cmc_slice cmc_dir cmc_top; do \
	  python3 scripts/reset_xcheck.py $$level || status=1; \
	done; \
	exit $$status

reset-xcheck-netlist: slice-synth dir-synth
	python3 scripts/reset_xcheck.py cmc_slice --netlist $(call verify_netlist,$(SLICE_RESULT)) \
	  --out $(VERIFY_BUILD)/reset/cmc_slice_netlist
	python3 scripts/reset_xcheck.py cmc_dir --netlist $(call verify_netlist,$(DIR_RESULT)) \
	  --out $(VERIFY_BUILD)/reset/cmc_dir_netlist

# The top's synthesis reads the partitions' hand-off views
reset-xcheck-netlist-top: slice-views dir-views top-synth
	python3 scripts/reset_xcheck.py cmc_top \
	  --netlist $(call verify_netlist,$(TOP_RESULT)) $(call verify_netlist,$(SLICE_RESULT)) \
	  $(call verify_netlist,$(DIR_RESULT)) --out $(VERIFY_BUILD)/reset/cmc_top_netlist

reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-netlist-top

# The slice's response queue loses its reset and l2_rsp_valid must be caught
reset-xcheck-bad:
	@mkdir -p $(VERIFY_BUILD)
	@if python3 scripts/reset_xcheck.py cmc_slice --patch tests/cases/reset/slice_response_no_reset.ys \
	    --out $(VERIFY_BUILD)/reset/cmc_slice_bad > $(VERIFY_BUILD)/reset_xcheck_bad.log 2>&1; then \
	  echo "reset-xcheck-bad: a missing reset passed"; exit 1; \
	fi
	@grep -v "known from" $(VERIFY_BUILD)/reset_xcheck_bad.log | tail -n 4
	@grep -q "XCHECK unknown l2_rsp_valid" $(VERIFY_BUILD)/reset_xcheck_bad.log || \
	  { echo "reset-xcheck-bad: l2_rsp_valid not caught"; exit 1; }
	@echo "reset-xcheck-bad: the missing reset was caught"

verify: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad
