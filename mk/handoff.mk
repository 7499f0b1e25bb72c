# ============================================================================
# handoff.mk: hand-off views, committed copies and sensor view check
# ============================================================================

HANDOFF_OUT     = build/handoff
HANDOFF_WORK    = build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  = cmc_slice cmc_dir cmc_top
HANDOFF_CORNERS = slow typical fast

handoff_modes_cmc_slice = func shift
handoff_modes_cmc_dir   = func shift
handoff_modes_cmc_top   = func shift capture

handoff_result_cmc_slice = $(call flow_result,cmc_slice)
handoff_result_cmc_dir   = $(call flow_result,cmc_dir)
handoff_result_cmc_top   = $(TOP_RESULTS)

# ORFS "run" with each level's settings, for its Liberty lists
handoff_orfs_cmc_slice = $(call flow_orfs,cmc_slice) NUM_CORES=$(HANDOFF_THREADS)
handoff_orfs_cmc_dir   = $(call flow_orfs,cmc_dir) NUM_CORES=$(HANDOFF_THREADS)
handoff_orfs_cmc_top   = $(top_orfs) NUM_CORES=$(HANDOFF_THREADS)

PYTHON_EXE    ?= python3
PLATFORM_ASAP7 = $(FLOW_HOME)/platforms/asap7
TECH_LEF       = $(PLATFORM_ASAP7)/lef/asap7_tech_1x_201209.lef
SENSOR_VIEWS   = views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib \
                 views/thermal_sensor_ff.lib sim/thermal_sensor.sv

.PHONY: handoff handoff-folder handoff-sdc top-views views-update check-sensor-views check-sensor-views-bad

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# The levels are brought up to date one after the other, since the top's
# final stage reads the partitions' views. Each flow target reruns a stage
# only where its inputs' content changed, so the views come from the
# databases that sign-off reads.
handoff: check-sensor-views
	$(MAKE) --no-print-directory slice-views dir-views
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-folder

# View files of each level in build/views/LEVEL
handoff_views = $(1).gds $(1).lef $(1).v $(1).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(handoff_modes_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))

