# Reach of the revision-B ECO on each level's routed base (runs/eco_reach.rst)
#
# No flow stage is a prerequisite here, so a run never rebuilds the layout.

ECO_REACH_WORK := $(BUILD)/eco_reach
ECO_REACH_LEVELS := rtu_slice rtu_sched rtu_top
ECO_REACH_BUDGET_PCT := 4
ECO_REACH_DATA_SLEW_PS := 110

# The ECO's margins: hold as the scheduler's last repair keeps it, slew and
# capacitance as the top's repairs keep them
ECO_REACH_HOLD_MARGIN := 5
ECO_REACH_SLEW_MARGIN := 20

# The layout that sign-off judged, as it kept it, so that it matches sign-off's
# parasitics even once the flow has moved on; else the flow's final database
eco_reach_db = $(or $(wildcard $(BUILD)/signoff/$(1)/layout/final.def),$(call flow_final,$(1))/6_final.odb)
eco_reach_lefs = $(owncheck_lefs) $(owncheck_platform)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
  $(owncheck_platform)/lef/fakeram_256x128.lef \
  $(if $(filter rtu_top,$(1)),$(foreach part,$(OWNCHECK_PARTITIONS),build/flow/$(part)/views/$(part).lef))
eco_reach_spef_slow = $(BUILD)/signoff/$(1)/parasitics/SS.spef
eco_reach_spef_fast = $(BUILD)/signoff/$(1)/parasitics/FF.spef
eco_reach_log = $(ECO_REACH_WORK)/$(1)/$(2).log
eco_reach_signoff_cells = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["placed_cells"])' \
  $(BUILD)/signoff/$(1)/report.json 2>/dev/null)

# $(1) level, $(2) corners, $(3) mode file, $(4) trial, $(5) parasitics at the
# slow corner in place of sign-off's
define eco_reach_session
REACH_LEVEL=$(1) REACH_MODE="$(if $(filter 1,$(4)),trial $(3),$(3) $(2))" REACH_TRIAL=$(4) REACH_CORNERS="$(2)" \
  REACH_DB=$(call eco_reach_db,$(1)) REACH_LEFS="$(call eco_reach_lefs,$(1))" REACH_SDC=constraints/$(1)_$(3).sdc \
  REACH_LIBS_slow="$(call owncheck_libs,$(1),slow)" REACH_LIBS_fast="$(call owncheck_libs,$(1),fast)" \
  REACH_SPEF_slow=$(or $(5),$(call eco_reach_spef_slow,$(1))) REACH_SPEF_fast=$(call eco_reach_spef_fast,$(1)) \
  REACH_DATA_SLEW_PS=$(ECO_REACH_DATA_SLEW_PS) REACH_CLOCK_SLEW_PS=$(OWNCHECK_CLOCK_SLEW_PS) \
  REACH_PARTITIONS="$(if $(filter rtu_top,$(1)),$(OWNCHECK_PARTITIONS))" \
  REACH_SIGNOFF_CELLS="$(call eco_reach_signoff_cells,$(1))" REACH_BUDGET_PCT=$(ECO_REACH_BUDGET_PCT) \
  REACH_HOLD_MARGIN=$(ECO_REACH_HOLD_MARGIN) REACH_SLEW_MARGIN=$(ECO_REACH_SLEW_MARGIN) \
  REACH_REPAIR_ARGS="$(PNR_REPAIR_ARGS)" REACH_DONT_USE="$(FLOW_DONT_USE)" REACH_RC=$(owncheck_platform)/setRC.tcl \
  $(OWNCHECK_TCL) scripts/eco_reach.tcl
endef

eco_reach_timing_runs := func_b:slow func_b:fast shift_b:slow shift_b:fast
eco_reach_timing_logs = $(foreach run,$(eco_reach_timing_runs),$(call eco_reach_log,$(1),$(subst :,_,$(run))))

# Every session runs; the base missing revision B as it stands is what the
# trial is for, so only a timing session without a result fails the target
define eco_reach_level
.PHONY: eco-reach-$(1)
eco-reach-$(1):
	@mkdir -p $(ECO_REACH_WORK)/$(1)
	@rm -f $(ECO_REACH_WORK)/$(1)/*.log
	@$(foreach run,$(eco_reach_timing_runs),$(call eco_reach_session,$(1),$(call owncheck_field,$(run),2),$\
	  $(call owncheck_field,$(run),1),0) > $(call eco_reach_log,$(1),$(subst :,_,$(run))) 2>&1;) true
	@$(call eco_reach_session,$(1),slow fast,flow_b,1) > $(call eco_reach_log,$(1),trial) 2>&1; true
	@python3 scripts/session_verdict.py eco_timing --details $(call eco_reach_timing_logs,$(1)) | grep -v '^eco_timing:' || true
	@for log in $(call eco_reach_timing_logs,$(1)); do \
	  grep -q '^eco_timing ' $$$$log || { echo "eco_timing: $$$$log ended without a result"; exit 1; }; done
	@python3 scripts/session_verdict.py eco_reach --details $(call eco_reach_log,$(1),trial)
endef

$(foreach level,$(ECO_REACH_LEVELS),$(eval $(call eco_reach_level,$(level))))

# Every level, and any that fails fails the whole
.PHONY: eco-reach
eco-reach:
	@failed=""; \
	for level in $(ECO_REACH_LEVELS); do $(MAKE) --no-print-directory eco-reach-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "eco-reach failed:$$failed"; exit 1; fi; \
	echo "eco-reach passed: the revision-B ECO fits every level"

# The check must fail on the slice with parasitics that are missing, or that
# belong to the top. It needs sign-off's runs, so it stays out of continuous
# integration.
.PHONY: eco-reach-selftest
eco-reach-selftest:
	$(call owncheck_expect_failure,eco-reach-missing,$(call eco_reach_session,rtu_slice,slow,func_b,0,$\
	  $(ECO_REACH_WORK)/missing.spef),missing.spef is missing)
	$(call owncheck_expect_failure,eco-reach-foreign,$(call eco_reach_session,rtu_slice,slow,func_b,0,$\
	  $(call eco_reach_spef_slow,rtu_top)),parasitics miss)
