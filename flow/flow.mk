# Physical flow of the partitions and the top, from floorplan to GDS
#
# Each level runs in build/flow/LEVEL. A stage reruns when the hash of its
# inputs changes: its stamp file is rewritten only then, and the stage's done
# file depends on the stamp.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := build/flow
FLOW_LEVELS := rtu_slice rtu_sched rtu_top
FLOW_PARTITIONS := rtu_slice rtu_sched

# The 1 GHz grade runs the same stages in folders of its own, build/flow/NAME,
# with each configuration's settings in flow/NAME/config.mk
FLOW_GRADE_LEVELS := $(addsuffix _$(GRADE),$(FLOW_LEVELS))
FLOW_GRADE_PARTITIONS := $(addsuffix _$(GRADE),$(FLOW_PARTITIONS))
flow_design = $(top_$(1))

flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
flow_reports = $(FLOW_WORK)/$(1)/reports/asap7/$(1)/base

# Levels whose last misses are mended on the routed database take their final
# files from the ECO variant
FLOW_ECO_LEVELS := rtu_sched rtu_top rtu_slice_$(GRADE) rtu_sched_$(GRADE) rtu_top_$(GRADE)
flow_final_variant = $(if $(filter $(1),$(FLOW_ECO_LEVELS)),eco,base)
flow_final = $(FLOW_WORK)/$(1)/results/asap7/$(1)/$(call flow_final_variant,$(1))
flow_final_done = $(FLOW_WORK)/$(1)/$(if $(filter $(1),$(FLOW_ECO_LEVELS)),eco,final).done

# Each level's netlist from synthesis, and the flow's SDC, which sources the
# constraints with scan_en left free
$(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),$(eval FLOW_NETLIST_$(level) ?= build/$(level)/synth/$(call flow_design,$(level)).v))
$(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),$(eval FLOW_SDC_$(level) ?= build/$(level)/synth/$(call flow_design,$(level)).sdc))

# A configuration's settings: the grade's own include revision A's
$(foreach level,$(FLOW_LEVELS),$(eval FLOW_CONFIG_$(level) := flow/$(level)/config.mk))
$(foreach level,$(FLOW_LEVELS),$(eval FLOW_CONFIG_$(level)_$(GRADE) := flow/$(level)_$(GRADE)/config.mk flow/$(level)/config.mk))

# What the checks after placement read: the node slice stops at global
# placement in continuous integration
placed_def_rtu_slice := $(call flow_results,rtu_slice)/3_3_place_gp.def
placed_netlist_rtu_slice := $(call flow_results,rtu_slice)/3_3_place_gp.v
placed_def_rtu_sched := $(call flow_results,rtu_sched)/3_place.def
placed_netlist_rtu_sched := $(call flow_results,rtu_sched)/3_place.v
placed_def_rtu_top := $(call flow_results,rtu_top)/3_place.def
placed_netlist_rtu_top := $(call flow_results,rtu_top)/3_place.v

# Cells kept out of repair. DFFHQx4 and the low-phase flops have no scan twin
# with the same output.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Hook scripts by stage
FLOW_FLOORPLAN_rtu_slice := flow/scripts/block_outline.tcl flow/scripts/slice_floorplan.tcl \
  flow/scripts/pin_groups.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn_block.tcl
FLOW_FLOORPLAN_rtu_sched := flow/scripts/block_outline.tcl flow/scripts/sched_floorplan.tcl \
  flow/scripts/pin_groups.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn_block.tcl
FLOW_FLOORPLAN_rtu_top := flow/scripts/top_outline.tcl flow/scripts/top_floorplan.tcl flow/scripts/pin_groups.tcl \
  flow/scripts/top_layer_rc.tcl \
  flow/scripts/scan_swap.tcl flow/scripts/pdn_top.tcl \
  $(foreach level,$(FLOW_PARTITIONS),$(FLOW_WORK)/$(level)/views/$(level).lef \
    $(FLOW_WORK)/$(level)/views/$(level)_slow.lib $(FLOW_WORK)/$(level)/views/$(level)_fast.lib)
$(foreach level,$(FLOW_PARTITIONS),$(eval FLOW_FLOORPLAN_$(level)_$(GRADE) := $(FLOW_FLOORPLAN_$(level))))
FLOW_FLOORPLAN_rtu_top_$(GRADE) := $(filter-out build/%,$(FLOW_FLOORPLAN_rtu_top)) \
  $(foreach level,$(FLOW_GRADE_PARTITIONS),$(FLOW_WORK)/$(level)/views/$(call flow_design,$(level)).lef \
    $(FLOW_WORK)/$(level)/views/$(call flow_design,$(level))_slow.lib \
    $(FLOW_WORK)/$(level)/views/$(call flow_design,$(level))_fast.lib)
FLOW_FLOORPLAN_rtu_top_$(GRADE) += flow/scripts/top_floorplan_pins.tcl flow/rtu_top_$(GRADE)/pins.tcl
FLOW_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl
FLOW_PLACE_SCRIPTS_rtu_top := flow/scripts/top_global_place.tcl flow/scripts/port_buffers.tcl \
  flow/scripts/input_buffers.tcl
FLOW_CTS_SCRIPTS := flow/scripts/cts_repair.tcl flow/scripts/repair_options.tcl

FLOW_GRT_SCRIPTS_rtu_slice := flow/scripts/repair_options.tcl
FLOW_GRT_SCRIPTS_rtu_sched := flow/scripts/repair_options.tcl
FLOW_GRT_SCRIPTS_rtu_top := flow/scripts/top_route_layers.tcl flow/scripts/repair_options.tcl tools/estimate_rules.tcl
FLOW_CTS_SCRIPTS_rtu_top := flow/scripts/top_cts_repair.tcl tools/estimate_rules.tcl
$(foreach level,$(FLOW_LEVELS),$(eval FLOW_PLACE_SCRIPTS_$(level)_$(GRADE) := $(FLOW_PLACE_SCRIPTS_$(level))) \
  $(eval FLOW_GRT_SCRIPTS_$(level)_$(GRADE) := $(FLOW_GRT_SCRIPTS_$(level))) \
  $(eval FLOW_CTS_SCRIPTS_$(level)_$(GRADE) := $(FLOW_CTS_SCRIPTS_$(level))))

# The top's GDS takes in the partitions' own
FLOW_GDS_rtu_top := $(foreach level,$(FLOW_PARTITIONS),$(call flow_final,$(level))/6_final.gds)
# The grade's ECO stage also returns SLVT cells with slack to LVT
$(foreach level,$(FLOW_GRADE_LEVELS),$(eval FLOW_ECO_SCRIPTS_$(level) := flow/scripts/vt_share.tcl))
FLOW_GDS_rtu_top_$(GRADE) := $(foreach level,$(FLOW_GRADE_PARTITIONS),$(call flow_final,$(level))/6_final.gds)

FLOW_FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan
FLOW_GLOBAL_STAGES := 3_3_place_gp
FLOW_DETAIL_STAGES := 3_4_place_resized 3_place

.PHONY: FORCE
FORCE:

# A stamp holds the hashes of its inputs and is rewritten only when they change
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(FLOW_DONT_USE) $(PNR_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# DEF beside each stage's database
define stage_defs
	$(foreach stage,$(2),$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=def_$(stage) FLOW_STAGE=$(stage))
	)
endef

define flow_level

# Floorplan: outline, macros, pins, scan flops, taps and supply grid
$(FLOW_WORK)/$(1)/floorplan.sha: $(FLOW_NETLIST_$(1)) $(FLOW_SDC_$(1)) $(wildcard $(constraints_$(1))*.sdc) \
    $(FLOW_CONFIG_$(1)) $(FLOW_FLOORPLAN_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/floorplan.done: $(FLOW_WORK)/$(1)/floorplan.sha
	rm -rf $(call flow_results,$(1)) $(FLOW_WORK)/$(1)/logs $(FLOW_WORK)/$(1)/reports
	mkdir -p $(call flow_results,$(1))
	cp $(FLOW_NETLIST_$(1)) $(call flow_results,$(1))/1_2_yosys.v
	cp $(FLOW_SDC_$(1)) $(call flow_results,$(1))/1_2_yosys.sdc
	$(call pnr_make,$(1),do-1_synth do-floorplan)
	$(call stage_defs,$(1),$(FLOW_FLOORPLAN_STAGES))
	touch $$@

# Global placement with the chains stitched
$(FLOW_WORK)/$(1)/global.sha: $(FLOW_WORK)/$(1)/floorplan.sha $(FLOW_CONFIG_$(1)) \
    $(FLOW_PLACE_SCRIPTS) $(FLOW_PLACE_SCRIPTS_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/global.done: $(FLOW_WORK)/$(1)/global.sha $(FLOW_WORK)/$(1)/floorplan.done
	$(call pnr_make,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call stage_defs,$(1),$(FLOW_GLOBAL_STAGES))
	touch $$@

# Repair and detailed placement
$(FLOW_WORK)/$(1)/place.sha: $(FLOW_WORK)/$(1)/global.sha $(FLOW_CONFIG_$(1)) \
    flow/scripts/repair_setup.tcl tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/place.done: $(FLOW_WORK)/$(1)/place.sha $(FLOW_WORK)/$(1)/global.done
	$(call pnr_make,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call stage_defs,$(1),$(FLOW_DETAIL_STAGES))
	touch $$@

# Placed timing at the slow corner in each mode, with the worst paths
$(FLOW_WORK)/$(1)/timing.done: $(FLOW_WORK)/$(1)/place.done flow/scripts/place_timing.tcl \
    $(constraints_$(1))_func.sdc $(constraints_$(1))_shift.sdc
	$(foreach mode,func shift,$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_timing.tcl \
	  RUN_LOG_NAME_STEM=place_timing_$(mode) FLOW_MODE=$(mode) \
	  FLOW_MODE_SDC=$(PROJECT_DIR)/$(constraints_$(1))_$(mode).sdc)
	)
	touch $$@

# Constraints, macros and supplies after global placement
$(FLOW_WORK)/$(1)/checks.done: $(FLOW_WORK)/$(1)/global.done flow/scripts/ci_checks.tcl
	$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ci_checks.tcl \
	  RUN_LOG_NAME_STEM=ci_checks FLOW_STAGE=3_3_place_gp)
	touch $$@

# Clock tree, then repair against the port budgets measured on it
$(FLOW_WORK)/$(1)/cts.sha: $(FLOW_WORK)/$(1)/place.sha $(FLOW_CONFIG_$(1)) $(FLOW_CTS_SCRIPTS) \
    $(FLOW_CTS_SCRIPTS_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/cts.done: $(FLOW_WORK)/$(1)/cts.sha $(FLOW_WORK)/$(1)/place.done
	$(call pnr_make,$(1),do-4_1_cts do-4_cts)
	$(call stage_defs,$(1),4_cts)
	touch $$@

# Global routing with repair
$(FLOW_WORK)/$(1)/grt.sha: $(FLOW_WORK)/$(1)/cts.sha $(FLOW_CONFIG_$(1)) $(FLOW_GRT_SCRIPTS_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/grt.done: $(FLOW_WORK)/$(1)/grt.sha $(FLOW_WORK)/$(1)/cts.done
	$(call pnr_make,$(1),do-5_1_grt)
	$(call stage_defs,$(1),5_1_grt)
	touch $$@

# Detailed routing and fill cells
$(FLOW_WORK)/$(1)/route.sha: $(FLOW_WORK)/$(1)/grt.sha $(FLOW_CONFIG_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/route.done: $(FLOW_WORK)/$(1)/route.sha $(FLOW_WORK)/$(1)/grt.done
	$(call pnr_make,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call stage_defs,$(1),5_route)
	touch $$@

# Final database, DEF, netlist and GDS
$(FLOW_WORK)/$(1)/final.done: $(FLOW_WORK)/$(1)/route.done $(FLOW_GDS_$(1))
	$(call pnr_make,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	touch $$@

# Last repairs on the routed database, as the ECO variant's final files
$(FLOW_WORK)/$(1)/eco.sha: $(FLOW_WORK)/$(1)/route.sha $(FLOW_CONFIG_$(1)) flow/scripts/eco.tcl \
    flow/scripts/input_buffers.tcl $(FLOW_ECO_SCRIPTS_$(1)) tools/flow.mk FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/eco.done: $(FLOW_WORK)/$(1)/eco.sha $(FLOW_WORK)/$(1)/final.done
	rm -rf $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco $(FLOW_WORK)/$(1)/logs/asap7/$(1)/eco \
	  $(FLOW_WORK)/$(1)/reports/asap7/$(1)/eco
	mkdir -p $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco $(FLOW_WORK)/$(1)/logs/asap7/$(1)/eco \
	  $(FLOW_WORK)/$(1)/reports/asap7/$(1)/eco
	$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco FLOW_VARIANT=eco)
	$(foreach script,$(FLOW_ECO_SCRIPTS_$(1)),$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/$(script) \
	  RUN_LOG_NAME_STEM=6_$(basename $(notdir $(script))) FLOW_VARIANT=eco)
	)
	$(call pnr_make,$(1),do-6_report do-gds FLOW_VARIANT=eco)
	touch $$@

# Routed timing at every corner in each mode, from extracted parasitics
$(FLOW_WORK)/$(1)/route_timing.done: $(call flow_final_done,$(1)) flow/scripts/place_timing.tcl \
    $(constraints_$(1))_func.sdc $(constraints_$(1))_shift.sdc
	$(foreach mode,func shift,$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/place_timing.tcl \
	  RUN_LOG_NAME_STEM=route_timing_$(mode) FLOW_STAGE=6_final FLOW_MODE=$(mode) \
	  FLOW_MODE_SDC=$(PROJECT_DIR)/$(constraints_$(1))_$(mode).sdc FLOW_VARIANT=$(call flow_final_variant,$(1)))
	)
	touch $$@

# Views of the routed partition for the parent, a session for each corner
$(FLOW_WORK)/$(1)/views.done: $(call flow_final_done,$(1)) flow/scripts/write_views.tcl \
    build/$(1)/synth/$(call flow_design,$(1))_view.sdc
	mkdir -p $(FLOW_WORK)/$(1)/views
	$(foreach corner,slow typical fast,$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) FLOW_CORNER=$(corner) FLOW_VIEWS=$(PROJECT_DIR)/$(FLOW_WORK)/$(1)/views \
	  FLOW_VIEW_SDC=$(PROJECT_DIR)/build/$(1)/synth/$(call flow_design,$(1))_view.sdc FLOW_VARIANT=$(call flow_final_variant,$(1)))
	)
	touch $$@

$(addprefix $(FLOW_WORK)/$(1)/views/$(call flow_design,$(1)),.lef _slow.lib _typical.lib _fast.lib): \
    $(FLOW_WORK)/$(1)/views.done

.PHONY: floorplan-$(1) global-$(1) place-$(1) timing-$(1) place-checks-$(1) cts-$(1) grt-$(1) route-$(1) \
  final-$(1) eco-$(1) route-timing-$(1) views-$(1)
floorplan-$(1): $(FLOW_WORK)/$(1)/floorplan.done
global-$(1): $(FLOW_WORK)/$(1)/global.done
place-$(1): $(FLOW_WORK)/$(1)/place.done
timing-$(1): $(FLOW_WORK)/$(1)/timing.done
place-checks-$(1): $(FLOW_WORK)/$(1)/checks.done
cts-$(1): $(FLOW_WORK)/$(1)/cts.done
grt-$(1): $(FLOW_WORK)/$(1)/grt.done
route-$(1): $(FLOW_WORK)/$(1)/route.done
final-$(1): $(FLOW_WORK)/$(1)/final.done
eco-$(1): $(FLOW_WORK)/$(1)/eco.done
route-timing-$(1): $(FLOW_WORK)/$(1)/route_timing.done
views-$(1): $(FLOW_WORK)/$(1)/views.done
endef

$(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),$(eval $(call flow_level,$(level))))

