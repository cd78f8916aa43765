# Ray traversal unit top, 1 GHz grade: revision A's settings with the grade's
# constraints, partition views and GDS
include $(PROJECT_DIR)/flow/rtu_top/config.mk
export DESIGN_NICKNAME = rtu_top_1ghz

export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/rtu_slice_1ghz/views/rtu_slice.lef \
  $(PROJECT_DIR)/build/flow/rtu_sched_1ghz/views/rtu_sched.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/flow/rtu_slice_1ghz/views/rtu_slice_slow.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched_1ghz/views/rtu_sched_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PROJECT_DIR)/build/flow/rtu_slice_1ghz/views/rtu_slice_fast.lib \
  $(PROJECT_DIR)/build/flow/rtu_sched_1ghz/views/rtu_sched_fast.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/rtu_slice_1ghz/results/asap7/rtu_slice_1ghz/eco/6_final.gds \
  $(PROJECT_DIR)/build/flow/rtu_sched_1ghz/results/asap7/rtu_sched_1ghz/eco/6_final.gds

export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_top_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_top_flow.sdc

# SLVT share after the last repairs (flow/scripts/vt_share.tcl)
export VT_SHARE_PCT = 24
export VT_SHARE_MARGIN_PS = 30

# Revision A's pins, so that the grade drops into its place on the chip
# (make pin-map-rtu_top_1ghz writes the map from revision A's final top)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_floorplan_pins.tcl
export FLOW_PIN_MAP = $(PROJECT_DIR)/flow/rtu_top_1ghz/pins.tcl
