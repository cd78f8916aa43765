# Ray scheduler, 1 GHz grade: revision A's settings with the grade's constraints
include $(PROJECT_DIR)/flow/rtu_sched/config.mk
export DESIGN_NICKNAME = rtu_sched_1ghz

# Revision A's outline, so that the grade drops into its site
export FLOOR_OUTLINE = 125.28 125.28

export FLOW_FUNC_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_sched_func.sdc
export FLOW_SDC = $(PROJECT_DIR)/constraints/1ghz/rtu_sched_flow.sdc
