# Revision B (B-stepping): the ECO on each level's frozen final database
#
# A level's ECO runs in the variant revb beside the base and starts from a
# copy of the base's final database. Its stamp hashes that database, so the
# ECO reruns when the base changes. The partitions go first, because the
# top's ECO reads their revision-B views and GDS.

REVB_LEVELS := $(FLOW_LEVELS)
revb_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/revb
revb_views = $(FLOW_WORK)/$(1)/views_revb
revb_config = $(or $(wildcard flow/$(1)/revb.mk),flow/$(1)/config.mk)

# Repair margins. Hold is repaired to 5 ps over the revision's 10 ps
# uncertainty, because flat timing reads hold inside a block about 5 ps
# worse than the block alone. Slew and capacitance keep a fifth of each
# limit, as the top's repairs do. Those buffers took the scheduler's setup at
# SS from +26.9 to -3.6 ps, and sizing then brings it back to about 15 ps, which
# leaves room for the new cells' wires.
REVB_HOLD_MARGIN := 5
REVB_SLEW_MARGIN := 20
REVB_SETUP_MARGIN := 15

# The partitions' port paths are held to their start, because the top was
# closed against the base's views
revb_hold_ports = $(if $(filter $(1),$(FLOW_PARTITIONS)),1,0)

# At most 4% of a level's placed cells may be added, resized or removed. A
# cell of the start may move at most 5 um (18 rows of 0.27 um), so that its
# nets keep their routes nearby.
REVB_BUDGET_PCT := 4
REVB_MAX_MOVE_UM := 5

# The top's inputs from the partitions
REVB_INPUTS_rtu_top := $(foreach level,$(FLOW_PARTITIONS),$(addprefix $(call revb_views,$(level))/$(level), \
  .lef _slow.lib _fast.lib) $(call revb_results,$(level))/6_final.gds)

# One stage list of the flow's make in the variant. $(1) level, $(2) make targets
define revb_make
$(call pnr_make,$(1),$(2) FLOW_VARIANT=revb DESIGN_CONFIG=$(PROJECT_DIR)/$(call revb_config,$(1)) \
	  REVB_SDC=$(PROJECT_DIR)/constraints/$(1)_flow_b.sdc REVB_HOLD_MARGIN=$(REVB_HOLD_MARGIN) \
	  REVB_SLEW_MARGIN=$(REVB_SLEW_MARGIN) REVB_SETUP_MARGIN=$(REVB_SETUP_MARGIN) \
	  REVB_BUDGET_PCT=$(REVB_BUDGET_PCT) REVB_MAX_MOVE_UM=$(REVB_MAX_MOVE_UM) \
	  REVB_HOLD_PORTS=$(call revb_hold_ports,$(1)))
endef

define revb_level

# ECO on a copy of the base's final database, then the final report and GDS
$(FLOW_WORK)/$(1)/revb.sha: $(call flow_final,$(1))/6_final.odb $(call flow_final,$(1))/6_final.sdc \
    constraints/$(1).sdc constraints/$(1)_flow.sdc constraints/$(1)_flow_b.sdc flow/$(1)/config.mk \
    $(call revb_config,$(1)) flow/scripts/revb_eco.tcl flow/revb.mk tools/flow.mk $(REVB_INPUTS_$(1)) FORCE
	$$(content_stamp)

$(FLOW_WORK)/$(1)/revb.done: $(FLOW_WORK)/$(1)/revb.sha
	rm -rf $(call revb_results,$(1)) $(FLOW_WORK)/$(1)/logs/asap7/$(1)/revb $(FLOW_WORK)/$(1)/reports/asap7/$(1)/revb
	mkdir -p $(call revb_results,$(1))
	cp $(call flow_final,$(1))/6_final.odb $(call revb_results,$(1))/6_start.odb
	cp $(call flow_final,$(1))/6_final.sdc $(call revb_results,$(1))/6_start.sdc
	$(call revb_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/revb_eco.tcl RUN_LOG_NAME_STEM=6_revb)
	$(call revb_make,$(1),do-6_report do-gds)
	touch $$@

$(addprefix $(call revb_results,$(1))/,$(FLOW_FINAL_FILES)): $(FLOW_WORK)/$(1)/revb.done ;

# Timing at each corner and mode of revision B, a session each, and the
# frozen objects against the start
$(FLOW_WORK)/$(1)/revb_check.done: $(FLOW_WORK)/$(1)/revb.done flow/scripts/revb_check.tcl \
    flow/scripts/revb_frozen.tcl constraints/$(1).sdc constraints/$(1)_func_b.sdc constraints/$(1)_shift_b.sdc
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call revb_make,$(1),run \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/revb_check.tcl RUN_LOG_NAME_STEM=revb_check_$(mode)_$(corner) \
	  FLOW_CORNER=$(corner) FLOW_MODE=$(mode) FLOW_MODE_SDC=$(PROJECT_DIR)/constraints/$(1)_$(mode)_b.sdc)
	))
	$(foreach stage,6_start 6_final,$(call revb_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/revb_frozen.tcl \
	  RUN_LOG_NAME_STEM=revb_frozen_$(stage) FLOW_STAGE=$(stage))
	)
	diff $(FLOW_WORK)/$(1)/reports/asap7/$(1)/revb/revb_frozen_6_start.txt \
	  $(FLOW_WORK)/$(1)/reports/asap7/$(1)/revb/revb_frozen_6_final.txt > /dev/null || \
	  { echo "$(1): the clock tree, macros or pins differ from the start"; exit 1; }
	touch $$@

.PHONY: revb-$(1) revb-check-$(1)
revb-$(1): $(FLOW_WORK)/$(1)/revb.done
revb-check-$(1): $(FLOW_WORK)/$(1)/revb_check.done
endef

$(foreach level,$(REVB_LEVELS),$(eval $(call revb_level,$(level))))

# Views of a partition's revision-B layout for the top, a session for each
# corner. The pins are frozen, so the LEF must equal the base's.
define revb_views_level
$(FLOW_WORK)/$(1)/views_revb.done: $(FLOW_WORK)/$(1)/revb.done $(FLOW_WORK)/$(1)/views.done \
    flow/scripts/write_views.tcl constraints/$(1).sdc constraints/$(1)_view.sdc constraints/$(1)_view_b.sdc
	rm -rf $(call revb_views,$(1))
	mkdir -p $(call revb_views,$(1))
	$(foreach corner,slow typical fast,$(call revb_make,$(1),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(corner) FLOW_CORNER=$(corner) FLOW_VIEWS=$(PROJECT_DIR)/$(call revb_views,$(1)) \
	  FLOW_VIEW_SDC=$(PROJECT_DIR)/constraints/$(1)_view_b.sdc)
	)
	cmp $(FLOW_WORK)/$(1)/views/$(1).lef $(call revb_views,$(1))/$(1).lef || \
	  { echo "$(1): the revision-B LEF differs from the base's"; exit 1; }
	touch $$@

$(addprefix $(call revb_views,$(1))/$(1),.lef _slow.lib _typical.lib _fast.lib): $(FLOW_WORK)/$(1)/views_revb.done ;

.PHONY: views-revb-$(1)
views-revb-$(1): $(FLOW_WORK)/$(1)/views_revb.done
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call revb_views_level,$(level))))

.PHONY: revb revb-check
revb: revb-rtu_top
revb-check: $(addprefix revb-check-,$(REVB_LEVELS))
