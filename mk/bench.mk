# ============================================================================
# bench.mk: counter preload run and faulty copies of the RTL
# ============================================================================

.PHONY: bench-counters bench-bad bench-survivors

# ----------------------------------------------------------------------------
# Counter preload
# ----------------------------------------------------------------------------
# The transition counters are forced to just below a step of their upper
# halves, which no run of the ports reaches. The run must pass.
COUNTER_BENCH := --top cmc_counter_tb --bench-file tb/cmc_counter_tb.sv --out build/tb_counter

bench-counters:
	python3 scripts/run_bench.py $(COUNTER_BENCH) --run "+test=counters"

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case is a patch applied to a scratch copy of the RTL, the run that must
# fail on it and the text of the failure. rtl/ itself is never changed.
BENCH_BAD_CASES := owed_load_inverted tracker_1_released_early entry_19_snoops_kept get_wrap_bit_15 \
                   drain_group_entry_2 toggle_stops_high register_release_late done_event_cleared \
                   issue_count_bit_11_stuck

owed_load_inverted_PATCH       := tests/cases/mutants/owed_load_inverted.patch
owed_load_inverted_RUN         := +test=races +race_case=16
owed_load_inverted_TEXT        := slice 1 read id

tracker_1_released_early_PATCH := tests/cases/mutants/tracker_1_released_early.patch
tracker_1_released_early_RUN   := +test=races +race_case=20
tracker_1_released_early_TEXT  := has no completion yet

entry_19_snoops_kept_PATCH     := tests/cases/mutants/entry_19_snoops_kept.patch
entry_19_snoops_kept_RUN       := +test=protocol
entry_19_snoops_kept_TEXT      := unexpected acknowledgment from slice

get_wrap_bit_15_PATCH          := tests/cases/mutants/get_wrap_bit_15.patch
get_wrap_bit_15_RUN            := +test=races +race_case=21
get_wrap_bit_15_TEXT           := miss beside pending entry 15

drain_group_entry_2_PATCH      := tests/cases/mutants/drain_group_entry_2.patch
drain_group_entry_2_RUN        := +test=hazards
drain_group_entry_2_TEXT       := before this read's (interface 5.2)

toggle_stops_high_PATCH        := tests/cases/reset/toggle_stops_high.patch
toggle_stops_high_RUN          := +test=resets
toggle_stops_high_TEXT         := reg_clk after both resets

register_release_late_PATCH    := tests/cases/reset/register_release_late.patch
register_release_late_RUN      := +test=resets
register_release_late_TEXT     := first transfer after the

done_event_cleared_PATCH       := tests/cases/reset/done_event_cleared.patch
done_event_cleared_RUN         := +test=resets
done_event_cleared_TEXT        := transition-done interrupt across a core reset

# Built on the counter preload bench, which the _BENCH options select
issue_count_bit_11_stuck_PATCH := tests/cases/mutants/issue_count_bit_11_stuck.patch
issue_count_bit_11_stuck_RUN   := +test=counters
issue_count_bit_11_stuck_TEXT  := TRANS_ISSUED steps from
issue_count_bit_11_stuck_BENCH := $(COUNTER_BENCH)

bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_CASES))

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------
# Three survivors with no effect found at the ports, each on the races entry
# that targets it. Every run must pass.
bench-survivors:
	python3 scripts/run_bench.py --patch tests/cases/mutants/tracker_hold_lost.patch --run "+test=races +race_case=17"
	python3 scripts/run_bench.py --patch tests/cases/mutants/walker_in_l_inverted.patch --run "+test=races +race_case=18"
	python3 scripts/run_bench.py --patch tests/cases/mutants/snoop_match_index.patch --run "+test=races +race_case=19"

bench-bad-%:
	python3 scripts/run_bench.py $($*_BENCH) --patch $($*_PATCH) --run "$($*_RUN)" --expect-fail --expect-text "$($*_TEXT)"
