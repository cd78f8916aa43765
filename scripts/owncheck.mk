# The project's own checks, for what sign-off does not measure
#
# They read every level at the layout stage OWNCHECK_STAGE: 3_place (the
# placed databases) by default, or 6_final once the flow has written the final
# ones. OWNCHECK_REVISION=B reads revision B, which has final databases only,
# and OWNCHECK_REVISION=1ghz the 1 GHz grade of revision A. doc/owncheck.rst
# describes each check and its limit. The tools they run on are named in
# tools/owncheck.mk.

OWNCHECK_REVISION ?= A
owncheck_revision_b := $(filter B,$(OWNCHECK_REVISION))
OWNCHECK_STAGE ?= $(if $(owncheck_revision_b),6_final,3_place)
OWNCHECK_LEVELS := rtu_slice rtu_sched rtu_top
OWNCHECK_PARTITIONS := rtu_slice rtu_sched

ifeq ($(filter A B $(GRADE),$(OWNCHECK_REVISION)),)
$(error OWNCHECK_REVISION is A, B or $(GRADE), not $(OWNCHECK_REVISION))
endif
ifneq ($(owncheck_revision_b),)
ifneq ($(OWNCHECK_STAGE),6_final)
$(error revision B has final databases only, so it needs OWNCHECK_STAGE=6_final)
endif
endif

# Configuration that builds a level in each revision. Revision B is an ECO in
# revision A's configurations, while the grade has its own (rtu_slice_1ghz and
# so on), which build the same designs.
owncheck_config_A = $(1)
owncheck_config_B = $(1)
owncheck_config_$(GRADE) = $(1)_$(GRADE)
owncheck_config = $(call owncheck_config_$(OWNCHECK_REVISION),$(1))

# Revision B and the grade keep their results apart from the base's
owncheck_folder_B := B/
owncheck_folder_$(GRADE) := $(GRADE)/
owncheck_title_B := revision B
owncheck_title_$(GRADE) := 1 GHz grade
OWNCHECK_WORK = $(BUILD)/owncheck/$(owncheck_folder_$(OWNCHECK_REVISION))$(OWNCHECK_STAGE)
owncheck_scope := $(OWNCHECK_STAGE)$(if $(owncheck_title_$(OWNCHECK_REVISION)), ($(owncheck_title_$(OWNCHECK_REVISION))))
OWNCHECK_CORNERS := slow fast
OWNCHECK_MODES := func shift

# A trial of flat timing without parasitics, to try the run before routing;
# its result is still a failure
OWNCHECK_FLAT_TRIAL ?= 0

# Limits and plan figures that no locked file holds. The grade keeps revision
# A's outlines, so the plan's utilization holds for it too.
OWNCHECK_CLOCK_SLEW_PS := 80
OWNCHECK_PLAN_UTILIZATION := rtu_slice=52 rtu_sched=50
owncheck_chains_rtu_slice := 1
owncheck_chains_rtu_sched := 2
owncheck_chains_rtu_top := 8

# Databases, netlists and parasitics of a level at the stage. A corner's own
# parasitics (STAGE_slow.spef) are taken where the flow writes them.
owncheck_variant = $(if $(owncheck_revision_b),revb,$(if $(filter 6_final,$(OWNCHECK_STAGE)),$\
  $(call flow_final_variant,$(call owncheck_config,$(1))),base))
owncheck_results = build/flow/$(call owncheck_config,$(1))/results/asap7/$(call owncheck_config,$(1))
owncheck_base = $(call owncheck_results,$(1))/$(call owncheck_variant,$(1))
owncheck_db = $(call owncheck_base,$(1))/$(OWNCHECK_STAGE).odb
owncheck_netlist = $(call owncheck_base,$(1))/$(OWNCHECK_STAGE).v
owncheck_spef = $(call owncheck_base,$(1))/$(OWNCHECK_STAGE).spef
owncheck_corner_spef = $(or $(wildcard $(call owncheck_base,$(1))/$(OWNCHECK_STAGE)_$(2).spef),$(call owncheck_spef,$(1)))
owncheck_routed := $(filter 5_% 6_%,$(OWNCHECK_STAGE))
owncheck_level_netlists = $(call owncheck_netlist,$(1)) \
  $(if $(filter rtu_top,$(1)),$(foreach part,$(OWNCHECK_PARTITIONS),$(call owncheck_netlist,$(part))))
owncheck_macro_model := tb/models/fakeram_256x128.sv

# Partition views and mode constraints of the revision. $(1) level, $(2) mode
owncheck_views = build/flow/$(call owncheck_config,$(1))/$(if $(owncheck_revision_b),views_revb,views)
owncheck_sdc = $(constraints_$(call owncheck_config,$(1)))_$(2)$(if $(owncheck_revision_b),_b).sdc

# Liberty at a corner: the kit's three threshold voltages, the SRAM's typical
# view, and at the top the partitions' views. $(1) level, $(2) corner
owncheck_platform = $(FLOW_HOME)/platforms/asap7
owncheck_kit_corner_slow := SS
owncheck_kit_corner_fast := FF
owncheck_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(owncheck_platform)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(owncheck_platform)/lib/NLDM/fakeram_256x128.lib
owncheck_libs = $(call owncheck_kit_libs,$(owncheck_kit_corner_$(2))) \
  $(if $(filter rtu_top,$(1)),$(foreach part,$(OWNCHECK_PARTITIONS),$(call owncheck_views,$(part))/$(part)_$(2).lib))
owncheck_lefs = $(owncheck_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(owncheck_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: owncheck owncheck-selftest owncheck-census owncheck-force owncheck-scan-shift owncheck-reset \
  owncheck-slvt owncheck-hold-buffers owncheck-utilization owncheck-total-cells owncheck-clock-slew \
  owncheck-flat-timing owncheck-data-slew
owncheck-force:

# Every check runs, and any failure fails the whole
owncheck_targets := owncheck-scan-shift owncheck-reset owncheck-slvt owncheck-hold-buffers \
  owncheck-utilization owncheck-total-cells owncheck-clock-slew owncheck-flat-timing owncheck-ir-partitions

# Revision B's 110 ps data transition, which the base does not have to meet
ifeq ($(OWNCHECK_REVISION),B)
owncheck_targets += owncheck-data-slew
endif

owncheck:
	@failed=""; \
	for check in $(owncheck_targets); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "owncheck at $(owncheck_scope) failed:$$failed"; exit 1; fi; \
	echo "owncheck at $(owncheck_scope) passed"

# Scan shift through every chain of each level
owncheck_scan_log = $(OWNCHECK_WORK)/scan_shift/$(1).log

owncheck-scan-shift:
	@mkdir -p $(OWNCHECK_WORK)/scan_shift
	@rm -f $(foreach level,$(OWNCHECK_LEVELS),$(call owncheck_scan_log,$(level)))
	@$(foreach level,$(OWNCHECK_LEVELS),python3 scripts/scan_shift.py --top $(level) \
	  $(addprefix --netlist ,$(call owncheck_level_netlists,$(level))) --model $(owncheck_macro_model) \
	  --clocks core_clk axi_clk --chains $(owncheck_chains_$(level)) --simulator $(OWNCHECK_SIM) \
	  --work $(OWNCHECK_WORK)/scan_shift/$(level) --label $(OWNCHECK_STAGE) \
	  > $(call owncheck_scan_log,$(level)) 2>&1;) true
	@python3 scripts/session_verdict.py scan_shift --details \
	  $(foreach level,$(OWNCHECK_LEVELS),$(call owncheck_scan_log,$(level)))

# Four-state reset of the top: RTL, synthesized netlists, netlists at the stage
owncheck_reset_runs := rtl synthesized $(OWNCHECK_STAGE)
owncheck_reset_sources_rtl := --design design.json
owncheck_reset_sources_synthesized := $(foreach level,$(OWNCHECK_LEVELS),--netlist $\
  $(BUILD)/$(call owncheck_config,$(level))/synth/$(level).v)
owncheck_reset_sources_$(OWNCHECK_STAGE) = $(addprefix --netlist ,$(call owncheck_level_netlists,rtu_top))
owncheck_reset_log = $(OWNCHECK_WORK)/reset/$(1).log

# The bench clocks core_clk at revision A's 1.176 ns unless told otherwise
owncheck_core_period_$(GRADE) := 1.0
owncheck_core_period := $(owncheck_core_period_$(OWNCHECK_REVISION))
owncheck_reset_period := $(if $(owncheck_core_period), --core-period $(owncheck_core_period))

owncheck-reset:
	@mkdir -p $(OWNCHECK_WORK)/reset
	@rm -f $(foreach run,$(owncheck_reset_runs),$(call owncheck_reset_log,$(run)))
	@$(foreach run,$(owncheck_reset_runs),python3 scripts/reset_x.py $(owncheck_reset_sources_$(run)) \
	  --model $(owncheck_macro_model) --simulator $(OWNCHECK_SIM) --work $(OWNCHECK_WORK)/reset/$(run) \
	  --label $(run)$(owncheck_reset_period) > $(call owncheck_reset_log,$(run)) 2>&1;) true
	@python3 scripts/session_verdict.py reset_four_state --details \
	  $(foreach run,$(owncheck_reset_runs),$(call owncheck_reset_log,$(run)))

# Cell census of each level at the stage and after synthesis. A database
# that is missing leaves no census, which the checks then report.
owncheck_census = $(OWNCHECK_WORK)/census/$(1)_$(2).census

define owncheck_census_rule
$(call owncheck_census,$(1),$(2)): $(or $(wildcard $(3)),owncheck-force) scripts/cell_census.tcl tools/owncheck.mk
	@mkdir -p $$(@D)
	@CENSUS_DB=$(3) CENSUS_OUT=$$@ CENSUS_LEFS="$$(owncheck_lefs)" CENSUS_HOLD_NAMES='$$(OWNCHECK_HOLD_NAMES)' \
	  $$(OWNCHECK_TCL) scripts/cell_census.tcl > $$@.log 2>&1 || { tail -1 $$@.log; rm -f $$@; }
endef

$(foreach level,$(OWNCHECK_LEVELS),$(eval $(call owncheck_census_rule,$(level),$(OWNCHECK_STAGE),$(call owncheck_db,$(level)))))
$(foreach level,$(OWNCHECK_LEVELS),$(eval $(call owncheck_census_rule,$(level),1_synth,$\
  $(call owncheck_results,$(level))/base/1_synth.odb)))

owncheck-census: $(foreach level,$(OWNCHECK_LEVELS),$(call owncheck_census,$(level),$(OWNCHECK_STAGE)) \
  $(call owncheck_census,$(level),1_synth))

owncheck_stage_census = $(foreach level,$(OWNCHECK_LEVELS),$(call owncheck_census,$(level),$(OWNCHECK_STAGE)))
owncheck_judge = python3 scripts/census_checks.py $(1) --census $(owncheck_stage_census) --stage $(OWNCHECK_STAGE)

owncheck-slvt: owncheck-census
	@$(call owncheck_judge,slvt_share)

owncheck-hold-buffers: owncheck-census
	@$(call owncheck_judge,hold_buffer_area)

owncheck-utilization: owncheck-census
	@$(call owncheck_judge,utilization) --plan $(OWNCHECK_PLAN_UTILIZATION) \
	  --synthesized $(foreach level,$(OWNCHECK_LEVELS),$(call owncheck_census,$(level),1_synth))

owncheck-total-cells: owncheck-census
	@$(call owncheck_judge,total_cells) --top rtu_top --partitions $(OWNCHECK_PARTITIONS)

# Clock slew at every pin of each level's clock trees, in each corner and mode.
# Before routing the parasitics are estimated from placement. A run is
# level:corner:mode.
owncheck_field = $(word $(2),$(subst :, ,$(1)))
owncheck_slew_runs = $(foreach level,$(OWNCHECK_LEVELS),$(foreach corner,$(OWNCHECK_CORNERS),\
  $(foreach mode,$(OWNCHECK_MODES),$(level):$(corner):$(mode))))
owncheck_slew_log = $(OWNCHECK_WORK)/clock_path_slew/$(subst :,_,$(1)).log

# $(1) level, $(2) corner, $(3) mode, $(4) log
define owncheck_slew_session
SLEW_LABEL="$(1), $(2), $(3)" SLEW_LIMIT_PS=$(OWNCHECK_CLOCK_SLEW_PS) SLEW_DB=$(call owncheck_db,$(1)) \
  SLEW_LIBS="$(call owncheck_libs,$(1),$(2))" SLEW_SDC=$(call owncheck_sdc,$(1),$(3)) SLEW_LEFS="" \
  SLEW_SPEF="$(if $(owncheck_routed),$(call owncheck_corner_spef,$(1),$(2)))" SLEW_RC=$(owncheck_platform)/setRC.tcl \
  $(OWNCHECK_TCL) scripts/clock_slew.tcl > $(4) 2>&1;
endef

owncheck-clock-slew:
	@mkdir -p $(OWNCHECK_WORK)/clock_path_slew
	@rm -f $(foreach run,$(owncheck_slew_runs),$(call owncheck_slew_log,$(run)))
	@$(foreach run,$(owncheck_slew_runs),$(call owncheck_slew_session,$(call owncheck_field,$(run),1),$(call owncheck_field,$(run),2),$(call owncheck_field,$(run),3),$(call owncheck_slew_log,$(run)))) true
	@python3 scripts/session_verdict.py clock_path_slew $(foreach run,$(owncheck_slew_runs),$(call owncheck_slew_log,$(run))) \
	  --figure 'worst slew in ps:max:worst ([-0-9.]+) ps'

# Data slew at every pin off the clock trees, each level, corner and mode, on
# extracted parasitics only. The limit is the revision-B figure, whatever the
# mode's constraints say.
OWNCHECK_DATA_SLEW_PS := 110
owncheck_data_slew_log = $(OWNCHECK_WORK)/data_slew/$(subst :,_,$(1)).log

# $(1) label, $(2) database, $(3) Liberty, $(4) SDC, $(5) SPEF
define owncheck_data_slew_session
DATA_SLEW_LABEL="$(1)" DATA_SLEW_LIMIT_PS=$(OWNCHECK_DATA_SLEW_PS) DATA_SLEW_DB=$(2) DATA_SLEW_LIBS="$(3)" \
  DATA_SLEW_SDC=$(4) DATA_SLEW_SPEF="$(5)" DATA_SLEW_LEFS="" $(OWNCHECK_TCL) scripts/data_slew.tcl
endef

# $(1) level, $(2) corner, $(3) mode
owncheck_comma := ,
owncheck_data_slew_run = $(call owncheck_data_slew_session,$(1)$(owncheck_comma) $(2)$(owncheck_comma) $(3),$\
  $(call owncheck_db,$(1)),$(call owncheck_libs,$(1),$(2)),$(call owncheck_sdc,$(1),$(3)),$\
  $(if $(owncheck_routed),$(call owncheck_corner_spef,$(1),$(2))))

owncheck-data-slew:
	@mkdir -p $(OWNCHECK_WORK)/data_slew
	@rm -f $(foreach run,$(owncheck_slew_runs),$(call owncheck_data_slew_log,$(run)))
	@$(foreach run,$(owncheck_slew_runs),$(call owncheck_data_slew_run,$(call owncheck_field,$(run),1),$\
	  $(call owncheck_field,$(run),2),$(call owncheck_field,$(run),3)) > $(call owncheck_data_slew_log,$(run)) 2>&1;) true
	@python3 scripts/session_verdict.py data_slew $(foreach run,$(owncheck_slew_runs),$(call owncheck_data_slew_log,$(run))) \
	  --figure 'worst data slew in ps:max:worst ([-0-9.]+) ps'

# Flat timing of the top with every partition's netlist and parasitics
owncheck_flat_partitions = $(foreach part,$(OWNCHECK_PARTITIONS),$(part) $(call owncheck_netlist,$(part)) \
  $(call owncheck_corner_spef,$(part),$(1)))
owncheck_flat_log = $(OWNCHECK_WORK)/flat_timing/rtu_top_$(1)_$(2).log
owncheck_flat_logs = $(foreach corner,$(OWNCHECK_CORNERS),$(foreach mode,$(OWNCHECK_MODES),$(call owncheck_flat_log,$(corner),$(mode))))

define owncheck_flat_session
FLAT_LABEL="$(1), $(2)" FLAT_TOP=rtu_top FLAT_NETLIST=$(call owncheck_netlist,rtu_top) \
  FLAT_SPEF=$(call owncheck_corner_spef,rtu_top,$(1)) FLAT_PARTITIONS="$(call owncheck_flat_partitions,$(1))" \
  FLAT_LIBS="$(call owncheck_kit_libs,$(owncheck_kit_corner_$(1)))" FLAT_SDC=$(call owncheck_sdc,rtu_top,$(2)) \
  FLAT_TRIAL=$(OWNCHECK_FLAT_TRIAL) \
  $(OWNCHECK_TCL) scripts/flat_timing.tcl > $(call owncheck_flat_log,$(1),$(2)) 2>&1;
endef

owncheck-flat-timing:
	@mkdir -p $(OWNCHECK_WORK)/flat_timing
	@rm -f $(owncheck_flat_logs)
	@$(foreach corner,$(OWNCHECK_CORNERS),$(foreach mode,$(OWNCHECK_MODES),$(call owncheck_flat_session,$(corner),$(mode)))) true
	@python3 scripts/session_verdict.py flat_timing $(owncheck_flat_logs) \
	  --figure 'worst setup slack in ps:min:setup ([-0-9.]+) ps' \
	  --figure 'worst hold slack in ps:min:hold ([-0-9.]+) ps'

# Static drop of the top, each partition's current drawn along its supply
# straps. Power comes from sign-off's runs of the revision: the top's table of
# instances, in which each partition is zero, and each partition's own total.
# The grade gives the top 2.5% of the 3% a rail and each partition 0.5%.
OWNCHECK_TOP_IR_PCT := $(if $(filter $(GRADE),$(OWNCHECK_REVISION)),2.5,2)
OWNCHECK_SUPPLY_V := 0.7
owncheck_signoff_run = build/signoff/$(call owncheck_config,$(1))$(if $(owncheck_revision_b),-b)
OWNCHECK_IR_POWER ?= $(call owncheck_signoff_run,rtu_top)/power/instances.tsv
OWNCHECK_IR_PARTITION_RUNS ?= rtu_slice=$(call owncheck_signoff_run,rtu_slice)/report.json \
  rtu_sched=$(call owncheck_signoff_run,rtu_sched)/report.json
OWNCHECK_IR_DEF ?= $(call owncheck_base,rtu_top)/$(OWNCHECK_STAGE).def
owncheck_ir_nets := VDD VSS
owncheck_ir_work = $(OWNCHECK_WORK)/ir_partitions
owncheck_ir_logs = $(foreach net,$(owncheck_ir_nets),$(owncheck_ir_work)/rtu_top_$(net).log)
owncheck_ir_lefs = $(owncheck_lefs) $(owncheck_platform)/lef/fakeram_256x128.lef \
  $(foreach part,$(OWNCHECK_PARTITIONS),$(call owncheck_views,$(part))/$(part).lef)

# $(1) net, $(2) DEF, $(3) feed points, $(4) scratch folder
define owncheck_ir_session
IR_NET=$(1) IR_DEF=$(2) IR_LEFS="$(owncheck_ir_lefs)" IR_POWER=$(OWNCHECK_IR_POWER) \
  IR_PARTITION_RUNS="$(OWNCHECK_IR_PARTITION_RUNS)" IR_BUMPS=$(3) IR_RC=$(owncheck_platform)/setRC.tcl \
  IR_SUPPLY_V=$(OWNCHECK_SUPPLY_V) IR_LIMIT_PCT=$(OWNCHECK_TOP_IR_PCT) IR_WORK=$(4) \
  $(OWNCHECK_TCL) scripts/ir_partitions.tcl
endef

.PHONY: owncheck-ir-partitions
owncheck-ir-partitions:
	@mkdir -p $(owncheck_ir_work)
	@rm -f $(owncheck_ir_logs)
	@$(foreach net,$(owncheck_ir_nets),$(call owncheck_ir_session,$(net),$(OWNCHECK_IR_DEF),$\
	  signoff/$(call owncheck_config,rtu_top).bumps.toml,$(owncheck_ir_work)) > $(owncheck_ir_work)/rtu_top_$(net).log 2>&1;) true
	@python3 scripts/session_verdict.py ir_partitions $(owncheck_ir_logs) --figure 'worst drop in %:max:\(([0-9.]+)% of'

# Each check must fail on its bad input in tests/cases/owncheck, with its message
OWNCHECK_SELFTEST := $(BUILD)/owncheck/selftest
owncheck_bad := tests/cases/owncheck
owncheck_selftests := scan-shift reset census-slvt census-hold census-utilization census-total \
  clock-slew clock-slew-limit flat-timing flat-timing-ports

# The drop check's bad input is the final top fed from one corner, and the
# data slew check's is the base's final scheduler, so they run only once the
# final layouts and sign-off power exist (make signoff), not in continuous
# integration
owncheck_layout_selftests := ir-partitions data-slew

# $(1) case, $(2) command, $(3) text the failure must print
define owncheck_expect_failure
	@mkdir -p $(OWNCHECK_SELFTEST)
	@if $(2) > $(OWNCHECK_SELFTEST)/$(1).log 2>&1; then \
	  echo "owncheck-selftest $(1): the check passed its bad input"; exit 1; \
	elif ! grep -q "$(3)" $(OWNCHECK_SELFTEST)/$(1).log; then \
	  echo "owncheck-selftest $(1): the check failed for another reason"; \
	  tail -3 $(OWNCHECK_SELFTEST)/$(1).log; exit 1; \
	else \
	  grep -m1 "$(3)" $(OWNCHECK_SELFTEST)/$(1).log; \
	  echo "owncheck-selftest $(1): the bad input is caught"; \
	fi
endef

owncheck_small_census := $(OWNCHECK_SELFTEST)/small_block.census

owncheck-selftest-scan-shift:
	$(call owncheck_expect_failure,scan-shift,python3 scripts/scan_shift.py --top scan_bad \
	  --netlist $(owncheck_bad)/scan_chain_se_low.v --clocks core_clk --chains 1 --simulator $(OWNCHECK_SIM) \
	  --work $(OWNCHECK_SELFTEST)/scan_shift,never comes out intact)

owncheck-selftest-reset:
	$(call owncheck_expect_failure,reset,python3 scripts/reset_x.py \
	  --netlist $(owncheck_bad)/reset_x_ready_unreset.sv --simulator $(OWNCHECK_SIM) \
	  --work $(OWNCHECK_SELFTEST)/reset --label bad,ray_ready unknown from cycle 0)

$(owncheck_small_census): $(owncheck_bad)/small_block.def scripts/cell_census.tcl tools/owncheck.mk
	@mkdir -p $(@D)
	@CENSUS_DB=$< CENSUS_OUT=$@ CENSUS_LEFS="$(owncheck_lefs)" CENSUS_HOLD_NAMES='$(OWNCHECK_HOLD_NAMES)' \
	  $(OWNCHECK_TCL) scripts/cell_census.tcl > $@.log 2>&1 || { tail -3 $@.log; rm -f $@; exit 1; }

owncheck_small_judge = python3 scripts/census_checks.py $(1) --census $(owncheck_small_census) --stage def \
  --top small_block

owncheck-selftest-census-slvt: $(owncheck_small_census)
	$(call owncheck_expect_failure,census-slvt,$(call owncheck_small_judge,slvt_share),FAIL 60.0% SLVT)

owncheck-selftest-census-hold: $(owncheck_small_census)
	$(call owncheck_expect_failure,census-hold,$(call owncheck_small_judge,hold_buffer_area),FAIL 23.06% of cell area)

owncheck-selftest-census-utilization: $(owncheck_small_census)
	$(call owncheck_expect_failure,census-utilization,$(call owncheck_small_judge,utilization) \
	  --synthesized $(owncheck_small_census) --plan small_block=52,FAIL outline 3.5%)

owncheck-selftest-census-total: $(owncheck_small_census)
	$(call owncheck_expect_failure,census-total,$(call owncheck_small_judge,total_cells) --partitions,FAIL 5 cells)

owncheck-selftest-clock-slew:
	$(call owncheck_expect_failure,clock-slew,SLEW_LABEL="small_block slow func" \
	  SLEW_LIMIT_PS=$(OWNCHECK_CLOCK_SLEW_PS) SLEW_DB=$(owncheck_bad)/small_block.def \
	  SLEW_LIBS="$(call owncheck_kit_libs,SS)" SLEW_SDC=$(owncheck_bad)/small_block.sdc \
	  SLEW_LEFS="$(owncheck_lefs)" SLEW_SPEF= SLEW_RC=$(owncheck_platform)/setRC.tcl \
	  $(OWNCHECK_TCL) scripts/clock_slew.tcl,FAIL no clock tree: 4 of 4 clock sinks)

owncheck-selftest-clock-slew-limit:
	$(call owncheck_expect_failure,clock-slew-limit,SLEW_LABEL="small_tree slow func" \
	  SLEW_LIMIT_PS=$(OWNCHECK_CLOCK_SLEW_PS) SLEW_DB=$(owncheck_bad)/small_tree.def \
	  SLEW_LIBS="$(call owncheck_kit_libs,SS)" SLEW_SDC=$(owncheck_bad)/small_tree.sdc \
	  SLEW_LEFS="$(owncheck_lefs)" SLEW_SPEF= SLEW_RC=$(owncheck_platform)/setRC.tcl \
	  $(OWNCHECK_TCL) scripts/clock_slew.tcl,FAIL worst)

owncheck-selftest-flat-timing:
	$(call owncheck_expect_failure,flat-timing,FLAT_LABEL="flat_top slow func" FLAT_TOP=flat_top \
	  FLAT_NETLIST=$(owncheck_bad)/flat_top.v FLAT_SPEF=$(owncheck_bad)/flat_top.spef \
	  FLAT_PARTITIONS="flat_part $(owncheck_bad)/flat_part.v $(owncheck_bad)/flat_part.spef" \
	  FLAT_LIBS="$(call owncheck_kit_libs,SS)" FLAT_SDC=$(owncheck_bad)/flat_short_clock.sdc FLAT_TRIAL=0 \
	  $(OWNCHECK_TCL) scripts/flat_timing.tcl,FAIL setup -)

# A path from an input to an output, both budgets from one register's clock
# pin, that misses by 10.5 ps with one arrival of that pin (48.2 ps as the
# timer reads it)
owncheck-selftest-flat-timing-ports:
	$(call owncheck_expect_failure,flat-timing-ports,FLAT_LABEL="ports_top slow func" FLAT_TOP=ports_top \
	  FLAT_NETLIST=$(owncheck_bad)/ports_top.v FLAT_SPEF=$(owncheck_bad)/ports_top.spef \
	  FLAT_PARTITIONS="ports_part $(owncheck_bad)/ports_part.v $(owncheck_bad)/ports_part.spef" \
	  FLAT_LIBS="$(call owncheck_kit_libs,SS)" FLAT_SDC=$(owncheck_bad)/ports_budget.sdc FLAT_TRIAL=0 \
	  $(OWNCHECK_TCL) scripts/flat_timing.tcl,FAIL setup -10.5 ps)

# The top's final layout and power, fed from one bump of each net in a corner
OWNCHECK_IR_FINAL_DEF ?= build/flow/rtu_top/results/asap7/rtu_top/$(call flow_final_variant,rtu_top)/6_final.def

owncheck-selftest-ir-partitions:
	$(call owncheck_expect_failure,ir-partitions,$(call owncheck_ir_session,VDD,$(OWNCHECK_IR_FINAL_DEF),$\
	  $(owncheck_bad)/ir_corner_bumps.toml,$(OWNCHECK_SELFTEST)/ir_partitions),ir_partitions VDD: FAIL worst)

# The base's final scheduler at SS in the functional mode, with the base's
# constraints (150 ps), has data pins over 110 ps
owncheck_data_slew_bad = build/flow/rtu_sched/results/asap7/rtu_sched/$(call flow_final_variant,rtu_sched)/6_final

owncheck-selftest-data-slew:
	$(call owncheck_expect_failure,data-slew,$(call owncheck_data_slew_session,rtu_sched A slow func,$\
	  $(owncheck_data_slew_bad).odb,$(call owncheck_kit_libs,SS),constraints/rtu_sched_func.sdc,$\
	  $(owncheck_data_slew_bad).spef),FAIL worst)

.PHONY: $(addprefix owncheck-selftest-,$(owncheck_selftests) $(owncheck_layout_selftests)) owncheck-selftest-layout

owncheck-selftest:
	@failed=""; \
	for case in $(owncheck_selftests); do \
	  $(MAKE) --no-print-directory owncheck-selftest-$$case || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "owncheck-selftest failed:$$failed"; exit 1; fi; \
	echo "owncheck-selftest passed: every check fails on its bad input"

owncheck-selftest-layout:
	@failed=""; \
	for case in $(owncheck_layout_selftests); do \
	  $(MAKE) --no-print-directory owncheck-selftest-$$case || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "owncheck-selftest-layout failed:$$failed"; exit 1; fi; \
	echo "owncheck-selftest-layout passed: the drop and data slew checks fail on their bad inputs"

# Reach of the revision-B ECO on the routed levels
include scripts/eco_reach.mk
