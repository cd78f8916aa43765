# Placement and routing tool, and how the flow runs on it

FLOW_HOME ?= /opt/orfs/flow
PNR := /usr/local/bin/laypnr
PNR_THREADS := 4

# One stage list of the flow's make for one level. The netlist and SDC are
# put in place beforehand, and -o keeps make from synthesizing again.
# $(1) level, $(2) make targets, $(3) another OpenROAD build in place of laypnr
define pnr_make
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  WORK_HOME=$(PROJECT_DIR)/$(FLOW_WORK)/$(1) \
	  PROJECT_DIR=$(PROJECT_DIR) \
	  OPENROAD_EXE=$(if $(3),$(3),$(PNR)) \
	  NUM_CORES=$(PNR_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  -o $(PROJECT_DIR)/$(call flow_results,$(1))/1_2_yosys.v \
	  -o $(PROJECT_DIR)/$(call flow_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

# One of the project's own Tcl scripts in a session of its own
PNR_SCRIPT = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