# Assembly only: it starts no flow stage and stops on a view that is
# missing, or whose stamp names another database than the level's 6_final.
handoff-folder:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  case $$level in \
	    cmc_slice) result=$(handoff_result_cmc_slice);; \
	    cmc_dir)   result=$(handoff_result_cmc_dir);; \
	    cmc_top)   result=$(handoff_result_cmc_top);; \
	  esac; \
	  views=build/views/$$level; \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	    if [ ! -s $$result/$$file ]; then echo "handoff: $$level has no $$result/$$file"; status=1; fi; \
	  done; \
	  case $$level in \
	    cmc_slice) files="$(call handoff_views,cmc_slice)";; \
	    cmc_dir)   files="$(call handoff_views,cmc_dir)";; \
	    cmc_top)   files="$(call handoff_views,cmc_top)";; \
	  esac; \
	  for file in $$files; do \
	    if [ ! -s $$views/$$file ]; then echo "handoff: $$level has no $$views/$$file"; status=1; fi; \
	  done; \
	  if [ -s $$result/6_final.odb ]; then \
	    source=$$(sha256sum < $$result/6_final.odb | cut -d' ' -f1); \
	    for stamp in source.sha256 sdc_source.sha256; do \
	      if [ "$$(cat $$views/$$stamp 2>/dev/null)" != "$$source" ]; then \
	        echo "handoff: $$views/$$stamp does not name $$result/6_final.odb"; status=1; fi; \
	    done; \
	  fi; \
	  for kind in v spef; do \
	    if [ -s $$views/$$level.$$kind ] && ! cmp -s $$views/$$level.$$kind $$result/6_final.$$kind; then \
	      echo "handoff: $$views/$$level.$$kind differs from $$result/6_final.$$kind"; status=1; fi; \
	  done; \
	  if [ $$level != cmc_top ] && [ -s $$views/$$level.gds ] && ! cmp -s $$views/$$level.gds $$result/6_final.gds; then \
	    echo "handoff: $$views/$$level.gds differs from $$result/6_final.gds"; status=1; fi; \
	done; \
	for file in $(SENSOR_VIEWS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then rm -rf $(HANDOFF_OUT); echo "handoff: FAIL, $(HANDOFF_OUT) removed"; exit 1; fi
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	$(foreach level,$(HANDOFF_LEVELS),cp $(addprefix build/views/$(level)/,$(filter-out %.spef,$(call handoff_views,$(level)))) $(HANDOFF_OUT)/ && ) true
	cp $(SENSOR_VIEWS) $(HANDOFF_OUT)/

# ASAP7 has one set of extraction rules, so each level's one extraction
# serves every corner. The corner files are links to one copy.
	for level in $(HANDOFF_LEVELS); do \
	  cp build/views/$$level/$$level.spef $(HANDOFF_OUT)/$${level}_slow.spef || exit 1; \
	  ln -f $(HANDOFF_OUT)/$${level}_slow.spef $(HANDOFF_OUT)/$${level}_typical.spef; \
	  ln -f $(HANDOFF_OUT)/$${level}_slow.spef $(HANDOFF_OUT)/$${level}_fast.spef; \
	done

# Databases that sign-off judged, and the commit they were built from
	sha256sum $(foreach level,$(HANDOFF_LEVELS),$(handoff_result_$(level))/6_final.odb $(handoff_result_$(level))/6_final.gds) \
	  | sed 's# $(CURDIR)/# #' > $(HANDOFF_OUT)/sources.sha256
	git describe --always --dirty --abbrev=12 > $(HANDOFF_OUT)/commit.txt
	cd $(HANDOFF_OUT) && sha256sum $$(ls | grep -vx manifest.sha256) > manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_OUT)/manifest.sha256) files in $(HANDOFF_OUT), listed in manifest.sha256"

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# The top's LEF and Liberty are written as the partitions' are, by
# write_abstract.tcl in one openroad run for each corner. The top's SDC has
# no switch for its driver, so the model reads a copy without its
# set_driving_cell line, which write_timing_model would count into every arc
# from the clock port.
TOP_VIEWS     = build/views/cmc_top
TOP_MODEL_SDC = $(abspath $(HANDOFF_WORK)/cmc_top_model.sdc)

top-views: top-final
	@mkdir -p $(HANDOFF_WORK) $(TOP_VIEWS)
	@if [ $$(grep -c '^set_driving_cell ' constraints/cmc_top.sdc) -ne 1 ]; then \
	  echo "top-views: constraints/cmc_top.sdc must set its driving cell on one line of its own"; exit 1; \
	fi
	grep -v '^set_driving_cell ' constraints/cmc_top.sdc > $(TOP_MODEL_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_orfs_cmc_top) run \
	    LEVEL_SDC_FILE=$(TOP_MODEL_SDC) \
	    RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	    RUN_LOG_NAME_STEM=views_$$corner \
	    ABSTRACT_SOURCE=6_final \
	    ABSTRACT_CORNER=$$corner \
	    ABSTRACT_DIR=$(abspath $(TOP_VIEWS)) || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v    $(TOP_VIEWS)/cmc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/cmc_top.spef
	cp constraints/cmc_top.sdc     $(TOP_VIEWS)/cmc_top.sdc
	sha256sum < $(TOP_RESULTS)/6_final.odb | cut -d' ' -f1 > $(TOP_VIEWS)/source.sha256

# The flow's merged GDS holds the partitions' GDS and an empty sensor
# cell, which gets the sensor's abstract
	$(PYTHON_EXE) scripts/merge_abstract_gds.py $(PLATFORM_ASAP7)/KLayout/asap7.lyt $(TECH_LEF) \
	  views/thermal_sensor.lef thermal_sensor $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/cmc_top.gds

# ----------------------------------------------------------------------------
# Plain constraints
# ----------------------------------------------------------------------------
# One SDC for each mode and corner, from the level's routed database, with
# every budget's reference register resolved to its clock arrival. Each is
# held to the level's SDC: every port endpoint must keep its slack.
PLAIN_WORK = $(abspath $(HANDOFF_WORK)/plain)

