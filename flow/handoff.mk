# Hand-off views of every level in both revisions and in the 1 GHz grade
#
# Revision A comes from each level's final database and the partitions'
# views, revision B from the variant revb and the views in views_revb, and
# the grade from the final databases and views of its own configurations. A
# level's files are written again when the hash of its inputs changes. The
# manifest is written on every call, so that it names the commit checked out.

HANDOFF_DIR := build/handoff
HANDOFF_REVISIONS := A B $(GRADE)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
handoff_short_slow := ss
handoff_short_typical := tt
handoff_short_fast := ff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The kit gives its SRAM as an abstract only, so its cell is empty in every GDS
HANDOFF_ABSTRACT_ONLY := fakeram_.*

# Name in the manifest and in the make targets by revision
handoff_title_A := revision A
handoff_title_B := revision B
handoff_title_$(GRADE) := 1 GHz grade of revision A
handoff_target_A := a
handoff_target_B := b
handoff_target_$(GRADE) := $(GRADE)

# Configuration of a level by revision, whose flow folder, settings and
# constraint stem the hand-off takes. $(1) level
handoff_config_A = $(1)
handoff_config_B = $(1)
handoff_config_$(GRADE) = $(1)_$(GRADE)

# Final files of each level by revision. Each can be set on the command
# line to hand off another database.
$(foreach revision,A $(GRADE),$(foreach level,$(FLOW_LEVELS), \
  $(eval HANDOFF_FINAL_$(revision)_$(level) ?= $(call flow_final,$(call handoff_config_$(revision),$(level))))))
$(foreach level,$(FLOW_LEVELS),$(eval HANDOFF_FINAL_B_$(level) ?= $(FLOW_WORK)/$(level)/results/asap7/$(level)/revb))

# Flow variant, partition views and mode files by revision. $(1) level, $(2) mode
handoff_variant_A = $(call flow_final_variant,$(1))
handoff_variant_B = revb
handoff_variant_$(GRADE) = $(call flow_final_variant,$(1)_$(GRADE))
handoff_views_A = $(FLOW_WORK)/$(1)/views
handoff_views_B = $(FLOW_WORK)/$(1)/views_revb
handoff_views_$(GRADE) = $(FLOW_WORK)/$(1)_$(GRADE)/views
handoff_mode_sdc_A = constraints/$(1)_$(2).sdc
handoff_mode_sdc_B = constraints/$(1)_$(2)_b.sdc
handoff_mode_sdc_$(GRADE) = $(constraints_$(1)_$(GRADE))_$(2).sdc

# Constraints that every mode file of a level sources. $(1) revision, $(2) level
handoff_body_sdc = $(constraints_$(call handoff_config_$(1),$(2))).sdc

handoff_view_files = $(addprefix $(call handoff_views_$(1),$(2))/$(2),.lef _slow.lib _typical.lib _fast.lib)
handoff_is_partition = $(filter $(1),$(FLOW_PARTITIONS))

# What a level's files are made from. $(1) revision, $(2) level
handoff_inputs = $(addprefix $(HANDOFF_FINAL_$(1)_$(2))/6_final.,odb gds v spef) \
  $(if $(call handoff_is_partition,$(2)),$(call handoff_view_files,$(1),$(2)), \
    $(foreach level,$(FLOW_PARTITIONS),$(HANDOFF_DIR)/$(1)/$(level).sha)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc_$(1),$(2),$(mode))) $(call handoff_body_sdc,$(1),$(2)) \
  flow/handoff.mk $(wildcard flow/scripts/handoff_*) /opt/signoff/sdc.tcl

# One of the hand-off scripts in a session of the level's flow.
# $(1) revision, $(2) level, $(3) script, $(4) log name, $(5) more variables
handoff_run = $(call pnr_make,$(call handoff_config_$(1),$(2)),run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/$(3).tcl \
  RUN_LOG_NAME_STEM=handoff_$(4) FLOW_VARIANT=$(call handoff_variant_$(1),$(2)) \
  HANDOFF_FINAL=$(abspath $(HANDOFF_FINAL_$(1)_$(2))) HANDOFF_OUT=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2) \
  $(if $(call handoff_is_partition,$(2)),, \
    HANDOFF_PARTITIONS="$(foreach level,$(FLOW_PARTITIONS),$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(level))") $(5))

