# Synthesis of each level with gatesyn, at the slow corner in three threshold voltages

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_VTS := LVT RVT SLVT

slow_libs := $(foreach vt,$(SYNTH_VTS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
macro_libs := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
synth_libs := $(strip $(slow_libs) $(macro_libs))
synth_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

GATESYN ?= gatesyn
SYNTH_EFFORT ?= high

# One configuration: $(1) is its name and $(2) its design. The stamp holds a
# hash of every input, and is rewritten only when that hash changes, so
# synthesis reruns on a change of content and not of date.
define synth_level
synth_dir_$(1) := $(BUILD)/$(1)/synth
synth_inputs_$(1) := $(files_$(2)) $(wildcard $(constraints_$(1))*.sdc) tools/synth.tcl tools/synth.mk

$$(synth_dir_$(1))/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(synth_inputs_$(1)) && \
	   echo "top $(2) files $$(files_$(2)) boxes $$(blackboxes_$(1)) effort $$(SYNTH_EFFORT)" && \
	   echo "libs $$(synth_libs) lefs $$(synth_lefs)" && \
	   $$(GATESYN) --version; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(synth_dir_$(1))/$(2).v: $$(synth_dir_$(1))/inputs.sha256
	@echo "synthesis of $(1), log in $$(synth_dir_$(1))/synth.log"
	@rm -rf $$(synth_dir_$(1))/stages
	@SYNTH_TOP=$(2) SYNTH_OUT=$$(synth_dir_$(1)) SYNTH_FILES="$$(files_$(2))" \
	SYNTH_BLACKBOXES="$$(blackboxes_$(1))" SYNTH_SDC=$$(sdc_$(1)) \
	SYNTH_LIBS="$$(synth_libs)" SYNTH_LEFS="$$(synth_lefs)" SYNTH_THREADS=$$(THREADS) SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	$$(GATESYN) tools/synth.tcl > $$(synth_dir_$(1))/synth.log 2>&1 || { tail -20 $$(synth_dir_$(1))/synth.log; exit 1; }
	@grep -E '^Warning|FLOW-04[0-4]' $$(synth_dir_$(1))/synth.log || true
	@cat $$(synth_dir_$(1))/counts.txt

# The layout flow's constraints (scan_en free) and, for a partition, those for its timing views
$$(synth_dir_$(1))/$(2).sdc: $(constraints_$(1))_flow.sdc
	@mkdir -p $$(@D)
	@printf 'source %s\n' $$(abspath $$<) > $$@

$$(synth_dir_$(1))/$(2)_view.sdc: $(constraints_$(1))_view.sdc
	@mkdir -p $$(@D)
	@printf 'source %s\n' $$(abspath $$<) > $$@

synth-$(1): $$(synth_dir_$(1))/$(2).v $$(synth_dir_$(1))/$(2).sdc
.PHONY: synth-$(1)
endef

$(foreach level,$(LEVELS) $(GRADE_LEVELS),$(eval $(call synth_level,$(level),$(top_$(level)))))

$(foreach level,$(PARTITIONS) $(GRADE_PARTITIONS),$(eval synth-$(level): $(BUILD)/$(level)/synth/$(top_$(level))_view.sdc))

synth: $(addprefix synth-,$(LEVELS))
.PHONY: synth FORCE
FORCE:
