# ============================================================================
# reports.mk: layout, clock, flat timing and sensor IR reports
# ============================================================================
# REPORT_FLOW names the flow results to read, by default this checkout's own.
# Every report and scratch file is written under REPORT_OUT.

REPORT_FLOW    ?= build/flow
REPORT_OUT     ?= build/reports
REPORT_THREADS ?= 4
REPORT_CORNERS ?= slow typical fast
REPORT_MODES   ?= func shift capture
LAYOUT_STAGE   ?= 6_final
CLOCK_STAGE    ?= 6_final
IR_STAGE       ?= 6_final

REPORT_CASES      = tests/cases/reports
REPORT_ALL_LEVELS = cmc_slice cmc_dir cmc_top
report_short_cmc_slice = slice
report_short_cmc_dir   = dir
report_short_cmc_top   = top

report_result = $(abspath $(REPORT_FLOW)/$(1)/results/asap7/$(1)/base)
report_work   = $(abspath $(REPORT_OUT)/work/$(1))

# ORFS "run" with a level's settings, for the corner's Liberty lists. Its
# results and logs go under REPORT_OUT, never into REPORT_FLOW.
report_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(call report_work,$(1)) \
  NUM_CORES=$(REPORT_THREADS) \
  OPENROAD_EXE=$(FLOW_OPENROAD) \
  PARTITION_VIEWS=$(abspath $(REPORT_FLOW)/../views)

report_print = $(call report_orfs,$(1)) print-$(2) | sed -n 's/^$(2): //p'

# A bad case must fail, and fail on every item in its .expect file.
# $(1) case name, $(2) command
define report_expect_failure
	@mkdir -p $(REPORT_OUT)
	@if $(2) > $(REPORT_OUT)/$(1).log 2>&1; then \
	  echo "$(1): the report passed a bad input, see $(REPORT_OUT)/$(1).log"; exit 1; \
	fi
	@missing=0; while read -r item; do \
	  case "$$item" in ''|'#'*) continue;; esac; \
	  if ! grep -q "^FAIL $$item" $(REPORT_OUT)/$(1).log; then \
	    echo "$(1): not caught: $$item"; missing=1; \
	  fi; \
	done < $(REPORT_CASES)/$(1).expect; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "$(1): every planted fault was caught"
endef

.PHONY: reports report-layout report-clock report-ir-sensor flat-sta flat-views ir-partition-power \
        report-layout-bad report-clock-bad report-ir-sensor-bad flat-sta-bad flat-channel-bad flat-reference-bad reports-bad

# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------
define report_hold_rules
.PHONY: report-hold-$(report_short_$(1))
report-hold-$(report_short_$(1)):
	@mkdir -p $(REPORT_OUT)
	set -o pipefail; LAYOUT_DB=$(call report_result,$(1))/$(LAYOUT_STAGE).odb \
	  openroad -no_init -no_splash -exit scripts/report_hold_buffers.tcl | tee $(REPORT_OUT)/hold_$(1).log
endef
$(foreach level,$(REPORT_ALL_LEVELS),$(eval $(call report_hold_rules,$(level))))

# ----------------------------------------------------------------------------
# Sensor port and crossbar bus of the top
# ----------------------------------------------------------------------------
INTERFACE_CORNERS ?= slow typical fast
INTERFACE_SPEF    ?= $(call report_result,cmc_top)/6_final.spef

# $(1) corner, $(2) mode, $(3) extra environment
report_interfaces = $(call report_orfs,cmc_top) run \
  RUN_SCRIPT=$(abspath scripts/report_interfaces.tcl) \
  RUN_LOG_NAME_STEM=report_interfaces_$(1)_$(2) \
  IFACE_DB=$(call report_result,cmc_top)/6_final.odb \
  IFACE_SPEF=$(abspath $(INTERFACE_SPEF)) \
  IFACE_CORNER=$(1) IFACE_MODE=$(2) $(3)

.PHONY: report-interfaces report-interfaces-bad
report-interfaces:
	@mkdir -p $(REPORT_OUT)
	@status=0; for corner in $(INTERFACE_CORNERS); do for mode in $(REPORT_MODES); do \
	  $(call report_interfaces,$$corner,$$mode) > $(REPORT_OUT)/interfaces_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|report_interfaces)' $(REPORT_OUT)/interfaces_$${corner}_$$mode.log || status=1; \
	done; done; exit $$status

report-interfaces-bad:
	$(call report_expect_failure,bad_interfaces,$(call report_interfaces,slow,func,IFACE_PATCH=$(abspath $(REPORT_CASES)/bad_interfaces.tcl)))

# ----------------------------------------------------------------------------
# Utilization, outline, SLVT share and channels
# ----------------------------------------------------------------------------
report_layout = LAYOUT_DB=$(call report_result,$(1))/$(LAYOUT_STAGE).odb $(2) \
  openroad -no_init -no_splash -exit scripts/report_layout.tcl

define report_layout_rules
.PHONY: report-layout-$(report_short_$(1))
report-layout-$(report_short_$(1)):
	@mkdir -p $(REPORT_OUT)
	set -o pipefail; $(call report_layout,$(1)) | tee $(REPORT_OUT)/layout_$(1).log
endef
$(foreach level,$(REPORT_ALL_LEVELS),$(eval $(call report_layout_rules,$(level))))

report-layout:
	@status=0; for level in slice dir top; do \
	  $(MAKE) --no-print-directory report-layout-$$level || status=1; \
	done; exit $$status

report-layout-bad:
	$(call report_expect_failure,bad_layout_slice,$(call report_layout,cmc_slice,LAYOUT_PATCH=$(REPORT_CASES)/bad_layout_slice.tcl))
	$(call report_expect_failure,bad_layout_top,$(call report_layout,cmc_top,LAYOUT_PATCH=$(REPORT_CASES)/bad_layout_top.tcl))
	$(call report_expect_failure,bad_layout_dir,$(call report_layout,cmc_dir,LAYOUT_PATCH=$(REPORT_CASES)/bad_layout_dir.tcl))

# ----------------------------------------------------------------------------
# Clock insertion, global skew and SRAM clock pins
# ----------------------------------------------------------------------------
# $(1) level, $(2) corner, $(3) extra environment
report_clock = $(call report_orfs,$(1)) run \
  RUN_SCRIPT=$(abspath scripts/report_clock.tcl) \
  RUN_LOG_NAME_STEM=report_clock_$(2) \
  CLOCK_DB=$(call report_result,$(1))/$(CLOCK_STAGE).odb \
  CLOCK_CORNER=$(2) $(3)

define report_clock_rules
.PHONY: report-clock-$(report_short_$(1))
report-clock-$(report_short_$(1)):
	@mkdir -p $(REPORT_OUT)
	@status=0; for corner in $(REPORT_CORNERS); do \
	  $(call report_clock,$(1),$$$$corner) > $(REPORT_OUT)/clock_$(1)_$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|report_clock) ' $(REPORT_OUT)/clock_$(1)_$$$$corner.log; \
	done; exit $$$$status
endef
$(foreach level,$(REPORT_ALL_LEVELS),$(eval $(call report_clock_rules,$(level))))

report-clock:
	@status=0; for level in slice dir top; do \
	  $(MAKE) --no-print-directory report-clock-$$level || status=1; \
	done; exit $$status

report-clock-bad:
	$(call report_expect_failure,bad_clock_slice,$(call report_clock,cmc_slice,slow,CLOCK_PATCH=$(abspath $(REPORT_CASES)/bad_clock_slice.tcl)))
	$(call report_expect_failure,bad_clock_top,$(call report_clock,cmc_top,slow,CLOCK_PATCH=$(abspath $(REPORT_CASES)/bad_clock_top.tcl)))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The routed views (6_final.v and 6_final.spef of every level) are used once
# they all exist. Until then each level's placed database gives a netlist
# and estimated parasitics, and the report says that it is the fallback.
FLAT_OUT      = $(abspath $(REPORT_OUT)/flat)
flat_final    = $(foreach level,$(REPORT_ALL_LEVELS),$(call report_result,$(level))/6_final.v $(call report_result,$(level))/6_final.spef)
FLAT_SOURCE  ?= $(if $(strip $(foreach file,$(flat_final),$(if $(wildcard $(file)),,missing))),placed,final)
FLAT_VIEWS    = $(FLAT_OUT)/views_$(FLAT_SOURCE)
FLAT_CORNERS ?= slow typical fast
flat_sensor_slow    = $(abspath views/thermal_sensor_ss.lib)
flat_sensor_typical = $(abspath views/thermal_sensor_tt.lib)
flat_sensor_fast    = $(abspath views/thermal_sensor_ff.lib)

# The views are written again when a level's database is newer, or when
# they were written from another REPORT_FLOW
flat_inputs_final  = $(flat_final)
flat_inputs_placed = $(foreach level,$(REPORT_ALL_LEVELS),$(call report_result,$(level))/3_place.odb)
flat_written_from  = $(shell cat $(FLAT_VIEWS)/written 2>/dev/null)

.PHONY: flat-views-again
flat-views-again: ;
flat-views: $(FLAT_VIEWS)/written

$(FLAT_VIEWS)/written: $(flat_inputs_$(FLAT_SOURCE)) \
  $(if $(filter-out $(abspath $(REPORT_FLOW)),$(flat_written_from)),flat-views-again)
	@mkdir -p $(FLAT_VIEWS)
ifeq ($(FLAT_SOURCE),final)
	for level in $(REPORT_ALL_LEVELS); do \
	  ln -sf $(call report_result,$$level)/6_final.v $(FLAT_VIEWS)/$$level.v; \
	  ln -sf $(call report_result,$$level)/6_final.spef $(FLAT_VIEWS)/$$level.spef; \
	done
else
	@echo "flat-views: FALLBACK, the levels are not all routed; placed netlists and estimated parasitics"
	for level in $(REPORT_ALL_LEVELS); do \
	  $(call report_orfs,$$level) run \
	    RUN_SCRIPT=$(abspath scripts/flat_sta.tcl) \
	    RUN_LOG_NAME_STEM=flat_views \
	    FLAT_PLACED_DB=$(call report_result,$$level)/3_place.odb \
	    FLAT_VIEWS=$(FLAT_VIEWS) > $(FLAT_OUT)/views_$$level.log 2>&1 || exit 1; \
	done
endif
	echo $(abspath $(REPORT_FLOW)) > $@

# Liberty of a corner: the standard cells and the SRAMs of both partitions,
# and the sensor
flat_upper_slow    = SLOW
flat_upper_typical = TYPICAL
flat_upper_fast    = FAST
flat_libs = $$($(call report_print,cmc_slice,$(flat_upper_$(1))_LIB_FILES)) \
  $$($(call report_print,cmc_dir,$(flat_upper_$(1))_LIB_FILES)) $(flat_sensor_$(1))

# The register that the top's own run counts each clock's budgets from, with
# its arrival, for each mode and corner. It is read on the top's database of
# the same stage with the partitions' views, as the top's sign-off reads it.
flat_level_db_final    = $(call report_result,cmc_top)/6_final.odb
flat_level_db_placed   = $(call report_result,cmc_top)/3_place.odb
flat_level_spef        = $(call report_result,cmc_top)/6_final.spef
flat_reference         = $(FLAT_VIEWS)/reference_$(1)_$(2).txt

# $(1) mode, $(2) corner
flat_level_reference = $(call report_orfs,cmc_top) run \
  RUN_SCRIPT=$(abspath scripts/flat_sta.tcl) \
  RUN_LOG_NAME_STEM=flat_reference_$(1)_$(2) \
  FLAT_REFERENCE=$(call flat_reference,$(1),$(2)) \
  FLAT_SOURCE=$(FLAT_SOURCE) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=$(abspath constraints/cmc_top.sdc) \
  FLAT_LEVEL_DB=$(flat_level_db_$(FLAT_SOURCE)) FLAT_LEVEL_SPEF=$(flat_level_spef)

# $(1) mode, $(2) corner, $(3) extra environment
flat_sta = FLAT_VIEWS=$(FLAT_VIEWS) FLAT_SOURCE=$(FLAT_SOURCE) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=$(abspath constraints/cmc_top.sdc) FLAT_PATHS=$(FLAT_OUT)/paths_$(1)_$(2).rpt \
  FLAT_LEVEL_REFERENCE=$(call flat_reference,$(1),$(2)) \
  FLAT_LIBS="$(call flat_libs,$(2))" $(3) \
  sta -no_init -no_splash -threads $(REPORT_THREADS) -exit scripts/flat_sta.tcl