# Timing views and abstract. A partition's are those of its views rule,
# which the top was built with. The top's are written here from its
# functional SDC without the port drivers.
define handoff_views
$(if $(call handoff_is_partition,$(2)),
	cp $(call handoff_views_$(1),$(2))/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_views_$(1),$(2))/$(2)_$(corner).lib \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(handoff_short_$(corner)).lib
	),
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(1)/$(2)/$(2)_func.sdc > $(HANDOFF_DIR)/work/$(1)/$(2)/$(2)_view.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1),$(2),handoff_views,views_$(corner), \
	  FLOW_CORNER=$(corner) HANDOFF_VIEW_SDC=$(PROJECT_DIR)/$(HANDOFF_DIR)/work/$(1)/$(2)/$(2)_view.sdc)
	))
endef

define handoff_level

$(HANDOFF_DIR)/$(1)/$(2).sha: $(call handoff_inputs,$(1),$(2)) FORCE
	@missing=""; for file in $$(filter-out FORCE,$$^); do test -s $$$$file || missing="$$$$missing $$$$file"; done; \
	  if [ -n "$$$$missing" ]; then echo "hand-off $(1) $(2): missing$$$$missing"; exit 1; fi
	$$(content_stamp)

$(HANDOFF_DIR)/$(1)/$(2).done: $(HANDOFF_DIR)/$(1)/$(2).sha $(HANDOFF_AFTER_$(1)_$(2))
	rm -rf $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/work/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/work/$(1)/$(2)

# Layout, netlist and parasitics
	cp $(HANDOFF_FINAL_$(1)_$(2))/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(HANDOFF_FINAL_$(1)_$(2))/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_FINAL_$(1)_$(2))/6_final.spef \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(handoff_short_$(corner)).spef
	)

# Constraints of each mode
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(1),$(2),handoff_sdc,sdc_$(mode), \
	  FLOW_MODE_SDC=$(PROJECT_DIR)/$(call handoff_mode_sdc_$(1),$(2),$(mode)) \
	  HANDOFF_SDC=$(PROJECT_DIR)/$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc)
	)
	$(call handoff_views,$(1),$(2))
	$(if $(filter B,$(1)),cmp $(HANDOFF_DIR)/A/$(2)/$(2).lef $(HANDOFF_DIR)/B/$(2)/$(2).lef || \
	  { echo "hand-off B $(2): the abstract differs from revision A's"; exit 1; })

# Read-back
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(1),$(2),handoff_check,check_$(mode),FLOW_MODE=$(mode))
	)
	$(HANDOFF_PYTHON) flow/scripts/handoff_gds.py $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds \
	  $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef $(2) '$(HANDOFF_ABSTRACT_ONLY)'
	touch $$@
endef

# The top reads the partitions' hand-off views, and revision B's abstract is
# held to revision A's, since pins and outline are frozen
$(foreach revision,$(HANDOFF_REVISIONS),$(eval HANDOFF_AFTER_$(revision)_rtu_top := \
  $(foreach level,$(FLOW_PARTITIONS),$(HANDOFF_DIR)/$(revision)/$(level).done)))
$(foreach level,$(FLOW_LEVELS),$(eval HANDOFF_AFTER_B_$(level) += $(HANDOFF_DIR)/A/$(level).done))

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(FLOW_LEVELS), \
  $(eval $(call handoff_level,$(revision),$(level)))))

# Every file of a revision with its hash, and where it came from
define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(foreach level,$(FLOW_LEVELS),$(HANDOFF_DIR)/$(1)/$(level).done) FORCE
	{ echo "Molfetta-RTU hand-off, $(handoff_title_$(1))"; \
	  echo "commit $$$$(git rev-parse HEAD)"; \
	  if git diff --quiet HEAD --; then echo "tracked files as committed"; \
	  else echo "tracked files changed since the commit"; fi; \
	  $(foreach level,$(FLOW_LEVELS),echo "$(level) from $(HANDOFF_FINAL_$(1)_$(level))";) \
	  echo; \
	  cd $(HANDOFF_DIR)/$(1) && find $(FLOW_LEVELS) -type f | sort | xargs sha256sum; } > $$@.new
	mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_manifest,$(revision))))

# A revision, or one level of it, such as handoff-1ghz-rtu_slice
handoff_targets := $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(handoff_target_$(revision)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(handoff_target_$(revision)): \
  $(HANDOFF_DIR)/$(revision)/MANIFEST.txt))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(FLOW_LEVELS), \
  $(eval handoff-$(handoff_target_$(revision))-$(level): $(HANDOFF_DIR)/$(revision)/$(level).done)))

.PHONY: handoff $(handoff_targets) $(foreach target,$(handoff_targets),$(addprefix $(target)-,$(FLOW_LEVELS)))
handoff: $(handoff_targets)
