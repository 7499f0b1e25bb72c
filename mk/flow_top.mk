# ============================================================================
# flow_top.mk: physical flow of the top level
# ============================================================================
# The top reads the partitions' hand-off views from PARTITION_VIEWS, one
# folder a partition (cmc_slice/cmc_slice.lef, cmc_slice_slow.lib and so on),
# as their -views targets write them into build/views.

# The top runs alone once both partitions are routed, so it takes 12 of the
# machine's threads; the count is fixed, since results repeat only at a
# fixed count.
TOP_THREADS      ?= 12
TOP_CONFIG       ?= flow/cmc_top/config.mk
TOP_WORK         ?= $(abspath build/flow/cmc_top)
TOP_RESULTS       = $(TOP_WORK)/results/asap7/cmc_top/base
TOP_REPORTS       = $(TOP_WORK)/reports/asap7/cmc_top/base
TOP_DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DFFASRHQN*
PARTITION_VIEWS  ?= build/views
PARTITION_GDS_MISSING ?=

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line
top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(FLOW_OPENROAD) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) \
  PARTITION_GDS_MISSING="$(PARTITION_GDS_MISSING)" \
  PRE_GLOBAL_ROUTE_TCL=$(abspath flow/cmc_top/pre_grt.tcl)

# Views that each stage reads. Synthesis takes the slow Liberty for the
# partitions' ports, the floorplan reads the LEF and every corner, and the
# final stage merges the GDS.
top_view         = $(abspath $(PARTITION_VIEWS))/$(1)/$(1)$(2)
top_views_synth  = $(foreach name,cmc_slice cmc_dir,$(call top_view,$(name),_slow.lib))
top_views_floorplan = $(foreach name,cmc_slice cmc_dir,$(call top_view,$(name),.lef) $(call top_view,$(name),_fast.lib))
top_views_final  = $(foreach name,$(filter-out $(PARTITION_GDS_MISSING),cmc_slice cmc_dir),$(call top_view,$(name),.gds))