# Each level's final files come from its last stage, so that a parent or a
# check that names one builds it from a clean checkout
FLOW_FINAL_FILES := 6_final.odb 6_final.gds 6_final.v 6_final.def 6_final.sdc 6_final.spef
$(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),$(eval $(addprefix $(call flow_final,$(level))/,$(FLOW_FINAL_FILES)): \
  $(call flow_final_done,$(level)) ;))

# Continuous integration: the node slice through global placement, checked
.PHONY: place-ci-rtu_slice
place-ci-rtu_slice: place-checks-rtu_slice

# Floorplan and scan targets. check-floorplan holds the node slice at global
# placement, as continuous integration places it; check-floorplan-all holds
# every level once placed.
define check_floorplan
	$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan FLOW_STAGE=$(2) CHECK_CONFIG=$(PROJECT_DIR)/$(3))
endef

.PHONY: check-floorplan check-floorplan-all check-floorplan-test
check-floorplan: $(FLOW_WORK)/rtu_slice/global.done
	$(call check_floorplan,rtu_slice,3_3_place_gp,flow/rtu_slice/config.mk)

check-floorplan-all: $(foreach level,$(FLOW_LEVELS),check-floorplan-placed-$(level))

$(foreach level,$(FLOW_LEVELS),$(eval check-floorplan-placed-$(level): $(FLOW_WORK)/$(level)/place.done ; \
  $(call check_floorplan,$(level),3_place,flow/$(level)/config.mk)))

# The check must fail on a configuration that puts the links on the wrong edge
check-floorplan-test: $(FLOW_WORK)/rtu_slice/global.done
	@if $(call check_floorplan,rtu_slice,3_3_place_gp,tests/cases/floorplan/wrong_pin_side.mk) \
	    > $(FLOW_WORK)/check_floorplan_test.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a wrong pin side"; exit 1; \
	elif ! grep -q "pin side PIN_EDGE_LINKS is top" $(FLOW_WORK)/check_floorplan_test.log; then \
	  echo "check-floorplan-test: the check failed for another reason"; \
	  grep FAIL $(FLOW_WORK)/check_floorplan_test.log; exit 1; \
	else \
	  grep FAIL $(FLOW_WORK)/check_floorplan_test.log; \
	  echo "check-floorplan-test: the wrong pin side is caught"; \
	fi

# Placement pictures for the documents, drawn by OpenROAD from the DEF. The
# top needs more pixels for its cells to show between the partitions.
FLOW_IMAGES := $(foreach level,$(FLOW_LEVELS),doc/images/$(level)_place.png)
FLOW_IMAGE_WIDTH_rtu_slice := 1200
FLOW_IMAGE_WIDTH_rtu_sched := 1200
FLOW_IMAGE_WIDTH_rtu_top := 2400
OPENROAD ?= openroad

doc/images/%_place.png: $(FLOW_WORK)/%/place.done flow/scripts/save_image.tcl
	mkdir -p $(@D)
	$(call pnr_make,$*,run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=image \
	  FLOW_STAGE=3_place FLOW_IMAGE=$(PROJECT_DIR)/$@ FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH_$*),$(OPENROAD))

.PHONY: place-images
place-images: $(FLOW_IMAGES)

# Revision A's top pins as the grade's pin map, a file that the grade's
# floorplan reads. Revision A is frozen, so the map is written once and
# committed.
.PHONY: pin-map-rtu_top_$(GRADE)
pin-map-rtu_top_$(GRADE): $(call flow_final,rtu_top)/6_final.def flow/scripts/pin_map.py
	python3 flow/scripts/pin_map.py $< flow/rtu_top_$(GRADE)/pins.tcl "revision A's top"

# Bump sites of the top as sign-off's supply feed points, a file that the
# top's sign-off configuration includes
define flow_bumps
signoff/$(1).bumps.toml: $(call flow_final_done,$(1)) flow/scripts/bump_sources.tcl
	$(call pnr_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bumps \
	  FLOW_BUMPS=$(PROJECT_DIR)/signoff/$(1).bumps.toml FLOW_VARIANT=$(call flow_final_variant,$(1)))

