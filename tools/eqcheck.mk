# Equivalence of each level's netlists with its RTL, by eqcheck against a
# reference that gatesyn writes from the RTL. eqcheck refuses a path through a
# link and inputs in its working folder, so it runs in the real build folder
# with its inputs in in/ below it. Only exit 0 passes.

EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 3600
eqcheck_root := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

eqcheck_clocks_rtu_top := core_clk, axi_clk
eqcheck_clocks_rtu_slice := core_clk
eqcheck_clocks_rtu_sched := core_clk

# Job file: $(1) configuration, $(2) folder, $(3) more lines. Several clocks need
# control_rule off, so glitches and crossings are left to the timing and
# crossing checks.
define eqcheck_job
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(top_$(1))'"; \
  echo "verilog_design2_top: '$(top_$(1))'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(synth_libs)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(eqcheck_clocks_$(top_$(1)))]"; \
  $(if $(findstring $(comma),$(eqcheck_clocks_$(top_$(1)))),echo "control_rule: off";) \
  $(3) \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef
comma := ,

# Reference from the RTL: $(1) configuration, $(2) folder, $(3) extra words
define eqcheck_reference
@echo "reference of $(1) from its RTL"
@gatesyn ref --top $(top_$(1)) $(addprefix --lib ,$(synth_libs)) $(addprefix --blackbox ,$(blackboxes_$(1))) \
  --threads $(THREADS) $(3) -o $(2)/in/ref.v --findings $(2)/in/ref.found $(files_$(top_$(1))) > $(2)/ref.log 2>&1 \
  || { cat $(2)/ref.log; exit 1; }
@if grep -qE '^(x|undriven|full_case|parallel_case|z) ' $(2)/in/ref.found; then \
  echo "RTL leaves values open (golden_x: free holds the netlist to every one of them):"; \
  grep -E '^(x|undriven|full_case|parallel_case|z) ' $(2)/in/ref.found; fi
endef

define eqcheck_run
@cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -3 run.log; echo "eqcheck exit $$status"; exit $$status
endef

# Synthesized netlist of each level
define eqcheck_level
eqcheck-$(1): synth-$(1)
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$$(call eqcheck_reference,$(1),$(eqcheck_root)/$(1)/eqcheck)
	cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/eqcheck/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	$$(call eqcheck_job,$(1),$(BUILD)/$(1)/eqcheck)
	$$(call eqcheck_run,$(eqcheck_root)/$(1)/eqcheck)
.PHONY: eqcheck-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))

eqcheck: $(addprefix eqcheck-,$(LEVELS))
.PHONY: eqcheck

# Turns the output scan_out of the top module into a plain wire
define drop_scan_out
import re, sys
top, path = sys.argv[1], sys.argv[2]
text = open(path).read()
head = re.search(r"module\s+" + top + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\b[^;]*\bscan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
sys.stdout.write(text)
endef
export drop_scan_out

# A netlist from the layout flow, with scan stitched: scan_en is held low, and
# the scan outputs leave both designs, since the RTL ties them low. $(1)
# configuration, $(2) kind (placed, final: the configuration's final netlist,
# revb: revision B's), $(3) netlist. The layout flow names the placed netlist
# in placed_netlist_LEVEL.
define eqcheck_layout
eqcheck-$(2)-$(1): synth-$(1)
	test -f "$(3)" || { echo "no $(2) netlist for $(1): '$(3)'"; exit 1; }
	rm -rf $(BUILD)/$(1)/eqcheck-$(2)
	mkdir -p $(BUILD)/$(1)/eqcheck-$(2)/in
	$$(call eqcheck_reference,$(1),$(eqcheck_root)/$(1)/eqcheck-$(2),--remove-port scan_out)
	python3 -c "$$$$drop_scan_out" $(top_$(1)) $(3) > $(BUILD)/$(1)/eqcheck-$(2)/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck-$(2)/in/stages
	$$(call eqcheck_job,$(1),$(BUILD)/$(1)/eqcheck-$(2),echo "constants: {scan_en: 0}";)
	$$(call eqcheck_run,$(eqcheck_root)/$(1)/eqcheck-$(2))
.PHONY: eqcheck-$(2)-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_layout,$(level),placed,$$(placed_netlist_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call eqcheck_layout,$(level),final,$$(call flow_final,$(level))/6_final.v)))
$(foreach level,$(LEVELS),$(eval $(call eqcheck_layout,$(level),revb,$$(FLOW_WORK)/$(level)/results/asap7/$(level)/revb/6_final.v)))
$(foreach name,$(GRADE_LEVELS),$(eval $(call eqcheck_layout,$(name),final,$$(call flow_final,$(name))/6_final.v)))

# Names for the rest of the project, which speaks of the equivalence check
# rather than of the tool
$(foreach level,$(LEVELS),$(eval equiv-$(level): eqcheck-$(level)))
$(foreach kind,placed final revb,$(foreach level,$(LEVELS),$(eval equiv-$(kind)-$(level): eqcheck-$(kind)-$(level))))
$(foreach name,$(GRADE_LEVELS),$(eval equiv-final-$(name): eqcheck-final-$(name)))
.PHONY: $(addprefix equiv-,$(LEVELS)) $(foreach kind,placed final revb,$(addprefix equiv-$(kind)-,$(LEVELS))) \
  $(addprefix equiv-final-,$(GRADE_LEVELS))

# Every level's final netlist of both revisions
equiv-final: $(foreach kind,final revb,$(addprefix equiv-$(kind)-,$(LEVELS)))
.PHONY: equiv-final

# Every level's final netlist of the 1 GHz grade
equiv-final-$(GRADE): $(addprefix equiv-final-,$(GRADE_LEVELS))
.PHONY: equiv-final-$(GRADE)