# ORFS follows its own inputs by date but not the hook scripts or the views.
# A stage whose scripts or views changed is cleaned, so that it and every
# later stage run again.
top_inputs_synth     = flow/cmc_top/config.mk $(TOP_CONFIG) constraints/cmc_top.sdc \
                       rtl/common/cmc_pkg.sv rtl/common/cmc_icg.sv rtl/common/cmc_sync2.sv \
                       $(sort $(wildcard rtl/top/*.sv))
top_inputs_floorplan = flow/cmc_top/geometry.tcl flow/cmc_top/floorplan.tcl flow/cmc_top/pins.tcl \
                       flow/cmc_top/macros.tcl flow/cmc_top/pdn.tcl flow/cmc_top/pdn_check.tcl \
                       flow/common/edge_pins.tcl flow/common/scan_swap.tcl
top_inputs_place     = flow/cmc_top/scan.tcl flow/common/scan_stitch.tcl flow/common/check_placed.tcl
top_inputs_cts       = flow/cmc_top/pre_cts.tcl flow/cmc_top/post_cts.tcl flow/common/post_cts.tcl flow/common/scan_reorder.tcl \
                       flow/common/cts_repair.tcl flow/common/hold_repair.tcl
top_inputs_route     = flow/cmc_top/pre_grt.tcl flow/common/hold_repair.tcl
top_inputs_eco       = flow/cmc_top/eco_route.tcl flow/cmc_top/eco_checks.tcl flow/common/hold_repair.tcl \
                       flow/common/eco_access.tcl
top_inputs_final     = flow/cmc_top/layer_rc.tcl flow/cmc_top/floating_loads.tcl flow/cmc_top/final_corners.tcl

# ORFS also follows some of the project's files by date (the SDC, the pin
# and grid scripts), so in a fresh checkout they are newer than every
# result. Where a stage's inputs kept their content, its results and those
# of every later stage are touched in the order that ORFS makes them, as
# for the partitions (flow_partitions.mk), so that a checkout alone does not
# run the top again. clock_period.txt, which synthesis writes from the SDC
# first, comes first.
top_number_synth     = 1
top_number_floorplan = 2
top_number_place     = 3
top_number_cts       = 4
top_number_route     = 5
top_number_eco       = 5
top_number_final     = 6
top_first_synth      = clock_period.txt

# The floorplan also follows the synthesised netlist's content, without its
# source lines, so that a new netlist with the same logic keeps the later
# stages, as for the partitions.
top_results_floorplan = grep -v '^ *(\* src = ' $(TOP_RESULTS)/1_2_yosys.v | sha256sum

# A stage that is rebuilt takes every later stage's results with it, since
# the touch below would otherwise keep them (a tree stage rebuilt alone was
# followed by the old route, ECO and final stages). Synthesis is the
# exception, as the floorplan follows the netlist's content.
top_clean_synth     = clean_synth
top_clean_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
top_clean_place     = clean_place clean_cts clean_route clean_finish
top_clean_cts       = clean_cts clean_route clean_finish
top_clean_route     = clean_route clean_finish
top_clean_eco       = do-5_route clean_finish
top_clean_final     = clean_finish

# $(1) stage
define top_stage_checksum
	@mkdir -p $(TOP_WORK)/checksums
	@( echo "$(TOP_DONT_USE) $(abspath $(PARTITION_VIEWS)) $(PARTITION_GDS_MISSING)"; \
	   sha256sum $(top_inputs_$(1)) $(top_views_$(1)) $(FLOW_OPENROAD) /dev/null; \
	   $(top_results_$(1)) ) > $(TOP_WORK)/checksums/$(1).new
	@if ! cmp -s $(TOP_WORK)/checksums/$(1).new $(TOP_WORK)/checksums/$(1); then \
	  echo "cmc_top: inputs of $(1) changed, rebuilding it"; \
	  $(top_orfs) $(top_clean_$(1)) >/dev/null; \
	else \
	  { $(foreach first,$(top_first_$(1)),ls -d $(TOP_RESULTS)/$(first) 2>/dev/null;) \
	    for number in $$(seq $(top_number_$(1)) 6); do \
	      ls -d $(TOP_RESULTS)/$${number}_* 2>/dev/null | grep -v '\.gds$$'; \
	    done; \
	    ls -d $(TOP_RESULTS)/6_*.gds 2>/dev/null; \
	    for number in $$(seq $(top_number_$(1)) 6); do \
	      ls -d $(TOP_WORK)/logs/asap7/cmc_top/base/$${number}_* 2>/dev/null; \
	    done; } | while read -r file; do touch -c "$$file"; done; \
	fi
	@mv $(TOP_WORK)/checksums/$(1).new $(TOP_WORK)/checksums/$(1)
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-clock-report top-picture \
        top-picture-final doc-picture

# Synthesis reads the partitions' views, so under make -j their targets must
# come first
ifeq ($(PARTITION_VIEWS),build/views)
top-synth: slice-views dir-views
else ifeq ($(PARTITION_VIEWS),build/abstract)
top-synth: slice-abstract dir-abstract
endif

top-synth:
	$(call top_stage_checksum,synth)
	$(top_orfs) synth

top-floorplan: top-synth
	$(call top_stage_checksum,floorplan)
	$(top_orfs) floorplan

top-place: top-floorplan
	$(call top_stage_checksum,place)
	$(top_orfs) place

# The tree step's own report is written before the post-CTS hook, so the
# tree and the repaired slack are reported again from 4_cts, one corner a
# session. ORFS's tree stage leaves the timing repair out
# (CTS_REPAIR_SEPARATE) and copies its 4_1_cts.odb to 4_cts.odb;
# cts_repair.tcl then repairs that copy in a process of its own, and a
# 4_cts.odb that differs from 4_1_cts.odb is taken as repaired.
top-cts: top-place
	$(call top_stage_checksum,cts)
	$(top_orfs) cts
	@if cmp -s $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb; then \
	  echo "cmc_top: timing repair of the tree stage in a process of its own"; \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/common/cts_repair.tcl) RUN_LOG_NAME_STEM=4_2_cts_repair || \
	    { rm -f $(TOP_RESULTS)/4_cts.odb; exit 1; }; \
	fi

# Global and detailed routing, antenna repair and filler cells
top-route: top-cts
	$(call top_stage_checksum,route)
	$(top_orfs) route

# Post-route ECO on the routed and filled database. Its result, 5_4_eco.odb,
# replaces 5_route.odb, which the final stage reads. It runs whenever
# 5_route.odb is not its result, as after a new route stage, and a changed
# script first restores 5_route.odb from the route stage.
top-eco: top-route
	$(call top_stage_checksum,eco)
	@if ! cmp -s $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb; then \
	  rm -f $(TOP_RESULTS)/5_4_eco.odb; \
	  $(top_orfs) run RUN_SCRIPT=$(abspath flow/cmc_top/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco && \
	  cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb; \
	fi

# Final report with the SPEF read for each corner, and the GDS with the
# partitions' GDS merged
# finish is called only when the final stage is older than the routed
# database, since ORFS merges the GDS again, with a new time stamp, at every
# call (see flow_partitions.mk)
top-final: top-eco
	$(call top_stage_checksum,final)
	@if [ -s $(TOP_RESULTS)/6_final.gds ] && [ $(TOP_RESULTS)/6_final.odb -nt $(TOP_RESULTS)/5_route.odb ] && \
	    [ $(TOP_RESULTS)/6_final.gds -nt $(TOP_RESULTS)/6_final.odb ]; then \
	  echo "cmc_top: final stage up to date"; \
	else \
	  $(top_orfs) finish; \
	fi

top-clock-report: top-cts
	for corner in slow fast; do \
	  $(top_orfs) run \
	    RUN_SCRIPT=$(abspath flow/cmc_top/clock_report.tcl) \
	    RUN_LOG_NAME_STEM=clock_report_$$corner \
	    REPORT_SOURCE=4_cts \
	    REPORT_CORNER=$$corner \
	    REPORT_DIR=$(TOP_REPORTS) || exit 1; \
	done

# Layout pictures of the placed and the routed top, drawn off screen
# Flow settings that the floorplan check holds to their targets
top-settings: top-place
	$(top_orfs) $(foreach v,DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SENSOR_HALO SCAN_CHAINS SCAN_MAX_LENGTH,print-$(v)) \
	  > $(TOP_WORK)/settings.txt

.PHONY: top-settings check-floorplan-top check-floorplan-bad-top

check-floorplan-top: top-settings
	$(call flow_check,cmc_top,$(TOP_WORK),$(TOP_RESULTS))

check-floorplan-bad-top: top-settings
	$(call flow_check_bad,cmc_top,$(TOP_WORK),$(TOP_RESULTS),bad_top)

check-floorplan: check-floorplan-slice check-floorplan-dir check-floorplan-top

top-picture: top-place
	RESULTS_DIR=$(TOP_RESULTS) PICTURE_FILE=$(TOP_WORK)/cmc_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/cmc_top/picture.tcl
	test -s $(TOP_WORK)/cmc_top_placed.png

top-picture-final: top-final
	RESULTS_DIR=$(TOP_RESULTS) PICTURE_SOURCE=6_final PICTURE_FILE=$(TOP_WORK)/cmc_top_final.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cmc_top/picture.tcl
	test -s $(TOP_WORK)/cmc_top_final.png

# The README's small picture of the routed top
doc-picture: top-final
	RESULTS_DIR=$(TOP_RESULTS) PICTURE_SOURCE=6_final PICTURE_FILE=$(abspath doc/layout_small.png) PICTURE_WIDTH=360 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/cmc_top/picture.tcl

# The post-route ECO's clock-tree and marker checks on planted faults, on
# the directory's routed database
ECO_CHECK_DB ?= $(abspath build/flow/cmc_dir/results/asap7/cmc_dir/base/6_final.odb)
.PHONY: eco-checks-bad
eco-checks-bad:
	@mkdir -p build/eco_checks
	ECO_CHECK_DB=$(ECO_CHECK_DB) ECO_CHECK_OUT=$(abspath build/eco_checks) \
	  openroad -no_init -no_splash -exit tests/cases/eco/eco_checks_bad.tcl

# The same marker check on the router's report of a short planted in the
# routed database
.PHONY: eco-markers-bad
eco-markers-bad:
	@mkdir -p build/eco_checks
	for case in clean short; do \
	  ECO_CHECK_DB=$(ECO_CHECK_DB) ECO_CHECK_OUT=$(abspath build/eco_checks) ECO_MARKERS_CASE=$$case \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit tests/cases/eco/eco_markers_bad.tcl || exit 1; \
	done