.PHONY: bumps-$(1)
bumps-$(1): signoff/$(1).bumps.toml
endef
$(foreach level,rtu_top rtu_top_$(GRADE),$(eval $(call flow_bumps,$(level))))

# Feed points of each partition where the top's via stacks land, a file that
# its sign-off configuration includes. The top's M9 straps of each net are
# 10 um apart (flow/scripts/pdn_top.tcl); a partition is fed at every other
# stack, 20 um apart, which the plan allows at most.
FLOW_LANDING_PITCH := 20
$(foreach level,$(FLOW_PARTITIONS) $(FLOW_GRADE_PARTITIONS),$(eval signoff/$(level).landings.toml: $(call flow_final_done,$(level)) \
  flow/scripts/landing_sources.tcl ; \
  $(call pnr_make,$(level),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/landing_sources.tcl RUN_LOG_NAME_STEM=landings \
    LANDING_PITCH=$(FLOW_LANDING_PITCH) FLOW_LANDINGS=$(PROJECT_DIR)/signoff/$(level).landings.toml \
    FLOW_VARIANT=$(call flow_final_variant,$(level)))))
$(foreach level,$(FLOW_PARTITIONS) $(FLOW_GRADE_PARTITIONS),$(eval landings-$(level): signoff/$(level).landings.toml))
.PHONY: $(addprefix landings-,$(FLOW_PARTITIONS) $(FLOW_GRADE_PARTITIONS))

# Routed pictures, signal wires shown
$(foreach level,$(FLOW_LEVELS),$(eval FLOW_IMAGE_WIDTH_$(level)_$(GRADE) := $(FLOW_IMAGE_WIDTH_$(level))))
$(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),$(eval doc/images/$(level)_route.png: $(call flow_final_done,$(level)) \
  flow/scripts/save_image.tcl ; \
  mkdir -p doc/images && \
  $(call pnr_make,$(level),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=route_image \
    FLOW_STAGE=6_final FLOW_IMAGE=$(PROJECT_DIR)/doc/images/$(level)_route.png \
    FLOW_IMAGE_WIDTH=$(FLOW_IMAGE_WIDTH_$(level)) FLOW_VARIANT=$(call flow_final_variant,$(level)),$(OPENROAD))))

.PHONY: route-images
route-images: $(foreach level,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS),doc/images/$(level)_route.png)

# Whole sign-off of every level from its final layout, partitions first: the
# top's run needs theirs to have passed on the same GDS. Each run has its own
# folder and a fixed thread count; with make -j the two revisions' runs go
# side by side, since B needs only A's final databases and views.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs.
SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=

$(foreach level,$(FLOW_PARTITIONS),$(eval signoff-$(level): $(call flow_final_done,$(level)) \
  $(FLOW_WORK)/$(level)/views.done signoff/$(level).landings.toml ; \
  signoff run signoff/$(level).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(level)))

# A top's run reads the partitions' runs under build/signoff: within make
# signoff it waits for every partition run of the three configurations, so
# that no folder is being emptied under it
signoff_partition_runs := $(addprefix signoff-,$(FLOW_PARTITIONS) $(addsuffix -b,$(FLOW_PARTITIONS)) \
  $(FLOW_GRADE_PARTITIONS))
signoff_wait = $(if $(filter signoff,$(MAKECMDGOALS)),$(signoff_partition_runs))

signoff-rtu_top: $(addprefix signoff-,$(FLOW_PARTITIONS)) $(call flow_final_done,rtu_top) signoff/rtu_top.bumps.toml \
    | $(signoff_wait)
	signoff run signoff/rtu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/rtu_top

# Revision B, the ECO on the frozen base, in configurations of its own
$(foreach level,$(FLOW_PARTITIONS),$(eval signoff-$(level)-b: $(FLOW_WORK)/$(level)/revb.done \
  $(FLOW_WORK)/$(level)/views_revb.done signoff/$(level).landings.toml ; \
  signoff run signoff/revb/$(level).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(level)-b))

