# Molfetta-RTU: synthesis, equivalence, layout and sign-off of every level.
# tools/README.rst says which tool runs each step.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# Levels, partitions first
PARTITIONS := rtu_slice rtu_sched
LEVELS := $(PARTITIONS) rtu_top

design_rtu_top := design.json
design_rtu_slice := designs/rtu_slice.json
design_rtu_sched := designs/rtu_sched.json

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
$(foreach level,$(LEVELS),$(eval files_$(level) := $(call json_files,$(design_$(level)))))

# The top is synthesized with the partitions as black boxes
blackboxes_rtu_top := $(PARTITIONS)

# Functional constraints, which synthesis reads
$(foreach level,$(LEVELS),$(eval sdc_$(level) := constraints/$(level)_func.sdc))

# Each configuration's design and the stem of its constraint files
$(foreach level,$(LEVELS),$(eval top_$(level) := $(level)) $(eval constraints_$(level) := constraints/$(level)))

# The 1 GHz grade of the A-stepping: the same RTL, with configurations,
# constraints and build folders of its own
GRADE := 1ghz
GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))
GRADE_PARTITIONS := $(addsuffix _$(GRADE),$(PARTITIONS))
$(foreach level,$(LEVELS),$(eval top_$(level)_$(GRADE) := $(level)) \
  $(eval constraints_$(level)_$(GRADE) := constraints/$(GRADE)/$(level)) \
  $(eval sdc_$(level)_$(GRADE) := constraints/$(GRADE)/$(level)_func.sdc))
blackboxes_rtu_top_$(GRADE) := $(PARTITIONS)

all: synth
.PHONY: all

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include scripts/owncheck.mk

# Sign-off runs while working: the quick groups, and the constraints on each
# level's synthesized netlist or on the placed slice, which the layout flow
# names in placed_def_rtu_slice
signoff-quick-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff-quick/$*

# Dispatch order bench, which sign-off also runs for coverage and mutants
order_bench_files := tb/models/fakeram_256x128.sv tb/rtu_tb_pkg.sv tb/rtu_tb_lane.sv tests/rtu_order_tb.sv
order_kit_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-order:
	mkdir -p $(BUILD)/order
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module rtu_order_tb \
	  $(files_rtu_top) $(order_bench_files) -v $(order_kit_cells) \
	  -Mdir $(BUILD)/order/obj -o rtu_order_tb > $(BUILD)/order/build.log 2>&1 \
	  || { tail -20 $(BUILD)/order/build.log; exit 1; }
	$(BUILD)/order/obj/rtu_order_tb +test=order +period_ns=1.176 | tee $(BUILD)/order/run.log
	test "$$(grep -v '^- ' $(BUILD)/order/run.log | tail -1)" = "BENCH PASS"

.PHONY: bench-order

signoff-early-%: synth-%
	signoff run signoff/$*.toml --early $(BUILD)/$*/synth/$(top_$*).v --out $(BUILD)/signoff-early/$*

signoff-early-placed-rtu_slice:
	signoff run signoff/rtu_slice.toml --early $(placed_def_rtu_slice) --out $(BUILD)/signoff-early/rtu_slice-placed

.PHONY: signoff-early-placed-rtu_slice

# Continuous integration: every level's sources, bench and constraints, and the
# node slice through global placement with its netlist proved against the RTL.
# Every step runs, and any failure fails the whole.
ci_steps := $(addprefix signoff-quick-,$(LEVELS) $(GRADE_LEVELS)) place-ci-rtu_slice equiv-placed-rtu_slice \
  signoff-early-placed-rtu_slice signoff-early-rtu_sched signoff-early-rtu_top \
  $(addprefix signoff-early-,$(GRADE_LEVELS)) check-floorplan check-floorplan-test model-selftest owncheck-selftest

ci:
	@failed=""; passes=0; misses=0; \
	for step in $(ci_steps); do \
	  if $(MAKE) --no-print-directory $$step; then passes=$$((passes + 1)); \
	  else misses=$$((misses + 1)); failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "$$passes passed, $$misses failed"; test $$misses -eq 0

.PHONY: ci

# Reference model's own rule checks
model-selftest:
	python3 -m model.selftest

.PHONY: model-selftest