# One session for each mode and corner
define flat_sta_rules
$(call flat_reference,$(1),$(2)): $(FLAT_VIEWS)/written $(flat_level_db_$(FLAT_SOURCE)) \
  constraints/cmc_top.sdc scripts/flat_sta.tcl
	@$(call flat_level_reference,$(1),$(2)) > $(FLAT_OUT)/reference_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(FLAT_OUT)/reference_$(1)_$(2).log; exit 1; }
	@grep '^flat_sta: ' $(FLAT_OUT)/reference_$(1)_$(2).log

.PHONY: flat-sta-$(1)-$(2)
flat-sta-$(1)-$(2): flat-views $(call flat_reference,$(1),$(2))
	@$$(call flat_sta,$(1),$(2)) > $(FLAT_OUT)/flat_$(1)_$(2).log 2>&1; status=$$$$?; \
	grep -E '^(FLAT|PASS|FAIL|PATH|REFERENCE|flat_sta) ' $(FLAT_OUT)/flat_$(1)_$(2).log; exit $$$$status
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(REPORT_MODES),$(eval $(call flat_sta_rules,$(mode),$(corner)))))

flat-sta: flat-views
	@status=0; for corner in $(FLAT_CORNERS); do \
	  for mode in $(REPORT_MODES); do \
	    $(MAKE) --no-print-directory flat-sta-$$mode-$$corner || status=1; \
	  done; \
	done; exit $$status

flat-sta-bad: flat-views $(call flat_reference,func,slow)
	$(call report_expect_failure,bad_flat,$(call flat_sta,func,slow,FLAT_PATCH=$(abspath $(REPORT_CASES)/bad_flat.tcl)))

flat-channel-bad: flat-views $(call flat_reference,func,slow)
	$(call report_expect_failure,bad_flat_channel,$(call flat_sta,func,slow,FLAT_PATCH=$(abspath $(REPORT_CASES)/bad_flat_channel.tcl)))

flat-reference-bad: flat-views $(call flat_reference,func,slow)
	$(call report_expect_failure,bad_flat_reference,$(call flat_sta,func,slow,FLAT_PATCH=$(abspath $(REPORT_CASES)/bad_flat_reference.tcl)))

# ----------------------------------------------------------------------------
# Static IR drop at the sensor
# ----------------------------------------------------------------------------
IR_OUT = $(abspath $(REPORT_OUT)/ir_sensor)

# $(1) level, $(2) extra environment
report_ir = $(call report_orfs,$(1)) run \
  RUN_SCRIPT=$(abspath scripts/report_ir_sensor.tcl) \
  RUN_LOG_NAME_STEM=report_ir_sensor \
  IR_DB=$(call report_result,$(1))/$(IR_STAGE).odb \
  IR_OUT=$(IR_OUT) $(2)

ir-partition-power:
	@mkdir -p $(IR_OUT)
	for level in cmc_slice cmc_dir; do \
	  $(call report_ir,$$level) > $(IR_OUT)/power_$$level.log 2>&1 || { tail -n 20 $(IR_OUT)/power_$$level.log; exit 1; }; \
	  grep '^report_ir_sensor' $(IR_OUT)/power_$$level.log; \
	done

report-ir-sensor: ir-partition-power
	@$(call report_ir,cmc_top) > $(IR_OUT)/ir_sensor.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|report_ir_sensor)' $(IR_OUT)/ir_sensor.log; exit $$status

report-ir-sensor-bad: ir-partition-power
	$(call report_expect_failure,bad_ir_sensor,$(call report_ir,cmc_top,IR_PATCH=$(abspath $(REPORT_CASES)/bad_ir_sensor.tcl)))

# ----------------------------------------------------------------------------
# All reports and their bad cases
# ----------------------------------------------------------------------------
reports:
	@status=0; for target in report-layout report-clock flat-sta report-ir-sensor report-interfaces; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

reports-bad:
	@status=0; for target in report-layout-bad report-clock-bad flat-sta-bad flat-channel-bad flat-reference-bad report-ir-sensor-bad report-interfaces-bad; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