signoff-rtu_top-b: $(addsuffix -b,$(addprefix signoff-,$(FLOW_PARTITIONS))) $(FLOW_WORK)/rtu_top/revb.done \
    signoff/rtu_top.bumps.toml | $(signoff_wait)
	signoff run signoff/revb/rtu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/rtu_top-b

# The 1 GHz grade, in configurations of its own
$(foreach level,$(FLOW_GRADE_PARTITIONS),$(eval signoff-$(level): $(call flow_final_done,$(level)) \
  $(FLOW_WORK)/$(level)/views.done signoff/$(level).landings.toml ; \
  signoff run signoff/$(level).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(level)))

signoff-rtu_top_$(GRADE): $(addprefix signoff-,$(FLOW_GRADE_PARTITIONS)) $(call flow_final_done,rtu_top_$(GRADE)) \
    signoff/rtu_top_$(GRADE).bumps.toml | $(signoff_wait)
	signoff run signoff/rtu_top_$(GRADE).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/rtu_top_$(GRADE)

# Own checks and the equivalence tool after the runs, one revision at a time
define signoff_own_a
	$(MAKE) --no-print-directory owncheck OWNCHECK_STAGE=6_final
	$(MAKE) --no-print-directory owncheck-selftest-layout OWNCHECK_STAGE=6_final
	$(MAKE) --no-print-directory $(addprefix equiv-final-,$(FLOW_LEVELS))
endef
define signoff_own_b
	$(MAKE) --no-print-directory owncheck OWNCHECK_STAGE=6_final OWNCHECK_REVISION=B
	$(MAKE) --no-print-directory $(addprefix equiv-revb-,$(FLOW_LEVELS))
endef
define signoff_own_grade
	$(MAKE) --no-print-directory owncheck OWNCHECK_STAGE=6_final OWNCHECK_REVISION=$(GRADE)
	$(MAKE) --no-print-directory equiv-final-$(GRADE)
endef

.PHONY: signoff signoff-a signoff-b signoff-$(GRADE) $(addprefix signoff-,$(FLOW_LEVELS) $(FLOW_GRADE_LEVELS)) \
  $(addsuffix -b,$(addprefix signoff-,$(FLOW_LEVELS)))
signoff-a: signoff-rtu_top
	$(signoff_own_a)

signoff-b: signoff-rtu_top-b
	$(signoff_own_b)

signoff-$(GRADE): signoff-rtu_top_$(GRADE)
	$(signoff_own_grade)

# Both revisions and the grade: the nine runs, then the own checks of A, B
# and the grade
signoff: signoff-rtu_top signoff-rtu_top-b signoff-rtu_top_$(GRADE)
	$(signoff_own_a)
	$(signoff_own_b)
	$(signoff_own_grade)

# Release: every configuration again with the release bars, each in a folder
# of its own under build/release, once make signoff has passed (make signoff
# release runs both). A top's release run reads its partitions' release runs.
SIGNOFF_CONFIGS := $(FLOW_LEVELS) $(addprefix revb/,$(FLOW_LEVELS)) $(FLOW_GRADE_LEVELS)
signoff_config_name = $(subst revb/,,$(1))$(if $(findstring revb/,$(1)),-b)
release_targets := $(foreach config,$(SIGNOFF_CONFIGS),release-$(call signoff_config_name,$(config)))

$(foreach config,$(SIGNOFF_CONFIGS),$(eval release-$(call signoff_config_name,$(config)): ; \
  signoff run signoff/$(config).toml -j $(SIGNOFF_THREADS) --release --out build/release/$(call signoff_config_name,$(config))))

# Given with make signoff, each release run follows its level's run; a top's
# release run follows every partition's release run, as in make signoff
$(if $(filter signoff,$(MAKECMDGOALS)),$(foreach target,$(release_targets),$(eval $(target): $(subst release-,signoff-,$(target)))))
release_partition_runs := $(subst signoff-,release-,$(signoff_partition_runs))
release-rtu_top release-rtu_top-b release-rtu_top_$(GRADE): | $(release_partition_runs)

.PHONY: release $(release_targets)
release: $(release_targets)