# $(1) level, $(2) mode, $(3) corner, $(4) output, $(5) extra variables
plain_sdc_write = $(handoff_orfs_$(1)) run \
  RUN_SCRIPT=$(abspath scripts/write_plain_sdc.tcl) \
  RUN_LOG_NAME_STEM=plain_sdc_$(2)_$(3) \
  PLAIN_SDC=$(abspath constraints/$(1).sdc) \
  PLAIN_MODE=$(2) PLAIN_CORNER=$(3) PLAIN_OUT=$(4) \
  PLAIN_REFERENCE=$(PLAIN_WORK)/$(1)_$(2)_$(3).reference $(5)
plain_sdc_check = $(handoff_orfs_$(1)) run \
  RUN_SCRIPT=$(abspath scripts/check_plain_sdc.tcl) \
  RUN_LOG_NAME_STEM=check_plain_sdc_$(2)_$(3) \
  PLAIN_MODE=$(2) PLAIN_CORNER=$(3) PLAIN_OUT=$(4) \
  PLAIN_REFERENCE=$(PLAIN_WORK)/$(1)_$(2)_$(3).reference $(5)

# $(1) level
define handoff_sdc_rules
.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1):
	@mkdir -p build/views/$(1) $(PLAIN_WORK)
	for mode in $(handoff_modes_$(1)); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(abspath build/views/$(1))/$(1)_$$$${mode}_$$$$corner.sdc; \
	    $$(call plain_sdc_write,$(1),$$$${mode},$$$${corner},$$$$sdc) > $(PLAIN_WORK)/$(1)_$$$${mode}_$$$$corner.log 2>&1 || \
	      { tail -n 5 $(PLAIN_WORK)/$(1)_$$$${mode}_$$$$corner.log; rm -f $$$$sdc; exit 1; }; \
	    $$(call plain_sdc_check,$(1),$$$${mode},$$$${corner},$$$$sdc) > $(PLAIN_WORK)/$(1)_$$$${mode}_$$$$corner.check 2>&1; \
	    grep -E '^(PASS|FAIL) ' $(PLAIN_WORK)/$(1)_$$$${mode}_$$$$corner.check || echo "FAIL plain_sdc/$(1)/$$$$mode/$$$$corner no result"; \
	    grep -q '^PASS ' $(PLAIN_WORK)/$(1)_$$$${mode}_$$$$corner.check || { rm -f $$$$sdc; exit 1; }; \
	  done; \
	done
	sha256sum < $(handoff_result_$(1))/6_final.odb | cut -d' ' -f1 > build/views/$(1)/sdc_source.sha256
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),handoff-sdc-$(level))

# The plain SDC of the slice's func mode at SS, with one budget moved after
# it was read, must fail its check. PLAIN_BAD_RESULTS and PLAIN_BAD_SOURCE
# name another database, such as an earlier stage's.
PLAIN_BAD_RESULTS ?= $(handoff_result_cmc_slice)
PLAIN_BAD_SOURCE  ?= 6_final
plain_bad_variables = RESULTS_DIR=$(abspath $(PLAIN_BAD_RESULTS)) PLAIN_SOURCE=$(PLAIN_BAD_SOURCE)

.PHONY: check-plain-sdc-bad
check-plain-sdc-bad: PLAIN_WORK = $(abspath $(HANDOFF_WORK)/plain_bad)
check-plain-sdc-bad:
	@mkdir -p $(PLAIN_WORK)
	@$(call plain_sdc_write,cmc_slice,func,slow,$(PLAIN_WORK)/bad.sdc,$(plain_bad_variables)) > $(PLAIN_WORK)/bad.log 2>&1 || \
	  { tail -n 5 $(PLAIN_WORK)/bad.log; echo "check-plain-sdc-bad: the plain SDC was not written"; exit 1; }
	@$(call plain_sdc_check,cmc_slice,func,slow,$(PLAIN_WORK)/bad.sdc,$(plain_bad_variables) PLAIN_PATCH=$(abspath tests/cases/handoff/bad_plain_sdc.tcl)) \
	  > $(PLAIN_WORK)/bad.check 2>&1; \
	grep -E '^(PASS|FAIL) ' $(PLAIN_WORK)/bad.check; \
	if ! grep -Eq '^FAIL plain_sdc/cmc_slice/func/slow [0-9]+ of .* -20\.00 ps' $(PLAIN_WORK)/bad.check; then \
	  echo "check-plain-sdc-bad: the moved budget of rst_n was not caught"; exit 1; \
	fi
	@echo "check-plain-sdc-bad: the moved budget was caught"

# ----------------------------------------------------------------------------
# Committed text views
# ----------------------------------------------------------------------------
# Each level's LEF and Liberty, copied into views/ for integration to read
# first. signoff/LEVEL.rebuilt.toml compares the copies with build/views.
views-update:
	$(MAKE) --no-print-directory slice-views dir-views
	$(MAKE) --no-print-directory top-views
	for level in $(HANDOFF_LEVELS); do \
	  cp build/views/$$level/$$level.lef $(foreach corner,$(HANDOFF_CORNERS),build/views/$$level/$${level}_$(corner).lib) views/ || exit 1; \
	done
	@git status --short views/

# A level whose sign-off includes its rebuilt entries needs its views first
handoff_rebuilt_on = $(shell grep -c '^include.*$(1).rebuilt.toml' signoff/$(1).toml 2>/dev/null)
ifneq ($(call handoff_rebuilt_on,cmc_slice),0)
signoff-cmc_slice: slice-views
endif
ifneq ($(call handoff_rebuilt_on,cmc_dir),0)
signoff-cmc_dir: dir-views
endif
ifneq ($(call handoff_rebuilt_on,cmc_top),0)
signoff-cmc_top: top-views
endif

# ----------------------------------------------------------------------------
# Sensor views
# ----------------------------------------------------------------------------
SENSOR_CASES = tests/cases/sensor
SENSOR_BAD   = $(HANDOFF_WORK)/sensor_bad

# $(1) folder that holds views/ and sim/
sensor_check = SENSOR_LEF=$(1)/views/thermal_sensor.lef \
  SENSOR_LIB_SS=$(1)/views/thermal_sensor_ss.lib \
  SENSOR_LIB_TT=$(1)/views/thermal_sensor_tt.lib \
  SENSOR_LIB_FF=$(1)/views/thermal_sensor_ff.lib \
  SENSOR_MODEL=$(1)/sim/thermal_sensor.sv \
  TECH_LEF=$(TECH_LEF) \
  openroad -no_init -no_splash -exit scripts/check_sensor_views.tcl

check-sensor-views:
	@set -o pipefail; $(call sensor_check,.) 2>&1 | grep -E '^(PASS|FAIL|check_sensor_views|Error)'

# The planted faults must fail, each of them and nothing else
check-sensor-views-bad:
	@rm -rf $(SENSOR_BAD)
	@mkdir -p $(SENSOR_BAD)/views $(SENSOR_BAD)/sim
	@cp views/thermal_sensor* $(SENSOR_BAD)/views/
	@cp sim/thermal_sensor.sv $(SENSOR_BAD)/sim/
	@patch -s -p1 -d $(SENSOR_BAD) < $(SENSOR_CASES)/bad_views.patch
	@if $(call sensor_check,$(SENSOR_BAD)) > $(SENSOR_BAD)/check.log 2>&1; then \
	  echo "check-sensor-views-bad: the check passed the bad views, see $(SENSOR_BAD)/check.log"; exit 1; \
	fi
	@grep -v '^#' $(SENSOR_CASES)/bad_views.expect | grep . | sort > $(SENSOR_BAD)/expected
	@sed -n 's/^FAIL \([^ ]*\) .*/\1/p' $(SENSOR_BAD)/check.log | sort -u > $(SENSOR_BAD)/failed
	@if ! cmp -s $(SENSOR_BAD)/expected $(SENSOR_BAD)/failed; then \
	  echo "check-sensor-views-bad: failures differ from $(SENSOR_CASES)/bad_views.expect (< expected, > failed):"; \
	  diff $(SENSOR_BAD)/expected $(SENSOR_BAD)/failed; exit 1; \
	fi
	@echo "check-sensor-views-bad: every planted fault was caught, and nothing else failed"
