# Node slice, 1 GHz grade: revision A's settings with the grade's constraints
include $(PROJECT_DIR)/flow/rtu_slice/config.mk
export DESIGN_NICKNAME = rtu_slice_1ghz

# Revision A's outline, so that the grade drops into its site
export FLOOR_OUTLINE = 114.144 102.912

export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_slice_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_slice_flow.sdc
