# ============================================================================
# flow_partitions.mk: physical flow of the slice and directory partitions
# ============================================================================
# Each stage keeps a checksum of its inputs. When the checksum changes, the
# stage's ORFS results are removed, so that ORFS rebuilds it and, by date,
# every later stage. When nothing changed, ORFS finds its results up to date.

FLOW_THREADS  ?= 4
FLOW_BUILD    ?= build/flow
FLOW_CHECKSUM  = sha256sum

PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFASRHQN*
ABSTRACT_SOURCE   ?= 3_place

# ----------------------------------------------------------------------------
# Per-level settings
# ----------------------------------------------------------------------------
cmc_slice_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
cmc_dir_RTL   = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/dir/*.sv))

# Threads of each level's runs, fixed, since results repeat only at a fixed
# count. The slice takes 6 and the directory 8, so that both detailed routes
# run side by side on 15 cores and end near each other.
cmc_slice_THREADS ?= 6
cmc_dir_THREADS   ?= 8

# The directory's own synthesis and tree-stage hooks
cmc_dir_files_synth = flow/cmc_dir/synth_registers.tcl
cmc_dir_files_cts   = flow/cmc_dir/post_cts.tcl

flow_config = flow/$(1)/config.mk
flow_sdc    = constraints/$(1).sdc
flow_work   = $(abspath $(FLOW_BUILD)/$(1))
flow_result = $(call flow_work,$(1))/results/asap7/$(1)/base

# ORFS with this project's settings; VERILOG_FILES may be given on the
# command line to run the flow on other sources.
flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(call flow_config,$(1))) \
  WORK_HOME=$(call flow_work,$(1)) \
  NUM_CORES=$($(1)_THREADS) \
  OPENROAD_EXE=$(FLOW_OPENROAD) \
  DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

# Inputs of each stage, by content: files, and the sections of config.mk
# that the stage reads
flow_files_synth     = $(if $(VERILOG_FILES),$(VERILOG_FILES),$($(1)_RTL)) $(call flow_sdc,$(1)) $($(1)_files_synth)
flow_files_floorplan = $(call flow_sdc,$(1)) flow/$(1)/pins.tcl flow/$(1)/macros.tcl \
                       flow/common/edge_pins.tcl flow/common/scan_swap.tcl flow/common/pdn_block.tcl
flow_files_place     = $(call flow_sdc,$(1)) flow/common/scan_stitch.tcl flow/common/check_placed.tcl
flow_files_cts       = $(call flow_sdc,$(1)) flow/common/pre_cts.tcl flow/common/post_cts.tcl \
                       flow/common/scan_reorder.tcl flow/common/hold_repair.tcl $($(1)_files_cts)
flow_files_route     = $(call flow_sdc,$(1)) $(wildcard flow/$(1)/pre_grt.tcl) flow/common/hold_repair.tcl
flow_files_eco       = $(call flow_sdc,$(1)) flow/common/eco_route.tcl flow/cmc_top/eco_checks.tcl \
                       flow/common/hold_repair.tcl
flow_files_final     = $(call flow_sdc,$(1)) flow/common/eco_vt_swap.tcl flow/common/extract_spef.tcl $($(1)_files_final)

# Results of an earlier stage that a stage reads, by content. The floorplan
# reads the synthesized netlist; its source-location attributes are left out,
# so that an edit that moves lines but changes no logic (a comment, a
# simulation-only check) keeps the layout.
flow_results_synth     =
flow_results_floorplan = grep -v '^ *(\* src = ' $(call flow_result,$(1))/1_2_yosys.v | $(FLOW_CHECKSUM)
flow_results_place     =
flow_results_cts       =
flow_results_route     =
flow_results_eco       =
flow_results_final     =

flow_sections_synth     = Synthesis
flow_sections_floorplan = Corners Floorplan
flow_sections_place     = Corners Placement
flow_sections_cts       = Corners Clock
flow_sections_route     = Corners Routing
flow_sections_eco       = Corners Placement Clock
flow_sections_final     = Corners Finishing

# ORFS itself follows its inputs by date. Where a stage's inputs kept their
# content, its results and those of every later stage are touched one at a
# time in the order that ORFS makes them, so that a file that was only
# rewritten (a checkout, an edit undone) does not make ORFS run the stage
# again, and every result stays newer than the ones it was made from. The
# order is that of the names, except that the GDS comes after the final DEF
# and netlist it is made from, and the logs come last. Touched by name alone,
# the final DEF came out newer than the merged GDS, and every make run merged
# the GDS again with a new time stamp in it. A later stage whose own inputs
# changed is cleaned by its own check.
flow_number_synth     = 1
flow_number_floorplan = 2
flow_number_place     = 3
flow_number_cts       = 4
flow_number_route     = 5
flow_number_eco       = 5
flow_number_final     = 6

# Results without a stage number that ORFS makes ahead of a stage, touched
# before the numbered ones. Synthesis first writes clock_period.txt from the
# SDC; in a fresh checkout the SDC is newer than that file, and ORFS then ran
# synthesis again although no input's content had changed.
flow_first_synth      = clock_period.txt

# A stage that is rebuilt takes every later stage's results with it, since
# the touch below would otherwise keep them. Synthesis is the exception: the
# floorplan follows the netlist's content (flow_results_floorplan), so a new
# netlist with the same logic keeps the later stages.
flow_clean_synth     = clean_synth
flow_clean_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
flow_clean_place     = clean_place clean_cts clean_route clean_finish
flow_clean_cts       = clean_cts clean_route clean_finish
flow_clean_route     = clean_route clean_finish
flow_clean_eco       = do-5_route clean_finish
flow_clean_final     = clean_finish

# $(1) level, $(2) stage
define flow_stage_checksum
	@mkdir -p $(call flow_work,$(1))/checksums
	@( echo "$(PARTITION_DONT_USE)"; \
	   $(FLOW_CHECKSUM) $(call flow_files_$(2),$(1)) $(FLOW_OPENROAD); \
	   for section in $(flow_sections_$(2)); do \
	     awk -v section="$$$$section" -f flow/common/config_section.awk $(call flow_config,$(1)); \
	   done; \
	   $(call flow_results_$(2),$(1)) ) > $(call flow_work,$(1))/checksums/$(2).new
	@if ! cmp -s $(call flow_work,$(1))/checksums/$(2).new $(call flow_work,$(1))/checksums/$(2); then \
	  echo "$(1): inputs of $(2) changed, rebuilding it"; \
	  $(call flow_orfs,$(1)) $(flow_clean_$(2)) >/dev/null; \
	  mv $(call flow_work,$(1))/checksums/$(2).new $(call flow_work,$(1))/checksums/$(2); \
	else \
	  rm $(call flow_work,$(1))/checksums/$(2).new; \
	  { $(foreach first,$(flow_first_$(2)),ls -d $(call flow_result,$(1))/$(first) 2>/dev/null;) \
	    for number in $$$$(seq $(flow_number_$(2)) 6); do \
	      ls -d $(call flow_result,$(1))/$$$${number}_* 2>/dev/null | grep -v '\.gds$$$$'; \
	    done; \
	    ls -d $(call flow_result,$(1))/6_*.gds 2>/dev/null; \
	    for number in $$$$(seq $(flow_number_$(2)) 6); do \
	      ls -d $(call flow_work,$(1))/logs/asap7/$(1)/base/$$$${number}_* 2>/dev/null; \
	    done; } | while read -r file; do touch -c "$$$$file"; done; \
	fi
endef

# $(1) level, $(2) short name
define flow_level_rules

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-final $(2)-views $(2)-abstract $(2)-settings $(2)-picture

$(2)-synth:
	$(call flow_stage_checksum,$(1),synth)
	$(call flow_orfs,$(1)) synth

$(2)-floorplan: $(2)-synth
	$(call flow_stage_checksum,$(1),floorplan)
	$(call flow_orfs,$(1)) floorplan

$(2)-place: $(2)-floorplan
	$(call flow_stage_checksum,$(1),place)
	$(call flow_orfs,$(1)) place

$(2)-cts: $(2)-place
	$(call flow_stage_checksum,$(1),cts)
	$(call flow_orfs,$(1)) cts

$(2)-route: $(2)-cts
	$(call flow_stage_checksum,$(1),route)
	$(call flow_orfs,$(1)) route

# Post-route ECO on the routed and filled database. Its result, 5_4_eco.odb,
# replaces 5_route.odb, which the final stage reads. It runs whenever
# 5_route.odb is not its result, as after a new route stage, and a changed
# script first restores 5_route.odb from the route stage.
$(2)-eco: $(2)-route
	$(call flow_stage_checksum,$(1),eco)
	@if ! cmp -s $(call flow_result,$(1))/5_4_eco.odb $(call flow_result,$(1))/5_route.odb; then \
	  rm -f $(call flow_result,$(1))/5_4_eco.odb; \
	  $(call flow_orfs,$(1)) run RUN_SCRIPT=$(abspath flow/common/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(call flow_result,$(1))/5_4_eco.odb $(call flow_result,$(1))/5_route.odb; \
	fi

# Final report, GDS and the hand-off netlist. ORFS merges the GDS again at
# every call of finish (its check-klayout step is always out of date), and
# each merge writes a new time stamp into the GDS, which then differs from
# the one that sign-off judged. finish is therefore called only when the
# final stage is older than the routed database.
$(2)-final: $(2)-eco
	$(call flow_stage_checksum,$(1),final)
	@if [ -s $(call flow_result,$(1))/6_final.gds ] && \
	    [ $(call flow_result,$(1))/6_final.odb -nt $(call flow_result,$(1))/5_route.odb ] && \
	    [ $(call flow_result,$(1))/6_final.gds -nt $(call flow_result,$(1))/6_final.odb ]; then \
	  echo "$(1): final stage up to date"; \
	else \
	  $(call flow_orfs,$(1)) finish; \
	fi

# Timing views and abstract of the placed level, one corner a session, laid
# out as the hand-off views, for the top's early runs before routing
$(2)-abstract: $(2)-$(if $(filter 4_cts,$(ABSTRACT_SOURCE)),cts,place)
	@mkdir -p $(abspath build/abstract/$(1))
	for corner in slow typical fast; do \
	  $(call flow_orfs,$(1)) run \
	    RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_DIR=$(abspath build/abstract/$(1)) || exit 1; \
	done

# Hand-off views of the routed level: LEF, Liberty for each corner written
# in a session of its own, netlist, SPEF, GDS and constraints. They are
# written to a scratch folder and a view replaces the old one only where its
# content differs, because the top's flow follows the views by date and
# would otherwise run again from synthesis on views that did not change.
# source.sha256 names the database that they were written from.
$(2)-views: $(2)-final
	@rm -rf $(abspath build/views/$(1).new)
	@mkdir -p $(abspath build/views/$(1)) $(abspath build/views/$(1).new)
	for corner in slow typical fast; do \
	  $(call flow_orfs,$(1)) run \
	    RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
	    RUN_LOG_NAME_STEM=views_$$$$corner \
	    ABSTRACT_SOURCE=6_final \
	    ABSTRACT_CORNER=$$$$corner \
	    ABSTRACT_DIR=$(abspath build/views/$(1).new) || exit 1; \
	done
	cp $(call flow_result,$(1))/6_final.v    build/views/$(1).new/$(1).v
	cp $(call flow_result,$(1))/6_final.spef build/views/$(1).new/$(1).spef
	cp $(call flow_result,$(1))/6_final.gds  build/views/$(1).new/$(1).gds
	cp $(call flow_sdc,$(1)) build/views/$(1).new/$(1).sdc
	sha256sum < $(call flow_result,$(1))/6_final.odb | cut -d' ' -f1 > build/views/$(1).new/source.sha256
	@for file in build/views/$(1).new/*; do \
	  cmp -s $$$$file build/views/$(1)/$$$$(basename $$$$file) || cp $$$$file build/views/$(1)/ || exit 1; \
	done
	rm -rf build/views/$(1).new

# Flow settings that the floorplan check holds to their targets
$(2)-settings: $(2)-place
	$(call flow_orfs,$(1)) $(foreach v,DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_MAX_LENGTH,print-$(v)) \
	  > $(call flow_work,$(1))/settings.txt

# Layout picture of the placed level
$(2)-picture: $(2)-place
	$(call flow_orfs,$(1)) run \
	  RUN_SCRIPT=$(abspath flow/common/save_picture.tcl) \
	  RUN_LOG_NAME_STEM=picture \
	  PICTURE_SOURCE=3_place \
	  PICTURE_FILE=$(call flow_work,$(1))/$(1)_placed.png

endef

$(eval $(call flow_level_rules,cmc_slice,slice))
$(eval $(call flow_level_rules,cmc_dir,dir))

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# $(1) level, $(2) work folder, $(3) results folder, $(4) extra environment
define flow_check
	CHECK_LEVEL=$(1) \
	CHECK_DB=$(3)/3_place.odb \
	CHECK_SETTINGS=$(2)/settings.txt \
	CHECK_CHAINS=$(3)/scan_chains.txt \
	CHECK_TARGETS=$(abspath flow/$(1)/floorplan_targets.tcl) \
	$(4) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

# A bad case breaks the placed level in memory and must be caught on every
# item that its .expect file lists.
# $(1) level, $(2) work folder, $(3) results folder, $(4) case name
define flow_check_bad
	@mkdir -p $(2)
	@if $(call flow_check,$(1),$(2),$(3),CHECK_PATCH=tests/cases/floorplan/$(4).tcl) \
	    > $(2)/check_floorplan_$(4).log 2>&1; then \
	  echo "check-floorplan $(4): the check passed a broken floorplan"; exit 1; \
	fi
	@missing=0; while read -r item; do \
	  case "$$item" in ''|'#'*) continue;; esac; \
	  if ! grep -qF "FAIL $$item" $(2)/check_floorplan_$(4).log; then \
	    echo "check-floorplan $(4): not caught: $$item"; missing=1; \
	  fi; \
	done < tests/cases/floorplan/$(4).expect; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@echo "check-floorplan $(4): every planted fault was caught"
endef

.PHONY: check-floorplan check-floorplan-slice check-floorplan-dir check-floorplan-bad slice-ci

check-floorplan-slice: slice-settings
	$(call flow_check,cmc_slice,$(call flow_work,cmc_slice),$(call flow_result,cmc_slice))

check-floorplan-dir: dir-settings
	$(call flow_check,cmc_dir,$(call flow_work,cmc_dir),$(call flow_result,cmc_dir))

check-floorplan-bad: slice-settings
	$(call flow_check_bad,cmc_slice,$(call flow_work,cmc_slice),$(call flow_result,cmc_slice),bad_slice)

# CI: the slice through placement, whose last step stops on unconstrained
# endpoints, unmatched constraints, illegal macros and open supplies, then
# the floorplan check on it and on the bad case
slice-ci: slice-place check-floorplan-slice check-floorplan-bad
